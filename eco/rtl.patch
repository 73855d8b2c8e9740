--- a/rtl/top/top_order_table.sv
+++ b/rtl/top/top_order_table.sv
@@ -249,7 +249,8 @@
     AdCount,
     AdCountWait,
     AdClass,
-    AdFetch
+    AdFetch,
+    AdLend
   } admit_t;
 
   admit_t      admit_state;
@@ -269,6 +270,21 @@
   logic        admit_dead;
   logic        admit_never;
   logic        admit_fresh;
+  logic        admit_no_fetch;
+  logic        admit_borrow;
+  logic        borrow_start;
+  logic        lend_ok;
+  logic        lend_refused;
+  logic        lend_found;
+  logic        lend_seen;
+  logic        lend_hit;
+  logic        lend_step;
+  logic        lend_hold;
+  logic        lend_phase;
+  logic        lend_done;
+  logic [31:0] lend_vec;
+  logic        lend_any;
+  logic [4:0]  lend_index;
   logic [6:0]  rp_grant;
   logic [4:0]  rp_valid;
   logic [1:0]  rp_lane;
@@ -296,22 +312,33 @@
   // Round-robin pick among entries whose leaf is free
   assign eligible_after = eligible_vec & ~((32'd2 << admit_last) - 32'd1);
   assign admit_pick     = |eligible_after ? first_index(eligible_after) : first_index(eligible_vec);
-  assign admit_start    = admit_state == AdIdle && |eligible_vec && lane_found;
+  assign admit_start    = admit_state == AdIdle && |eligible_vec && lane_found && !borrow_start
+                       && !admit_borrow;
 
-  assign admit_dead     = &cs_read_data;
-  assign admit_never    = admit_in && cs_read_data == 32'd0;
+  // A borrowed swap-in reads neither the counter store nor the host
+  assign admit_dead     = !admit_borrow && &cs_read_data;
+  assign admit_never    = !admit_borrow && admit_in && cs_read_data == 32'd0;
   assign admit_fresh    = cs_read_data == 32'd0;
-  assign admit_classify = admit_state == AdClass && !status_valid;
+  assign admit_no_fetch = admit_fresh || admit_borrow;
+  assign admit_classify = (admit_state == AdClass || (admit_state == AdLend && lend_ok)) && !status_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      admit_state <= AdIdle;
-      admit_last  <= '0;
-      lane_next   <= '0;
+      admit_state  <= AdIdle;
+      admit_last   <= '0;
+      lane_next    <= '0;
+      admit_borrow <= 1'b0;
     end else begin
       case (admit_state)
         AdIdle: begin
-          if (admit_start) begin
+          if (borrow_start) begin
+            admit_state  <= AdInfo;
+            admit_index  <= lend_index;
+            admit_last   <= service_index;
+            admit_lane   <= lane_pick;
+            lane_next    <= lane_pick + 2'd1;
+            admit_borrow <= 1'b1;
+          end else if (admit_start) begin
             admit_state <= AdInfo;
             admit_index <= admit_pick;
             admit_last  <= admit_pick;
@@ -319,15 +346,35 @@
             lane_next   <= lane_pick + 2'd1;
           end
         end
+        // A borrow reads the lender's word in a second AdInfo (lend_phase)
+        // with admit_index and admit_last swapped, so that the read takes
+        // A's own index path, and swaps them back for AdLend
         AdInfo: begin
           if (rp_grant[0]) begin
-            admit_state <= AdData;
+            admit_state <= lend_phase ? AdLend : AdData;
+          end
+          if (lend_phase) begin
+            admit_index <= admit_last;
+            admit_last  <= admit_index;
           end
         end
         AdData: begin
-          admit_state <= AdCount;
-          admit_leaf  <= rp_page[11:0];
-          admit_in    <= rp_op == OpIn;
+          admit_leaf <= rp_page[11:0];
+          admit_in   <= rp_op == OpIn;
+          if (!admit_borrow) begin
+            admit_state <= AdCount;
+          end else begin
+            admit_state     <= AdInfo;
+            admit_index     <= admit_last;
+            admit_last      <= admit_index;
+            admit_leaf[3:0] <= rp_page[15:12];
+          end
+        end
+        AdLend: begin
+          admit_state <= AdIdle;
+          if (lend_refused) begin
+            admit_borrow <= 1'b0;
+          end
         end
         AdCount: begin
           if (cs_read_ack) begin
@@ -341,7 +388,7 @@
         end
         AdClass: begin
           if (admit_classify) begin
-            if (admit_dead || admit_never || admit_fresh) begin
+            if (admit_dead || admit_never || admit_no_fetch) begin
               admit_state <= AdIdle;
             end else begin
               admit_state <= AdFetch;
@@ -357,6 +404,12 @@
           admit_state <= AdIdle;
         end
       endcase
+
+      // A lent swap-in keeps admit_borrow in AdIdle, and so stops further
+      // admissions, until the launcher has read the lender's copy
+      if (lend_done) begin
+        admit_borrow <= 1'b0;
+      end
     end
   end
 
@@ -419,6 +472,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       service_state <= SvIdle;
+      service_index <= '0;
     end else begin
       case (service_state)
         SvIdle: begin
@@ -434,6 +488,8 @@
             service_state <= SvInfo;
             service_kind  <= KindDone;
             service_index <= first_index(done_vec);
+          end else if (lend_step) begin
+            service_index <= service_index + 5'd1;
           end
         end
         SvInfo: begin
@@ -470,6 +526,58 @@
     end
   end
 
+  // ----------------------------------------------------------------
+  // Lending
+  // ----------------------------------------------------------------
+  // While the sequencer is idle its index steps through the entries, and
+  // A's compares of every pred with it find a waiting swap-in behind the
+  // entry. The search ends in lend_found, and the index moves only in a
+  // cycle after an idle cycle's search of it found nothing, so that the
+  // index's own next state does not wait on the 32 compares. Neither flop
+  // reads the sequencer's job start, which would put A's job selection in
+  // front of them. A job that starts moves the index, so a borrow waits
+  // while the sequencer is in SvInfo, where lend_found may still describe
+  // the index before. A job's last cycle is not taken as a search, since
+  // the job itself may make its entry a lender. The index stops on a pair
+  // until the borrow has been tried. A verified entry lends from the issue
+  // of its leaf write until it is freed, and a blocked entry below Ready
+  // has not been admitted.
+  logic [31:0] lender_vec;
+
+  for (genvar i = 0; i < 32; i++) begin : g_lend
+    assign lend_vec[i]   = blocked[i] && pred[i] == service_index && state[i] < Ready && !swap_out_vec[i];
+    assign lender_vec[i] = verified[i] && state[i] >= LeafWait;
+  end
+
+  assign lend_any = |lend_vec;
+
+  always_comb begin
+    lend_index = '0;
+    for (int i = 0; i < 32; i++) begin
+      lend_index = lend_index | (5'(i) & {5{lend_vec[i]}});
+    end
+  end
+
+  assign lend_hit     = lend_any && lender_vec[service_index];
+  assign lend_step    = (lend_seen && !lend_found) || lend_refused;
+  assign lend_hold    = !free_valid && !(service_state == SvIdle && lend_step);
+  assign lend_done    = admit_state == AdIdle && admit_borrow
+                     && (launch_done || launch_skip) && launch_entry == admit_index;
+  assign borrow_start = admit_state == AdIdle && !admit_borrow && lend_found && lane_found && !free_valid
+                     && service_state != SvInfo;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lend_found <= 1'b0;
+      lend_seen  <= 1'b0;
+      lend_phase <= 1'b0;
+    end else begin
+      lend_found <= lend_hit && lend_hold;
+      lend_seen  <= lend_hold && service_state == SvIdle;
+      lend_phase <= admit_borrow && admit_state == AdData;
+    end
+  end
+
   assign cs_back_req   = service_state == SvBack;
   assign cs_back_leaf  = service_leaf;
   assign cs_back_value = service_value;
@@ -497,6 +605,7 @@
   // ----------------------------------------------------------------
   logic [6:0]  rp_req;
   logic [4:0]  rp_sel;
+  logic        rp_lent;
 
   assign rp_req = {ext_req, service_state == SvInfo, admit_state == AdInfo};
 
@@ -540,10 +649,25 @@
     end
   end
 
+  // The lender's word is compared in AdLend with the swap-in's fields, all
+  // registered. A borrowed swap-in reads neither the counter store nor the
+  // host, so admit_leaf[3:0] holds its slot until then. A lender whose leaf
+  // write has failed twice lends no more. A lane result in AdLend refuses
+  // the lend, which the search then finds again, so that the lender's word
+  // is never read after its entry could have been freed and taken again.
+  assign lend_ok      = admit_in && rp_page[15:12] != admit_leaf[3:0] && rp_status != StLeafDead;
+  assign lend_refused = admit_state == AdLend && (!lend_ok || status_valid);
+
+  // The launcher's read of the borrowed swap-in gives the lender as source
+  assign rp_lent = admit_state == AdIdle && admit_borrow && rp_sel == admit_index;
+
   always_ff @(posedge clk) begin
     if (|rp_req) begin
       {rp_op, rp_key, rp_tag, rp_page, rp_frame, rp_counter, rp_status, rp_lane, rp_src,
        rp_second} <= rp_word;
+      if (rp_lent) begin
+        rp_src <= admit_last;
+      end
     end
   end
 
@@ -561,7 +685,7 @@
   // the counter for a swap-in, which writes no counter back. A lane result
   // and an admission never write counters in one cycle, and a lane result
   // and an insertion never write frames in one cycle.
-  assign counter_bus = !status_valid ? cs_read_data
+  assign counter_bus = !status_valid ? (admit_borrow ? rp_counter : cs_read_data)
                      : status_swap_out ? status_counter : {4'd0, status_version};
   assign frame_bus   = status_valid ? status_version : cmd_frame[27:0];
 
@@ -573,6 +697,7 @@
     logic host_here;
     logic lmem_here;
     logic leaf_result_here;
+    logic blocked_next;
     logic command_clk;
     logic counter_clk;
     logic frame_clk;
@@ -598,6 +723,17 @@
     assign counter_write    = (class_here && !admit_dead && !admit_never) || status_ok;
     assign frame_write      = insert_here || (status_ok && op[i] == OpOut);
 
+    // Next blocked bit
+    always_comb begin
+      blocked_next = blocked[i];
+      if (insert_here) begin
+        blocked_next = insert_blocked;
+      end
+      if (free_valid && blocked[i] && pred[i] == free_index) begin
+        blocked_next = 1'b0;
+      end
+    end
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         state[i]        <= Free;
@@ -612,7 +748,6 @@
         if (insert_here) begin
           state[i]        <= cmd_bad ? Done : Wait;
           status[i]       <= cmd_bad ? StBad : StOk;
-          blocked[i]      <= insert_blocked;
           pred[i]         <= insert_pred;
           chain_end[i]    <= !cmd_bad;
           err[i]          <= 1'b0;
@@ -623,9 +758,7 @@
         if (insert_write && insert_blocked && insert_pred == 5'(i)) begin
           chain_end[i] <= 1'b0;
         end
-        if (free_valid && blocked[i] && pred[i] == free_index) begin
-          blocked[i] <= 1'b0;
-        end
+        blocked[i] <= blocked_next;
 
         // Admission
         if (admit_here) begin
@@ -639,10 +772,10 @@
             state[i]  <= Done;
             status[i] <= StNever;
           end else begin
-            state[i]        <= admit_fresh ? Ready : Fetch;
+            state[i]        <= admit_no_fetch ? Ready : Fetch;
             lane[i]         <= admit_lane;
             src[i]          <= 5'(i);
-            copy_pending[i] <= !admit_fresh;
+            copy_pending[i] <= !admit_no_fetch;
           end
         end
         if (fetch_done && fetch_done_entry == 5'(i)) begin
@@ -726,6 +859,12 @@
           state[i]     <= Free;
           chain_end[i] <= 1'b0;
         end
+
+        // An entry keeps copy_pending set while it is blocked, so that a
+        // lent swap-in completes only after its source is freed
+        if (blocked[i] || blocked_next) begin
+          copy_pending[i] <= blocked_next;
+        end
       end
     end
 

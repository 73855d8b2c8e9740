--- a/rtl/top/top_order_table.sv
+++ b/rtl/top/top_order_table.sv
@@ -177,7 +177,7 @@
     assign valid_vec[i]    = state[i] != Free;
     assign eligible_vec[i] = state[i] == Wait && !blocked[i];
     assign ready_vec[i]    = state[i] == Ready;
-    assign done_vec[i]     = state[i] == Done && !copy_pending[i];
+    assign done_vec[i]     = state[i] == Done && !copy_pending[i] && !blocked[i];
     assign back_vec[i]     = state[i] == BackReq;
     assign leaf_vec[i]     = state[i] == LeafReq;
     assign swap_out_vec[i] = op[i] == OpOut;
@@ -269,6 +269,13 @@
   logic        admit_dead;
   logic        admit_never;
   logic        admit_fresh;
+  logic        admit_no_fetch;
+  logic        admit_borrow;
+  logic        borrow_start;
+  logic        lend_ok;
+  logic [31:0] lend_vec;
+  logic        lend_any;
+  logic [4:0]  lend_index;
   logic [6:0]  rp_grant;
   logic [4:0]  rp_valid;
   logic [1:0]  rp_lane;
@@ -296,22 +303,31 @@
   // Round-robin pick among entries whose leaf is free
   assign eligible_after = eligible_vec & ~((32'd2 << admit_last) - 32'd1);
   assign admit_pick     = |eligible_after ? first_index(eligible_after) : first_index(eligible_vec);
-  assign admit_start    = admit_state == AdIdle && |eligible_vec && lane_found;
+  assign admit_start    = admit_state == AdIdle && |eligible_vec && lane_found && !borrow_start;
 
-  assign admit_dead     = &cs_read_data;
-  assign admit_never    = admit_in && cs_read_data == 32'd0;
+  // A borrowed swap-in reads neither the counter store nor the host
+  assign admit_dead     = !admit_borrow && &cs_read_data;
+  assign admit_never    = !admit_borrow && admit_in && cs_read_data == 32'd0;
   assign admit_fresh    = cs_read_data == 32'd0;
+  assign admit_no_fetch = admit_fresh || admit_borrow;
   assign admit_classify = admit_state == AdClass && !status_valid;
 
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
+            admit_lane   <= lane_pick;
+            lane_next    <= lane_pick + 2'd1;
+            admit_borrow <= 1'b1;
+          end else if (admit_start) begin
             admit_state <= AdInfo;
             admit_index <= admit_pick;
             admit_last  <= admit_pick;
@@ -325,9 +341,16 @@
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
+          end else if (lend_ok) begin
+            admit_state <= AdClass;
+          end else begin
+            admit_state  <= AdIdle;
+            admit_borrow <= 1'b0;
+          end
         end
         AdCount: begin
           if (cs_read_ack) begin
@@ -341,7 +364,8 @@
         end
         AdClass: begin
           if (admit_classify) begin
-            if (admit_dead || admit_never || admit_fresh) begin
+            admit_borrow <= 1'b0;
+            if (admit_dead || admit_never || admit_no_fetch) begin
               admit_state <= AdIdle;
             end else begin
               admit_state <= AdFetch;
@@ -397,7 +421,9 @@
     SvInfo,
     SvData,
     SvBack,
-    SvLeaf
+    SvLeaf,
+    SvLend,
+    SvLendWait
   } service_t;
 
   typedef enum logic [1:0] {
@@ -415,6 +441,7 @@
   logic [1:0]  service_lane;
   logic        service_second;
   logic        service_complete;
+  logic        lend_done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -448,10 +475,23 @@
           service_second <= rp_second;
           case (service_kind)
             KindBack: service_state <= SvBack;
-            KindLeaf: service_state <= SvLeaf;
+            KindLeaf: service_state <= rp_second ? SvLeaf : SvLend;
             default:  service_state <= SvIdle;
           endcase
         end
+        SvLend: begin
+          if (!lend_any || (admit_state == AdIdle && !lane_found)
+              || (admit_state == AdData && admit_borrow && !lend_ok)) begin
+            service_state <= SvLeaf;
+          end else if (admit_classify && admit_borrow) begin
+            service_state <= SvLendWait;
+          end
+        end
+        SvLendWait: begin
+          if (lend_done) begin
+            service_state <= SvLeaf;
+          end
+        end
         SvBack: begin
           if (cs_back_ack) begin
             service_state <= SvIdle;
@@ -470,6 +510,28 @@
     end
   end
 
+  // Lending. The first leaf write of a swap-out is held while its copy and
+  // counter serve the one swap-in that waits on it alone, until the
+  // launcher has read the copy, so the copy needs no pin and the held
+  // index stands in for the swap-in's source. The swap-in stays blocked
+  // until its source is freed and completes after it, so that a swap
+  // behind it still reads the committed counter.
+  for (genvar i = 0; i < 32; i++) begin : g_lend
+    assign lend_vec[i] = blocked[i] && pred[i] == service_index;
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
+  assign lend_done    = (launch_done || launch_skip) && launch_src == service_index;
+  assign borrow_start = admit_state == AdIdle && service_state == SvLend && lend_any && lane_found;
+
   assign cs_back_req   = service_state == SvBack;
   assign cs_back_leaf  = service_leaf;
   assign cs_back_value = service_value;
@@ -497,12 +559,14 @@
   // ----------------------------------------------------------------
   logic [6:0]  rp_req;
   logic [4:0]  rp_sel;
+  logic        rp_lent;
 
-  assign rp_req = {ext_req, service_state == SvInfo, admit_state == AdInfo};
+  assign rp_req = {ext_req, service_state == SvInfo,
+                   admit_state == AdInfo || (admit_state == AdData && admit_borrow)};
 
   always_comb begin
     rp_grant = '0;
-    rp_sel   = admit_index;
+    rp_sel   = admit_state == AdInfo ? admit_index : service_index;
     if (rp_req[0]) begin
       rp_grant[0] = 1'b1;
     end else if (rp_req[1]) begin
@@ -540,10 +604,20 @@
     end
   end
 
+  // In AdData of a borrow the registered fields are the swap-in's, and the
+  // unregistered word is the lender's, with its page slot in bits [95:92]
+  assign lend_ok = rp_op == OpIn && rp_page[15:12] != rp_word[95:92];
+
+  // The launcher's read of the borrowed swap-in gives the lender as source
+  assign rp_lent = service_state == SvLendWait && rp_sel == lend_index;
+
   always_ff @(posedge clk) begin
     if (|rp_req) begin
       {rp_op, rp_key, rp_tag, rp_page, rp_frame, rp_counter, rp_status, rp_lane, rp_src,
        rp_second} <= rp_word;
+      if (rp_lent) begin
+        rp_src <= service_index;
+      end
     end
   end
 
@@ -561,7 +635,7 @@
   // the counter for a swap-in, which writes no counter back. A lane result
   // and an admission never write counters in one cycle, and a lane result
   // and an insertion never write frames in one cycle.
-  assign counter_bus = !status_valid ? cs_read_data
+  assign counter_bus = !status_valid ? (admit_borrow ? service_value : cs_read_data)
                      : status_swap_out ? status_counter : {4'd0, status_version};
   assign frame_bus   = status_valid ? status_version : cmd_frame[27:0];
 
@@ -639,10 +713,10 @@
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

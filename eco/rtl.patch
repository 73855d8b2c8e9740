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
@@ -249,7 +249,8 @@
     AdCount,
     AdCountWait,
     AdClass,
-    AdFetch
+    AdFetch,
+    AdLend
   } admit_t;
 
   admit_t      admit_state;
@@ -269,6 +270,15 @@
   logic        admit_dead;
   logic        admit_never;
   logic        admit_fresh;
+  logic        admit_no_fetch;
+  logic        admit_borrow;
+  logic        borrow_start;
+  logic        lend_ok;
+  logic        lend_refused;
+  logic        lend_found;
+  logic [31:0] lend_vec;
+  logic        lend_any;
+  logic [4:0]  lend_index;
   logic [6:0]  rp_grant;
   logic [4:0]  rp_valid;
   logic [1:0]  rp_lane;
@@ -296,22 +306,31 @@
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
@@ -325,9 +344,22 @@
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
+            admit_state     <= AdLend;
+            admit_leaf[3:0] <= rp_page[15:12];
+          end
+        end
+        AdLend: begin
+          if (lend_ok) begin
+            admit_state <= AdClass;
+          end else begin
+            admit_state  <= AdIdle;
+            admit_borrow <= 1'b0;
+          end
         end
         AdCount: begin
           if (cs_read_ack) begin
@@ -341,7 +373,8 @@
         end
         AdClass: begin
           if (admit_classify) begin
-            if (admit_dead || admit_never || admit_fresh) begin
+            admit_borrow <= 1'b0;
+            if (admit_dead || admit_never || admit_no_fetch) begin
               admit_state <= AdIdle;
             end else begin
               admit_state <= AdFetch;
@@ -397,7 +430,9 @@
     SvInfo,
     SvData,
     SvBack,
-    SvLeaf
+    SvLeaf,
+    SvLend,
+    SvLendWait
   } service_t;
 
   typedef enum logic [1:0] {
@@ -415,6 +450,7 @@
   logic [1:0]  service_lane;
   logic        service_second;
   logic        service_complete;
+  logic        lend_done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -448,10 +484,22 @@
           service_second <= rp_second;
           case (service_kind)
             KindBack: service_state <= SvBack;
-            KindLeaf: service_state <= SvLeaf;
+            KindLeaf: service_state <= rp_second ? SvLeaf : SvLend;
             default:  service_state <= SvIdle;
           endcase
         end
+        SvLend: begin
+          if (!lend_found || (admit_state == AdIdle && !lane_found) || lend_refused) begin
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
@@ -470,6 +518,35 @@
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
+  assign borrow_start = admit_state == AdIdle && service_state == SvLend && lend_found && lane_found;
+
+  // The search is registered, so that the admission and the 32 entry
+  // states never wait on it. The swap-in that it finds stays blocked while
+  // the lender is in SvLend, so a value one cycle old still names it.
+  always_ff @(posedge clk) begin
+    lend_found <= lend_any;
+  end
+
   assign cs_back_req   = service_state == SvBack;
   assign cs_back_leaf  = service_leaf;
   assign cs_back_value = service_value;
@@ -497,8 +574,21 @@
   // ----------------------------------------------------------------
   logic [6:0]  rp_req;
   logic [4:0]  rp_sel;
+  logic        rp_lent;
+  logic        lend_read;
 
-  assign rp_req = {ext_req, service_state == SvInfo, admit_state == AdInfo};
+  // The lender's word is read on the service request in AdData of a
+  // borrow, which always follows AdInfo. The request comes from a flop, so
+  // that the admission adds no gate ahead of the port's select.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lend_read <= 1'b0;
+    end else begin
+      lend_read <= admit_state == AdInfo && admit_borrow;
+    end
+  end
+
+  assign rp_req = {ext_req, service_state == SvInfo || lend_read, admit_state == AdInfo};
 
   always_comb begin
     rp_grant = '0;
@@ -540,10 +630,23 @@
     end
   end
 
+  // The lender's word is read in AdData of a borrow and compared in AdLend
+  // with the swap-in's fields, all registered. A borrowed swap-in reads
+  // neither the counter store nor the host, so admit_leaf[3:0] holds its
+  // slot until then.
+  assign lend_ok      = admit_in && rp_page[15:12] != admit_leaf[3:0];
+  assign lend_refused = admit_state == AdLend && !lend_ok;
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
 
@@ -561,7 +664,7 @@
   // the counter for a swap-in, which writes no counter back. A lane result
   // and an admission never write counters in one cycle, and a lane result
   // and an insertion never write frames in one cycle.
-  assign counter_bus = !status_valid ? cs_read_data
+  assign counter_bus = !status_valid ? (admit_borrow ? service_value : cs_read_data)
                      : status_swap_out ? status_counter : {4'd0, status_version};
   assign frame_bus   = status_valid ? status_version : cmd_frame[27:0];
 
@@ -639,10 +742,10 @@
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

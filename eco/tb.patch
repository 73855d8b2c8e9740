--- a/tb/pse_top_tb.sv
+++ b/tb/pse_top_tb.sv
@@ -39,6 +39,16 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
 
+  // Stepping B admits a swap-in on the copy of the one swap-out ahead of it
+  // (specification, section 13.1)
+`ifdef STEPPING_B
+  localparam bit STEPPING_B = 1'b1;
+`else
+  localparam bit STEPPING_B = 1'b0;
+`endif
+
+  localparam int PAGE_CYCLES = 3885;
+
   localparam int TARGET_NONE = 0;
   localparam int TARGET_PAGE = 1;
   localparam int TARGET_TAG  = 2;
@@ -384,6 +394,12 @@
     int           open_writes        = 0;
     int           leaf_reads         = 0;
     int           axi_id             = 0;
+    longint       tag_issue_cycle    = -1;
+    longint       leaf_issue_cycle   = -1;
+    int           page_tag_reads     = 0;
+    // stepping B: admitted on the copy of the swap-out ahead of it
+    bit           borrowed           = 1'b0;
+    swap_record   source             = null;
     // key load offered in the cycle after acceptance
     bit           key_behind         = 1'b0;
     logic [257:0] behind_key         = '0;
@@ -591,6 +607,8 @@
     leaf         = r.page[11:0];
     slot         = r.page[15:12];
     counter      = counter_model.exists(int'(leaf)) ? counter_model[int'(leaf)] : 32'd0;
+    if (r.borrowed)
+      counter = r.source.counter + 32'd1;
     tag_address  = longint'(tag_base) + 8 * longint'(r.page);
     leaf_address = longint'(leaf_base) + 64 * longint'(leaf);
     r.evaluated   = 1'b1;
@@ -621,7 +639,8 @@
       r.status = ST_NEVER_WRITTEN;
       return;
     end
-    if (r.op == OP_SWAP_IN && (injected_read(leaf_address) != 0 || injected_read(tag_address) != 0
+    if (r.op == OP_SWAP_IN && ((!r.borrowed && injected_read(leaf_address) != 0)
+        || injected_read(tag_address) != 0
         || injected_read(tag_address & ~longint'(31)) != 0 || page_read_fails(r.page))) begin
       r.status = ST_AXI_ERROR;
       return;
@@ -633,6 +652,8 @@
 
     // lane checks, in the lane's order
     leaf_block = (counter == 0) ? '0 : host_leaf(leaf);
+    if (r.borrowed)
+      leaf_block = r.source.leaf;
     versions   = leaf_block[447:0];
     version    = leaf_version(leaf_block, slot);
     mac_ok     = (counter == 0)
@@ -813,7 +834,7 @@
       return;
     end
     leaf = int'(r.page[11:0]);
-    if (!r.bad && (chain[leaf].size() == 0 || chain[leaf][0] != r)) begin
+    if (!r.bad && (chain[leaf].size() == 0 || chain[leaf][0] != r) && !borrower_ahead(r)) begin
       fail($sformatf("swap %0d page %h completed before an older swap of leaf %h",
                      r.number, r.page, leaf));
       return;
@@ -853,9 +874,36 @@
       counter_model[leaf] = COUNTER_DEAD;
       alarm_expected      = 1'b1;
     end
-    void'(chain[leaf].pop_front());
+    if (chain[leaf][0] == r)
+      void'(chain[leaf].pop_front());
+    else
+      chain[leaf].delete(1);
     if (chain[leaf].size() != 0)
-      evaluate_queue.push_back(chain[leaf][0]);
+      if (!chain[leaf][0].evaluated)
+        evaluate_queue.push_back(chain[leaf][0]);
+  endfunction
+
+  // A borrowed swap-in may complete while its source is still in flight
+  // (interface specification, section 8)
+  function automatic bit borrower_ahead(swap_record r);
+    int leaf;
+    leaf = int'(r.page[11:0]);
+    return r.borrowed && chain[leaf].size() >= 2 && chain[leaf][0] == r.source
+        && chain[leaf][1] == r;
+  endfunction
+
+  // Stepping B: a swap-in whose one older swap of the leaf is a swap-out of
+  // another page, verified and with its copy in place, which the tag write
+  // shows, may start on that copy
+  function automatic bit may_borrow(swap_record r);
+    int         leaf;
+    swap_record s;
+    leaf = int'(r.page[11:0]);
+    if (!STEPPING_B || r.op != OP_SWAP_IN || chain[leaf].size() < 2 || chain[leaf][1] != r)
+      return 1'b0;
+    s = chain[leaf][0];
+    return s.evaluated && s.op == OP_SWAP_OUT && s.writes_host && s.tag_writes != 0
+        && s.page[15:12] != r.page[15:12];
   endfunction
 
   // A reset loses every swap in flight
@@ -1017,6 +1065,8 @@
                          page, r.page_tag, offset, event_data.data[0], event_data.strb[0]));
         if (r.tag_writes > 0 && r.tag_failures == 0)
           fail($sformatf("tag of page %h written again after an OKAY", page));
+        if (r.tag_writes == 0)
+          r.tag_issue_cycle = event_data.aw_cycle;
         r.tag_writes++;
         if (r.tag_writes > 2)
           fail($sformatf("tag of page %h written %0d times", page, r.tag_writes));
@@ -1034,6 +1084,8 @@
           fail($sformatf("leaf %h write issued at cycle %0d, page and tag answered at %0d",
                          leaf, event_data.aw_cycle, r.last_answer_cycle));
         note_leaf_iv(r, {event_data.data[1], event_data.data[0]});
+        if (r.leaf_writes == 0)
+          r.leaf_issue_cycle = event_data.aw_cycle;
         if (r.leaf_writes > 0 && r.leaf_failures == 0)
           fail($sformatf("leaf %h written again after an OKAY", leaf));
         r.leaf_writes++;
@@ -1108,7 +1160,8 @@
     if (kind == TARGET_TAG && event_data.len != 0)
       fail($sformatf("tag read at %h of %0d beats", event_data.addr, event_data.len + 1));
 
-    // swaps in flight that this read can serve; an aligned tag beat holds four tags
+    // swaps in flight that this read can serve; an aligned tag beat holds
+    // four tags, and only a swap-in reads a page or a tag
     last_page = (kind == TARGET_TAG && event_data.addr % 32 == 0) ? page + 3 : page;
     owners = 0;
     owner  = null;
@@ -1117,10 +1170,13 @@
       owner  = (owners != 0) ? chain[leaf][0] : null;
       if (owner != null)
         owner.leaf_reads++;
+      if (owner != null)
+        if (owner.op == OP_SWAP_OUT && (owner.page_written != 0 || owner.tag_writes != 0))
+          fail($sformatf("leaf %h read after swap %0d had its update", leaf, owner.number));
     end else begin
       for (int p = page; p <= last_page; p++)
         foreach (chain[p % 4096][i])
-          if (int'(chain[p % 4096][i].page) == p) begin
+          if (int'(chain[p % 4096][i].page) == p && chain[p % 4096][i].op == OP_SWAP_IN) begin
             owners++;
             owner = chain[p % 4096][i];
           end
@@ -1131,7 +1187,18 @@
     end
     if (owners == 1) begin
       r = owner;
+      if (!r.evaluated && may_borrow(r)) begin
+        r.borrowed = 1'b1;
+        r.source   = chain[int'(r.page[11:0])][0];
+        evaluate(r);
+        check_intended(r);
+      end else if (!r.evaluated) begin
+        fail($sformatf("host read at %h for swap %0d page %h before the older swaps of its leaf finished",
+                       event_data.addr, r.number, r.page));
+      end
       note_id(r, event_data.id, "host read");
+      if (kind != TARGET_LEAF)
+        r.page_tag_reads++;
       if (r.evaluated && r.counter == COUNTER_DEAD)
         fail($sformatf("host read at %h for swap %0d of a dead leaf", event_data.addr, r.number));
       if (r.evaluated && kind == TARGET_LEAF && r.op == OP_SWAP_OUT && r.counter == 0)
@@ -1382,8 +1449,10 @@
       while (evaluate_queue.size() != 0) begin
         swap_record next;
         next = evaluate_queue.pop_front();
-        evaluate(next);
-        check_intended(next);
+        if (!next.evaluated) begin
+          evaluate(next);
+          check_intended(next);
+        end
       end
 
       if (!enable_model && !ctrl_changing && cmd_ready === 1'b1)
@@ -1702,6 +1771,7 @@
       "frame_reuse":            return 1;
       "table_full":             return 2;
       "test_entry":             return 3;
+      "stepb":                  return 1;
       default:      return 0;
     endcase
   endfunction
@@ -3000,6 +3070,579 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Stepping B
+  // ----------------------------------------------------------------
+
+  // Swap-outs each followed by a swap-in of another page of its leaf, so
+  // that every swap-in meets its leaf with an update in flight. Software
+  // keeps a window of commands open, and page bytes completed from the
+  // fourth completion on give swap_meet_mbps.
+  task automatic run_workload_meet();
+    swap_record r;
+    int         pages;
+    int         window;
+    int         first;
+    int         mark;
+    int         lent;
+    longint     elapsed;
+    longint     rate;
+    longint     done_cycles [$];
+
+    u_host.read_latency  = 512;
+    u_host.write_latency = 512;
+    u_lmem.read_latency  = 128;
+    u_lmem.write_latency = 128;
+    u_host.ready_percent = 100;
+    u_lmem.ready_percent = 100;
+    u_host.reorder       = 1'b0;
+    u_lmem.reorder       = 1'b0;
+    cmd_idle_percent     = 0;
+    cpl_stall_percent    = 0;
+    pages  = 16;
+    window = 8;
+    void'($value$plusargs("meet_pages=%d", pages));
+    void'($value$plusargs("meet_window=%d", window));
+
+    if (!enable_model)
+      bring_up();
+    for (int n = 0; n < pages; n++)
+      swap(OP_SWAP_OUT, {4'h1, 12'h100 + 12'(n)}, 2'(1 + n % 3), ST_OK, r);
+    wait_idle();
+
+    mark = records.size();
+    for (int n = 0; n < pages; n++) begin
+      while (command_queue.size() + open_count + 2 > window)
+        @(posedge clk);
+      swap(OP_SWAP_OUT, {4'h2, 12'h100 + 12'(n)}, 2'(1 + n % 3), ST_OK, r);
+      swap(OP_SWAP_IN,  {4'h1, 12'h100 + 12'(n)}, 2'(1 + n % 3), ST_OK, r);
+    end
+    wait_idle();
+
+    first = 3;
+    lent  = 0;
+    for (int i = mark; i < records.size(); i++) begin
+      if (records[i].borrowed)
+        lent++;
+      if (records[i].completed)
+        done_cycles.push_back(records[i].complete_cycle);
+    end
+    done_cycles.sort();
+    if (done_cycles.size() < first + 2) begin
+      fail("workload too short to measure");
+      return;
+    end
+    elapsed = done_cycles[done_cycles.size() - 1] - done_cycles[first];
+    rate    = (longint'(done_cycles.size() - 1 - first) * 4096 * 10625) / (elapsed * 10);
+    $display("workload_meet: %0d of %0d swap-ins on a copy", lent, pages);
+    $display("FIGURE swap_meet_mbps %0d", rate);
+    wait_quiet_and_check();
+  endtask
+
+  // A lent swap-in starts after its source's copy is in place, which the
+  // source's tag write shows, and before the source completes; it reads no
+  // leaf block (host_read) and completes with its own result
+  function automatic void check_lent(swap_record r, swap_record s);
+    if (!r.borrowed || r.source != s) begin
+      fail($sformatf("swap-in %0d page %h not started on the copy of swap-out %0d page %h: first read at %0d, source completed at %0d",
+                     r.number, r.page, s.number, s.page, r.first_access_cycle, s.complete_cycle));
+      return;
+    end
+    if (s.tag_issue_cycle < 0 || r.first_access_cycle <= s.tag_issue_cycle)
+      fail($sformatf("swap-in %0d started at %0d, source's tag write issued at %0d",
+                     r.number, r.first_access_cycle, s.tag_issue_cycle));
+    if (r.first_access_cycle >= s.complete_cycle)
+      fail($sformatf("swap-in %0d started at %0d, after its source completed at %0d",
+                     r.number, r.first_access_cycle, s.complete_cycle));
+  endfunction
+
+  // A swap that must wait starts and completes after the older swap
+  function automatic void check_waited(swap_record r, swap_record older);
+    if (r.borrowed)
+      fail($sformatf("swap %0d page %h started on the copy of swap %0d page %h",
+                     r.number, r.page, older.number, older.page));
+    if (r.first_access_cycle >= 0 && r.first_access_cycle <= older.complete_cycle)
+      fail($sformatf("swap %0d page %h started at %0d, before swap %0d page %h completed at %0d",
+                     r.number, r.page, r.first_access_cycle, older.number, older.page,
+                     older.complete_cycle));
+    if (r.complete_cycle <= older.complete_cycle)
+      fail($sformatf("swap %0d page %h completed at %0d, before swap %0d page %h at %0d",
+                     r.number, r.page, r.complete_cycle, older.number, older.page,
+                     older.complete_cycle));
+  endfunction
+
+  // A released page is the plaintext of the given swap-out
+  function automatic void check_data(swap_record r, swap_record out);
+    if (r.status != ST_OK || r.version != out.version || frame_page(r.frame) != frame_page(out.frame))
+      fail($sformatf("swap-in %0d page %h: status %0d version %0d, expected the data of swap-out %0d at version %0d",
+                     r.number, r.page, r.status, r.version, out.number, out.version));
+  endfunction
+
+  // Hold a leaf write's response until the swap-in behind has had time to
+  // start on the copy, or to wait
+  task automatic hold_leaf(swap_record s, int cycles);
+    longint limit;
+    limit = cycle + 20000;
+    while (s.leaf_writes == 0 && cycle < limit)
+      @(posedge clk);
+    wait_cycles(cycles);
+    u_host.write_release[leaf_address(s.page)] = cycle;
+  endtask
+
+  // Swap-outs of other leaves that keep the lanes busy
+  task automatic busy_lanes(logic [11:0] first_leaf, int count);
+    swap_record r;
+    for (int n = 0; n < count; n++)
+      swap(OP_SWAP_OUT, {4'h3, first_leaf + 12'(n)}, 2'(1 + n % 3), ST_OK, r);
+  endtask
+
+  task automatic start_b();
+    if (!enable_model)
+      bring_up();
+  endtask
+
+`ifdef LEND_RACE_PROBE
+  // Cycles in which a borrow reads its source's word while the source is
+  // freed, counted inside the order table. The sign-off bench must not
+  // reach inside dut, so this is built only with LEND_RACE_PROBE.
+  localparam logic [2:0] ADMIT_INFO = 3'd1;
+
+  int lend_race_cycles = 0;
+
+  always @(posedge clk)
+    if (dut.u_order_table.admit_borrow && dut.u_order_table.lend_phase
+        && dut.u_order_table.free_valid && dut.u_order_table.admit_state == ADMIT_INFO)
+      lend_race_cycles++;
+`endif
+
+  task automatic run_b_case(string name);
+    swap_record  written;
+    swap_record  source;
+    swap_record  other;
+    swap_record  r;
+    swap_record  back;
+    swap_record  all  [$];
+    swap_record  kept [$];
+    swap_record  sources [4];
+    swap_record  backs   [4];
+    longint      start;
+    longint      hold_end;
+    logic [11:0] leaf;
+    logic [11:0] leaves  [4];
+    bit   [3:0]  released;
+    int          first;
+    int          out_delay [2] = '{0, 20};
+    int          in_delay  [2] = '{0, 20};
+    int          in_gap    [2] = '{100, 0};
+    int          in_order  [2][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}};
+    int          order_gap [2] = '{0, 250};
+    int          lent;
+    int          saved_ready;
+    bit          saved_reorder;
+    int          saved_idle;
+    int          saved_stall;
+
+    u_host.write_release.delete();
+    case (name)
+      // a swap-in of another page of the leaf starts on the swap-out's copy
+      "b_lend": begin
+        swap(OP_SWAP_OUT, 16'h1005, 2'd1, ST_OK, written);
+        wait_swap(written);
+        u_host.write_release[leaf_address(16'h0005)] = -1;
+        swap(OP_SWAP_OUT, 16'h0005, 2'd2, ST_OK, source);
+        swap(OP_SWAP_IN,  16'h1005, 2'd1, ST_OK, back);
+        hold_leaf(source, 3000);
+        wait_idle();
+        check_lent(back, source);
+        check_data(back, written);
+      end
+
+      // C3: a swap-in behind a waiting swap-out of its own page waits
+      "b_swapin_behind_waiting_swapout": begin
+        swap(OP_SWAP_OUT, 16'h1005, 2'd1, ST_OK, written);
+        wait_swap(written);
+        u_host.write_release[leaf_address(16'h0005)] = -1;
+        swap(OP_SWAP_OUT, 16'h0005, 2'd2, ST_OK, source);
+        swap(OP_SWAP_OUT, 16'h1005, 2'd1, ST_OK, other);
+        swap(OP_SWAP_IN,  16'h1005, 2'd1, ST_OK, back);
+        hold_leaf(source, 3000);
+        wait_idle();
+        check_waited(other, source);
+        check_waited(back, other);
+        check_data(back, other);
+      end
+
+      // C4: a swap-in of the page whose swap-out is in flight waits
+      "b_swapin_same_page": begin
+        u_host.write_release[leaf_address(16'h0123)] = -1;
+        swap(OP_SWAP_OUT, 16'h0123, 2'd1, ST_OK, source);
+        swap(OP_SWAP_IN,  16'h0123, 2'd1, ST_OK, back);
+        hold_leaf(source, 3000);
+        wait_idle();
+        check_waited(back, source);
+        check_data(back, source);
+      end
+
+      // a swap-out of another page of the leaf still waits
+      "b_swapout_stalls": begin
+        swap(OP_SWAP_OUT, 16'h100d, 2'd1, ST_OK, written);
+        wait_swap(written);
+        u_host.write_release[leaf_address(16'h000d)] = -1;
+        swap(OP_SWAP_OUT, 16'h000d, 2'd2, ST_OK, source);
+        swap(OP_SWAP_OUT, 16'h100d, 2'd1, ST_OK, other);
+        hold_leaf(source, 3000);
+        wait_idle();
+        check_waited(other, source);
+        if (other.leaf_reads == 0)
+          fail($sformatf("swap-out %0d of page 100d did not fetch its leaf", other.number));
+      end
+
+      // C5 and R17: the source completes and its entry is taken by later
+      // swaps while the lent swap-in is in flight
+      "b_copy_source_reused": begin
+        swap(OP_SWAP_OUT, 16'h1025, 2'd1, ST_OK, written);
+        wait_swap(written);
+        busy_lanes(12'h041, 6);
+        swap(OP_SWAP_OUT, 16'h0025, 2'd2, ST_OK, source);
+        swap(OP_SWAP_OUT, 16'h102d, 2'd3, ST_OK, other);
+        swap(OP_SWAP_IN,  16'h1025, 2'd1, ST_OK, back);
+        wait_swap(source);
+        swap(OP_SWAP_OUT, 16'h102d, 2'd3, ST_OK, r);
+        busy_lanes(12'h049, 4);
+        wait_idle();
+        check_lent(back, source);
+        check_data(back, written);
+        if (reg_alarm !== 1'b0)
+          fail("reg_alarm set by a lent swap-in");
+      end
+
+      // C6: swap-outs of two leaves and a swap-in lent by the first, with
+      // the lanes busy; no command may be held past three page times
+      "b_lend_during_update": begin
+        swap(OP_SWAP_OUT, 16'h1035, 2'd1, ST_OK, written);
+        wait_swap(written);
+        start = cycle;
+        busy_lanes(12'h051, 6);
+        swap(OP_SWAP_OUT, 16'h0035, 2'd2, ST_OK, source);
+        swap(OP_SWAP_OUT, 16'h003d, 2'd3, ST_OK, other);
+        swap(OP_SWAP_IN,  16'h1035, 2'd1, ST_OK, back);
+        while (open_count != 0 && cycle < start + 3 * PAGE_CYCLES)
+          @(posedge clk);
+        if (open_count != 0)
+          fail($sformatf("%0d commands open three page times after the swap-outs", open_count));
+        wait_idle();
+        check_lent(back, source);
+        check_data(back, written);
+      end
+
+      // a swap behind a lent swap-in waits for the source too, whose
+      // write-back is held until the swap-in has released its page
+      "b_swap_behind_borrower": begin
+        swap(OP_SWAP_OUT, 16'h1065, 2'd1, ST_OK, written);
+        wait_swap(written);
+        u_host.write_release[leaf_address(16'h0065)] = -1;
+        swap(OP_SWAP_OUT, 16'h0065, 2'd2, ST_OK, source);
+        swap(OP_SWAP_IN,  16'h1065, 2'd1, ST_OK, back);
+        swap(OP_SWAP_OUT, 16'h1065, 2'd1, ST_OK, other);
+        start = cycle + 20000;
+        while (back.local_answered != 8'hff && cycle < start)
+          @(posedge clk);
+        wait_cycles(500);
+        u_host.write_release[leaf_address(16'h0065)] = cycle;
+        wait_idle();
+        check_lent(back, source);
+        check_data(back, written);
+        check_waited(other, source);
+        if (other.version != written.version + 28'd1)
+          fail($sformatf("page 1065 out again at version %0d, expected %0d", other.version,
+                         written.version + 28'd1));
+      end
+
+      // a swap-in that arrives 0 or 200 cycles after its source's leaf
+      // write was issued is lent the copy while that write waits 8,000
+      // cycles for its response, with the lanes otherwise idle
+      "b_lend_leaf_write": begin
+        for (int round = 0; round < 2; round++) begin
+          leaf = 12'h0a5 + 12'(8 * round);
+          swap(OP_SWAP_OUT, {4'h0, leaf}, 2'd2, ST_OK, r);
+          swap(OP_SWAP_OUT, {4'h1, leaf}, 2'd1, ST_OK, written);
+          kept.push_back(written);
+        end
+        wait_idle();
+        for (int round = 0; round < 2; round++) begin
+          leaf = 12'h0a5 + 12'(8 * round);
+          u_host.write_release[leaf_address({4'h0, leaf})] = -1;
+          swap(OP_SWAP_OUT, {4'h0, leaf}, 2'd2, ST_OK, source);
+          while (source.leaf_writes == 0)
+            @(posedge clk);
+          while (cycle < source.leaf_issue_cycle + 200 * round)
+            @(posedge clk);
+          swap(OP_SWAP_IN, {4'h1, leaf}, 2'd1, ST_OK, back);
+          while (cycle < source.leaf_issue_cycle + 8000)
+            @(posedge clk);
+          if (back.page_tag_reads < 9 || back.leaf_reads != 0)
+            fail($sformatf("swap-in %0d page %h: %0d of 9 tag and page reads and %0d leaf reads issued while the leaf write of swap-out %0d was outstanding",
+                           back.number, back.page, back.page_tag_reads, back.leaf_reads,
+                           source.number));
+          u_host.write_release[leaf_address({4'h0, leaf})] = cycle;
+          wait_idle();
+          check_lent(back, source);
+          check_data(back, kept[round]);
+        end
+      end
+
+      // swap-outs of two leaves whose leaf writes are each held 8,000
+      // cycles, the second issued while the first is held, then a swap-in
+      // of another page of each leaf; both are lent while the writes are
+      // held, whichever leaf's swap-in comes first
+      "b_lend_two_leaves": begin
+        for (int round = 0; round < 2; round++)
+          for (int n = 0; n < 2; n++) begin
+            leaf = 12'h0c1 + 12'(8 * round + 4 * n);
+            swap(OP_SWAP_OUT, {4'h2, leaf}, 2'd2, ST_OK, r);
+            swap(OP_SWAP_OUT, {4'h7, leaf}, 2'd1, ST_OK, written);
+            kept.push_back(written);
+          end
+        wait_idle();
+
+        for (int round = 0; round < 2; round++) begin
+          for (int n = 0; n < 2; n++) begin
+            leaves[n] = 12'h0c1 + 12'(8 * round + 4 * n);
+            u_host.write_release[leaf_address({4'h0, leaves[n]})] = -1;
+          end
+
+          // second swap-out just after the first one's leaf write
+          swap(OP_SWAP_OUT, {4'h2, leaves[0]}, 2'd2, ST_OK, sources[0]);
+          while (sources[0].leaf_writes == 0)
+            @(posedge clk);
+          while (cycle < sources[0].leaf_issue_cycle + out_delay[round])
+            @(posedge clk);
+          swap(OP_SWAP_OUT, {4'h2, leaves[1]}, 2'd2, ST_OK, sources[1]);
+          while (sources[1].leaf_writes == 0)
+            @(posedge clk);
+
+          // swap-ins, the first leaf's first in round 0
+          first = round;
+          while (cycle < sources[1].leaf_issue_cycle + in_delay[round])
+            @(posedge clk);
+          swap(OP_SWAP_IN, {4'h7, leaves[first]}, 2'd1, ST_OK, backs[first]);
+          wait_cycles(in_gap[round]);
+          swap(OP_SWAP_IN, {4'h7, leaves[1 - first]}, 2'd1, ST_OK, backs[1 - first]);
+
+          // each leaf write answered 8,000 cycles after its issue
+          for (int n = 0; n < 2; n++) begin
+            if (cycle > sources[n].leaf_issue_cycle + 8000)
+              fail($sformatf("bench: swap-ins sent by cycle %0d, after the hold of the leaf write of swap-out %0d issued at %0d",
+                             cycle, sources[n].number, sources[n].leaf_issue_cycle));
+            while (cycle < sources[n].leaf_issue_cycle + 8000)
+              @(posedge clk);
+            if (backs[n].page_tag_reads < 9 || backs[n].leaf_reads != 0)
+              fail($sformatf("swap-in %0d page %h: %0d of 9 tag and page reads and %0d leaf reads issued while the leaf write of swap-out %0d was outstanding",
+                             backs[n].number, backs[n].page, backs[n].page_tag_reads,
+                             backs[n].leaf_reads, sources[n].number));
+            u_host.write_release[leaf_address({4'h0, leaves[n]})] = cycle;
+          end
+          wait_idle();
+
+          for (int n = 0; n < 2; n++) begin
+            check_lent(backs[n], sources[n]);
+            check_data(backs[n], kept[2 * round + n]);
+          end
+        end
+      end
+
+      // swap-outs of four leaves sent together, whose leaf writes are all
+      // held at once, each for 8,000 cycles from its issue, then a swap-in
+      // of another page of each leaf, in leaf order in one round and in
+      // reverse order 250 cycles apart in the other; all four are lent
+      // while the writes are held
+      "b_lend_four_leaves": begin
+        for (int round = 0; round < 2; round++)
+          for (int n = 0; n < 4; n++) begin
+            leaf = 12'h0e1 + 12'(4 * round + 8 * n);
+            swap(OP_SWAP_OUT, {4'h6, leaf}, 2'd1, ST_OK, written);
+            kept.push_back(written);
+          end
+        wait_idle();
+
+        for (int round = 0; round < 2; round++) begin
+          for (int n = 0; n < 4; n++) begin
+            leaves[n] = 12'h0e1 + 12'(4 * round + 8 * n);
+            u_host.write_release[leaf_address({4'h0, leaves[n]})] = -1;
+          end
+
+          // sources, until every leaf write is out
+          for (int n = 0; n < 4; n++)
+            swap(OP_SWAP_OUT, {4'h4, leaves[n]}, 2'd2, ST_OK, sources[n]);
+          for (int n = 0; n < 4; n++)
+            while (sources[n].leaf_writes == 0)
+              @(posedge clk);
+          hold_end = sources[0].leaf_issue_cycle + 8000;
+          for (int n = 1; n < 4; n++)
+            if (sources[n].leaf_issue_cycle + 8000 < hold_end)
+              hold_end = sources[n].leaf_issue_cycle + 8000;
+
+          // swap-ins
+          for (int i = 0; i < 4; i++) begin
+            if (i != 0)
+              wait_cycles(order_gap[round]);
+            swap(OP_SWAP_IN, {4'h6, leaves[in_order[round][i]]}, 2'd1, ST_OK,
+                 backs[in_order[round][i]]);
+          end
+          if (cycle > hold_end)
+            fail($sformatf("bench: swap-ins sent by cycle %0d, after the first leaf write's hold ended at %0d",
+                           cycle, hold_end));
+
+          // each leaf write answered 8,000 cycles after its issue
+          released = '0;
+          while (released != 4'hf) begin
+            for (int n = 0; n < 4; n++)
+              if (!released[n] && cycle >= sources[n].leaf_issue_cycle + 8000) begin
+                if (backs[n].page_tag_reads < 9 || backs[n].leaf_reads != 0)
+                  fail($sformatf("swap-in %0d page %h: %0d of 9 tag and page reads and %0d leaf reads issued while the leaf write of swap-out %0d was outstanding",
+                                 backs[n].number, backs[n].page, backs[n].page_tag_reads,
+                                 backs[n].leaf_reads, sources[n].number));
+                u_host.write_release[leaf_address({4'h0, leaves[n]})] = cycle;
+                released[n] = 1'b1;
+              end
+            @(posedge clk);
+          end
+          wait_idle();
+
+          for (int n = 0; n < 4; n++) begin
+            check_lent(backs[n], sources[n]);
+            check_data(backs[n], kept[4 * round + n]);
+          end
+        end
+      end
+
+      // The source is freed in the cycle in which a borrow reads its word.
+      // A swap-out of another leaf, then the swap-in, are sent from 8 cycles
+      // before to 1 cycle after the source's leaf write is answered, a cycle
+      // later in each step. The other swap-out's counter read holds back the
+      // source's write-back, and its admission the borrow, which some steps
+      // then start as the source is freed. Stalls are off to keep the steps
+      // exact.
+      "b_lend_source_freed": begin
+        saved_ready          = u_host.ready_percent;
+        saved_reorder        = u_host.reorder;
+        saved_idle           = cmd_idle_percent;
+        saved_stall          = cpl_stall_percent;
+        u_host.ready_percent = 100;
+        u_host.reorder       = 1'b0;
+        cmd_idle_percent     = 0;
+        cpl_stall_percent    = 0;
+`ifdef LEND_RACE_PROBE
+        lend_race_cycles     = 0;
+`endif
+
+        // written pages of the two source leaves, and of the other leaf
+        leaves[0] = 12'h0b1;
+        leaves[1] = 12'h0b9;
+        for (int n = 0; n < 2; n++) begin
+          swap(OP_SWAP_OUT, {4'h1, leaves[n]}, 2'd1, ST_OK, written);
+          kept.push_back(written);
+        end
+        swap(OP_SWAP_OUT, 16'h20b5, 2'd3, ST_OK, r);
+        wait_idle();
+
+        // first source, its leaf write held
+        u_host.write_release[leaf_address({4'h0, leaves[0]})] = -1;
+        swap(OP_SWAP_OUT, {4'h0, leaves[0]}, 2'd2, ST_OK, source);
+        lent = 0;
+        for (int step = 0; step < 10; step++) begin
+          // other swap-out and swap-in around the leaf write's answer
+          leaf = leaves[step % 2];
+          while (source.leaf_writes == 0)
+            @(posedge clk);
+          hold_end = cycle + u_host.write_latency + 10;
+          u_host.write_release[leaf_address({4'h0, leaf})] = hold_end;
+          while (cycle < hold_end - 8 + step)
+            @(posedge clk);
+          swap(OP_SWAP_OUT, 16'h20b5, 2'd3, ST_OK, other);
+          swap(OP_SWAP_IN,  {4'h1, leaf}, 2'd1, ST_OK, back);
+          wait_swap(source);
+
+          // next source, on the other leaf, beside this step's swaps
+          if (step < 9) begin
+            u_host.write_release[leaf_address({4'h0, leaves[1 - step % 2]})] = -1;
+            swap(OP_SWAP_OUT, {4'h0, leaves[1 - step % 2]}, 2'd2, ST_OK, r);
+          end
+
+          // swap-in lent, or started after its source, with the page written
+          start = cycle;
+          while (!(back.completed && other.completed) && cycle < start + 3 * PAGE_CYCLES)
+            @(posedge clk);
+          if (!back.completed) begin
+            fail($sformatf("swap-in %0d page %h still open three page times after its source completed",
+                           back.number, back.page));
+            break;
+          end
+          check_data(back, kept[step % 2]);
+          if (back.borrowed)
+            check_lent(back, source);
+          else
+            check_waited(back, source);
+          if (back.leaf_reads == 0)
+            lent++;
+          source = r;
+        end
+
+        // A lent swap-in reads no leaf block. Lent steps, then steps that read
+        // the leaf, show that the sweep crossed the source's free.
+        $display("b_lend_source_freed: %0d of 10 swap-ins on their source's copy", lent);
+        if (lent == 0 || lent == 10)
+          fail($sformatf("b_lend_source_freed: %0d of 10 swap-ins lent, the steps missed the source's free", lent));
+`ifdef LEND_RACE_PROBE
+        $display("b_lend_source_freed: source freed in the borrow's read in %0d cycles", lend_race_cycles);
+        if (lend_race_cycles == 0)
+          fail("b_lend_source_freed: no source freed in the borrow's read");
+`endif
+        u_host.ready_percent = saved_ready;
+        u_host.reorder       = saved_reorder;
+        cmd_idle_percent     = saved_idle;
+        cpl_stall_percent    = saved_stall;
+      end
+
+      // a source whose leaf write then fails twice does not fail the
+      // swap-in lent by it (specification, section 13.1)
+      "b_source_dies": begin
+        swap(OP_SWAP_OUT, 16'h1045, 2'd1, ST_OK, written);
+        wait_swap(written);
+        inject_host_write(leaf_address(16'h0045), 2, RESP_SLVERR);
+        swap(OP_SWAP_OUT, 16'h0045, 2'd2, ST_LEAF_DEAD, source);
+        swap(OP_SWAP_IN,  16'h1045, 2'd1, ST_OK, back);
+        wait_idle();
+        clear_injections();
+        check_lent(back, source);
+        check_data(back, written);
+        expect_alarm(1'b1);
+        swap(OP_SWAP_IN,  16'h1045, 2'd1, ST_LEAF_DEAD, r);
+        wait_idle();
+      end
+      default: fail($sformatf("unknown stepping-B case %s", name));
+    endcase
+    u_host.write_release.delete();
+    wait_quiet_and_check();
+  endtask
+
+  // One stepping-B case, or with stepb all of them, the dying leaf last
+  // since the alarm then stays set. Verilator copies a task into every
+  // place that calls it, so run_b_case is called from one place only.
+  task automatic run_b_cases(string name);
+    string names [$];
+    if (name == "stepb")
+      names = '{"b_lend", "b_swapin_behind_waiting_swapout", "b_swapin_same_page",
+                "b_swapout_stalls", "b_copy_source_reused", "b_lend_during_update",
+                "b_swap_behind_borrower", "b_lend_leaf_write", "b_lend_two_leaves",
+                "b_lend_four_leaves", "b_lend_source_freed", "b_source_dies"};
+    else
+      names = '{name};
+    start_b();
+    foreach (names[i])
+      run_b_case(names[i]);
+  endtask
+
+  // ----------------------------------------------------------------
   // Test entry
   // ----------------------------------------------------------------
 
@@ -3232,6 +3875,13 @@
         begin watchdog_cycles = cycle + 40000; run_stray_ids(); end
       "lane_fault":
         begin watchdog_cycles = cycle + 60000; run_lane_fault(); end
+      "workload_meet":
+        begin watchdog_cycles = cycle + 120000; run_workload_meet(); end
+      "stepb", "b_lend", "b_swapin_behind_waiting_swapout", "b_swapin_same_page",
+      "b_swapout_stalls", "b_copy_source_reused", "b_lend_during_update",
+      "b_swap_behind_borrower", "b_lend_leaf_write", "b_lend_two_leaves", "b_lend_four_leaves",
+      "b_lend_source_freed", "b_source_dies":
+        begin watchdog_cycles = cycle + (name == "stepb" ? 400000 : 80000); run_b_cases(name); end
       default: begin
         fail($sformatf("unknown test %s", name));
         finish_run();

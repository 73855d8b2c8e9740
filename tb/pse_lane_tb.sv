// ----------------------------------------------------------------
// pse_lane_tb.sv: self-checking testbench of one lane
// ----------------------------------------------------------------

module pse_lane_tb;

  import gcm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_KEY    = 3'd2;
  localparam logic [2:0] KIND_LEAF   = 3'd3;
  localparam logic [2:0] KIND_TAG    = 3'd4;
  localparam logic [2:0] KIND_PAGE   = 3'd5;
  localparam logic [2:0] KIND_STATUS = 3'd6;

  localparam int BLOCK_CYCLES = 15;
  localparam int RESET_CYCLES = 8;
  localparam int ENTRY_CYCLES = 19;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [1:0]   engine_id;
  logic         rx_valid;
  logic         rx_ready;
  logic [2:0]   rx_kind;
  logic [127:0] rx_data;
  logic         tx_valid;
  logic         tx_ready;
  logic [2:0]   tx_kind;
  logic [127:0] tx_data;
  logic         fault;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pse_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .engine_id (engine_id),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_kind   (rx_kind),
    .rx_data   (rx_data),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_kind   (tx_kind),
    .tx_data   (tx_data),
    .fault     (fault),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit fixture_checked;
  int fixture_failures;

  gcm_fixture_check u_fixture (
    .checked  (fixture_checked),
    .failures (fixture_failures)
  );

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------

  real     period_ns;
  string   test_name;
  int      seed;
  longint  cycle;
  longint  watchdog_cycles;
  int      errors;
  int      error_limit = 10;

  function automatic void finish_run();
    if (!fixture_checked || fixture_failures != 0) begin
      $display("ERROR published vectors not matched");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("[cycle %0d] ERROR %s", cycle, message);
    errors++;
    if (errors >= error_limit)
      finish_run();
  endfunction

  // ----------------------------------------------------------------
  // Jobs and emulated host
  // ----------------------------------------------------------------

  class lane_job;
    int           number             = 0;
    logic [1:0]   op                 = '0;
    logic [1:0]   slot               = '0;
    bit           new_page_key       = 1'b0;
    bit           new_tree_key       = 1'b0;
    bit           fresh              = 1'b0;
    logic [4:0]   job                = '0;
    logic [15:0]  page               = '0;
    logic [31:0]  counter            = '0;
    logic [255:0] page_key           = '0;
    logic [255:0] tree_key           = '0;
    logic [511:0] leaf               = '0;
    logic [63:0]  tag                = '0;
    page_t        data               = '0;
    logic [3:0]   intended           = '0;
    // expected result
    logic [3:0]   status             = '0;
    logic [27:0]  version            = '0;
    logic [31:0]  new_counter        = '0;
    page_t        result             = '0;
    logic [63:0]  result_tag         = '0;
    logic [511:0] result_leaf        = '0;
    int           blocks             = 0;
    // progress
    bit           done               = 1'b0;
    bit           lost               = 1'b0;
    longint       status_cycle       = 0;
    longint       intake_cycle       = 0;
    // fault runs: FAULT is accepted in place of the predicted status
    bit           fault_allowed      = 1'b0;
    logic [3:0]   observed           = '0;
  endclass

  typedef struct packed {
    logic [2:0]   kind;
    logic [127:0] data;
  } beat_t;

  // Host state, updated once a job's result has been checked
  page_t        host_page    [int];
  logic [63:0]  host_tag     [int];
  logic [511:0] host_leaf    [int];
  logic [31:0]  host_counter [int];

  // Keys the test wants and keys the lane holds
  logic [255:0] key_value      [4];
  logic [255:0] lane_key       [4];
  bit           lane_key_valid [4];

  lane_job      post_queue     [$];
  beat_t        rx_queue       [$];
  lane_job      rx_owner       [$];
  beat_t        tx_expect      [$];
  lane_job      tx_expect_job  [$];
  bit           tx_expect_last [$];
  lane_job      jobs           [$];
  int           job_count;
  int           tx_discard;
  bit           fault_permitted;
  bit           fault_held;
  string        fault_label;

  function automatic logic [255:0] random_key();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic page_t random_page();
    page_t value;
    for (int i = 0; i < 1024; i++)
      value[i/4][32*(i%4) +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [15:0] page_of(logic [3:0] slot, logic [11:0] leaf);
    return {slot, leaf};
  endfunction

  // Job from the host state; the test may alter it before posting
  function automatic lane_job make_job(logic [1:0] op, logic [15:0] page, logic [1:0] slot,
                                       bit new_page_key, bit new_tree_key);
    lane_job j;
    int      leaf;
    j = new();
    leaf           = int'(page[11:0]);
    j.op           = op;
    j.page         = page;
    j.slot         = slot;
    j.new_page_key = new_page_key;
    j.new_tree_key = new_tree_key;
    j.counter      = host_counter.exists(leaf) ? host_counter[leaf] : 32'd0;
    j.fresh        = (j.counter == 0);
    j.leaf         = host_leaf.exists(leaf) ? host_leaf[leaf] : '0;
    j.tag          = host_tag.exists(int'(page)) ? host_tag[int'(page)] : 64'h0;
    if (op == OP_SWAP_IN && host_page.exists(int'(page)))
      j.data = host_page[int'(page)];
    else
      j.data = random_page();
    j.intended     = ST_OK;
    return j;
  endfunction

  // Expected status and beats, from the keys that the lane holds for the job
  function automatic void predict(lane_job j);
    logic [447:0] versions;
    logic [27:0]  version;
    logic [63:0]  check_tag;
    bit           mac_ok;

    versions = j.fresh ? '0 : j.leaf[447:0];
    mac_ok   = j.fresh || (j.leaf[511:448] ==
               leaf_mac(lane_key[0], engine_id, j.page[11:0], j.counter, versions));
    version  = leaf_version({64'h0, versions}, j.page[15:12]);
    j.blocks = int'(j.new_page_key) + int'(j.new_tree_key) + (j.fresh ? 0 : 1)
             + (j.op == OP_SWAP_OUT ? 1 : 0) + 1 + 256;
    j.version     = '0;
    j.new_counter = '0;

    if (j.op == OP_SWAP_OUT) begin
      if (!mac_ok)
        j.status = ST_LEAF_MAC;
      else if (version == VERSION_MAX || j.counter == COUNTER_LAST)
        j.status = ST_WRAP;
      else begin
        j.status      = ST_OK;
        j.version     = version + 28'd1;
        j.new_counter = j.counter + 32'd1;
        page_crypt(lane_key[j.slot], engine_id, j.page, j.version, 1'b0, j.data,
                   j.result, j.result_tag);
        j.result_leaf = leaf_seal(lane_key[0], engine_id, j.page[11:0], j.new_counter,
                                  versions_with(versions, j.page[15:12], j.version));
      end
    end else begin
      if (!mac_ok)
        j.status = ST_LEAF_MAC;
      else if (version == 0)
        j.status = ST_NEVER_WRITTEN;
      else begin
        page_crypt(lane_key[j.slot], engine_id, j.page, version, 1'b1, j.data,
                   j.result, check_tag);
        j.status = (check_tag == j.tag) ? ST_OK : ST_PAGE_TAG;
        if (j.status == ST_OK) begin
          j.version     = version;
          j.new_counter = j.counter;
        end
      end
    end
  endfunction

  function automatic logic [447:0] versions_with(logic [447:0] versions, logic [3:0] slot,
                                                 logic [27:0] version);
    logic [511:0] leaf;
    leaf = leaf_set_version({64'h0, versions}, slot, version);
    return leaf[447:0];
  endfunction

  function automatic void expect_beat(lane_job j, logic [2:0] kind, logic [127:0] data,
                                      bit last);
    tx_expect.push_back({kind, data});
    tx_expect_job.push_back(j);
    tx_expect_last.push_back(last);
  endfunction

  function automatic void send_beat(lane_job j, beat_t beat);
    rx_queue.push_back(beat);
    rx_owner.push_back(j);
  endfunction

  // Jobs are submitted in one place, in posting order
  function automatic void submit(lane_job j);
    logic [127:0] header;

    j.number = job_count;
    j.job    = 5'(job_count);
    job_count++;
    if (j.new_tree_key) begin
      lane_key[0]       = j.tree_key;
      lane_key_valid[0] = 1'b1;
    end
    if (j.new_page_key) begin
      lane_key[j.slot]       = j.page_key;
      lane_key_valid[j.slot] = 1'b1;
    end
    if (!lane_key_valid[0] || !lane_key_valid[j.slot])
      fail($sformatf("bench: job %0d uses a key that the lane does not hold", j.number));
    predict(j);
    if (j.fault_allowed)
      fault_permitted = 1'b1;
    if (j.status != j.intended)
      fail($sformatf("bench: job %0d predicted status %0d, test intends %0d",
                     j.number, j.status, j.intended));

    // into the lane
    header = '0;
    header[1:0]   = j.op;
    header[3:2]   = j.slot;
    header[4]     = j.new_page_key;
    header[5]     = j.new_tree_key;
    header[6]     = j.fresh;
    header[12:8]  = j.job;
    header[31:16] = j.page;
    header[63:32] = j.counter;
    send_beat(j, {KIND_HEADER, header});
    if (j.new_page_key) begin
      send_beat(j, {KIND_KEY, j.page_key[127:0]});
      send_beat(j, {KIND_KEY, j.page_key[255:128]});
    end
    if (j.new_tree_key) begin
      send_beat(j, {KIND_KEY, j.tree_key[127:0]});
      send_beat(j, {KIND_KEY, j.tree_key[255:128]});
    end
    if (!j.fresh)
      for (int q = 0; q < 4; q++)
        send_beat(j, {KIND_LEAF, j.leaf[128*q +: 128]});
    if (j.op == OP_SWAP_IN)
      send_beat(j, {KIND_TAG, {64'h0, j.tag}});
    for (int b = 0; b < 256; b++)
      send_beat(j, {KIND_PAGE, j.data[b]});

    // out of the lane; STATUS fields are compared on arrival
    expect_beat(j, KIND_STATUS, '0, j.status != ST_OK);
    if (j.status == ST_OK) begin
      for (int b = 0; b < 256; b++)
        expect_beat(j, KIND_PAGE, j.result[b], j.op == OP_SWAP_IN && b == 255);
      if (j.op == OP_SWAP_OUT) begin
        expect_beat(j, KIND_TAG, {64'h0, j.result_tag}, 1'b0);
        for (int q = 0; q < 4; q++)
          expect_beat(j, KIND_LEAF, j.result_leaf[128*q +: 128], q == 3);
      end
    end
    jobs.push_back(j);
  endfunction

  function automatic void check_status(lane_job j, beat_t observed);
    logic [127:0] value;
    bit           bad;
    value = observed.data;
    bad   = observed.kind != KIND_STATUS;
    bad   = bad || value[4:0] != j.job;
    bad   = bad || value[7:5] != 0 || value[15:12] != 0 || value[47:44] != 0
                || value[127:80] != 0;
    bad   = bad || value[11:8] != j.status;
    bad   = bad || value[43:16] != j.version || value[79:48] != j.new_counter;
    if (bad)
      fail($sformatf("job %0d STATUS: expected job %0d status %0d version %0h counter %0h, observed kind %0d data %h",
                     j.number, j.job, j.status, j.version, j.new_counter, observed.kind, value));
  endfunction

  // Under a fault the only other outcome allowed is FAULT with nothing
  // released. A released job's beats are skipped to keep the run going.
  function automatic void take_changed_status(lane_job j, beat_t observed);
    logic [3:0] predicted;
    predicted = j.status;
    if (j.observed == ST_OK)
      fail($sformatf("job %0d released, expected status %0d (%s)",
                     j.number, predicted, fault_label));
    else if (j.observed != ST_FAULT)
      fail($sformatf("job %0d status %0d, expected %0d or FAULT (%s)",
                     j.number, j.observed, predicted, fault_label));
    while (tx_expect_job.size() != 0 && tx_expect_job[0] == j) begin
      void'(tx_expect.pop_front());
      void'(tx_expect_job.pop_front());
      void'(tx_expect_last.pop_front());
    end
    j.status      = j.observed;
    j.version     = '0;
    j.new_counter = '0;
    if (j.observed == ST_OK)
      tx_discard = (j.op == OP_SWAP_OUT) ? 261 : 256;
    else
      check_status(j, observed);
    j.done = 1'b1;
  endfunction

  function automatic void check_tx(beat_t observed);
    lane_job j;
    beat_t   expected;
    bit      last;
    if ($isunknown(observed)) begin
      fail($sformatf("tx beat unknown: %h", observed));
      return;
    end
    if (tx_discard != 0) begin
      tx_discard--;
      return;
    end
    if (tx_expect.size() == 0) begin
      fail($sformatf("tx beat not expected: kind %0d data %h", observed.kind, observed.data));
      return;
    end
    expected = tx_expect.pop_front();
    j        = tx_expect_job.pop_front();
    last     = tx_expect_last.pop_front();
    if (expected.kind == KIND_STATUS) begin
      j.status_cycle = cycle;
      j.observed     = observed.data[11:8];
      if (j.fault_allowed) begin
        if ((j.observed == ST_FAULT) != (fault === 1'b1))
          fail($sformatf("job %0d STATUS with status %0d while fault is %b (%s)",
                         j.number, j.observed, fault, fault_label));
        if (j.observed != ST_FAULT)
          fault_permitted = 1'b0;
      end
      if (j.fault_allowed && observed.kind == KIND_STATUS && j.observed != j.status) begin
        take_changed_status(j, observed);
        return;
      end
      check_status(j, observed);
    end else if (observed !== expected) begin
      fail($sformatf("job %0d tx: expected kind %0d data %h, observed kind %0d data %h",
                     j.number, expected.kind, expected.data, observed.kind, observed.data));
    end
    if (last) begin
      j.done = 1'b1;
      if (j.op == OP_SWAP_OUT && j.status == ST_OK) begin
        host_page[int'(j.page)]          = j.result;
        host_tag[int'(j.page)]           = j.result_tag;
        host_leaf[int'(j.page[11:0])]    = j.result_leaf;
        host_counter[int'(j.page[11:0])] = j.new_counter;
      end
    end
  endfunction

  // Jobs in the lane are lost, and so are its keys
  function automatic void flush();
    post_queue.delete();
    rx_queue.delete();
    rx_owner.delete();
    tx_expect.delete();
    tx_expect_job.delete();
    tx_expect_last.delete();
    tx_discard      = 0;
    fault_permitted = 1'b0;
    foreach (jobs[i])
      if (!jobs[i].done)
        jobs[i].lost = 1'b1;
    jobs.delete();
    for (int s = 0; s < 4; s++)
      lane_key_valid[s] = 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------

  initial begin
    period_ns = 0.94118;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ----------------------------------------------------------------
  // Lane bus driver and monitor
  // ----------------------------------------------------------------

  int      rx_idle_percent;
  int      tx_stall_percent;
  bit      rst_n_last;
  bit      reset_seen;
  bit      rx_first_after_reset;
  bit      tx_hold_valid;
  beat_t   tx_hold_beat;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_last <= rst_n;
    if (!rst_n_last)
      reset_seen = 1'b1;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    while (post_queue.size() != 0)
      submit(post_queue.pop_front());

    // outputs once the reset has acted
    if (!rst_n_last) begin
      if (rx_ready !== 1'b0 || tx_valid !== 1'b0 || fault !== 1'b0)
        fail($sformatf("in reset: rx_ready %b tx_valid %b fault %b", rx_ready, tx_valid, fault));
    end else if (reset_seen && fault !== 1'b0 && !fault_permitted) begin
      fail("fault raised");
    end else if (fault_held && fault !== 1'b1) begin
      fail("fault fell before a reset");
    end
    fault_held = rst_n_last && (fault === 1'b1);
    if (rst_n && !rst_n_last && rx_first_after_reset && rx_valid !== 1'b1)
      fail("bench: no beat offered in the first cycle after reset");

    if (!rst_n) begin
      // the reset acts at this edge, so nothing transfers
      if (rst_n_last) begin
        flush();
        rx_valid      <= 1'b0;
        tx_hold_valid <= 1'b0;
      end else if (!rx_valid && rx_queue.size() != 0) begin
        rx_valid <= 1'b1;
        {rx_kind, rx_data} <= rx_queue[0];
      end
    end else begin
      // rx; the head of rx_queue is the beat on offer
      if (rx_valid && rx_ready) begin
        lane_job owner;
        void'(rx_queue.pop_front());
        owner = rx_owner.pop_front();
        owner.intake_cycle = cycle;
      end
      if (rx_valid && !rx_ready) begin
        rx_valid <= 1'b1;
      end else if (rx_queue.size() != 0
                   && (rx_idle_percent == 0 || ($urandom % 100) >= rx_idle_percent)) begin
        rx_valid <= 1'b1;
        {rx_kind, rx_data} <= rx_queue[0];
      end else begin
        rx_valid <= 1'b0;
      end

      // tx beat held while stalled
      if (tx_hold_valid && (tx_valid !== 1'b1 || {tx_kind, tx_data} !== tx_hold_beat))
        fail("tx beat changed or withdrawn before it was taken");
      tx_hold_valid <= tx_valid && !tx_ready;
      tx_hold_beat  <= {tx_kind, tx_data};

      if (tx_valid && tx_ready)
        check_tx({tx_kind, tx_data});
      if (tx_stall_percent == 0)
        tx_ready <= 1'b1;
      else
        tx_ready <= ($urandom % 100) >= tx_stall_percent;
    end
  end

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A key for a slot comes only when no job in the lane still uses that
  // slot, as the top's key load guarantees; slot 0 serves every job.
  function automatic bit key_conflict(lane_job j);
    bit conflict;
    conflict = 1'b0;
    foreach (post_queue[i])
      conflict = conflict || j.new_tree_key
                 || (j.new_page_key && post_queue[i].slot == j.slot);
    foreach (jobs[i])
      if (!jobs[i].done && !jobs[i].lost)
        conflict = conflict || j.new_tree_key
                   || (j.new_page_key && jobs[i].slot == j.slot);
    return conflict;
  endfunction

  task automatic post(lane_job j, logic [3:0] intended);
    while (key_conflict(j))
      @(posedge clk);
    j.intended = intended;
    j.tree_key = key_value[0];
    j.page_key = key_value[j.slot];
    post_queue.push_back(j);
  endtask

  task automatic wait_done(lane_job j);
    while (!j.done && !j.lost)
      @(posedge clk);
  endtask

  task automatic wait_all();
    while (post_queue.size() != 0 || tx_expect.size() != 0 || rx_queue.size() != 0)
      @(posedge clk);
  endtask

  // rst_n and test_mode change at the falling edge. Verilator makes a <=
  // in this initial process a blocking write, which races the flops at a
  // rising edge, and a netlist's D cones can miss it in that time step.
  task automatic drive_reset(logic value);
    @(negedge clk);
    rst_n = value;
    @(posedge clk);
  endtask

  // Reset of the given length; the next job is offered before it ends
  task automatic lane_reset(int length, lane_job next);
    drive_reset(1'b0);
    wait_cycles(length - 1);
    if (next != null) begin
      rx_first_after_reset = 1'b1;
      post(next, next.intended);
    end
    drive_reset(1'b1);
    wait_cycles(2);
    rx_first_after_reset = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Swap-outs on written leaves back to back; STATUS spacing gives block_cycles
  task automatic run_workload();
    lane_job      j [$];
    logic [15:0]  pages [2];
    longint       worst;
    longint       interval;

    pages[0] = page_of(4'h3, 12'h105);
    pages[1] = page_of(4'h9, 12'h106);
    j.push_back(make_job(OP_SWAP_OUT, pages[0], 2'd1, 1'b1, 1'b1));
    post(j[0], ST_OK);
    j.push_back(make_job(OP_SWAP_OUT, pages[1], 2'd2, 1'b1, 1'b0));
    post(j[1], ST_OK);
    for (int n = 2; n < 10; n++) begin
      wait_done(j[n-2]);
      j.push_back(make_job(OP_SWAP_OUT, pages[n%2], 2'(1 + n%2), 1'b0, 1'b0));
      post(j[n], ST_OK);
    end
    for (int n = 10; n < 12; n++) begin
      wait_done(j[n-2]);
      j.push_back(make_job(OP_SWAP_IN, pages[n%2], 2'(1 + n%2), 1'b0, 1'b0));
      post(j[n], ST_OK);
    end
    wait_all();

    // jobs 2 to 9 carry no keys and take 259 blocks each
    worst = 0;
    for (int n = 3; n < 10; n++) begin
      if (j[n].blocks != 259 || j[n-1].blocks != 259)
        fail("bench: workload jobs are not all 259 blocks");
      interval = j[n].status_cycle - j[n-1].status_cycle;
      if (interval != longint'(BLOCK_CYCLES * 259))
        fail($sformatf("STATUS of jobs %0d and %0d %0d cycles apart, expected %0d",
                       n - 1, n, interval, BLOCK_CYCLES * 259));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE block_cycles %0d", (worst + 258) / 259);
  endtask

  // Fresh and written swap-outs, swap-ins, slot 15 and a version-0 page
  task automatic run_swaps();
    lane_job a;
    lane_job b;
    lane_job c;
    rx_idle_percent = 20;
    a = make_job(OP_SWAP_OUT, page_of(4'h1, 12'habc), 2'd1, 1'b1, 1'b1);
    post(a, ST_OK);
    wait_done(a);
    a = make_job(OP_SWAP_OUT, page_of(4'hf, 12'habc), 2'd3, 1'b1, 1'b0);
    post(a, ST_OK);
    b = make_job(OP_SWAP_OUT, page_of(4'h0, 12'h001), 2'd2, 1'b1, 1'b0);
    post(b, ST_OK);
    wait_done(a);
    a = make_job(OP_SWAP_IN, page_of(4'h1, 12'habc), 2'd1, 1'b0, 1'b0);
    post(a, ST_OK);
    b = make_job(OP_SWAP_IN, page_of(4'hf, 12'habc), 2'd3, 1'b0, 1'b0);
    post(b, ST_OK);
    c = make_job(OP_SWAP_IN, page_of(4'h7, 12'habc), 2'd1, 1'b0, 1'b0);
    post(c, ST_NEVER_WRITTEN);
    wait_done(c);
    c = make_job(OP_SWAP_IN, page_of(4'h2, 12'h0f0), 2'd2, 1'b0, 1'b0);
    post(c, ST_NEVER_WRITTEN);
    wait_done(c);
    a = make_job(OP_SWAP_OUT, page_of(4'hf, 12'habc), 2'd3, 1'b0, 1'b0);
    post(a, ST_OK);
    wait_done(a);
    a = make_job(OP_SWAP_IN, page_of(4'hf, 12'habc), 2'd3, 1'b0, 1'b0);
    post(a, ST_OK);
    a = make_job(OP_SWAP_IN, page_of(4'h0, 12'h001), 2'd2, 1'b0, 1'b0);
    post(a, ST_OK);
    wait_all();
  endtask

  // Leaf MAC, page tag, replay and wrap checks
  task automatic run_checks();
    lane_job      j;
    logic [15:0]  page;
    logic [15:0]  edge_page;
    page_t        old_page;
    logic [63:0]  old_tag;
    logic [511:0] old_leaf;
    logic [511:0] leaf;
    int           flip;
    int           bit_index;

    page = page_of(4'h5, 12'h3c7);
    j = make_job(OP_SWAP_OUT, page, 2'd2, 1'b1, 1'b1);
    post(j, ST_OK);
    wait_done(j);
    old_page = host_page[int'(page)];
    old_tag  = host_tag[int'(page)];
    old_leaf = host_leaf[int'(page[11:0])];
    j = make_job(OP_SWAP_OUT, page, 2'd2, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_done(j);

    // corrupted MAC, version, ciphertext and tag
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    flip = 448 + $urandom % 64;
    j.leaf[flip] = !j.leaf[flip];
    post(j, ST_LEAF_MAC);
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    flip = 28 * 9 + $urandom % 28;
    j.leaf[flip] = !j.leaf[flip];
    post(j, ST_LEAF_MAC);
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    flip = $urandom % 256;
    bit_index = $urandom % 128;
    j.data[flip][bit_index] = !j.data[flip][bit_index];
    post(j, ST_PAGE_TAG);
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    flip = $urandom % 64;
    j.tag[flip] = !j.tag[flip];
    post(j, ST_PAGE_TAG);

    // replay of the first leaf, page and tag under the current counter
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    j.leaf = old_leaf;
    j.data = old_page;
    j.tag  = old_tag;
    post(j, ST_LEAF_MAC);
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    j.data = old_page;
    j.tag  = old_tag;
    post(j, ST_PAGE_TAG);
    j = make_job(OP_SWAP_OUT, page, 2'd2, 1'b0, 1'b0);
    j.leaf[448] = !j.leaf[448];
    post(j, ST_LEAF_MAC);
    j = make_job(OP_SWAP_IN, page_of(4'hc, 12'h3c7), 2'd2, 1'b0, 1'b0);
    post(j, ST_NEVER_WRITTEN);
    j = make_job(OP_SWAP_IN, page, 2'd2, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_all();

    // version at the end of its range
    edge_page = page_of(4'h8, 12'h7e2);
    leaf = leaf_set_version(512'h0, 4'h8, VERSION_MAX - 28'd1);
    leaf = leaf_set_version(leaf, 4'h2, 28'h0123456);
    host_counter[int'(edge_page[11:0])] = 32'd5;
    host_leaf[int'(edge_page[11:0])] = leaf_seal(key_value[0], engine_id, edge_page[11:0],
                                                 32'd5, leaf[447:0]);
    j = make_job(OP_SWAP_OUT, edge_page, 2'd3, 1'b1, 1'b0);
    post(j, ST_OK);
    wait_done(j);
    j = make_job(OP_SWAP_OUT, edge_page, 2'd3, 1'b0, 1'b0);
    post(j, ST_WRAP);
    j = make_job(OP_SWAP_IN, edge_page, 2'd3, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_all();

    // counter at the end of its range
    edge_page = page_of(4'h0, 12'h7e3);
    host_counter[int'(edge_page[11:0])] = COUNTER_LAST - 32'd1;
    host_leaf[int'(edge_page[11:0])] = leaf_seal(key_value[0], engine_id, edge_page[11:0],
                                                 COUNTER_LAST - 32'd1, leaf[447:0]);
    j = make_job(OP_SWAP_OUT, edge_page, 2'd3, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_done(j);
    j = make_job(OP_SWAP_OUT, edge_page, 2'd3, 1'b0, 1'b0);
    post(j, ST_WRAP);
    j = make_job(OP_SWAP_IN, edge_page, 2'd3, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_all();
  endtask

  // Key beats for each slot, key changes, and the H that follows each key
  task automatic run_keys();
    lane_job      j;
    logic [255:0] first_key;
    logic [255:0] first_tree;
    logic [15:0]  page_a;
    logic [15:0]  page_b;
    logic [15:0]  page_c;

    page_a = page_of(4'h2, 12'h011);
    page_b = page_of(4'h6, 12'h022);
    page_c = page_of(4'ha, 12'h033);
    first_key  = key_value[1];
    first_tree = key_value[0];

    j = make_job(OP_SWAP_OUT, page_a, 2'd1, 1'b1, 1'b1);
    post(j, ST_OK);
    j = make_job(OP_SWAP_OUT, page_b, 2'd2, 1'b1, 1'b0);
    post(j, ST_OK);
    wait_all();
    j = make_job(OP_SWAP_OUT, page_a, 2'd1, 1'b0, 1'b0);
    post(j, ST_OK);
    wait_done(j);

    // another key in slot 1, then the first one again
    key_value[1] = random_key();
    j = make_job(OP_SWAP_IN, page_a, 2'd1, 1'b1, 1'b0);
    post(j, ST_PAGE_TAG);
    key_value[1] = first_key;
    j = make_job(OP_SWAP_IN, page_a, 2'd1, 1'b1, 1'b0);
    post(j, ST_OK);

    // another tree key and a new page key in one job
    key_value[0] = random_key();
    key_value[3] = random_key();
    j = make_job(OP_SWAP_OUT, page_c, 2'd3, 1'b1, 1'b1);
    post(j, ST_OK);
    j = make_job(OP_SWAP_IN, page_b, 2'd2, 1'b0, 1'b0);
    post(j, ST_LEAF_MAC);
    wait_all();
    j = make_job(OP_SWAP_IN, page_c, 2'd3, 1'b0, 1'b0);
    post(j, ST_OK);
    key_value[0] = first_tree;
    j = make_job(OP_SWAP_IN, page_b, 2'd2, 1'b0, 1'b1);
    post(j, ST_OK);
    wait_all();
  endtask

  // Random stalls on both streams
  task automatic run_backpressure();
    lane_job a;
    lane_job b;
    rx_idle_percent  = 30;
    tx_stall_percent = 40;
    a = make_job(OP_SWAP_OUT, page_of(4'h4, 12'h444), 2'd1, 1'b1, 1'b1);
    post(a, ST_OK);
    b = make_job(OP_SWAP_OUT, page_of(4'h5, 12'h555), 2'd2, 1'b1, 1'b0);
    post(b, ST_OK);
    wait_done(a);
    a = make_job(OP_SWAP_IN, page_of(4'h4, 12'h444), 2'd1, 1'b0, 1'b0);
    post(a, ST_OK);
    a = make_job(OP_SWAP_IN, page_of(4'h9, 12'h444), 2'd1, 1'b0, 1'b0);
    post(a, ST_NEVER_WRITTEN);
    wait_done(b);
    b = make_job(OP_SWAP_OUT, page_of(4'h5, 12'h555), 2'd2, 1'b0, 1'b0);
    post(b, ST_OK);
    wait_done(b);
    b = make_job(OP_SWAP_IN, page_of(4'h5, 12'h555), 2'd2, 1'b0, 1'b0);
    post(b, ST_OK);
    wait_all();
  endtask

  // Every page slot in both page buffers, out and back in, with page keys
  // arriving behind a job that brought none and the other way round
  task automatic run_slots();
    lane_job      j [$];
    lane_job      next;
    logic [11:0]  leaves [2];
    logic [255:0] used_key  [int];
    logic [1:0]   used_slot [int];
    logic [15:0]  page;
    logic [1:0]   slot;
    bit           with_key;
    int           count;
    int           checked;

    leaves[0] = 12'h6d1;
    leaves[1] = 12'h6d2;

    // job n goes to buffer n % 2, slot n / 2 of leaf n % 2
    count = 34;
    for (int n = 0; n < count; n++) begin
      if (n >= 2)
        wait_done(j[n-2]);
      page     = page_of(4'((n / 2) % 16), leaves[n % 2]);
      slot     = 2'(1 + n % 3);
      with_key = n < 2 || n % 8 == 2 || n % 8 == 5;
      if (with_key && n >= 2)
        key_value[slot] = random_key();
      next = make_job(OP_SWAP_OUT, page, slot, with_key, n == 0);
      post(next, ST_OK);
      j.push_back(next);
      used_key[int'(page)]  = key_value[slot];
      used_slot[int'(page)] = slot;
    end

    // Three more swap-outs move each leaf to the other buffer for the
    // swap-ins. The second brings the tree key again into buffer 1, with
    // the third waiting behind it in buffer 0 without keys.
    wait_all();
    for (int n = 0; n < 3; n++) begin
      if (n == 1)
        wait_all();
      page = page_of(4'(n), leaves[(n + 1) % 2]);
      next = make_job(OP_SWAP_OUT, page, 2'd3, 1'b0, n == 1);
      post(next, ST_OK);
      j.push_back(next);
      used_key[int'(page)]  = key_value[2'd3];
      used_slot[int'(page)] = 2'd3;
    end
    for (int n = 0; n < 32; n++) begin
      wait_done(j[j.size()-2]);
      page = page_of(4'(n / 2), leaves[n % 2]);
      slot = used_slot[int'(page)];
      with_key = key_value[slot] != used_key[int'(page)];
      key_value[slot] = used_key[int'(page)];
      next = make_job(OP_SWAP_IN, page, slot, with_key, 1'b0);
      post(next, ST_OK);
      j.push_back(next);
    end
    wait_all();

    // back to back, a job of the same kind takes its blocks x 15 cycles
    checked = 0;
    for (int n = 3; n < j.size(); n++)
      if (j[n].op == j[n-1].op && !j[n].fresh && !j[n-1].fresh
          && j[n].intake_cycle + 1000 < j[n-1].status_cycle) begin
        checked++;
        if (j[n].status_cycle - j[n-1].status_cycle != longint'(BLOCK_CYCLES * j[n].blocks))
          fail($sformatf("STATUS of jobs %0d and %0d %0d cycles apart, expected %0d blocks",
                         n - 1, n, j[n].status_cycle - j[n-1].status_cycle, j[n].blocks));
      end
    if (checked < 40)
      fail($sformatf("bench: only %0d job pairs ran back to back", checked));
  endtask

  // Resets of the minimum length while receiving, processing and sending
  task automatic run_reset();
    lane_job j;
    lane_job next;

    // while page beats come in
    j = make_job(OP_SWAP_OUT, page_of(4'h1, 12'h101), 2'd1, 1'b1, 1'b1);
    post(j, ST_OK);
    wait_cycles(150);
    key_value[1] = random_key();
    next = make_job(OP_SWAP_OUT, page_of(4'h1, 12'h102), 2'd1, 1'b1, 1'b1);
    next.intended = ST_OK;
    lane_reset(RESET_CYCLES, next);

    // while a job is processed and the one before sends
    j = make_job(OP_SWAP_OUT, page_of(4'h2, 12'h102), 2'd2, 1'b1, 1'b0);
    post(j, ST_OK);
    wait_done(next);
    wait_cycles(2000);
    if (j.done)
      fail("bench: reset came after the job had finished");
    key_value[0] = random_key();
    next = make_job(OP_SWAP_OUT, page_of(4'h3, 12'h103), 2'd3, 1'b1, 1'b1);
    next.intended = ST_OK;
    lane_reset(RESET_CYCLES, next);
    wait_done(next);

    // while result beats leave under stalls
    tx_stall_percent = 50;
    j = make_job(OP_SWAP_IN, page_of(4'h3, 12'h103), 2'd3, 1'b0, 1'b0);
    post(j, ST_OK);
    while (!(tx_valid && tx_kind == KIND_PAGE))
      @(posedge clk);
    wait_cycles(40);
    tx_stall_percent = 0;
    next = make_job(OP_SWAP_IN, page_of(4'h3, 12'h103), 2'd3, 1'b1, 1'b1);
    next.intended = ST_OK;
    lane_reset(RESET_CYCLES, next);

    // a second reset straight after, with nothing offered
    wait_cycles(3);
    lane_reset(RESET_CYCLES, null);
    next = make_job(OP_SWAP_IN, page_of(4'h3, 12'h103), 2'd3, 1'b1, 1'b1);
    post(next, ST_OK);
    wait_all();

    // test entry of an idle lane, then a reset and keys loaded again.
    // scan_out is held at 0 during the entry only, and the chains shift after it.
    @(negedge clk);
    test_mode = 1'b1;
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      if (n < ENTRY_CYCLES && scan_out !== '0)
        fail($sformatf("scan_out %h in test mode %0d cycles after test_mode rose", scan_out, n));
    end
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    key_value[0] = random_key();
    key_value[3] = random_key();
    next = make_job(OP_SWAP_OUT, page_of(4'h4, 12'h1f4), 2'd3, 1'b1, 1'b1);
    next.intended = ST_OK;
    lane_reset(RESET_CYCLES, next);
    wait_done(next);
    next = make_job(OP_SWAP_IN, page_of(4'h4, 12'h1f4), 2'd3, 1'b0, 1'b0);
    post(next, ST_OK);
    wait_all();
  endtask

`ifdef LANE_FAULT_INJECTION
  // ----------------------------------------------------------------
  // Fault injection in the tag check
  // ----------------------------------------------------------------
  // These runs force signals inside the lane, which the sign-off bench
  // must not do, so they are built only with LANE_FAULT_INJECTION.

  localparam int FAULT_POINTS = 15;
  localparam int FAULT_WINDOW = 6;

  logic fault_value;

  function automatic string fault_point_name(int point);
    case (point)
      0:       return "u_compare_first.tag_match_q";
      1:       return "u_compare_first.mac_match_q";
      2:       return "u_compare_second.tag_match_q";
      3:       return "u_compare_second.mac_match_q";
      4:       return "first_tag_q";
      5:       return "first_mac_q";
      6:       return "disagree_q";
      7:       return "release_bit";
      8:       return "decision_q[0]";
      9:       return "decision_q[1]";
      10:      return "decision_q[2]";
      11:      return "decision_q[3]";
      12:      return "parity_q";
      13:      return "release_ok";
      default: return "fault";
    endcase
  endfunction

  // decision_q is forced one bit at a time. The standard leaves out a
  // force on part of a variable, but the simulator of the bench takes it.
  task automatic fault_force(int point);
    case (point)
      0:  force dut.u_tag_check.u_compare_first.tag_match_q = fault_value;
      1:  force dut.u_tag_check.u_compare_first.mac_match_q = fault_value;
      2:  force dut.u_tag_check.u_compare_second.tag_match_q = fault_value;
      3:  force dut.u_tag_check.u_compare_second.mac_match_q = fault_value;
      4:  force dut.u_tag_check.first_tag_q = fault_value;
      5:  force dut.u_tag_check.first_mac_q = fault_value;
      6:  force dut.u_tag_check.disagree_q = fault_value;
      7:  force dut.u_tag_check.release_bit = fault_value;
      8:  force dut.u_tag_check.decision_q[0] = fault_value;
      9:  force dut.u_tag_check.decision_q[1] = fault_value;
      10: force dut.u_tag_check.decision_q[2] = fault_value;
      11: force dut.u_tag_check.decision_q[3] = fault_value;
      12: force dut.u_tag_check.parity_q = fault_value;
      13: force dut.u_tag_check.release_ok = fault_value;
      default: force dut.u_tag_check.fault = fault_value;
    endcase
  endtask

  task automatic fault_release(int point);
    case (point)
      0:  release dut.u_tag_check.u_compare_first.tag_match_q;
      1:  release dut.u_tag_check.u_compare_first.mac_match_q;
      2:  release dut.u_tag_check.u_compare_second.tag_match_q;
      3:  release dut.u_tag_check.u_compare_second.mac_match_q;
      4:  release dut.u_tag_check.first_tag_q;
      5:  release dut.u_tag_check.first_mac_q;
      6:  release dut.u_tag_check.disagree_q;
      7:  release dut.u_tag_check.release_bit;
      8:  release dut.u_tag_check.decision_q[0];
      9:  release dut.u_tag_check.decision_q[1];
      10: release dut.u_tag_check.decision_q[2];
      11: release dut.u_tag_check.decision_q[3];
      12: release dut.u_tag_check.parity_q;
      13: release dut.u_tag_check.release_ok;
      default: release dut.u_tag_check.fault;
    endcase
  endtask

  // Cycle 0 is the one in which the check starts. The value is held from
  // the falling edge in cycle first to the falling edge length cycles later,
  // so it covers exactly length rising edges.
  task automatic inject(int point, int first, int length, logic value);
    @(negedge clk);
    while (dut.u_tag_check.start !== 1'b1)
      @(negedge clk);
    repeat (first)
      @(negedge clk);
    fault_value = value;
    fault_force(point);
    repeat (length)
      @(negedge clk);
    fault_release(point);
  endtask

  // One job of the chosen kind on a lane just reset, so it brings both keys
  function automatic lane_job fault_job(string kind, logic [15:0] page);
    lane_job j;
    int      flip;
    j = make_job(kind.substr(0, 7) == "swap_out" ? OP_SWAP_OUT : OP_SWAP_IN, page, 2'd1,
                 1'b1, 1'b1);
    if (kind == "swap_in_tag") begin
      flip = $urandom % 64;
      j.tag[flip] = !j.tag[flip];
    end else if (kind == "swap_in_mac" || kind == "swap_out_mac") begin
      flip = 448 + $urandom % 64;
      j.leaf[flip] = !j.leaf[flip];
    end
    j.fault_allowed = 1'b1;
    return j;
  endfunction

  // Every point stuck at 0 and at 1, for one cycle and from each cycle to
  // the end of the window, one force and one release a job
  task automatic run_faults();
    string       kind;
    lane_job     j;
    logic [15:0] page;
    logic [3:0]  intended;
    bit          good;
    int          runs      [FAULT_POINTS];
    int          unchanged [FAULT_POINTS];
    int          withheld  [FAULT_POINTS];
    int          other     [FAULT_POINTS];
    int          total;
    int          length;

    kind = "swap_in";
    void'($value$plusargs("job=%s", kind));
    case (kind)
      "swap_in", "swap_out":           intended = ST_OK;
      "swap_in_tag":                   intended = ST_PAGE_TAG;
      "swap_in_mac", "swap_out_mac":   intended = ST_LEAF_MAC;
      default: begin
        fail($sformatf("unknown job kind %s", kind));
        return;
      end
    endcase
    good = intended == ST_OK;

    // a written leaf with the page in host memory
    page = page_of(4'h6, 12'h2a5);
    j = make_job(OP_SWAP_OUT, page, 2'd1, 1'b1, 1'b1);
    post(j, ST_OK);
    wait_done(j);

    total = 0;
    for (int point = 0; point < FAULT_POINTS; point++) begin
      runs[point]      = 0;
      unchanged[point] = 0;
      withheld[point]  = 0;
      other[point]     = 0;
      for (int held = 0; held < 2; held++)
        for (int first = 0; first < FAULT_WINDOW - held; first++)
          for (int value = 0; value < 2; value++) begin
            length = held ? FAULT_WINDOW - first : 1;
            fault_label = $sformatf("%s stuck at %0d in cycles %0d to %0d",
                                    fault_point_name(point), value, first, first + length - 1);
            lane_reset(RESET_CYCLES, null);
            j = fault_job(kind, page);
            post(j, intended);
            inject(point, first, length, 1'(value));
            wait_done(j);
            runs[point]++;
            total++;
            if (j.observed == intended)
              unchanged[point]++;
            else if (j.observed == ST_FAULT)
              withheld[point]++;
            else
              other[point]++;
            if (j.observed != intended)
              $display("%s: status %0d, expected %0d", fault_label, j.observed, intended);
          end
    end

    // On a good job every point must change the outcome at least once,
    // which shows that its force takes effect
    $display("faults on %s: %0d runs, each point stuck at 0 and 1 in cycles 0 to %0d",
             kind, total, FAULT_WINDOW - 1);
    $display("%-30s %-5s %-10s %-6s %-6s", "point", "runs", "unchanged", "FAULT", "other");
    for (int point = 0; point < FAULT_POINTS; point++) begin
      $display("%-30s %-5d %-10d %-6d %-6d", fault_point_name(point), runs[point],
               unchanged[point], withheld[point], other[point]);
      if (good && withheld[point] + other[point] == 0)
        fail($sformatf("no fault on %s changed the outcome", fault_point_name(point)));
    end
  endtask
`endif

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    cycle                = 0;
    errors               = 0;
    job_count            = 0;
    watchdog_cycles      = 1000000;
    rx_idle_percent      = 0;
    tx_stall_percent     = 0;
    rst_n_last           = 1'b1;
    reset_seen           = 1'b0;
    rx_first_after_reset = 1'b0;
    tx_hold_valid        = 1'b0;
    tx_hold_beat         = '0;
    tx_discard           = 0;
    fault_permitted      = 1'b0;
    fault_held           = 1'b0;
    fault_label          = "";
    rst_n                = 1'b0;
    rx_valid             = 1'b0;
    rx_kind              = '0;
    rx_data              = '0;
    tx_ready             = 1'b0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    for (int s = 0; s < 4; s++) begin
      lane_key[s]       = '0;
      lane_key_valid[s] = 1'b0;
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < 4; s++)
      key_value[s] = random_key();

    case (test_name)
      "workload":     begin engine_id = 2'd0; watchdog_cycles = 60000; end
      "swaps":        begin engine_id = 2'd1; watchdog_cycles = 60000; end
      "checks":       begin engine_id = 2'd2; watchdog_cycles = 90000; end
      "keys":         begin engine_id = 2'd3; watchdog_cycles = 50000; end
      "backpressure": begin engine_id = 2'd1; watchdog_cycles = 50000; end
      "reset":        begin engine_id = 2'd2; watchdog_cycles = 40000; end
      "slots":        begin engine_id = 2'd3; watchdog_cycles = 300000; end
      "faults":       begin engine_id = 2'd2; watchdog_cycles = 2000000; error_limit = 1000; end
      default: begin
        engine_id = 2'd0;
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    wait (fixture_checked);
    if (fixture_failures != 0)
      finish_run();

    // first reset, from any start state
    wait_cycles(RESET_CYCLES + 2);
    drive_reset(1'b1);
    wait_cycles(2);

    case (test_name)
      "workload":     run_workload();
      "swaps":        run_swaps();
      "checks":       run_checks();
      "keys":         run_keys();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "slots":        run_slots();
`ifdef LANE_FAULT_INJECTION
      "faults":       run_faults();
`else
      "faults":       fail("bench: fault runs need LANE_FAULT_INJECTION");
`endif
      default:        ;
    endcase

    wait_cycles(20);
    if (tx_expect.size() != 0)
      fail($sformatf("%0d tx beats never came", tx_expect.size()));
    $display("%s: %0d jobs in %0d cycles", test_name, job_count, cycle);
    finish_run();
  end

endmodule

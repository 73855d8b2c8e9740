// ----------------------------------------------------------------
// pse_top_tb.sv: self-checking testbench of the engine
// ----------------------------------------------------------------

module pse_top_tb;

  import gcm_pkg::*;
  import axi_mem_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real    REG_PERIOD_NS     = 10.0;
  localparam int     CORE_RESET_CYCLES = 32;
  localparam int     REG_RESET_CYCLES  = 4;
  localparam int     CLEAR_CYCLES      = 256;
  localparam int     READY_CYCLES      = 264;
  localparam int     REG_ACCESS_EDGES  = 5;
  localparam int     KEY_SLACK_CYCLES  = 8;
  localparam int     ENTRY_CYCLES      = 19;
  localparam longint PAGE_WINDOW       = 64'h1000_0000;
  localparam longint TAG_ARRAY         = 64'h8_0000;
  localparam longint LEAF_ARRAY        = 64'h4_0000;

  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_PAGE_BASE_LO = 8'h08;
  localparam logic [7:0] REG_PAGE_BASE_HI = 8'h0c;
  localparam logic [7:0] REG_TAG_BASE_LO  = 8'h10;
  localparam logic [7:0] REG_TAG_BASE_HI  = 8'h14;
  localparam logic [7:0] REG_LEAF_BASE_LO = 8'h18;
  localparam logic [7:0] REG_LEAF_BASE_HI = 8'h1c;
  localparam logic [7:0] REG_SWAPS_OK     = 8'h20;
  localparam logic [7:0] REG_ERR_CHECK    = 8'h24;
  localparam logic [7:0] REG_ERR_AXI      = 8'h28;
  localparam logic [7:0] REG_ERR_FAULT    = 8'h2c;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int TARGET_NONE = 0;
  localparam int TARGET_PAGE = 1;
  localparam int TARGET_TAG  = 2;
  localparam int TARGET_LEAF = 3;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [1:0]   engine_id;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         key_valid;
  logic         key_ready;
  logic [1:0]   key_slot;
  logic [255:0] key_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_alarm;
  logic         scan_en;
  logic         test_mode;
  logic [109:0] scan_in;
  logic [109:0] scan_out;

  logic [3:0]   host_awid;
  logic [63:0]  host_awaddr;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_awvalid;
  logic         host_awready;
  logic [255:0] host_wdata;
  logic [31:0]  host_wstrb;
  logic         host_wlast;
  logic         host_wvalid;
  logic         host_wready;
  logic [3:0]   host_bid;
  logic [1:0]   host_bresp;
  logic         host_bvalid;
  logic         host_bready;
  logic [3:0]   host_arid;
  logic [63:0]  host_araddr;
  logic [7:0]   host_arlen;
  logic [2:0]   host_arsize;
  logic [1:0]   host_arburst;
  logic         host_arvalid;
  logic         host_arready;
  logic [3:0]   host_rid;
  logic [255:0] host_rdata;
  logic [1:0]   host_rresp;
  logic         host_rlast;
  logic         host_rvalid;
  logic         host_rready;

  logic [3:0]   lmem_awid;
  logic [47:0]  lmem_awaddr;
  logic [7:0]   lmem_awlen;
  logic [2:0]   lmem_awsize;
  logic [1:0]   lmem_awburst;
  logic         lmem_awvalid;
  logic         lmem_awready;
  logic [255:0] lmem_wdata;
  logic [31:0]  lmem_wstrb;
  logic         lmem_wlast;
  logic         lmem_wvalid;
  logic         lmem_wready;
  logic [3:0]   lmem_bid;
  logic [1:0]   lmem_bresp;
  logic         lmem_bvalid;
  logic         lmem_bready;
  logic [3:0]   lmem_arid;
  logic [47:0]  lmem_araddr;
  logic [7:0]   lmem_arlen;
  logic [2:0]   lmem_arsize;
  logic [1:0]   lmem_arburst;
  logic         lmem_arvalid;
  logic         lmem_arready;
  logic [3:0]   lmem_rid;
  logic [255:0] lmem_rdata;
  logic [1:0]   lmem_rresp;
  logic         lmem_rlast;
  logic         lmem_rvalid;
  logic         lmem_rready;

  pse_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .engine_id    (engine_id),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_slot     (key_slot),
    .key_data     (key_data),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_alarm    (reg_alarm),
    .host_awid    (host_awid),
    .host_awaddr  (host_awaddr),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_bid     (host_bid),
    .host_bresp   (host_bresp),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .host_arid    (host_arid),
    .host_araddr  (host_araddr),
    .host_arlen   (host_arlen),
    .host_arsize  (host_arsize),
    .host_arburst (host_arburst),
    .host_arvalid (host_arvalid),
    .host_arready (host_arready),
    .host_rid     (host_rid),
    .host_rdata   (host_rdata),
    .host_rresp   (host_rresp),
    .host_rlast   (host_rlast),
    .host_rvalid  (host_rvalid),
    .host_rready  (host_rready),
    .lmem_awid    (lmem_awid),
    .lmem_awaddr  (lmem_awaddr),
    .lmem_awlen   (lmem_awlen),
    .lmem_awsize  (lmem_awsize),
    .lmem_awburst (lmem_awburst),
    .lmem_awvalid (lmem_awvalid),
    .lmem_awready (lmem_awready),
    .lmem_wdata   (lmem_wdata),
    .lmem_wstrb   (lmem_wstrb),
    .lmem_wlast   (lmem_wlast),
    .lmem_wvalid  (lmem_wvalid),
    .lmem_wready  (lmem_wready),
    .lmem_bid     (lmem_bid),
    .lmem_bresp   (lmem_bresp),
    .lmem_bvalid  (lmem_bvalid),
    .lmem_bready  (lmem_bready),
    .lmem_arid    (lmem_arid),
    .lmem_araddr  (lmem_araddr),
    .lmem_arlen   (lmem_arlen),
    .lmem_arsize  (lmem_arsize),
    .lmem_arburst (lmem_arburst),
    .lmem_arvalid (lmem_arvalid),
    .lmem_arready (lmem_arready),
    .lmem_rid     (lmem_rid),
    .lmem_rdata   (lmem_rdata),
    .lmem_rresp   (lmem_rresp),
    .lmem_rlast   (lmem_rlast),
    .lmem_rvalid  (lmem_rvalid),
    .lmem_rready  (lmem_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axi_mem_model #(.ADDR_WIDTH(64)) u_host (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (host_awid),
    .awaddr  (host_awaddr),
    .awlen   (host_awlen),
    .awsize  (host_awsize),
    .awburst (host_awburst),
    .awvalid (host_awvalid),
    .awready (host_awready),
    .wdata   (host_wdata),
    .wstrb   (host_wstrb),
    .wlast   (host_wlast),
    .wvalid  (host_wvalid),
    .wready  (host_wready),
    .bid     (host_bid),
    .bresp   (host_bresp),
    .bvalid  (host_bvalid),
    .bready  (host_bready),
    .arid    (host_arid),
    .araddr  (host_araddr),
    .arlen   (host_arlen),
    .arsize  (host_arsize),
    .arburst (host_arburst),
    .arvalid (host_arvalid),
    .arready (host_arready),
    .rid     (host_rid),
    .rdata   (host_rdata),
    .rresp   (host_rresp),
    .rlast   (host_rlast),
    .rvalid  (host_rvalid),
    .rready  (host_rready)
  );

  axi_mem_model #(.ADDR_WIDTH(48)) u_lmem (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (lmem_awid),
    .awaddr  (lmem_awaddr),
    .awlen   (lmem_awlen),
    .awsize  (lmem_awsize),
    .awburst (lmem_awburst),
    .awvalid (lmem_awvalid),
    .awready (lmem_awready),
    .wdata   (lmem_wdata),
    .wstrb   (lmem_wstrb),
    .wlast   (lmem_wlast),
    .wvalid  (lmem_wvalid),
    .wready  (lmem_wready),
    .bid     (lmem_bid),
    .bresp   (lmem_bresp),
    .bvalid  (lmem_bvalid),
    .bready  (lmem_bready),
    .arid    (lmem_arid),
    .araddr  (lmem_araddr),
    .arlen   (lmem_arlen),
    .arsize  (lmem_arsize),
    .arburst (lmem_arburst),
    .arvalid (lmem_arvalid),
    .arready (lmem_arready),
    .rid     (lmem_rid),
    .rdata   (lmem_rdata),
    .rresp   (lmem_rresp),
    .rlast   (lmem_rlast),
    .rvalid  (lmem_rvalid),
    .rready  (lmem_rready)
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
  real     reg_phase_ns;
  string   test_name;
  string   then_name;
  string   case_file;
  int      seed;
  longint  cycle;
  longint  watchdog_cycles;
  int      errors;

  function automatic void finish_run();
    if (!fixture_checked || fixture_failures != 0) begin
      $display("ERROR published vectors not matched");
      errors++;
    end
    errors += u_host.errors + u_lmem.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("[cycle %0d] ERROR %s", cycle, message);
    errors++;
    if (errors >= 10)
      finish_run();
  endfunction

  // ----------------------------------------------------------------
  // Swaps
  // ----------------------------------------------------------------

  class swap_record;
    int           number             = 0;
    logic [127:0] command            = '0;
    logic [1:0]   op                 = '0;
    logic [1:0]   slot               = '0;
    logic [7:0]   tag                = '0;
    logic [15:0]  page               = '0;
    logic [47:0]  frame              = '0;
    bit           bad                = 1'b0;
    int           intended           = 0;
    logic [255:0] page_key           = '0;
    logic [255:0] tree_key           = '0;
    longint       accept_cycle       = 0;
    longint       complete_cycle     = 0;
    longint       first_access_cycle = 0;
    bit           accepted           = 1'b0;
    bit           evaluated          = 1'b0;
    bit           completed          = 1'b0;
    bit           lost               = 1'b0;
    bit           frame_ready        = 1'b0;
    // expectation
    logic [3:0]   status             = '0;
    logic [27:0]  version            = '0;
    logic [27:0]  crypt_version      = '0;
    logic [31:0]  counter            = '0;
    bit           commit             = 1'b0;
    bit           dies               = 1'b0;
    bit           writes_host        = 1'b0;
    page_t        data               = '0;
    logic [63:0]  page_tag           = '0;
    logic [511:0] leaf               = '0;
    // progress
    bit [7:0]     page_written       = '0;
    bit [7:0]     page_answered      = '0;
    int           tag_writes         = 0;
    int           tag_answers        = 0;
    int           tag_failures       = 0;
    int           leaf_writes        = 0;
    int           leaf_answers       = 0;
    int           leaf_failures      = 0;
    bit [7:0]     local_written      = '0;
    bit [7:0]     local_answered     = '0;
    int           local_failures     = 0;
    longint       last_answer_cycle  = 0;
    longint       last_response_cycle = -1;
    int           open_writes        = 0;
    int           leaf_reads         = 0;
    int           axi_id             = 0;
    // key load offered in the cycle after acceptance
    bit           key_behind         = 1'b0;
    logic [257:0] behind_key         = '0;
  endclass

  // Engine state as the testbench models it
  logic [31:0]  counter_model [int];
  logic [255:0] slot_key      [4];
  logic [63:0]  page_base;
  logic [63:0]  tag_base;
  logic [63:0]  leaf_base;
  logic [47:0]  frame_base;
  bit           enable_model;
  bit           alarm_expected;
  logic [31:0]  swaps_ok_model;
  logic [31:0]  err_check_model;
  logic [31:0]  err_axi_model;
  logic [31:0]  err_fault_model;

  swap_record   records       [$];
  swap_record   evaluate_queue [$];
  swap_record   chain         [4096][$];
  swap_record   tag_owner     [256];
  swap_record   frame_owner   [longint];
  // Writes waiting for their responses, by address and ID in issue order;
  // four tags share one beat address
  swap_record   pending_write [string][$];
  swap_record   pending_local [string][$];
  // IV use: swap number by page key, page and version, leaf block by tree
  // key, leaf and counter, and the highest counter seen on each leaf
  int           page_iv_user  [string];
  logic [447:0] leaf_iv_block [string];
  logic [31:0]  leaf_iv_high  [int];

  // A lane whose redundant compares are made to disagree, and its swaps
  int           fault_lane;
  int           fault_count;

  int           record_count;
  int           next_tag;
  int           next_frame;
  int           open_count;

  // Key loads waiting at the port, and the pending one
  logic [257:0] key_queue     [$];
  bit           key_pending;
  logic [1:0]   key_pending_slot;
  longint       key_accept_cycle;
  longint       key_first_ready_cycle;
  longint       key_effect_cycle;
  int           key_relevant;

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

  // ----------------------------------------------------------------
  // Memory views
  // ----------------------------------------------------------------

  function automatic logic [255:0] host_beat(longint address);
    longint beat;
    beat = address >> 5;
    return u_host.mem.exists(beat) ? u_host.mem[beat] : '0;
  endfunction

  function automatic page_t host_page(logic [15:0] page);
    page_t        value;
    logic [255:0] beat;
    for (int k = 0; k < 128; k++) begin
      beat = host_beat(longint'(page_base) + 4096 * longint'(page) + 32 * k);
      value[2*k]   = beat[127:0];
      value[2*k+1] = beat[255:128];
    end
    return value;
  endfunction

  function automatic logic [63:0] host_tag(logic [15:0] page);
    longint       address;
    logic [255:0] beat;
    address = longint'(tag_base) + 8 * longint'(page);
    beat    = host_beat(address);
    return beat[8 * (address % 32) +: 64];
  endfunction

  function automatic logic [511:0] host_leaf(logic [11:0] leaf);
    longint address;
    address = longint'(leaf_base) + 64 * longint'(leaf);
    return {host_beat(address + 32), host_beat(address)};
  endfunction

  function automatic void set_host_page(logic [15:0] page, page_t value);
    longint beat;
    for (int k = 0; k < 128; k++) begin
      beat = (longint'(page_base) + 4096 * longint'(page)) / 32 + k;
      u_host.mem[beat] = {value[2*k+1], value[2*k]};
    end
  endfunction

  function automatic void set_host_tag(logic [15:0] page, logic [63:0] value);
    longint       address;
    logic [255:0] beat;
    address = longint'(tag_base) + 8 * longint'(page);
    beat    = host_beat(address);
    beat[8 * (address % 32) +: 64] = value;
    u_host.mem[address >> 5] = beat;
  endfunction

  function automatic void set_host_leaf(logic [11:0] leaf, logic [511:0] value);
    longint address;
    address = longint'(leaf_base) + 64 * longint'(leaf);
    u_host.mem[address >> 5]       = value[255:0];
    u_host.mem[(address >> 5) + 1] = value[511:256];
  endfunction

  function automatic page_t frame_page(logic [47:0] frame);
    page_t        value;
    logic [255:0] beat;
    longint       address;
    for (int k = 0; k < 128; k++) begin
      address = (longint'(frame) >> 5) + k;
      beat = u_lmem.mem.exists(address) ? u_lmem.mem[address] : '0;
      value[2*k]   = beat[127:0];
      value[2*k+1] = beat[255:128];
    end
    return value;
  endfunction

  function automatic void set_frame_page(logic [47:0] frame, page_t value);
    for (int k = 0; k < 128; k++)
      u_lmem.mem[(longint'(frame) >> 5) + k] = {value[2*k+1], value[2*k]};
  endfunction

  // Host address to page, tag or leaf
  function automatic int host_target(longint address, output int page, output int leaf,
                                     output int burst);
    page  = -1;
    leaf  = -1;
    burst = -1;
    if (address >= longint'(page_base) && address < longint'(page_base) + PAGE_WINDOW) begin
      page  = int'((address - longint'(page_base)) >> 12);
      leaf  = page % 4096;
      burst = int'(((address - longint'(page_base)) % 4096) >> 9);
      return TARGET_PAGE;
    end
    if (address >= longint'(tag_base) && address < longint'(tag_base) + TAG_ARRAY) begin
      page = int'((address - longint'(tag_base)) >> 3);
      leaf = page % 4096;
      return TARGET_TAG;
    end
    if (address >= longint'(leaf_base) && address < longint'(leaf_base) + LEAF_ARRAY) begin
      leaf = int'((address - longint'(leaf_base)) >> 6);
      return TARGET_LEAF;
    end
    return TARGET_NONE;
  endfunction

  // ----------------------------------------------------------------
  // Expected outcome, once no older swap of the leaf is unfinished
  // ----------------------------------------------------------------

  function automatic int injected_write(longint address);
    return u_host.write_fail.exists(address) ? u_host.write_fail[address] : 0;
  endfunction

  function automatic int injected_read(longint address);
    return u_host.read_fail.exists(address) ? u_host.read_fail[address] : 0;
  endfunction

  function automatic bit page_read_fails(logic [15:0] page);
    bit fails;
    fails = 1'b0;
    for (int b = 0; b < 8; b++)
      fails = fails || injected_read(longint'(page_base) + 4096 * longint'(page) + 512 * b) != 0;
    return fails;
  endfunction

  function automatic void evaluate(swap_record r);
    logic [11:0]  leaf;
    logic [3:0]   slot;
    logic [31:0]  counter;
    logic [511:0] leaf_block;
    logic [447:0] versions;
    logic [27:0]  version;
    logic [27:0]  crypt_version;
    logic [63:0]  crypt_tag;
    page_t        crypt_input;
    longint       tag_address;
    longint       leaf_address;
    bit           frame_fails;
    bit           local_fails;
    bit           page_fails;
    bit           mac_ok;

    leaf         = r.page[11:0];
    slot         = r.page[15:12];
    counter      = counter_model.exists(int'(leaf)) ? counter_model[int'(leaf)] : 32'd0;
    tag_address  = longint'(tag_base) + 8 * longint'(r.page);
    leaf_address = longint'(leaf_base) + 64 * longint'(leaf);
    r.evaluated   = 1'b1;
    r.counter     = counter;
    r.version     = '0;
    r.commit      = 1'b0;
    r.dies        = 1'b0;
    r.writes_host = 1'b0;

    frame_fails = 1'b0;
    local_fails = 1'b0;
    page_fails  = 1'b0;
    for (int b = 0; b < 8; b++) begin
      frame_fails = frame_fails || (u_lmem.read_fail.exists(longint'(r.frame) + 512 * b)
                                    && u_lmem.read_fail[longint'(r.frame) + 512 * b] != 0);
      local_fails = local_fails || (u_lmem.write_fail.exists(longint'(r.frame) + 512 * b)
                                    && u_lmem.write_fail[longint'(r.frame) + 512 * b] != 0);
      page_fails  = page_fails || injected_write(longint'(page_base) + 4096 * longint'(r.page)
                                                 + 512 * b) != 0;
    end

    // refused before the lane
    if (counter == COUNTER_DEAD) begin
      r.status = ST_LEAF_DEAD;
      return;
    end
    if (r.op == OP_SWAP_IN && counter == 0) begin
      r.status = ST_NEVER_WRITTEN;
      return;
    end
    if (r.op == OP_SWAP_IN && (injected_read(leaf_address) != 0 || injected_read(tag_address) != 0
        || injected_read(tag_address & ~longint'(31)) != 0 || page_read_fails(r.page))) begin
      r.status = ST_AXI_ERROR;
      return;
    end
    if (r.op == OP_SWAP_OUT && ((counter != 0 && injected_read(leaf_address) != 0) || frame_fails)) begin
      r.status = ST_AXI_ERROR;
      return;
    end

    // lane checks, in the lane's order
    leaf_block = (counter == 0) ? '0 : host_leaf(leaf);
    versions   = leaf_block[447:0];
    version    = leaf_version(leaf_block, slot);
    mac_ok     = (counter == 0)
              || leaf_block[511:448] == leaf_mac(r.tree_key, engine_id, leaf, counter, versions);
    if (!mac_ok) begin
      r.status = ST_LEAF_MAC;
      return;
    end
    if (r.op == OP_SWAP_OUT && (version == VERSION_MAX || counter == COUNTER_LAST)) begin
      r.status = ST_WRAP;
      return;
    end
    if (r.op == OP_SWAP_IN && version == 0) begin
      r.status = ST_NEVER_WRITTEN;
      return;
    end
    crypt_version = (r.op == OP_SWAP_OUT) ? version + 28'd1 : version;
    r.crypt_version = crypt_version;
    crypt_input   = (r.op == OP_SWAP_OUT) ? frame_page(r.frame) : host_page(r.page);
    page_crypt(r.page_key, engine_id, r.page, crypt_version, r.op == OP_SWAP_IN, crypt_input,
               r.data, crypt_tag);

    if (r.op == OP_SWAP_IN) begin
      if (crypt_tag != host_tag(r.page))
        r.status = ST_PAGE_TAG;
      else if (local_fails)
        r.status = ST_AXI_ERROR;
      else begin
        r.status  = ST_OK;
        r.version = version;
      end
      return;
    end

    // swap-out writes and their outcome
    r.page_tag    = crypt_tag;
    leaf_block    = leaf_set_version(leaf_block, slot, crypt_version);
    r.leaf        = leaf_seal(r.tree_key, engine_id, leaf, counter + 32'd1, leaf_block[447:0]);
    r.writes_host = 1'b1;
    if (injected_write(leaf_address) >= 2) begin
      r.status = ST_LEAF_DEAD;
      r.dies   = 1'b1;
    end else if (page_fails || injected_write(tag_address) >= 2
                 || injected_write(tag_address & ~longint'(31)) >= 2) begin
      r.status = ST_AXI_ERROR;
      r.commit = 1'b1;
    end else begin
      r.status  = ST_OK;
      r.version = crypt_version;
      r.commit  = 1'b1;
    end
  endfunction

  function automatic void check_intended(swap_record r);
    if (r.intended >= 0 && r.status != 4'(r.intended))
      fail($sformatf("bench: swap %0d page %h predicted status %0d, test intends %0d",
                     r.number, r.page, r.status, r.intended));
  endfunction

  // ----------------------------------------------------------------
  // Commands and completions
  // ----------------------------------------------------------------

  function automatic bit command_is_bad(logic [127:0] command);
    return command[1:0] == 2'd0 || command[1:0] == 2'd3 || command[3:2] == 2'd0
        || command[7:4] != 0 || command[127:80] != 0 || command[43:32] != 0;
  endfunction

  function automatic void accept(swap_record r);
    int leaf;
    r.accepted     = 1'b1;
    r.accept_cycle = cycle;
    if (r.key_behind)
      key_queue.push_back(r.behind_key);
    r.page_key     = slot_key[r.slot];
    r.tree_key     = slot_key[0];
    r.axi_id       = -1;
    r.first_access_cycle = -1;
    open_count++;
    if (tag_owner[r.tag] != null)
      fail($sformatf("bench: tag %0d reused while in flight", r.tag));
    tag_owner[r.tag] = r;
    if (r.bad) begin
      r.status    = ST_BAD_COMMAND;
      r.version   = '0;
      r.evaluated = 1'b1;
      check_intended(r);
      return;
    end
    frame_owner[longint'(r.frame)] = r;
    leaf = int'(r.page[11:0]);
    chain[leaf].push_back(r);
    if (chain[leaf].size() == 1)
      evaluate_queue.push_back(r);
  endfunction

  function automatic void count_status(logic [3:0] status);
    case (status)
      ST_OK:                      swaps_ok_model = swaps_ok_model + 1;
      ST_LEAF_MAC, ST_PAGE_TAG:   if (err_check_model != '1) err_check_model++;
      ST_AXI_ERROR, ST_LEAF_DEAD: if (err_axi_model != '1) err_axi_model++;
      ST_FAULT:                   if (err_fault_model != '1) err_fault_model++;
      default: ;
    endcase
  endfunction

  function automatic void check_writes_done(swap_record r);
    bit bad;
    bad = 1'b0;
    if (r.open_writes != 0)
      fail($sformatf("swap %0d completed with %0d writes unanswered", r.number, r.open_writes));
    if (r.op == OP_SWAP_OUT) begin
      if (!r.writes_host || r.status == ST_AXI_ERROR && !r.commit)
        bad = r.page_written != 0 || r.tag_writes != 0 || r.leaf_writes != 0;
      else begin
        bad = r.page_answered != 8'hff || r.tag_answers == 0;
        if (r.status == ST_LEAF_DEAD)
          bad = bad || r.leaf_answers != 2 || r.leaf_failures != 2;
        else
          bad = bad || r.leaf_answers == 0 || r.leaf_failures == r.leaf_answers;
      end
      if (r.local_written != 0)
        bad = 1'b1;
    end else begin
      if (r.status == ST_OK)
        bad = r.local_answered != 8'hff || r.local_failures != 0;
      else if (r.status == ST_AXI_ERROR && r.local_written != 0)
        bad = r.local_failures == 0;
      else
        bad = r.local_written != 0;
      bad = bad || r.page_written != 0 || r.tag_writes != 0 || r.leaf_writes != 0;
    end
    if (bad)
      fail($sformatf("swap %0d page %h status %0d: writes page %h/%h tag %0d/%0d leaf %0d/%0d local %h/%h",
                     r.number, r.page, r.status, r.page_written, r.page_answered, r.tag_writes,
                     r.tag_answers, r.leaf_writes, r.leaf_answers, r.local_written,
                     r.local_answered));
  endfunction

  // A completion follows every write response of its swap, a swap-out of a
  // written leaf has fetched it, and a released page is in its frame
  function automatic void check_after_responses(swap_record r);
    if (r.last_response_cycle >= cycle)
      fail($sformatf("swap %0d page %h completed at cycle %0d, its last write response came at %0d",
                     r.number, r.page, cycle, r.last_response_cycle));
    if (r.op == OP_SWAP_OUT && r.writes_host && r.counter != 0 && r.leaf_reads == 0)
      fail($sformatf("swap %0d page %h wrote leaf %h under counter %h without fetching it",
                     r.number, r.page, r.page[11:0], r.counter + 32'd1));
    if (r.op == OP_SWAP_IN && r.status == ST_OK && frame_page(r.frame) != r.data)
      fail($sformatf("swap %0d page %h completed, frame %h does not hold its plaintext",
                     r.number, r.page, r.frame));
  endfunction

  // A job that the lane ends with FAULT releases and commits nothing
  function automatic void expect_fault(swap_record r);
    r.status      = ST_FAULT;
    r.version     = '0;
    r.commit      = 1'b0;
    r.dies        = 1'b0;
    r.writes_host = 1'b0;
    fault_count++;
    alarm_expected = 1'b1;
  endfunction

  function automatic void complete(logic [63:0] value);
    swap_record r;
    swap_record next;
    int         leaf;
    logic [63:0] expected;

    if ($isunknown(value)) begin
      fail($sformatf("completion unknown: %h", value));
      return;
    end
    r = tag_owner[value[7:0]];
    if (r == null) begin
      fail($sformatf("completion for tag %0d, which is not in flight: %h", value[7:0], value));
      return;
    end
    leaf = int'(r.page[11:0]);
    if (!r.bad && (chain[leaf].size() == 0 || chain[leaf][0] != r)) begin
      fail($sformatf("swap %0d page %h completed before an older swap of leaf %h",
                     r.number, r.page, leaf));
      return;
    end
    if (!r.evaluated) begin
      fail($sformatf("swap %0d completed before it could start", r.number));
      return;
    end
    if (fault_lane >= 0 && r.axi_id == fault_lane && !r.bad && r.status != ST_AXI_ERROR
        && r.status != ST_LEAF_DEAD)
      expect_fault(r);
    expected = {4'h0, r.version, r.page, 2'b00, r.op, r.status, r.tag};
    if (value !== expected)
      fail($sformatf("swap %0d completion: expected %h (status %0d), observed %h (status %0d)",
                     r.number, expected, r.status, value, value[11:8]));
    if (!r.bad) begin
      check_writes_done(r);
      check_after_responses(r);
    end

    r.completed      = 1'b1;
    r.complete_cycle = cycle;
    tag_owner[r.tag] = null;
    open_count--;
    count_status(r.status);
    // a command accepted with the load counts as ahead of it
    if (key_pending && (key_pending_slot == 0 || key_pending_slot == r.slot)
        && r.accept_cycle <= key_accept_cycle)
      key_relevant--;
    if (r.bad)
      return;

    frame_owner.delete(longint'(r.frame));
    if (r.commit)
      counter_model[leaf] = r.counter + 32'd1;
    if (r.dies) begin
      counter_model[leaf] = COUNTER_DEAD;
      alarm_expected      = 1'b1;
    end
    void'(chain[leaf].pop_front());
    if (chain[leaf].size() != 0)
      evaluate_queue.push_back(chain[leaf][0]);
  endfunction

  // A reset loses every swap in flight
  function automatic void lose_all();
    foreach (records[i])
      if (records[i].accepted && !records[i].completed)
        records[i].lost = 1'b1;
    for (int l = 0; l < 4096; l++)
      chain[l].delete();
    for (int t = 0; t < 256; t++)
      tag_owner[t] = null;
    frame_owner.delete();
    evaluate_queue.delete();
    pending_write.delete();
    pending_local.delete();
    counter_model.delete();
    page_iv_user.delete();
    leaf_iv_block.delete();
    leaf_iv_high.delete();
    for (int s = 0; s < 4; s++)
      slot_key[s] = '0;
    open_count      = 0;
    key_pending     = 1'b0;
    enable_model    = 1'b0;
    alarm_expected  = 1'b0;
    page_base       = '0;
    tag_base        = '0;
    leaf_base       = '0;
    swaps_ok_model  = '0;
    err_check_model = '0;
    err_axi_model   = '0;
    err_fault_model = '0;
  endfunction

  // ----------------------------------------------------------------
  // AXI observations
  // ----------------------------------------------------------------

  function automatic void note_id(swap_record r, int id, string what);
    if (id > 3)
      fail($sformatf("%s for swap %0d has ID %0d, not a lane number", what, r.number, id));
    if (r.axi_id < 0)
      r.axi_id = id;
    else if (r.axi_id != id)
      fail($sformatf("%s for swap %0d has ID %0d, earlier transfers %0d", what, r.number, id,
                     r.axi_id));
    if (r.first_access_cycle < 0)
      r.first_access_cycle = cycle;
  endfunction

  // A page IV (key, page, version) serves one swap-out only
  function automatic void note_page_iv(swap_record r);
    string key;
    key = $sformatf("%h %h %h", r.page_key, r.page, r.crypt_version);
    if (page_iv_user.exists(key) && page_iv_user[key] != r.number)
      fail($sformatf("page %h version %0d encrypted by swaps %0d and %0d under one key",
                     r.page, r.crypt_version, page_iv_user[key], r.number));
    page_iv_user[key] = r.number;
  endfunction

  // The counter of a written leaf block is found from its MAC, independently
  // of the predicted one. One counter seals one block, and counters only rise.
  function automatic void note_leaf_iv(swap_record r, logic [511:0] block);
    logic [11:0] leaf;
    logic [31:0] counter;
    logic [31:0] first;
    bit          found;
    string       key;
    leaf  = r.page[11:0];
    found = 1'b0;
    first = (r.counter > 32'd3) ? r.counter - 32'd3 : 32'd0;
    for (logic [32:0] c = 33'(first); c <= 33'(r.counter) + 33'd2 && !found; c++)
      if (c[31:0] != 32'd0 && c[31:0] != COUNTER_DEAD
          && leaf_mac(r.tree_key, engine_id, leaf, c[31:0], block[447:0]) == block[511:448]) begin
        found   = 1'b1;
        counter = c[31:0];
      end
    if (!found) begin
      fail($sformatf("leaf %h written with a MAC under no counter from %h to %h", leaf, first,
                     r.counter + 32'd2));
      return;
    end
    key = $sformatf("%h %h %h", r.tree_key, leaf, counter);
    if (leaf_iv_block.exists(key)) begin
      if (leaf_iv_block[key] != block[447:0])
        fail($sformatf("leaf MAC IV (%h, %h) used for two different leaf blocks", leaf, counter));
      return;
    end
    if (leaf_iv_high.exists(int'(leaf)) && counter <= leaf_iv_high[int'(leaf)])
      fail($sformatf("leaf %h sealed under counter %h after counter %h", leaf, counter,
                     leaf_iv_high[int'(leaf)]));
    leaf_iv_block[key]       = block[447:0];
    leaf_iv_high[int'(leaf)] = counter;
  endfunction

  function automatic void host_write(write_event_t event_data);
    swap_record   r;
    int           page;
    int           leaf;
    int           burst;
    int           kind;
    int           offset;
    longint       address;
    logic [255:0] expected;

    offset = 0;
    kind = host_target(event_data.addr, page, leaf, burst);
    if (kind == TARGET_TAG && event_data.addr % 32 == 0) begin
      for (int i = 31; i >= 0; i--)
        if (event_data.strb[0][i])
          offset = i;
      page = page + offset / 8;
      leaf = page % 4096;
    end
    if (kind == TARGET_NONE) begin
      fail($sformatf("host write outside the arrays at %h", event_data.addr));
      return;
    end
    // The owner is tested for null apart from its fields, because the
    // simulator evaluates both operands of ||
    r = (chain[leaf % 4096].size() != 0) ? chain[leaf % 4096][0] : null;
    if (r != null)
      if (!r.evaluated || r.op != OP_SWAP_OUT || !r.writes_host
          || (kind != TARGET_LEAF && int'(r.page) != page))
        r = null;
    if (r == null) begin
      fail($sformatf("host write at %h (page %h leaf %h) belongs to no swap-out in progress",
                     event_data.addr, page, leaf));
      return;
    end
    note_id(r, event_data.id, "host write");
    pending_write[write_key(event_data.addr, event_data.id)].push_back(r);
    r.open_writes++;

    case (kind)
      TARGET_PAGE: begin
        if (event_data.len != 15 || event_data.addr % 512 != 0)
          fail($sformatf("page write at %h of %0d beats", event_data.addr, event_data.len + 1));
        if (r.page_written == 0)
          note_page_iv(r);
        if (r.page_written[burst])
          fail($sformatf("page %h burst %0d written twice", page, burst));
        r.page_written[burst] = 1'b1;
        for (int k = 0; k < 16; k++) begin
          expected = {r.data[32*burst + 2*k + 1], r.data[32*burst + 2*k]};
          if (event_data.data[k] !== expected) begin
            fail($sformatf("page %h burst %0d beat %0d: expected %h observed %h", page, burst,
                           k, expected, event_data.data[k]));
            break;
          end
        end
      end
      TARGET_TAG: begin
        address = longint'(tag_base) + 8 * longint'(page);
        offset  = int'(address % 32);
        if (event_data.len != 0 || event_data.strb[0] !== (32'hff << offset)
            || event_data.data[0][8*offset +: 64] !== r.page_tag)
          fail($sformatf("tag write for page %h: expected %h at byte %0d, observed %h strobe %h",
                         page, r.page_tag, offset, event_data.data[0], event_data.strb[0]));
        if (r.tag_writes > 0 && r.tag_failures == 0)
          fail($sformatf("tag of page %h written again after an OKAY", page));
        r.tag_writes++;
        if (r.tag_writes > 2)
          fail($sformatf("tag of page %h written %0d times", page, r.tag_writes));
      end
      TARGET_LEAF: begin
        if (event_data.len != 1 || event_data.data[0] !== r.leaf[255:0]
            || event_data.data[1] !== r.leaf[511:256])
          fail($sformatf("leaf %h write: expected %h observed %h", leaf, r.leaf,
                         {event_data.data[1], event_data.data[0]}));
        if (r.page_answered != 8'hff || r.tag_answers == 0
            || (r.tag_failures == r.tag_answers && r.tag_answers < 2))
          fail($sformatf("leaf %h written before its page and tag were answered", leaf));
        else if (r.last_answer_cycle >= event_data.aw_cycle
                 || r.last_answer_cycle >= event_data.first_w_cycle)
          fail($sformatf("leaf %h write issued at cycle %0d, page and tag answered at %0d",
                         leaf, event_data.aw_cycle, r.last_answer_cycle));
        note_leaf_iv(r, {event_data.data[1], event_data.data[0]});
        if (r.leaf_writes > 0 && r.leaf_failures == 0)
          fail($sformatf("leaf %h written again after an OKAY", leaf));
        r.leaf_writes++;
        if (r.leaf_writes > 2)
          fail($sformatf("leaf %h written %0d times", leaf, r.leaf_writes));
      end
      default: ;
    endcase
  endfunction

  function automatic string write_key(longint address, int id);
    return $sformatf("%h/%0d", address, id);
  endfunction

  function automatic void host_answer(access_event_t event_data);
    string      key;
    swap_record r;
    int         page;
    int         leaf;
    int         burst;
    int         kind;
    key = write_key(event_data.addr, event_data.id);
    if (!pending_write.exists(key) || pending_write[key].size() == 0) begin
      fail($sformatf("host write response for %h, which is not outstanding", event_data.addr));
      return;
    end
    r = pending_write[key].pop_front();
    r.open_writes--;
    r.last_response_cycle = event_data.cycle;
    if (r.completed)
      fail($sformatf("host write response for %h at cycle %0d, after swap %0d completed at %0d",
                     event_data.addr, event_data.cycle, r.number, r.complete_cycle));
    kind = host_target(event_data.addr, page, leaf, burst);
    case (kind)
      TARGET_PAGE: begin
        r.page_answered[burst] = 1'b1;
        r.last_answer_cycle    = event_data.cycle;
      end
      TARGET_TAG: begin
        r.tag_answers++;
        if (event_data.resp != RESP_OKAY)
          r.tag_failures++;
        r.last_answer_cycle = event_data.cycle;
      end
      TARGET_LEAF: begin
        r.leaf_answers++;
        if (event_data.resp != RESP_OKAY)
          r.leaf_failures++;
      end
      default: ;
    endcase
  endfunction

  function automatic void host_read(access_event_t event_data);
    swap_record r;
    swap_record owner;
    int         page;
    int         leaf;
    int         burst;
    int         kind;
    int         last_page;
    int         owners;
    kind = host_target(event_data.addr, page, leaf, burst);
    if (kind == TARGET_NONE) begin
      fail($sformatf("host read outside the arrays at %h", event_data.addr));
      return;
    end
    if (kind == TARGET_PAGE && (event_data.len != 15 || event_data.addr % 512 != 0))
      fail($sformatf("page read at %h of %0d beats", event_data.addr, event_data.len + 1));
    if (kind == TARGET_LEAF && (event_data.len != 1 || event_data.addr % 64 != 0))
      fail($sformatf("leaf read at %h of %0d beats", event_data.addr, event_data.len + 1));
    if (kind == TARGET_TAG && event_data.len != 0)
      fail($sformatf("tag read at %h of %0d beats", event_data.addr, event_data.len + 1));

    // swaps in flight that this read can serve; an aligned tag beat holds four tags
    last_page = (kind == TARGET_TAG && event_data.addr % 32 == 0) ? page + 3 : page;
    owners = 0;
    owner  = null;
    if (kind == TARGET_LEAF) begin
      owners = chain[leaf].size();
      owner  = (owners != 0) ? chain[leaf][0] : null;
      if (owner != null)
        owner.leaf_reads++;
    end else begin
      for (int p = page; p <= last_page; p++)
        foreach (chain[p % 4096][i])
          if (int'(chain[p % 4096][i].page) == p) begin
            owners++;
            owner = chain[p % 4096][i];
          end
    end
    if (owners == 0) begin
      fail($sformatf("host read at %h belongs to no swap in flight", event_data.addr));
      return;
    end
    if (owners == 1) begin
      r = owner;
      note_id(r, event_data.id, "host read");
      if (r.evaluated && r.counter == COUNTER_DEAD)
        fail($sformatf("host read at %h for swap %0d of a dead leaf", event_data.addr, r.number));
      if (r.evaluated && kind == TARGET_LEAF && r.op == OP_SWAP_OUT && r.counter == 0)
        fail($sformatf("leaf %h read for a swap-out of a never-written leaf", leaf));
    end
  endfunction

  function automatic void local_write(write_event_t event_data);
    swap_record   r;
    int           burst;
    longint       frame;
    logic [255:0] expected;
    frame = event_data.addr & ~longint'(4095);
    burst = int'((event_data.addr % 4096) >> 9);
    r = frame_owner.exists(frame) ? frame_owner[frame] : null;
    if (r != null)
      if (!r.evaluated || r.op != OP_SWAP_IN || !(r.status == ST_OK || r.status == ST_AXI_ERROR))
        r = null;
    if (r == null) begin
      fail($sformatf("local write at %h belongs to no swap-in that may release", event_data.addr));
      return;
    end
    note_id(r, event_data.id, "local write");
    if (event_data.len != 15 || event_data.addr % 512 != 0)
      fail($sformatf("local write at %h of %0d beats", event_data.addr, event_data.len + 1));
    if (r.local_written[burst])
      fail($sformatf("frame %h burst %0d written twice", frame, burst));
    r.local_written[burst] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      expected = {r.data[32*burst + 2*k + 1], r.data[32*burst + 2*k]};
      if (event_data.data[k] !== expected) begin
        fail($sformatf("frame %h burst %0d beat %0d: expected %h observed %h", frame, burst, k,
                       expected, event_data.data[k]));
        break;
      end
    end
    pending_local[write_key(event_data.addr, event_data.id)].push_back(r);
    r.open_writes++;
  endfunction

  function automatic void local_answer(access_event_t event_data);
    string      key;
    swap_record r;
    key = write_key(event_data.addr, event_data.id);
    if (!pending_local.exists(key) || pending_local[key].size() == 0) begin
      fail($sformatf("local write response for %h, which is not outstanding", event_data.addr));
      return;
    end
    r = pending_local[key].pop_front();
    r.open_writes--;
    r.last_response_cycle = event_data.cycle;
    if (r.completed)
      fail($sformatf("local write response for %h at cycle %0d, after swap %0d completed at %0d",
                     event_data.addr, event_data.cycle, r.number, r.complete_cycle));
    r.local_answered[int'((event_data.addr % 4096) >> 9)] = 1'b1;
    if (event_data.resp != RESP_OKAY)
      r.local_failures++;
  endfunction

  function automatic void local_read(access_event_t event_data);
    swap_record r;
    longint     frame;
    frame = event_data.addr & ~longint'(4095);
    r = frame_owner.exists(frame) ? frame_owner[frame] : null;
    if (r != null)
      if (r.op != OP_SWAP_OUT)
        r = null;
    if (r == null) begin
      fail($sformatf("local read at %h belongs to no swap-out in flight", event_data.addr));
      return;
    end
    if (event_data.len != 15 || event_data.addr % 512 != 0)
      fail($sformatf("local read at %h of %0d beats", event_data.addr, event_data.len + 1));
    note_id(r, event_data.id, "local read");
    if (r.evaluated && r.counter == COUNTER_DEAD)
      fail($sformatf("local read for swap %0d of a dead leaf", r.number));
  endfunction

  // ----------------------------------------------------------------
  // Clocks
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

  real reg_stretch_ns;

  initial begin
    reg_clk        = 1'b0;
    reg_stretch_ns = 0.0;
    reg_phase_ns   = 3.3;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
      // a stretched low phase moves reg_clk against clk
      if (!reg_clk && reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Core-side drivers and monitors
  // ----------------------------------------------------------------

  swap_record   command_queue [$];
  int           cmd_idle_percent;
  int           cpl_stall_percent;
  longint       core_low_edges;
  longint       core_high_edges;
  bit           core_reset_seen;
  bit           cpl_hold_valid;
  logic [63:0]  cpl_hold_data;

  always @(posedge clk) begin
    write_event_t write_event;
    write_event_t local_event;
    access_event_t access_event;
    access_event_t local_access;
    bit quiet;

    cycle <= cycle + 1;
    if (command_queue.size() != 0)
      if (!command_queue[0].frame_ready)
        prepare_frame(command_queue[0]);
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
    if (u_host.errors + u_lmem.errors >= 10)
      finish_run();

    // core reset window
    if (!rst_n) begin
      if (core_high_edges != 0 || !core_reset_seen) begin
        lose_all();
        core_low_edges = 0;
      end
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_high_edges = core_high_edges + 1;
    end

    // outputs from the second edge of a reset until the counter store is clear
    quiet = core_reset_seen && core_low_edges >= 2
         && (!rst_n || core_high_edges <= CLEAR_CYCLES);
    if (quiet) begin
      if (cmd_ready !== 1'b0 || key_ready !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("%0d edges %s reset: cmd_ready %b key_ready %b cpl_valid %b",
                       rst_n ? core_high_edges : core_low_edges, rst_n ? "after" : "into",
                       cmd_ready, key_ready, cpl_valid));
      if (host_awvalid !== 1'b0 || host_wvalid !== 1'b0 || host_arvalid !== 1'b0
          || lmem_awvalid !== 1'b0 || lmem_wvalid !== 1'b0 || lmem_arvalid !== 1'b0)
        fail($sformatf("%0d edges %s reset: an AXI4 valid is 1",
                       rst_n ? core_high_edges : core_low_edges, rst_n ? "after" : "into"));
      if (host_bready !== 1'b1 || host_rready !== 1'b1 || lmem_bready !== 1'b1
          || lmem_rready !== 1'b1)
        fail($sformatf("%0d edges %s reset: host bready %b rready %b, lmem bready %b rready %b",
                       rst_n ? core_high_edges : core_low_edges, rst_n ? "after" : "into",
                       host_bready, host_rready, lmem_bready, lmem_rready));
    end

    if (rst_n && core_high_edges > 1) begin
      // AXI events of this epoch
      while (u_host.write_events.size() != 0) begin
        write_event = u_host.write_events.pop_front();
        if (write_event.epoch == u_host.epoch)
          host_write(write_event);
      end
      while (u_host.b_events.size() != 0) begin
        access_event = u_host.b_events.pop_front();
        if (access_event.epoch == u_host.epoch)
          host_answer(access_event);
      end
      while (u_host.read_events.size() != 0) begin
        access_event = u_host.read_events.pop_front();
        if (access_event.epoch == u_host.epoch)
          host_read(access_event);
      end
      while (u_lmem.write_events.size() != 0) begin
        local_event = u_lmem.write_events.pop_front();
        if (local_event.epoch == u_lmem.epoch)
          local_write(local_event);
      end
      while (u_lmem.b_events.size() != 0) begin
        local_access = u_lmem.b_events.pop_front();
        if (local_access.epoch == u_lmem.epoch)
          local_answer(local_access);
      end
      while (u_lmem.read_events.size() != 0) begin
        local_access = u_lmem.read_events.pop_front();
        if (local_access.epoch == u_lmem.epoch)
          local_read(local_access);
      end

      // completions
      if (cpl_hold_valid && (cpl_valid !== 1'b1 || cpl_data !== cpl_hold_data))
        fail("completion changed or withdrawn before it was taken");
      cpl_hold_valid <= cpl_valid === 1'b1 && !cpl_ready;
      cpl_hold_data  <= cpl_data;
      if (cpl_valid === 1'b1 && cpl_ready)
        complete(cpl_data);

      // commands
      if (cmd_valid && cmd_ready === 1'b1) begin
        accept(command_queue.pop_front());
        if (key_pending)
          fail("command accepted while a key load is pending");
      end
      if (cmd_valid && cmd_ready !== 1'b1) begin
        cmd_valid <= 1'b1;
      end else if (command_queue.size() != 0
                   && (cmd_idle_percent == 0 || ($urandom % 100) >= cmd_idle_percent)) begin
        cmd_valid <= 1'b1;
        cmd_data  <= command_queue[0].command;
      end else begin
        cmd_valid <= 1'b0;
      end

      // key loads
      if (key_valid && key_ready === 1'b1) begin
        key_accepted(key_queue[0][257:256], key_queue[0][255:0]);
        void'(key_queue.pop_front());
      end
      if (key_valid && key_ready !== 1'b1) begin
        key_valid <= 1'b1;
      end else if (key_queue.size() != 0) begin
        key_valid <= 1'b1;
        key_slot  <= key_queue[0][257:256];
        key_data  <= key_queue[0][255:0];
      end else begin
        key_valid <= 1'b0;
      end
      check_key_pending();

      while (evaluate_queue.size() != 0) begin
        swap_record next;
        next = evaluate_queue.pop_front();
        evaluate(next);
        check_intended(next);
      end

      if (!enable_model && !ctrl_changing && cmd_ready === 1'b1)
        fail("cmd_ready is 1 while CTRL.ENABLE is 0");

      cpl_ready <= (cpl_stall_percent == 0) || ($urandom % 100) >= cpl_stall_percent;
    end else begin
      cpl_hold_valid <= 1'b0;
      // offered commands and keys stay offered through a reset
      if (!cmd_valid && command_queue.size() != 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= command_queue[0].command;
      end
      if (!key_valid && key_queue.size() != 0) begin
        key_valid <= 1'b1;
        key_slot  <= key_queue[0][257:256];
        key_data  <= key_queue[0][255:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Key loads
  // ----------------------------------------------------------------

  function automatic void key_accepted(logic [1:0] slot, logic [255:0] key);
    slot_key[slot]        = key;
    key_pending           = 1'b1;
    key_pending_slot      = slot;
    key_accept_cycle      = cycle;
    key_first_ready_cycle = -1;
    key_effect_cycle      = -1;
    key_relevant          = 0;
    foreach (records[i])
      if (records[i].accepted && !records[i].completed && !records[i].lost
          && (slot == 0 || records[i].slot == slot))
        key_relevant++;
  endfunction

  // key_ready and cmd_ready stay 0 until the commands that use the slot are done
  function automatic void check_key_pending();
    if (!key_pending)
      return;
    if (cycle == key_accept_cycle)
      return;
    if ((key_ready === 1'b1 || cmd_ready === 1'b1) && key_first_ready_cycle < 0)
      key_first_ready_cycle = cycle;
    if (key_relevant == 0 && key_effect_cycle < 0)
      key_effect_cycle = cycle;
    if (key_effect_cycle >= 0) begin
      if (key_first_ready_cycle >= 0 && key_first_ready_cycle < key_effect_cycle - KEY_SLACK_CYCLES)
        fail($sformatf("key or command port ready at cycle %0d, before the commands using slot %0d finished at %0d",
                       key_first_ready_cycle, key_pending_slot, key_effect_cycle));
      if (key_ready === 1'b1) begin
        key_pending = 1'b0;
      end else if (cycle > key_effect_cycle + 64) begin
        fail($sformatf("key load into slot %0d still pending 64 cycles after its commands finished",
                       key_pending_slot));
        key_pending = 1'b0;
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic swap_record make_swap(logic [1:0] op, logic [15:0] page, logic [1:0] slot);
    swap_record r;
    r = new();
    r.number  = record_count;
    record_count++;
    r.op      = op;
    r.page    = page;
    r.slot    = slot;
    r.tag     = 8'(next_tag);
    next_tag  = (next_tag + 1) % 256;
    r.frame   = frame_base + 48'(4096 * (next_frame % 2048));
    next_frame++;
    r.intended = -1;
    r.command = '0;
    r.command[1:0]   = op;
    r.command[3:2]   = slot;
    r.command[15:8]  = r.tag;
    r.command[31:16] = page;
    r.command[79:32] = r.frame;
    r.bad     = 1'b0;
    r.frame_ready = 1'b0;
    return r;
  endfunction

  // Plaintext for a swap-out, and a cleared frame for a swap-in
  function automatic void prepare_frame(swap_record r);
    set_frame_page(r.frame, (r.command[1:0] == OP_SWAP_OUT) ? random_page() : '0);
    r.frame_ready = 1'b1;
  endfunction

  task automatic issue(swap_record r, int intended);
    r.intended = intended;
    r.bad      = command_is_bad(r.command);
    r.op       = r.command[1:0];
    r.slot     = r.command[3:2];
    r.tag      = r.command[15:8];
    r.page     = r.command[31:16];
    r.frame    = r.command[79:32];
    records.push_back(r);
    command_queue.push_back(r);
  endtask

  task automatic swap(logic [1:0] op, logic [15:0] page, logic [1:0] slot, int intended,
                      output swap_record r);
    r = make_swap(op, page, slot);
    issue(r, intended);
  endtask

  task automatic wait_swap(swap_record r);
    while (!r.completed && !r.lost)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    while (command_queue.size() != 0 || open_count != 0 || key_queue.size() != 0 || key_pending)
      @(posedge clk);
  endtask

  task automatic load_key(logic [1:0] slot, logic [255:0] key);
    key_queue.push_back({slot, key});
    while (key_queue.size() != 0)
      @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  int reg_reset_low_edges;

  // Register accesses go through one agent, which runs the four-phase
  // handshake; edges counts reg_clk edges from request to acknowledge
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    int          limit;
  } reg_request_t;

  reg_request_t reg_requests [$];
  logic [31:0]  reg_results  [int];
  longint       reg_ack_at   [int];
  int           reg_edges    [int];
  int           reg_issued;
  int           reg_finished;
  bit           ctrl_changing;

  initial begin
    reg_request_t request;
    int           edges;
    reg_issued    = 0;
    reg_finished  = 0;
    ctrl_changing = 1'b0;
    forever begin
      wait (reg_requests.size() != 0);
      request = reg_requests.pop_front();
      if (request.write && request.address[7:2] == REG_CTRL[7:2])
        ctrl_changing = 1'b1;
      @(posedge reg_clk);
      reg_write <= request.write;
      reg_addr  <= request.address;
      reg_wdata <= request.wdata;
      reg_req   <= 1'b1;
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
      end while (reg_ack !== 1'b1 && edges < 4000);
      reg_results[reg_finished] = reg_rdata;
      reg_ack_at[reg_finished]  = cycle;
      reg_edges[reg_finished]   = edges;
      if (reg_ack !== 1'b1)
        fail($sformatf("register access at %h never acknowledged", request.address));
      else if (edges > request.limit)
        fail($sformatf("register access at %h acknowledged after %0d reg_clk edges, limit %0d",
                       request.address, edges, request.limit));
      reg_req <= 1'b0;
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
      end while (reg_ack !== 1'b0 && edges < 4000);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack for %h never fell", request.address));
      if (ctrl_changing) begin
        enable_model  = request.wdata[0];
        ctrl_changing = 1'b0;
      end
      reg_finished++;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output int edges, input int limit);
    int number;
    number = reg_issued;
    reg_issued++;
    reg_requests.push_back('{write: write, address: address, wdata: wdata, limit: limit});
    while (reg_finished <= number)
      @(posedge reg_clk);
    rdata = reg_results[number];
    edges = reg_edges[number];
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    int          edges;
    reg_access(1'b1, address, value, unused, edges, REG_ACCESS_EDGES);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] value);
    int edges;
    reg_access(1'b0, address, '0, value, edges, REG_ACCESS_EDGES);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s): expected %h observed %h", address, what, expected, value));
  endtask

  function automatic logic [31:0] status_expected();
    return {26'h0, engine_id, key_pending, alarm_expected, open_count != 0, 1'b1};
  endfunction

  task automatic check_counters();
    reg_expect(REG_SWAPS_OK,  swaps_ok_model,  "SWAPS_OK");
    reg_expect(REG_ERR_CHECK, err_check_model, "ERR_CHECK");
    reg_expect(REG_ERR_AXI,   err_axi_model,   "ERR_AXI");
    reg_expect(REG_ERR_FAULT, err_fault_model, "ERR_FAULT");
  endtask

  task automatic program_bases(logic [63:0] pages, logic [63:0] tags, logic [63:0] leaves);
    reg_write_word(REG_PAGE_BASE_LO, pages[31:0]);
    reg_write_word(REG_PAGE_BASE_HI, pages[63:32]);
    reg_write_word(REG_TAG_BASE_LO,  tags[31:0]);
    reg_write_word(REG_TAG_BASE_HI,  tags[63:32]);
    reg_write_word(REG_LEAF_BASE_LO, leaves[31:0]);
    reg_write_word(REG_LEAF_BASE_HI, leaves[63:32]);
    page_base = pages;
    tag_base  = tags;
    leaf_base = leaves;
    u_host.overlap_low  = longint'(leaves);
    u_host.overlap_high = longint'(leaves) + LEAF_ARRAY;
  endtask

  // Bases, keys and enable, as software does after a reset
  task automatic bring_up();
    program_bases(64'h0000_0123_4000_0000 + 64'(engine_id) * 64'h1_0000_0000,
                  64'h0000_0456_0000_0040, 64'h0000_0789_0010_0000);
    for (int s = 0; s < 4; s++)
      load_key(2'(s), random_key());
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Asserted and released between clock edges, held for length edges of clk
  task automatic core_reset(int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    #(REG_PERIOD_NS * 0.27);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.61);
    reg_rst_n = 1'b1;
  endtask

  // reg_ack and reg_alarm are 0 once reg_rst_n has acted
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_low_edges = reg_reset_low_edges + 1;
      if (reg_reset_low_edges >= 2 && (reg_ack !== 1'b0 || reg_alarm !== 1'b0))
        fail($sformatf("in register reset: reg_ack %b reg_alarm %b", reg_ack, reg_alarm));
    end else begin
      reg_reset_low_edges = 0;
    end
  end

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  function automatic int engine_for(string test);
    case (test)
      "workload":   return 0;
      "order_pass": return 1;
      "replay":     return 2;
      "errors":     return 3;
      "keys":       return 1;
      "regs":       return 2;
      "reset_core": return 3;
      "reset_reg":  return 1;
      "free_after_writeback":   return 2;
      "page_write_fails_twice": return 3;
      "frame_reuse":            return 1;
      "table_full":             return 2;
      "test_entry":             return 3;
      default:      return 0;
    endcase
  endfunction

  task automatic expect_alarm(bit expected);
    logic [31:0] value;
    repeat (6) @(posedge reg_clk);
    if (reg_alarm !== expected)
      fail($sformatf("reg_alarm %b, expected %b", reg_alarm, expected));
    reg_read_word(REG_STATUS, value);
    if (value !== status_expected())
      fail($sformatf("STATUS %h, expected %h", value, status_expected()));
  endtask

  task automatic wait_quiet_and_check();
    wait_idle();
    wait_cycles(20);
    reg_expect(REG_STATUS, status_expected(), "STATUS");
    check_counters();
  endtask

  // Consecutive pages out and back in, with the host and local latencies of
  // the specification; page bytes completed over time give swap_mbps
  task automatic run_workload();
    swap_record r;
    int         pages;
    int         first;
    longint     elapsed;
    longint     rate;
    longint     counted;
    longint     done_cycles [$];
    logic [15:0] base_page;

    u_host.read_latency  = 512;
    u_host.write_latency = 512;
    u_lmem.read_latency  = 128;
    u_lmem.write_latency = 128;
    u_host.ready_percent = 100;
    u_lmem.ready_percent = 100;
    u_host.reorder       = 1'b0;
    u_lmem.reorder       = 1'b0;
    cmd_idle_percent     = 0;
    cpl_stall_percent    = 0;
    pages = 16;
    void'($value$plusargs("pages=%d", pages));
    base_page = 16'h0100;

    bring_up();
    for (int n = 0; n < pages; n++)
      swap(OP_SWAP_OUT, base_page + 16'(n), 2'(1 + n % 3), ST_OK, r);
    for (int n = 0; n < pages; n++)
      swap(OP_SWAP_IN, base_page + 16'(n), 2'(1 + n % 3), ST_OK, r);
    wait_idle();

    // Steady state from the fourth completion of each kind, when every lane
    // has finished one page of it. Swap-out and swap-in completions trail
    // their lanes by different write latencies, so each kind is timed alone.
    first   = 3;
    counted = 0;
    elapsed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      done_cycles.delete();
      foreach (records[i])
        if (records[i].completed && records[i].op == (kind == 0 ? OP_SWAP_OUT : OP_SWAP_IN))
          done_cycles.push_back(records[i].complete_cycle);
      done_cycles.sort();
      if (done_cycles.size() < first + 2) begin
        fail("workload too short to measure");
        return;
      end
      counted += done_cycles.size() - 1 - first;
      elapsed += done_cycles[done_cycles.size() - 1] - done_cycles[first];
    end
    rate = (longint'(counted) * 4096 * 10625) / (elapsed * 10);
    $display("FIGURE swap_mbps %0d", rate);
    if (rate < 4400)
      fail($sformatf("%0d MB/s, below the specification's 4400", rate));
    wait_quiet_and_check();
  endtask

  // Two swaps of one leaf, then swaps of other leaves that must pass them
  task automatic run_order();
    swap_record first;
    swap_record second;
    swap_record third;
    swap_record others [$];
    swap_record r;

    bring_up();
    swap(OP_SWAP_OUT, 16'h1234, 2'd1, ST_OK, first);
    swap(OP_SWAP_IN,  16'h1234, 2'd1, ST_OK, second);
    swap(OP_SWAP_OUT, 16'h5234, 2'd2, ST_OK, third);
    for (int n = 0; n < 3; n++) begin
      swap(OP_SWAP_OUT, 16'h0301 + 16'(n), 2'(1 + n), ST_OK, r);
      others.push_back(r);
    end
    wait_idle();

    foreach (others[i]) begin
      if (others[i].first_access_cycle < 0 || others[i].first_access_cycle > first.complete_cycle)
        fail($sformatf("swap of page %h started at cycle %0d, after the first swap of leaf 234 completed at %0d",
                       others[i].page, others[i].first_access_cycle, first.complete_cycle));
      if (others[i].complete_cycle > second.complete_cycle)
        fail($sformatf("swap of page %h completed at %0d, after the waiting swap of leaf 234 at %0d",
                       others[i].page, others[i].complete_cycle, second.complete_cycle));
    end
    if (!(first.complete_cycle < second.complete_cycle && second.complete_cycle < third.complete_cycle))
      fail("swaps of leaf 234 completed out of command order");

    // the same page twice, and the page back
    swap(OP_SWAP_OUT, 16'h1234, 2'd1, ST_OK, first);
    swap(OP_SWAP_OUT, 16'h1234, 2'd1, ST_OK, second);
    swap(OP_SWAP_IN,  16'h1234, 2'd1, ST_OK, third);
    swap(OP_SWAP_IN,  16'h5234, 2'd2, ST_OK, r);
    wait_idle();
    if (third.version != 28'd3)
      fail($sformatf("page 1234 came back at version %0d, expected 3", third.version));
    wait_quiet_and_check();
  endtask

  // Old leaf, page and tag played back by the host
  task automatic run_replay();
    swap_record   r;
    logic [15:0]  page;
    logic [15:0]  edge_page;
    page_t        old_page;
    page_t        new_page;
    logic [63:0]  old_tag;
    logic [63:0]  new_tag;
    logic [511:0] old_leaf;
    logic [511:0] new_leaf;
    logic [511:0] leaf;
    int           flip;
    swap_record   pages       [$];
    swap_record   later       [$];
    logic [63:0]  kept_tags   [$];
    logic [511:0] kept_leaves [$];
    logic [3:0]   lanes_seen;

    bring_up();
    page = 16'h2345;
    swap(OP_SWAP_OUT, page, 2'd3, ST_OK, r);
    wait_idle();
    old_page = host_page(page);
    old_tag  = host_tag(page);
    old_leaf = host_leaf(page[11:0]);
    swap(OP_SWAP_OUT, page, 2'd3, ST_OK, r);
    wait_idle();
    new_page = host_page(page);
    new_tag  = host_tag(page);
    new_leaf = host_leaf(page[11:0]);

    // whole replay, then page and tag alone
    set_host_page(page, old_page);
    set_host_tag(page, old_tag);
    set_host_leaf(page[11:0], old_leaf);
    swap(OP_SWAP_IN, page, 2'd3, ST_LEAF_MAC, r);
    wait_idle();
    set_host_leaf(page[11:0], new_leaf);
    swap(OP_SWAP_IN, page, 2'd3, ST_PAGE_TAG, r);
    wait_idle();

    // single bit errors
    set_host_page(page, new_page);
    flip = $urandom % 64;
    set_host_tag(page, new_tag ^ (64'h1 << flip));
    swap(OP_SWAP_IN, page, 2'd3, ST_PAGE_TAG, r);
    wait_idle();
    set_host_tag(page, new_tag);
    leaf = new_leaf;
    flip = 28 * 11 + $urandom % 28;
    leaf[flip] = !leaf[flip];
    set_host_leaf(page[11:0], leaf);
    swap(OP_SWAP_IN, page, 2'd3, ST_LEAF_MAC, r);
    wait_idle();
    set_host_leaf(page[11:0], new_leaf);
    swap(OP_SWAP_IN, page, 2'd3, ST_OK, r);
    swap(OP_SWAP_IN, 16'h9345, 2'd3, ST_NEVER_WRITTEN, r);
    wait_idle();

    // a sealed leaf naming the last version
    edge_page = 16'h7346;
    swap(OP_SWAP_OUT, edge_page, 2'd1, ST_OK, r);
    wait_idle();
    leaf = host_leaf(edge_page[11:0]);
    leaf = leaf_set_version(leaf, 4'h7, VERSION_MAX);
    set_host_leaf(edge_page[11:0], leaf_seal(slot_key[0], engine_id, edge_page[11:0], 32'd1,
                                             leaf[447:0]));
    swap(OP_SWAP_OUT, edge_page, 2'd1, ST_WRAP, r);
    swap(OP_SWAP_IN,  edge_page, 2'd1, ST_PAGE_TAG, r);
    wait_idle();

    // twelve refused swap-ins at once reach every lane, and all four lanes
    // serve the swaps after them
    for (int n = 0; n < 12; n++) begin
      swap(OP_SWAP_OUT, 16'h2360 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      pages.push_back(r);
    end
    wait_idle();
    foreach (pages[i]) begin
      kept_tags.push_back(host_tag(pages[i].page));
      kept_leaves.push_back(host_leaf(pages[i].page[11:0]));
      if (i % 2 == 0) begin
        set_host_tag(pages[i].page, kept_tags[i] ^ (64'h1 << ($urandom % 64)));
      end else begin
        leaf = kept_leaves[i];
        flip = 28 * (($urandom % 15) + 1) + $urandom % 28;
        leaf[flip] = !leaf[flip];
        set_host_leaf(pages[i].page[11:0], leaf);
      end
    end
    foreach (pages[i])
      swap(OP_SWAP_IN, pages[i].page, pages[i].slot, (i % 2 == 0) ? ST_PAGE_TAG : ST_LEAF_MAC, r);
    wait_idle();
    foreach (pages[i]) begin
      set_host_tag(pages[i].page, kept_tags[i]);
      set_host_leaf(pages[i].page[11:0], kept_leaves[i]);
    end
    lanes_seen = '0;
    for (int n = 0; n < 8; n++) begin
      swap(OP_SWAP_IN, pages[n].page, pages[n].slot, ST_OK, r);
      later.push_back(r);
    end
    wait_idle();
    foreach (later[i])
      if (later[i].axi_id >= 0 && later[i].axi_id < 4)
        lanes_seen[later[i].axi_id] = 1'b1;
    if (lanes_seen != 4'hf)
      fail($sformatf("after refused swap-ins, eight swaps used lanes %b only", lanes_seen));
    wait_quiet_and_check();
  endtask

  function automatic void inject_host_write(longint address, int count, logic [1:0] resp);
    u_host.write_fail[address]      = count;
    u_host.write_fail_resp[address] = resp;
  endfunction

  function automatic void inject_host_read(longint address, int count, logic [1:0] resp);
    u_host.read_fail[address]      = count;
    u_host.read_fail_resp[address] = resp;
  endfunction

  function automatic void clear_injections();
    u_host.write_fail.delete();
    u_host.read_fail.delete();
    u_lmem.write_fail.delete();
    u_lmem.read_fail.delete();
  endfunction

  function automatic longint tag_address(logic [15:0] page);
    return longint'(tag_base) + 8 * longint'(page);
  endfunction

  function automatic longint leaf_address(logic [15:0] page);
    return longint'(leaf_base) + 64 * longint'(page[11:0]);
  endfunction

  function automatic longint page_address(logic [15:0] page, int burst);
    return longint'(page_base) + 4096 * longint'(page) + 512 * burst;
  endfunction

  // Write and read errors on both masters; a leaf that keeps failing dies
  task automatic run_errors();
    swap_record r;
    swap_record s;

    bring_up();

    // leaf write refused once, then taken
    inject_host_write(leaf_address(16'h0411), 1, RESP_SLVERR);
    swap(OP_SWAP_OUT, 16'h0411, 2'd1, ST_OK, r);
    wait_idle();
    clear_injections();
    swap(OP_SWAP_IN, 16'h0411, 2'd1, ST_OK, r);
    wait_idle();

    // leaf write refused twice
    inject_host_write(leaf_address(16'h0412), 2, RESP_SLVERR);
    swap(OP_SWAP_OUT, 16'h0412, 2'd2, ST_LEAF_DEAD, r);
    wait_idle();
    clear_injections();
    expect_alarm(1'b1);

    // the alarm comes back after a register-port reset, and holds until rst_n
    reg_reset(REG_RESET_CYCLES);
    expect_alarm(1'b1);
    swap(OP_SWAP_OUT, 16'h0412, 2'd2, ST_LEAF_DEAD, r);
    swap(OP_SWAP_IN,  16'h0412, 2'd2, ST_LEAF_DEAD, r);
    swap(OP_SWAP_OUT, 16'h3412, 2'd3, ST_LEAF_DEAD, r);
    swap(OP_SWAP_OUT, 16'h0413, 2'd3, ST_OK, r);
    wait_idle();

    // page burst refused: the version is used up and the page is lost
    inject_host_write(page_address(16'h0421, 5), 1, RESP_SLVERR);
    swap(OP_SWAP_OUT, 16'h0421, 2'd1, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    swap(OP_SWAP_IN,  16'h0421, 2'd1, ST_PAGE_TAG, r);
    swap(OP_SWAP_OUT, 16'h0421, 2'd1, ST_OK, s);
    swap(OP_SWAP_IN,  16'h0421, 2'd1, ST_OK, r);
    wait_idle();
    if (s.version != 28'd2)
      fail($sformatf("swap-out after a refused page burst got version %0d, expected 2", s.version));

    // tag write refused once, then twice
    inject_host_write(tag_address(16'h0424), 1, RESP_DECERR);
    inject_host_write(tag_address(16'h0424) & ~longint'(31), 1, RESP_DECERR);
    swap(OP_SWAP_OUT, 16'h0424, 2'd2, ST_OK, r);
    wait_idle();
    clear_injections();
    inject_host_write(tag_address(16'h0428), 2, RESP_SLVERR);
    inject_host_write(tag_address(16'h0428) & ~longint'(31), 2, RESP_SLVERR);
    swap(OP_SWAP_OUT, 16'h0428, 2'd2, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    swap(OP_SWAP_IN, 16'h0428, 2'd2, ST_PAGE_TAG, r);
    wait_idle();

    // local write refused
    r = make_swap(OP_SWAP_IN, 16'h0411, 2'd1);
    u_lmem.write_fail[longint'(r.frame) + 512 * 3]      = 1;
    u_lmem.write_fail_resp[longint'(r.frame) + 512 * 3] = RESP_SLVERR;
    issue(r, ST_AXI_ERROR);
    wait_idle();
    clear_injections();

    // reads refused: nothing is committed
    swap(OP_SWAP_OUT, 16'h0431, 2'd3, ST_OK, r);
    wait_idle();
    inject_host_read(leaf_address(16'h0431), 1, RESP_SLVERR);
    swap(OP_SWAP_OUT, 16'h0431, 2'd3, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    inject_host_read(page_address(16'h0431, 2), 1, RESP_DECERR);
    swap(OP_SWAP_IN, 16'h0431, 2'd3, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    inject_host_read(tag_address(16'h0431), 1, RESP_SLVERR);
    inject_host_read(tag_address(16'h0431) & ~longint'(31), 1, RESP_SLVERR);
    swap(OP_SWAP_IN, 16'h0431, 2'd3, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    swap(OP_SWAP_IN, 16'h0431, 2'd3, ST_OK, r);
    wait_idle();
    if (r.version != 28'd1)
      fail($sformatf("page 0431 at version %0d after refused reads, expected 1", r.version));
    r = make_swap(OP_SWAP_OUT, 16'h0432, 2'd1);
    u_lmem.read_fail[longint'(r.frame) + 512 * 6]      = 1;
    u_lmem.read_fail_resp[longint'(r.frame) + 512 * 6] = RESP_SLVERR;
    issue(r, ST_AXI_ERROR);
    wait_idle();
    clear_injections();
    swap(OP_SWAP_IN, 16'h0432, 2'd1, ST_NEVER_WRITTEN, r);
    wait_quiet_and_check();
  endtask

  // Key loads while commands are in flight
  task automatic run_keys();
    swap_record   r;
    swap_record   s;
    swap_record   outs [$];
    logic [31:0]  value;

    bring_up();
    for (int n = 0; n < 6; n++) begin
      swap(OP_SWAP_OUT, 16'h0500 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      outs.push_back(r);
    end
    while (command_queue.size() != 0)
      @(posedge clk);
    wait_cycles(200);

    // page key of slot 2, then its status bit
    key_queue.push_back({2'd2, random_key()});
    while (key_queue.size() != 0)
      @(posedge clk);
    reg_read_word(REG_STATUS, value);
    if (value[3] !== 1'b1)
      fail($sformatf("STATUS.KEY_PENDING is 0 during a key load: %h", value));
    wait_idle();
    foreach (outs[i])
      swap(OP_SWAP_IN, outs[i].page, outs[i].slot, outs[i].slot == 2 ? ST_PAGE_TAG : ST_OK, r);
    swap(OP_SWAP_OUT, 16'h0510, 2'd2, ST_OK, r);
    wait_idle();
    swap(OP_SWAP_IN, 16'h0510, 2'd2, ST_OK, r);

    // tree key while swaps run: every earlier leaf fails afterwards
    for (int n = 0; n < 3; n++)
      swap(OP_SWAP_OUT, 16'h0520 + 16'(n), 2'(1 + n), ST_OK, r);
    while (command_queue.size() != 0)
      @(posedge clk);
    wait_cycles(100);
    load_key(2'd0, random_key());
    wait_idle();
    swap(OP_SWAP_IN, 16'h0520, 2'd1, ST_LEAF_MAC, r);
    swap(OP_SWAP_IN, 16'h0510, 2'd2, ST_LEAF_MAC, r);
    swap(OP_SWAP_OUT, 16'h0530, 2'd3, ST_OK, r);
    wait_idle();
    swap(OP_SWAP_IN, 16'h0530, 2'd3, ST_OK, r);
    wait_idle();

    // page key offered in the cycle after a command of its slot, which
    // still uses the old key
    r = make_swap(OP_SWAP_OUT, 16'h0540, 2'd1);
    r.key_behind = 1'b1;
    r.behind_key = {2'd1, random_key()};
    issue(r, ST_OK);
    while (!r.accepted || key_queue.size() != 0)
      @(posedge clk);
    if (key_accept_cycle != r.accept_cycle + 1)
      fail($sformatf("bench: key accepted %0d cycles after the command, not 1",
                     key_accept_cycle - r.accept_cycle));
    wait_idle();
    swap(OP_SWAP_IN, 16'h0540, 2'd1, ST_PAGE_TAG, r);
    swap(OP_SWAP_OUT, 16'h0541, 2'd1, ST_OK, s);
    wait_idle();
    swap(OP_SWAP_IN, 16'h0541, 2'd1, ST_OK, r);
    wait_quiet_and_check();
  endtask

  // A page-key load behind a full command queue. A swap of slot 2 runs
  // while swaps of slot 1 on one leaf fill the order table and the command
  // queue behind the leaf's first swap-out, which ends later. The load of
  // slot 2 must take effect once the swap of slot 2 completes, and not once
  // the queue has drained. The first swap-out of the leaf has a frame read
  // refused, so it commits nothing and the swap-ins behind it are refused
  // as never written without a page time each.
  task automatic run_key_queue_full();
    swap_record r;
    swap_record other;
    swap_record first;
    longint     limit;
    longint     key_ready_cycle;
    longint     cmd_ready_cycle;
    int         still;

    u_host.ready_percent = 100;
    u_lmem.ready_percent = 100;
    cmd_idle_percent     = 0;
    cpl_stall_percent    = 0;
    if (!enable_model)
      bring_up();
    wait_idle();

    // slot 2 first, then the leaf of slot 1 a third of a page time later
    swap(OP_SWAP_OUT, 16'h0d67, 2'd2, ST_OK, other);
    wait_cycles(1200);
    first = make_swap(OP_SWAP_OUT, 16'h0d60, 2'd1);
    u_lmem.read_fail[longint'(first.frame) + 512 * 7]      = 1;
    u_lmem.read_fail_resp[longint'(first.frame) + 512 * 7] = RESP_SLVERR;
    issue(first, ST_AXI_ERROR);
    for (int n = 1; n < 44; n++) begin
      r = make_swap(OP_SWAP_IN, {4'(n % 16), 12'hd60}, 2'd1);
      // a refused command counts for the slot in its key_slot field
      if (n == 40)
        r.command[1:0] = 2'd0;
      issue(r, (n == 40) ? ST_BAD_COMMAND : ST_NEVER_WRITTEN);
    end

    // the port holds back with commands of slot 1 in the queue
    still = 0;
    while (still < 32) begin
      @(posedge clk);
      still = (cmd_valid && cmd_ready === 1'b0) ? still + 1 : 0;
    end
    key_queue.push_back({2'd2, random_key()});
    while (key_queue.size() != 0)
      @(posedge clk);
    if (other.completed || first.completed)
      fail("bench: the key load did not meet both swap-outs in flight");

    // key_ready and cmd_ready within 64 cycles of the completion's transfer
    wait_swap(other);
    limit           = other.complete_cycle + 64;
    key_ready_cycle = -1;
    cmd_ready_cycle = -1;
    while (cycle <= limit && (key_ready_cycle < 0 || cmd_ready_cycle < 0)) begin
      @(posedge clk);
      if (key_ready === 1'b1 && key_ready_cycle < 0)
        key_ready_cycle = cycle;
      if (cmd_ready === 1'b1 && cmd_ready_cycle < 0)
        cmd_ready_cycle = cycle;
    end
    if (key_ready_cycle < 0 || cmd_ready_cycle < 0)
      fail($sformatf("load of slot 2 not in effect 64 cycles after the swap of slot 2 completed: key_ready %b cmd_ready %b, %0d swaps open",
                     key_ready, cmd_ready, open_count));
    if (first.completed)
      fail("bench: the first swap of the leaf completed before the swap of slot 2");
    wait_idle();
    clear_injections();
    wait_quiet_and_check();
  endtask

  // Core reset and bring-up with slot 0 at the zero key
  task automatic restart_without_tree_key();
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(READY_CYCLES + 20);
    program_bases(64'h0000_0321_0000_0000, 64'h0000_0654_0000_0000, 64'h0000_0654_2000_0000);
    for (int s = 1; s < 4; s++)
      load_key(2'(s), random_key());
    reg_write_word(REG_CTRL, 32'h1);
    wait_cycles(16);
  endtask

  // Old leaf refused under the new key, a fresh leaf sealed with it
  task automatic expect_new_tree_key(swap_record first, logic [15:0] fresh);
    swap_record r;
    wait_idle();
    swap(OP_SWAP_IN, first.page, first.slot, ST_LEAF_MAC, r);
    swap(OP_SWAP_OUT, fresh, first.slot, ST_OK, r);
    wait_idle();
  endtask

  // Tree-key loads meeting a swap-out at the command port, with the order
  // table empty. Each is the first load after a reset, because a new tree
  // key fails every leaf block sealed before it.
  task automatic run_tree_key_order();
    swap_record first;

    cmd_idle_percent = 0;

    // load accepted in the same cycle as the command
    restart_without_tree_key();
    first = make_swap(OP_SWAP_OUT, 16'h0580, 2'd1);
    issue(first, ST_OK);
    key_queue.push_back({2'd0, random_key()});
    while (!first.accepted || key_queue.size() != 0)
      @(posedge clk);
    if (key_accept_cycle != first.accept_cycle)
      fail($sformatf("bench: tree key accepted %0d cycles after the command, not with it",
                     key_accept_cycle - first.accept_cycle));
    expect_new_tree_key(first, 16'h0581);

    // load accepted while the command is in the pin register
    restart_without_tree_key();
    first = make_swap(OP_SWAP_OUT, 16'h0590, 2'd2);
    first.key_behind = 1'b1;
    first.behind_key = {2'd0, random_key()};
    issue(first, ST_OK);
    while (!first.accepted || key_queue.size() != 0)
      @(posedge clk);
    if (key_accept_cycle != first.accept_cycle + 1)
      fail($sformatf("bench: tree key accepted %0d cycles after the command, not 1",
                     key_accept_cycle - first.accept_cycle));
    expect_new_tree_key(first, 16'h0591);
    wait_quiet_and_check();
  endtask

  // Register map and base-register rules, a first swap straight after reset,
  // and commands that are refused
  task automatic run_regs();
    swap_record   r;
    swap_record   s;
    logic [31:0]  value;
    int           reserved_bit;

    // reset values; the first access waits for the counter store clear
    reg_expect(REG_STATUS, {26'h0, engine_id, 4'b0001}, "STATUS after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    for (int a = 'h08; a < 'h30; a += 4)
      reg_expect(8'(a), 32'h0, "after reset");
    for (int a = 'h30; a < 'h100; a += 4 + 4 * ($urandom % 8))
      reg_expect(8'(a), 32'h0, "unlisted");

    // R3: the first swap-out and a refused swap-in straight after reset
    bring_up();
    swap(OP_SWAP_OUT, 16'h6601, 2'd1, ST_OK, r);
    swap(OP_SWAP_IN,  16'h6602, 2'd1, ST_NEVER_WRITTEN, s);
    wait_idle();
    swap(OP_SWAP_IN,  16'h6601, 2'd1, ST_OK, r);
    swap(OP_SWAP_IN,  16'h7601, 2'd1, ST_NEVER_WRITTEN, r);
    wait_idle();

    // counter store addressing: one leaf of each bank is written, and every
    // leaf that differs from it in one word or half bit stays never written
    for (int b = 0; b < 8; b++)
      swap(OP_SWAP_OUT, {4'h9, 12'(b)}, 2'(1 + b % 3), ST_OK, r);
    wait_idle();
    for (int b = 0; b < 8; b++)
      for (int k = 3; k < 12; k++)
        swap(OP_SWAP_IN, {4'h9, 12'(b) ^ (12'h1 << k)}, 2'(1 + b % 3), ST_NEVER_WRITTEN, r);
    for (int b = 0; b < 8; b++)
      swap(OP_SWAP_IN, {4'h9, 12'(b)}, 2'(1 + b % 3), ST_OK, r);
    wait_idle();

    // base registers only while disabled and idle
    reg_write_word(REG_PAGE_BASE_LO, 32'h5555_5000);
    reg_expect(REG_PAGE_BASE_LO, page_base[31:0], "written while enabled");
    swap(OP_SWAP_OUT, 16'h6610, 2'd2, ST_OK, r);
    while (!r.accepted)
      @(posedge clk);
    reg_write_word(REG_CTRL, 32'h0);
    reg_write_word(REG_TAG_BASE_HI, 32'h0000_0999);
    swap(OP_SWAP_OUT, 16'h6611, 2'd2, ST_OK, s);
    if (!r.completed)
      reg_expect(REG_TAG_BASE_HI, tag_base[63:32], "written while busy");
    wait_cycles(3000);
    if (s.accepted)
      fail("command accepted while CTRL.ENABLE is 0");
    while (!r.completed)
      @(posedge clk);
    wait_cycles(20);
    reg_expect(REG_STATUS, status_expected(), "STATUS");
    reg_write_word(REG_PAGE_BASE_LO, 32'hffff_ffff);
    reg_write_word(REG_PAGE_BASE_HI, 32'hffff_ffff);
    reg_write_word(REG_TAG_BASE_LO,  32'hffff_ffff);
    reg_write_word(REG_TAG_BASE_HI,  32'hffff_ffff);
    reg_write_word(REG_LEAF_BASE_LO, 32'hffff_ffff);
    reg_write_word(REG_LEAF_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_PAGE_BASE_LO, 32'hffff_f000, "PAGE_BASE_LO mask");
    reg_expect(REG_PAGE_BASE_HI, 32'hffff_ffff, "PAGE_BASE_HI");
    reg_expect(REG_TAG_BASE_LO,  32'hffff_ffc0, "TAG_BASE_LO mask");
    reg_expect(REG_TAG_BASE_HI,  32'hffff_ffff, "TAG_BASE_HI");
    reg_expect(REG_LEAF_BASE_LO, 32'hffff_ffc0, "LEAF_BASE_LO mask");
    reg_expect(REG_LEAF_BASE_HI, 32'hffff_ffff, "LEAF_BASE_HI");
    reg_expect(8'h0b, 32'hffff_f000, "address bits 1:0 ignored");

    // read-only and unlisted registers ignore writes
    reg_write_word(REG_STATUS, 32'hffff_ffff);
    reg_write_word(REG_SWAPS_OK, 32'h1234_5678);
    reg_write_word(REG_ERR_CHECK, 32'h1234_5678);
    reg_write_word(8'h40, 32'hdead_beef);
    reg_expect(8'h40, 32'h0, "unlisted after write");
    reg_expect(REG_SWAPS_OK, swaps_ok_model, "SWAPS_OK after write");
    reg_expect(REG_ERR_CHECK, err_check_model, "ERR_CHECK after write");

    // new bases, then the queued command runs against them
    program_bases(64'h0000_0abc_0000_0000, 64'h0000_0def_0000_0000, 64'h0000_0def_1000_0000);
    reg_write_word(REG_CTRL, 32'h1);
    wait_idle();
    swap(OP_SWAP_IN, 16'h6611, 2'd2, ST_OK, r);
    swap(OP_SWAP_IN, 16'h6610, 2'd2, ST_LEAF_MAC, r);
    wait_idle();

    // refused commands
    reserved_bit = $urandom % 48;
    for (int n = 0; n < 7; n++) begin
      r = make_swap(OP_SWAP_OUT, 16'h6620 + 16'(n), 2'd1);
      case (n)
        0: r.command[1:0]   = 2'd0;
        1: r.command[1:0]   = 2'd3;
        2: r.command[3:2]   = 2'd0;
        3: r.command[7:4]   = 4'h8;
        4: r.command[80 + reserved_bit] = 1'b1;
        5: r.command[43:32] = 12'h800;
        6: begin
          r.command[1:0] = OP_SWAP_IN;
          r.command[3:2] = 2'd0;
        end
      endcase
      issue(r, ST_BAD_COMMAND);
    end
    wait_quiet_and_check();
  endtask

  // rst_n alone in mid-traffic at its minimum length, then with reg_rst_n
  task automatic run_reset_core();
    swap_record r;
    swap_record kept [$];
    logic [31:0] value;
    int          edges;
    longint      release_cycle;
    logic [255:0] slot_one;

    bring_up();
    for (int n = 0; n < 6; n++) begin
      swap(OP_SWAP_OUT, 16'h0700 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      kept.push_back(r);
    end
    wait_idle();
    for (int n = 0; n < 6; n++)
      swap(OP_SWAP_IN, 16'h0700 + 16'(n), 2'(1 + n % 3), ST_OK, r);
    wait_cycles(1500);

    // core reset; a key, a command and a register write wait at the ports
    core_reset_with_accesses(release_cycle);

    // rst_n in each cycle of a register read, with the engine disabled
    core_reset_in_register_read();
    program_bases(64'h0000_0321_0000_0000, 64'h0000_0654_0000_0000, 64'h0000_0654_2000_0000);
    reg_write_word(REG_CTRL, 32'h1);

    // lost pages, and a slot not loaded since the reset
    swap(OP_SWAP_IN,  16'h0700, 2'd1, ST_NEVER_WRITTEN, r);
    swap(OP_SWAP_OUT, 16'h0740, 2'd3, ST_OK, r);
    wait_idle();
    swap(OP_SWAP_IN,  16'h0740, 2'd3, ST_OK, r);
    wait_quiet_and_check();

    // both resets, core first then register port, released in the same order
    for (int n = 0; n < 2; n++)
      swap(OP_SWAP_OUT, 16'h0750 + 16'(n), 2'(1 + n), -1, r);
    wait_cycles(800);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(5);
        reg_reset(REG_RESET_CYCLES);
      end
    join
    recover_both();

    // register port first, core released last
    for (int n = 0; n < 2; n++)
      swap(OP_SWAP_OUT, 16'h0760 + 16'(n), 2'(1 + n), -1, r);
    wait_cycles(800);
    fork
      reg_reset(REG_RESET_CYCLES);
      begin
        wait_cycles(3);
        core_reset(CORE_RESET_CYCLES + 40);
      end
    join
    recover_both();
  endtask

  // rst_n while frame and page reads are outstanding, so that their data
  // comes back to back through the reset and in the first three cycles
  // after its release, which the interconnect may still use. Every ready
  // must stay 1 until the counter clear has ended.
  task automatic run_reset_drain();
    swap_record r;
    swap_record ins  [$];
    int         host_latency;
    int         local_latency;
    int         offered;
    longint     first_read;

    host_latency  = u_host.read_latency;
    local_latency = u_lmem.read_latency;
    u_host.ready_percent = 100;
    u_lmem.ready_percent = 100;
    cmd_idle_percent     = 0;
    if (!enable_model)
      bring_up();
    for (int n = 0; n < 2; n++) begin
      swap(OP_SWAP_OUT, 16'h0f20 + 16'(n), 2'(1 + n), ST_OK, r);
      ins.push_back(r);
    end
    wait_idle();

    // every read answered 400 cycles after its address
    u_host.read_latency = 400;
    u_lmem.read_latency = 400;
    foreach (ins[i])
      swap(OP_SWAP_IN, ins[i].page, ins[i].slot, -1, r);
    for (int n = 0; n < 4; n++)
      swap(OP_SWAP_OUT, 16'h0f30 + 16'(n), 2'(1 + n % 3), -1, r);
    while (lmem_arvalid !== 1'b1 || lmem_arready !== 1'b1)
      @(posedge clk);
    first_read = cycle;
    while (command_queue.size() != 0 || cycle < first_read + 380)
      @(posedge clk);

    // released 12 cycles after the first data
    core_reset(CORE_RESET_CYCLES);
    offered = 0;
    for (int k = 1; k <= 3; k++) begin
      @(posedge clk);
      if (lmem_rvalid === 1'b1)
        offered++;
    end
    if (offered != 3)
      fail($sformatf("bench: local read data offered in %0d of the first 3 cycles after rst_n",
                     offered));
    u_host.read_latency = host_latency;
    u_lmem.read_latency = local_latency;
    wait_cycles(READY_CYCLES + 20);

    // the engine runs again from the reset values
    reg_expect(REG_STATUS, {26'h0, engine_id, 4'b0001}, "STATUS after the clear");
    bring_up();
    swap(OP_SWAP_IN,  16'h0f30, 2'd1, ST_NEVER_WRITTEN, r);
    swap(OP_SWAP_OUT, 16'h0f31, 2'd2, ST_OK, r);
    wait_idle();
    swap(OP_SWAP_IN,  16'h0f31, 2'd2, ST_OK, r);
    wait_quiet_and_check();
  endtask

  real reg_ack_rise_ns;

  always @(posedge reg_ack)
    reg_ack_rise_ns = $realtime;

  // rst_n in each cycle of a register read. A read that the engine carried
  // out before the reset returns the old value. Its acknowledge is cleared
  // in the first clk cycle of the reset, so it reaches reg_ack through the
  // two-flop synchronizer and the port register within two reg_clk cycles
  // and one clk cycle of rst_n falling. Any other read waits for the clear
  // and returns 0.
  task automatic core_reset_in_register_read();
    logic [31:0] value;
    logic [31:0] old_value;
    int          number;
    int          edges;
    int          old_count;
    longint      rise_cycle;
    longint      ack_cycle;
    real         fall_time;

    old_count = 0;
    for (int k = 0; k < 48; k++) begin
      old_value = 32'h0000_0100 + 32'(k);
      reg_write_word(REG_PAGE_BASE_HI, old_value);
      fork
        reg_access(1'b0, REG_PAGE_BASE_HI, 32'h0, value, edges, 4000);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge clk);
          #(period_ns * 0.3);
          rst_n      = 1'b0;
          fall_time  = $realtime;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(period_ns * 0.4);
          rst_n      = 1'b1;
          rise_cycle = cycle;
        end
      join
      number    = reg_finished - 1;
      ack_cycle = reg_ack_at[number];
      if (value === old_value) begin
        old_count++;
        if (reg_ack_rise_ns - fall_time > 2.0 * REG_PERIOD_NS + period_ns)
          fail($sformatf("read in reset cycle %0d: old value acknowledged %.1f ns after rst_n fell",
                         k, reg_ack_rise_ns - fall_time));
      end else if (value !== 32'h0) begin
        fail($sformatf("read in reset cycle %0d: PAGE_BASE_HI %h, neither %h nor 0", k, value,
                       old_value));
      end else if (ack_cycle < rise_cycle + CLEAR_CYCLES
                   || ack_cycle > rise_cycle + 330 + 4 * int'(REG_PERIOD_NS / period_ns) + 2) begin
        fail($sformatf("read in reset cycle %0d: reset value acknowledged %0d cycles after rst_n rose",
                       k, ack_cycle - rise_cycle));
      end
      while (cycle < rise_cycle + READY_CYCLES + 4)
        @(posedge clk);
      lose_all();
    end
    if (old_count == 0 || old_count == 48)
      fail($sformatf("bench: %0d of 48 reads in reset returned the old value", old_count));
  endtask

  // Core reset with a key, a command and a register write at the ports;
  // the write is in progress during the reset and waits for the clear
  task automatic core_reset_with_accesses(output longint release_cycle);
    logic [31:0]  value;
    int           edges;
    longint       ack_cycle;
    swap_record   r;

    core_reset_begin();
    key_queue.push_back({2'd1, random_key()});
    r = make_swap(OP_SWAP_OUT, 16'h0741, 2'd1);
    issue(r, ST_OK);
    fork
      begin
        reg_access(1'b1, REG_PAGE_BASE_LO, 32'h0000_0000, value, edges, 4000);
        ack_cycle = cycle;
      end
      core_reset_end(release_cycle);
    join
    if (ack_cycle < release_cycle + CLEAR_CYCLES)
      fail($sformatf("register write acknowledged %0d cycles after rst_n rose, before the clear",
                     ack_cycle - release_cycle));
    if (ack_cycle > release_cycle + READY_CYCLES + 64)
      fail($sformatf("register write acknowledged %0d cycles after rst_n rose",
                     ack_cycle - release_cycle));
    reg_expect(REG_STATUS, {26'h0, engine_id, 4'b0001}, "STATUS after the clear");
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    reg_expect(REG_TAG_BASE_HI, 32'h0, "TAG_BASE_HI after reset");
    program_bases(64'h0000_0321_0000_0000, 64'h0000_0654_0000_0000, 64'h0000_0654_2000_0000);
    reg_write_word(REG_CTRL, 32'h1);
    wait_swap(r);
  endtask

  task automatic core_reset_begin();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
  endtask

  task automatic core_reset_end(output longint release_cycle);
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // After both resets: bring the engine up again and run a swap
  task automatic recover_both();
    swap_record r;
    logic [31:0] value;
    int          edges;
    // first request in the first reg_clk cycle after the later release
    reg_access(1'b0, REG_CTRL, 32'h0, value, edges, 40);
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    bring_up();
    swap(OP_SWAP_OUT, 16'h0770, 2'd1, ST_OK, r);
    wait_idle();
    swap(OP_SWAP_IN, 16'h0770, 2'd1, ST_OK, r);
    wait_quiet_and_check();
  endtask

  // A requester that is reset with the port: it drops reg_req once reg_rst_n
  // falls, and notes whether its access was acknowledged before that
  task automatic reg_request_into_reset(bit write, logic [7:0] address, logic [31:0] wdata,
                                        output bit acked);
    acked = 1'b0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    while (reg_rst_n !== 1'b0) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1 && reg_rst_n === 1'b1) begin
        acked = 1'b1;
        reg_req <= 1'b0;
      end
    end
    reg_req <= 1'b0;
  endtask

  // reg_rst_n alone in mid-traffic, and in each cycle of a transfer
  task automatic run_reset_reg();
    swap_record r;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          edges;
    bit          acked;

    bring_up();
    for (int n = 0; n < 6; n++)
      swap(OP_SWAP_OUT, 16'h0800 + 16'(n), 2'(1 + n % 3), ST_OK, r);
    wait_cycles(1200);

    // in mid-traffic, during a read, with a read in the first cycle after
    fork
      reg_request_into_reset(1'b0, REG_SWAPS_OK, 32'h0, acked);
      begin
        repeat (2) @(posedge reg_clk);
        reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_access(1'b0, REG_STATUS, 32'h0, value, edges, 2 * REG_ACCESS_EDGES + 1);
    wait_idle();
    for (int n = 0; n < 6; n++)
      swap(OP_SWAP_IN, 16'h0800 + 16'(n), 2'(1 + n % 3), ST_OK, r);
    wait_idle();
    check_counters();

    // each cycle of a write, with the clocks moved against each other
    reg_write_word(REG_CTRL, 32'h0);
    for (int k = 0; k < 12; k++) begin
      old_value = 32'h0000_1000 * (k + 1);
      new_value = 32'h0100_0000 * (k + 1);
      reg_write_word(REG_PAGE_BASE_HI, old_value);
      reg_stretch_ns = 0.29 * (k + 1);
      fork
        reg_request_into_reset(1'b1, REG_PAGE_BASE_HI, new_value, acked);
        begin
          repeat (k) @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      reg_access(1'b0, REG_PAGE_BASE_HI, 32'h0, value, edges, 2 * REG_ACCESS_EDGES + 1);
      if (acked && value !== new_value)
        fail($sformatf("reset in cycle %0d after a write was acknowledged: PAGE_BASE_HI %h, expected %h",
                       k, value, new_value));
      if (value !== old_value && value !== new_value)
        fail($sformatf("reset in cycle %0d of a write: PAGE_BASE_HI %h, neither %h nor %h",
                       k, value, old_value, new_value));
      reg_write_word(REG_PAGE_BASE_HI, page_base[63:32]);
      reg_expect(REG_PAGE_BASE_HI, page_base[63:32], "PAGE_BASE_HI restored");
    end
    reg_write_word(REG_CTRL, 32'h1);
    swap(OP_SWAP_IN, 16'h0801, 2'd2, ST_OK, r);
    wait_quiet_and_check();
  endtask

  // ----------------------------------------------------------------
  // Protocol counterexamples and frame reuse
  // ----------------------------------------------------------------

  // A swap on a frame chosen by the test, which keeps the frame's contents
  function automatic swap_record make_swap_at(logic [1:0] op, logic [15:0] page, logic [1:0] slot,
                                              logic [47:0] frame);
    swap_record r;
    r = make_swap(op, page, slot);
    r.frame          = frame;
    r.command[79:32] = frame;
    r.frame_ready    = 1'b1;
    return r;
  endfunction

  // The leaf block in host memory names the version under the counter
  task automatic expect_host_leaf(logic [15:0] page, logic [27:0] version, logic [31:0] counter);
    logic [511:0] block;
    block = host_leaf(page[11:0]);
    if (leaf_version(block, page[15:12]) != version
        || block[511:448] != leaf_mac(slot_key[0], engine_id, page[11:0], counter, block[447:0]))
      fail($sformatf("leaf %h in host: slot %0d version %0d, MAC %s counter %0d; expected version %0d",
                     page[11:0], page[15:12], leaf_version(block, page[15:12]),
                     block[511:448] == leaf_mac(slot_key[0], engine_id, page[11:0], counter,
                                                block[447:0]) ? "under" : "not under",
                     counter, version));
  endtask

  // C1: the leaf writes of four leaves of counter bank 5 are answered in
  // consecutive cycles, so write-backs and counter reads meet at the bank
  // while a second swap-out of one leaf waits for the first
  task automatic run_free_after_writeback();
    swap_record  r;
    swap_record  first  [$];
    swap_record  second [$];
    swap_record  held   [$];
    logic [15:0] pages  [4];
    logic [11:0] leaf;
    longint      start;
    int          slot_cycle [4];
    int          spare;
    int          pick;

    bring_up();

    // the other three leaves of each round are written once beforehand
    for (int round = 0; round < 5; round++) begin
      leaf = 12'h005 + 12'(32 * round);
      swap(OP_SWAP_OUT, {4'h1, leaf + 12'h008}, 2'd2, ST_OK, r);
      swap(OP_SWAP_OUT, {4'h2, leaf | 12'h800}, 2'd3, ST_OK, r);
      swap(OP_SWAP_OUT, {4'h3, leaf + 12'h010}, 2'd1, ST_OK, r);
    end
    wait_idle();

    for (int round = 0; round < 5; round++) begin
      // A (never written), B in the next word, C in the same word, D two words on
      leaf     = 12'h005 + 12'(32 * round);
      pages[0] = {4'h1, leaf};
      pages[1] = {4'h1, leaf + 12'h008};
      pages[2] = {4'h2, leaf | 12'h800};
      pages[3] = {4'h3, leaf + 12'h010};
      held.delete();
      foreach (pages[i])
        u_host.write_release[leaf_address(pages[i])] = -1;
      swap(OP_SWAP_OUT, pages[0], 2'd1, ST_OK, r);
      first.push_back(r);
      held.push_back(r);
      swap(OP_SWAP_OUT, pages[0], 2'd1, ST_OK, r);
      second.push_back(r);
      swap(OP_SWAP_OUT, pages[1], 2'd2, ST_OK, r);
      held.push_back(r);
      swap(OP_SWAP_OUT, pages[2], 2'd3, ST_OK, r);
      held.push_back(r);
      swap(OP_SWAP_OUT, pages[3], 2'd1, ST_OK, r);
      held.push_back(r);
      swap(OP_SWAP_IN,  pages[3], 2'd1, ST_OK, r);
      foreach (held[i])
        while (held[i].leaf_writes == 0)
          @(posedge clk);

      // round 0 answers A, then B in the next cycle; later rounds shuffle
      // the four answers over four or five cycles
      for (int i = 0; i < 4; i++)
        slot_cycle[i] = i;
      if (round != 0) begin
        for (int i = 3; i > 0; i--) begin
          pick = $urandom % (i + 1);
          spare = slot_cycle[i];
          slot_cycle[i] = slot_cycle[pick];
          slot_cycle[pick] = spare;
        end
        if (round % 2 == 0)
          slot_cycle[$urandom % 4] = slot_cycle[$urandom % 4];
      end
      start = cycle + 4;
      foreach (pages[i])
        u_host.write_release[leaf_address(pages[i])] = start + slot_cycle[i];
      wait_idle();
      u_host.write_release.delete();

      if (first[round].version != 28'd1 || second[round].version != 28'd2)
        fail($sformatf("page %h got versions %0d and %0d, expected 1 and 2", pages[0],
                       first[round].version, second[round].version));
      if (second[round].leaf_reads == 0)
        fail($sformatf("leaf %h not fetched for its second swap-out", leaf));
      expect_host_leaf(pages[0], 28'd2, 32'd2);
    end

    // each page A comes back with the data of its second swap-out
    foreach (second[i]) begin
      swap(OP_SWAP_IN, second[i].page, 2'd1, ST_OK, r);
      first[i] = r;
    end
    wait_idle();
    foreach (second[i])
      if (first[i].version != 28'd2 || frame_page(first[i].frame) != frame_page(second[i].frame))
        fail($sformatf("page %h came back at version %0d without the data of its second swap-out",
                       second[i].page, first[i].version));
    wait_quiet_and_check();
  endtask

  // C2: a swap-out whose page or tag write fails still uses up its version
  task automatic run_page_write_fails_twice();
    swap_record   r;
    swap_record   s;
    logic [15:0]  page;
    logic [15:0]  other;
    page_t        kept_page;
    logic [63:0]  kept_tag;
    logic [27:0]  version;
    logic [31:0]  counter;

    bring_up();
    page  = 16'h0005;
    other = 16'h1005;

    // first swap-out of the leaf, its first page burst refused
    inject_host_write(page_address(page, 0), 1, RESP_SLVERR);
    swap(OP_SWAP_OUT, page, 2'd1, ST_AXI_ERROR, r);
    wait_idle();
    clear_injections();
    expect_host_leaf(page, 28'd1, 32'd1);
    swap(OP_SWAP_IN, page, 2'd1, ST_PAGE_TAG, r);
    swap(OP_SWAP_OUT, page, 2'd1, ST_OK, s);
    swap(OP_SWAP_IN, page, 2'd1, ST_OK, r);
    swap(OP_SWAP_OUT, other, 2'd2, ST_OK, r);
    wait_idle();
    if (s.version != 28'd2)
      fail($sformatf("swap-out after a refused page burst got version %0d, expected 2", s.version));

    // the host keeps the copy of version 2 and offers it again after each failure
    kept_page = host_page(page);
    kept_tag  = host_tag(page);
    version   = 28'd2;
    counter   = 32'd3;
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: inject_host_write(page_address(page, 7), 1, RESP_DECERR);
        1: begin
          inject_host_write(tag_address(page), 2, RESP_SLVERR);
          inject_host_write(tag_address(page) & ~longint'(31), 2, RESP_SLVERR);
        end
        2: begin
          inject_host_write(page_address(page, 3), 1, RESP_SLVERR);
          inject_host_write(tag_address(page) & ~longint'(31), 1, RESP_DECERR);
        end
        default: begin
          inject_host_write(page_address(page, 5), 1, RESP_SLVERR);
          inject_host_write(tag_address(page) & ~longint'(31), 2, RESP_DECERR);
        end
      endcase
      swap(OP_SWAP_OUT, page, 2'd1, ST_AXI_ERROR, r);
      wait_idle();
      clear_injections();
      version++;
      counter++;
      if (r.version != 28'd0)
        fail($sformatf("failed swap-out completed with version %0d", r.version));
      expect_host_leaf(page, version, counter);
      set_host_page(page, kept_page);
      set_host_tag(page, kept_tag);
      swap(OP_SWAP_IN, page, 2'd1, ST_PAGE_TAG, r);
      swap(OP_SWAP_IN, other, 2'd2, ST_OK, r);
      wait_idle();
    end

    swap(OP_SWAP_OUT, page, 2'd1, ST_OK, s);
    swap(OP_SWAP_IN, page, 2'd1, ST_OK, r);
    wait_idle();
    if (s.version != version + 28'd1 || r.version != version + 28'd1)
      fail($sformatf("page %h out at version %0d and in at %0d after the failures, expected %0d",
                     page, s.version, r.version, version + 28'd1));
    wait_quiet_and_check();
  endtask

  // Two swaps on one frame: software waits for the first completion. Write
  // responses come late, and each frame is reused in the cycle after the
  // completion that frees it.
  task automatic run_frame_reuse();
    swap_record   r;
    swap_record   out_a;
    swap_record   out_b;
    swap_record   in_a;
    swap_record   in_b;
    swap_record   traffic [$];
    logic [47:0]  frame_a;
    logic [47:0]  frame_b;
    logic [47:0]  frame_c;
    logic [15:0]  page_a;
    logic [15:0]  page_b;
    page_t        data_a;
    page_t        data_b;
    page_t        spare;

    u_host.write_latency = 300;
    u_lmem.write_latency = 150;
    bring_up();
    frame_a = frame_base + 48'(4096 * 2100);
    frame_b = frame_base + 48'(4096 * 2101);
    frame_c = frame_base + 48'(4096 * 2102);
    data_a  = random_page();
    data_b  = random_page();
    set_frame_page(frame_a, data_a);
    set_frame_page(frame_b, data_b);
    set_frame_page(frame_c, random_page());

    for (int round = 0; round < 3; round++) begin
      page_a = 16'h0a11 + 16'(round * 16'h0102);
      page_b = 16'h3a22 + 16'(round * 16'h0102);

      // A from frame a and B from frame b, with other swaps around them
      out_a = make_swap_at(OP_SWAP_OUT, page_a, 2'd1, frame_a);
      issue(out_a, ST_OK);
      out_b = make_swap_at(OP_SWAP_OUT, page_b, 2'd2, frame_b);
      issue(out_b, ST_OK);
      for (int n = 0; n < 3; n++)
        swap(OP_SWAP_OUT, 16'h0b00 + 16'(round * 4 + n), 2'(1 + n), ST_OK, r);
      wait_swap(out_a);

      // B into frame a, then A out of it again as soon as B is in
      wait_swap(out_b);
      in_b = make_swap_at(OP_SWAP_IN, page_b, 2'd2, frame_a);
      issue(in_b, ST_OK);
      wait_swap(in_b);
      if (frame_page(frame_a) != data_b)
        fail($sformatf("frame a does not hold page %h after its swap-in", page_b));
      r = make_swap_at(OP_SWAP_OUT, page_b, 2'd2, frame_a);
      issue(r, ST_OK);
      in_a = make_swap_at(OP_SWAP_IN, page_a, 2'd1, frame_b);
      issue(in_a, ST_OK);
      wait_swap(in_a);
      if (frame_page(frame_b) != data_a)
        fail($sformatf("frame b does not hold page %h after its swap-in", page_a));

      // the second copy of B comes back into frame c
      wait_swap(r);
      in_b = make_swap_at(OP_SWAP_IN, page_b, 2'd2, frame_c);
      issue(in_b, ST_OK);
      wait_swap(in_b);
      if (frame_page(frame_c) != data_b || in_b.version != 28'd2)
        fail($sformatf("frame c does not hold version 2 of page %h", page_b));

      // frames a and b trade contents for the next round
      spare  = data_a;
      data_a = data_b;
      data_b = spare;
      set_frame_page(frame_c, random_page());
    end
    wait_quiet_and_check();
  endtask

  // Two bursts of 33 commands fill the order table. Each swap-out is
  // followed by a swap of its leaf, so that even entries and then odd ones
  // hold the older swap of a pair, and the younger swap of a pair is by
  // turns released or refused.
  task automatic run_table_full();
    swap_record  r;
    swap_record  later [$];
    logic [11:0] leaf;
    logic [3:0]  slot;

    cmd_idle_percent  = 0;
    cpl_stall_percent = 10;
    bring_up();
    for (int burst = 0; burst < 2; burst++) begin
      if (burst == 1)
        swap(OP_SWAP_OUT, 16'h0a7f, 2'd3, ST_OK, r);
      for (int k = 0; k < 16; k++) begin
        leaf = 12'h900 + 12'(32 * burst + k);
        slot = 4'((k + 5 * burst) % 16);
        swap(OP_SWAP_OUT, {slot, leaf}, 2'(1 + k % 3), ST_OK, r);
        if (k % 2 == burst)
          swap(OP_SWAP_IN, {slot, leaf}, 2'(1 + k % 3), ST_OK, r);
        else
          swap(OP_SWAP_IN, {slot + 4'd1, leaf}, 2'(1 + k % 3), ST_NEVER_WRITTEN, r);
      end
      for (int n = 0; n < 4; n++) begin
        r = make_swap(OP_SWAP_IN, 16'h0a70 + 16'(n), 2'd1);
        r.command[3:2] = 2'd0;
        issue(r, ST_BAD_COMMAND);
      end
      wait_idle();
    end

    // every page slot once more, its version read back
    for (int k = 0; k < 16; k++) begin
      swap(OP_SWAP_OUT, {4'(k), 12'h900 + 12'(k)}, 2'(1 + k % 3), ST_OK, r);
      later.push_back(r);
    end
    wait_idle();
    foreach (later[i])
      if (later[i].version != 28'd2)
        fail($sformatf("page %h out again at version %0d, expected 2", later[i].page,
                       later[i].version));
    wait_quiet_and_check();
  endtask

  // ----------------------------------------------------------------
  // Test entry
  // ----------------------------------------------------------------

  // test_mode rises between clock edges while the engine is idle. Every
  // scan_out bit must read 0 through the entry, and scan_en is raised
  // inside it, where it must have no effect. The key slots of the model
  // hold 0 from the edge on.
  task automatic test_entry(int test_cycles);
    wait_idle();
    wait_cycles(20);
    #(period_ns * 0.3);
    test_mode = 1'b1;
    for (int s = 0; s < 4; s++)
      slot_key[s] = '0;
    for (int k = 0; k < ENTRY_CYCLES; k++) begin
      @(posedge clk);
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in cycle %0d of the test entry", scan_out, k));
      #(period_ns * 0.3);
      scan_en = k >= 2 && k < ENTRY_CYCLES - 4;
    end
    repeat (test_cycles) @(posedge clk);
    #(period_ns * 0.3);
    test_mode = 1'b0;
  endtask

  function automatic void check_lanes(swap_record swaps [$], string when);
    logic [3:0] seen;
    seen = '0;
    foreach (swaps[i])
      if (swaps[i].axi_id >= 0 && swaps[i].axi_id < 4)
        seen[swaps[i].axi_id] = 1'b1;
    if (seen != 4'hf)
      fail($sformatf("%s, %0d swaps used lanes %b only", when, swaps.size(), seen));
  endfunction

  // Two test entries with pages in host memory. After the first the keys
  // are loaded again as soon as test_mode falls, and every page comes back.
  // After the second a swap-in before the reload fails its leaf MAC, since
  // the tree key is gone, while registers and counters keep their values.
  task automatic run_test_entry();
    swap_record   r;
    swap_record   pages [$];
    swap_record   later [$];
    logic [255:0] keys  [4];

    reg_write_word(REG_CTRL, 32'h0);
    bring_up();
    for (int s = 0; s < 4; s++)
      keys[s] = slot_key[s];
    for (int n = 0; n < 8; n++) begin
      swap(OP_SWAP_OUT, 16'h0c40 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      pages.push_back(r);
    end
    wait_idle();

    // keys again in the first cycles after test mode
    test_entry(20);
    for (int s = 0; s < 4; s++)
      key_queue.push_back({2'(s), keys[s]});
    wait_idle();
    foreach (pages[i]) begin
      swap(OP_SWAP_IN, pages[i].page, pages[i].slot, ST_OK, r);
      later.push_back(r);
    end
    wait_idle();
    check_lanes(later, "after the first test entry");

    // keys gone, registers kept
    test_entry(40);
    reg_expect(REG_STATUS, status_expected(), "STATUS after test");
    reg_expect(REG_CTRL, 32'h1, "CTRL after test");
    reg_expect(REG_PAGE_BASE_LO, page_base[31:0], "PAGE_BASE_LO after test");
    reg_expect(REG_TAG_BASE_HI,  tag_base[63:32], "TAG_BASE_HI after test");
    reg_expect(REG_LEAF_BASE_LO, leaf_base[31:0], "LEAF_BASE_LO after test");
    check_counters();
    swap(OP_SWAP_IN, pages[0].page, pages[0].slot, ST_LEAF_MAC, r);
    wait_idle();
    for (int s = 0; s < 4; s++)
      load_key(2'(s), keys[s]);
    later.delete();
    foreach (pages[i]) begin
      swap(OP_SWAP_IN, pages[i].page, pages[i].slot, ST_OK, r);
      later.push_back(r);
    end
    wait_idle();
    check_lanes(later, "after the second test entry");
    wait_quiet_and_check();
  endtask

  // ----------------------------------------------------------------
  // Stray responses and a lane fault
  // ----------------------------------------------------------------

  // Responses with ID bits [3:2] not 0 come just ahead of a swap's own, on
  // its lane's ID bits [1:0], and must be dropped
  task automatic run_stray_ids();
    swap_record  r;
    logic [15:0] page;

    reg_write_word(REG_CTRL, 32'h0);
    bring_up();
    page = 16'h0f51;
    u_host.strays_sent = 0;
    u_lmem.strays_sent = 0;

    // swap-out of a fresh leaf: frame reads, page, tag and leaf writes
    r = make_swap(OP_SWAP_OUT, page, 2'd1);
    u_lmem.read_stray[longint'(r.frame)]                  = 1;
    u_lmem.read_stray[longint'(r.frame) + 512 * 7]        = 1;
    u_host.write_stray[page_address(page, 0)]             = 1;
    u_host.write_stray[tag_address(page)]                 = 1;
    u_host.write_stray[tag_address(page) & ~longint'(31)] = 1;
    u_host.write_stray[leaf_address(page)]                = 1;
    issue(r, ST_OK);
    wait_idle();

    // swap-out of the written leaf: the leaf read into the in-flight store
    u_host.read_stray[leaf_address(page)] = 1;
    swap(OP_SWAP_OUT, page, 2'd1, ST_OK, r);
    wait_idle();

    // swap-in: leaf, tag and page reads, and a local write
    r = make_swap(OP_SWAP_IN, page, 2'd1);
    u_host.read_stray[leaf_address(page)]                 = 1;
    u_host.read_stray[tag_address(page)]                  = 1;
    u_host.read_stray[tag_address(page) & ~longint'(31)]  = 1;
    u_host.read_stray[page_address(page, 3)]              = 1;
    u_lmem.write_stray[longint'(r.frame) + 512 * 5]       = 1;
    issue(r, ST_OK);
    wait_idle();
    if (u_host.strays_sent != 7 || u_lmem.strays_sent != 3)
      fail($sformatf("bench: %0d host and %0d local stray responses sent, expected 7 and 3",
                     u_host.strays_sent, u_lmem.strays_sent));
    u_host.read_stray.delete();
    u_host.write_stray.delete();
    u_lmem.read_stray.delete();
    u_lmem.write_stray.delete();
    wait_quiet_and_check();
  endtask

  // The second compare copy of lane 2 is forced to a page-tag mismatch
  // while four swap-ins run, one on each lane. The swap-in on lane 2 must
  // end with FAULT and the alarm must rise, while the other lanes and
  // every later job run as usual. The sign-off bench must not reach inside
  // the design, so the force is compiled only with TOP_FAULT_INJECTION
  // defined. Without it no swap ends with FAULT, and the run fails.
  task automatic run_lane_fault();
    swap_record r;
    swap_record outs  [$];
    swap_record later [$];

    reg_write_word(REG_CTRL, 32'h0);
    bring_up();
    expect_alarm(1'b0);
    for (int n = 0; n < 4; n++) begin
      swap(OP_SWAP_OUT, 16'h0e20 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      outs.push_back(r);
    end
    wait_idle();

    // one force for the four swap-ins
    fault_lane  = 2;
    fault_count = 0;
`ifdef TOP_FAULT_INJECTION
    force dut.u_lane2.u_tag_check.u_compare_second.tag_match_q = 1'b0;
`endif
    foreach (outs[i])
      swap(OP_SWAP_IN, outs[i].page, outs[i].slot, ST_OK, r);
    wait_idle();
`ifdef TOP_FAULT_INJECTION
    release dut.u_lane2.u_tag_check.u_compare_second.tag_match_q;
`endif
    fault_lane = -1;
    if (fault_count != 1)
      fail($sformatf("bench: %0d swap-ins ran on lane 2 under the fault, expected 1", fault_count));
    expect_alarm(1'b1);
    check_counters();

    // the pages are still in host memory, and lane 2 serves later jobs
    foreach (outs[i]) begin
      swap(OP_SWAP_IN, outs[i].page, outs[i].slot, ST_OK, r);
      later.push_back(r);
    end
    for (int n = 0; n < 4; n++) begin
      swap(OP_SWAP_OUT, 16'h0e30 + 16'(n), 2'(1 + n % 3), ST_OK, r);
      later.push_back(r);
    end
    wait_idle();
    check_lanes(later, "after the fault");
    expect_alarm(1'b1);
    check_counters();

    // the alarm holds through reg_rst_n and falls with rst_n
    reg_reset(REG_RESET_CYCLES);
    expect_alarm(1'b1);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(READY_CYCLES + 20);
    expect_alarm(1'b0);
    check_counters();
  endtask

  task automatic run_selected(string name);
    case (name)
      "workload":   begin watchdog_cycles = 80000;  run_workload();   end
      "order_pass": begin watchdog_cycles = 60000;  run_order();      end
      "replay":     begin watchdog_cycles = 140000; run_replay();     end
      "errors":     begin watchdog_cycles = 200000; run_errors();     end
      "keys":       begin watchdog_cycles = 80000;  run_keys();       end
      "key_queue_full":
        begin watchdog_cycles = cycle + 200000; run_key_queue_full(); end
      "regs":       begin watchdog_cycles = 80000;  run_regs();       end
      "tree_key_order":
        begin watchdog_cycles = cycle + 40000; run_tree_key_order(); end
      "reset_core": begin watchdog_cycles = 80000;  run_reset_core(); end
      "reset_drain":
        begin watchdog_cycles = cycle + 40000; run_reset_drain(); end
      "reset_reg":  begin watchdog_cycles = 60000;  run_reset_reg();  end
      "free_after_writeback":
        begin watchdog_cycles = 160000; run_free_after_writeback(); end
      "page_write_fails_twice":
        begin watchdog_cycles = 100000; run_page_write_fails_twice(); end
      "frame_reuse":
        begin watchdog_cycles = 100000; run_frame_reuse(); end
      "table_full":
        begin watchdog_cycles = 150000; run_table_full(); end
      "test_entry":
        begin watchdog_cycles = cycle + 60000; run_test_entry(); end
      "stray_ids":
        begin watchdog_cycles = cycle + 40000; run_stray_ids(); end
      "lane_fault":
        begin watchdog_cycles = cycle + 60000; run_lane_fault(); end
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_run();
      end
    endcase
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    cycle               = 0;
    errors              = 0;
    record_count        = 0;
    next_tag            = 0;
    next_frame          = 0;
    open_count          = 0;
    fault_lane          = -1;
    fault_count         = 0;
    watchdog_cycles     = 1000000;
    cmd_idle_percent    = 0;
    cpl_stall_percent   = 0;
    core_low_edges      = 0;
    core_high_edges     = 0;
    core_reset_seen     = 1'b0;
    cpl_hold_valid      = 1'b0;
    cpl_hold_data       = '0;
    key_pending         = 1'b0;
    key_pending_slot    = '0;
    key_accept_cycle    = 0;
    key_first_ready_cycle = -1;
    key_effect_cycle    = -1;
    key_relevant        = 0;
    reg_reset_low_edges = 0;
    enable_model        = 1'b0;
    alarm_expected      = 1'b0;
    swaps_ok_model      = '0;
    err_check_model     = '0;
    err_axi_model       = '0;
    err_fault_model     = '0;
    page_base           = '0;
    tag_base            = '0;
    leaf_base           = '0;
    frame_base          = 48'h0000_8000_0000;
    for (int s = 0; s < 4; s++)
      slot_key[s] = '0;
    for (int t = 0; t < 256; t++)
      tag_owner[t] = null;
    rst_n        = 1'b1;
    reg_rst_n    = 1'b1;
    cmd_valid    = 1'b0;
    cmd_data     = '0;
    cpl_ready    = 1'b0;
    key_valid    = 1'b0;
    key_slot     = '0;
    key_data     = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_file = "";
    void'($value$plusargs("case=%s", case_file));
    engine_id = 2'(engine_for(test_name));

    u_host.name  = "host";
    u_lmem.name  = "lmem";
    u_host.read_latency  = 40;
    u_host.write_latency = 40;
    u_lmem.read_latency  = 20;
    u_lmem.write_latency = 20;
    u_host.ready_percent = 70;
    u_lmem.ready_percent = 70;
    u_host.reorder       = 1'b1;
    u_lmem.reorder       = 1'b1;
    cmd_idle_percent     = 20;
    cpl_stall_percent    = 30;

    wait (fixture_checked);
    if (fixture_failures != 0)
      finish_run();

    // both resets from any start state, asserted before the first clock edge
    fork
      core_reset(CORE_RESET_CYCLES + 8);
      reg_reset(REG_RESET_CYCLES + 2);
    join
    wait_cycles(READY_CYCLES + 20);

    run_selected(test_name);
    if (then_name != "")
      run_selected(then_name);

    wait_cycles(20);
    if (command_queue.size() != 0 || open_count != 0)
      fail($sformatf("%0d commands not accepted and %0d not completed at the end",
                     command_queue.size(), open_count));
    $display("%s: %0d swaps in %0d cycles", test_name, record_count, cycle);
    finish_run();
  end

endmodule

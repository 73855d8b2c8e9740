// ----------------------------------------------------------------
// reg_port_reset_tb.sv: register port under a skewed reg_rst_n
// ----------------------------------------------------------------
module reg_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.94118;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int  CORE_RESET    = 32;
  localparam int  CLEAR_CYCLES  = 256;
  localparam int  REG_RESET     = 6;

  localparam logic [7:0] AddrCtrl   = 8'h00;
  localparam logic [7:0] AddrStatus = 8'h04;

  // reg_rst_n reaches the two copies of the port at different times. Up to
  // the edge under test both copies hold the same state, so the early copy
  // gives the pin registers as the clock gate's enable loads them, and the
  // late copy gives the request flop as a reset that arrives after the
  // edge leaves it. The clk side takes each from its own copy.
  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        early_rst_n;
  logic        late_rst_n;
  logic        core_rst_n;
  logic        early_port_rst_n;
  logic        late_port_rst_n;
  logic        cleared;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;

  logic        early_ack;
  logic [31:0] early_rdata;
  logic        early_alarm;
  logic        early_request;
  logic        early_write;
  logic [5:0]  early_word;
  logic [31:0] early_wdata;
  logic        late_ack;
  logic [31:0] late_rdata;
  logic        late_alarm;
  logic        late_request;
  logic        late_write;
  logic [5:0]  late_word;
  logic [31:0] late_wdata;

  logic        acknowledge;
  logic [31:0] access_rdata;
  logic        enable;
  logic        fault;
  logic [51:0] page_base;
  logic [57:0] tag_base;
  logic [57:0] leaf_base;

  int          errors;
  int          cases;
  bit          watching;
  bit          lockstep;
  longint      enable_rise_ns;

  // ----------------------------------------------------------------
  // Resets and the two copies of the port
  // ----------------------------------------------------------------
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_early_reset (
    .clk       (reg_clk),
    .rst_in_n  (early_rst_n),
    .test_mode (1'b0),
    .rst_out_n (early_port_rst_n)
  );

  reset_sync u_late_reset (
    .clk       (reg_clk),
    .rst_in_n  (late_rst_n),
    .test_mode (1'b0),
    .rst_out_n (late_port_rst_n)
  );

  top_reg_port u_port_early (
    .reg_clk      (reg_clk),
    .reg_rst_n    (early_port_rst_n),
    .test_en      (1'b0),
    .reg_req      (reg_req),
    .reg_ack      (early_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (early_rdata),
    .reg_alarm    (early_alarm),
    .request      (early_request),
    .access_write (early_write),
    .access_word  (early_word),
    .access_wdata (early_wdata),
    .acknowledge  (acknowledge),
    .access_rdata (access_rdata),
    .fault        (fault)
  );

  top_reg_port u_port_late (
    .reg_clk      (reg_clk),
    .reg_rst_n    (late_port_rst_n),
    .test_en      (1'b0),
    .reg_req      (reg_req),
    .reg_ack      (late_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (late_rdata),
    .reg_alarm    (late_alarm),
    .request      (late_request),
    .access_write (late_write),
    .access_word  (late_word),
    .access_wdata (late_wdata),
    .acknowledge  (acknowledge),
    .access_rdata (access_rdata),
    .fault        (fault)
  );

  // ----------------------------------------------------------------
  // Clk side
  // ----------------------------------------------------------------
  top_reg_block u_block (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .engine_id    (2'd0),
    .request      (late_request),
    .access_write (early_write),
    .access_word  (early_word),
    .access_wdata (early_wdata),
    .acknowledge  (acknowledge),
    .access_rdata (access_rdata),
    .cleared      (cleared),
    .busy         (1'b0),
    .key_pending  (1'b0),
    .fault_event  (1'b0),
    .cpl_push     (1'b0),
    .cpl_status   (4'd0),
    .enable       (enable),
    .fault        (fault),
    .page_base    (page_base),
    .tag_base     (tag_base),
    .leaf_base    (leaf_base)
  );

  // ----------------------------------------------------------------
  // Clocks and checks
  // ----------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    if (watching && enable === 1'b1 && enable_rise_ns < 0)
      enable_rise_ns = longint'($realtime);
  end

  // Both copies agree while neither reset is skewed
  always @(negedge reg_clk) begin
    if (lockstep && {early_request, early_ack, early_rdata, early_write, early_word, early_wdata}
        !== {late_request, late_ack, late_rdata, late_write, late_word, late_wdata}) begin
      $display("FAIL: the copies differ outside the skew: request %b/%b ack %b/%b pins %b %h %h / %b %h %h",
               early_request, late_request, early_ack, late_ack, early_write, early_word,
               early_wdata, late_write, late_word, late_wdata);
      errors++;
    end
  end

  // ----------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------

  // Four-phase access, with the acknowledge of the late copy
  task automatic access(bit write, logic [7:0] address, logic [31:0] wdata,
                        output logic [31:0] rdata);
    int edges;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (late_ack !== 1'b1 && edges < 100);
    rdata = late_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (late_ack !== 1'b0 && edges < 200);
    if (edges >= 200) begin
      $display("FAIL: access at %h not completed", address);
      errors++;
    end
  endtask

  task automatic core_reset();
    #(CLK_PERIOD_NS * 0.3);
    rst_n   = 1'b0;
    cleared = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #(CLK_PERIOD_NS * 0.4);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);
    cleared = 1'b1;
  endtask

  // CTRL = 1, then rst_n clears ENABLE. A read of STATUS is raised, and
  // reg_rst_n falls lead_ns before the edge that starts it, reaching the
  // late copy skew_ns after the early one. ENABLE must stay 0.
  task automatic run_case(real lead_ns, real skew_ns);
    logic [31:0] value;

    lockstep       = 1'b0;
    watching       = 1'b0;
    enable_rise_ns = -1;
    reg_req        = 1'b0;
    rst_n          = 1'b0;
    early_rst_n    = 1'b0;
    late_rst_n     = 1'b0;
    cleared        = 1'b0;
    repeat (REG_RESET) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    rst_n       = 1'b1;
    early_rst_n = 1'b1;
    late_rst_n  = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);
    cleared = 1'b1;

    // the write stays in the pin registers until the next access
    access(1'b1, AddrCtrl, 32'h1, value);
    lockstep = 1'b1;
    if (enable !== 1'b1) begin
      $display("FAIL lead %.2f ns skew %.2f ns: ENABLE %b after CTRL = 1", lead_ns, skew_ns, enable);
      errors++;
    end
    core_reset();
    if (enable !== 1'b0) begin
      $display("FAIL lead %.2f ns skew %.2f ns: ENABLE %b after rst_n", lead_ns, skew_ns, enable);
      errors++;
    end
    watching = 1'b1;

    // the read of STATUS meets reg_rst_n
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr  <= AddrStatus;
    reg_wdata <= 32'h0;
    reg_req   <= 1'b1;
    #(REG_PERIOD_NS - lead_ns);
    lockstep    = 1'b0;
    early_rst_n = 1'b0;
    #(skew_ns);
    late_rst_n = 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    repeat (REG_RESET) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    early_rst_n = 1'b1;
    #(skew_ns);
    late_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // both copies load their pins again at the next access
    access(1'b0, AddrCtrl, 32'h0, value);
    lockstep = 1'b1;
    access(1'b0, AddrCtrl, 32'h0, value);
    watching = 1'b0;
    if (enable_rise_ns >= 0 || value !== 32'h0) begin
      $display("FAIL lead %.2f ns skew %.2f ns: ENABLE rose at %0d ns, CTRL reads %h after reg_rst_n",
               lead_ns, skew_ns, enable_rise_ns, value);
      errors++;
    end
    cases++;
  endtask

  initial begin
    errors    = 0;
    cases     = 0;
    lockstep  = 1'b0;
    watching  = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    // the reset at one instant, then late by a fraction of a cycle
    run_case(1.0, 0.0);
    run_case(0.2, 0.5);
    run_case(1.0, 1.5);
    run_case(4.0, 4.5);

    if (errors == 0 && cases == 4) begin
      $display("reg_port_reset: 1 passed, 0 failed");
    end else begin
      $display("reg_port_reset: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule

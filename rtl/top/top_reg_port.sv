// ----------------------------------------------------------------
// top_reg_port.sv: register port handshake on reg_clk
// ----------------------------------------------------------------
module top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // Bits [1:0] of the byte address are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_alarm,

  // Crossing to the clk side
  output logic        request,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] access_rdata,
  input  logic        fault
);

  logic acknowledge_sync;
  logic start;

  // Not cleared by reg_rst_n, so that a new request after that reset still
  // waits for the clk side to drop the acknowledge of the old one
  sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync2 #(
    .WIDTH (1)
  ) u_alarm_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (fault),
    .data_out (reg_alarm)
  );

  // reg_rst_n asserts asynchronously, at any point of a cycle, so it must
  // not reach both the request flop and the pin registers' gate, whose
  // deadlines differ. start comes from flops and reg_req alone: port_run
  // is reg_rst_n as it stood at the last edge. The request flop's clear
  // can still see a late reg_rst_n and keep the request from being set,
  // but a request is never set without its pin registers loading at the
  // same edge, and start holds only while both sides are idle.
  logic port_run;

  always_ff @(posedge reg_clk) begin
    port_run <= reg_rst_n;
  end

  assign start = port_run && reg_req && !request && !reg_ack && !acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= access_rdata;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Pin registers, taken when a request starts and kept over reg_rst_n so
  // that the clk side never samples them changing. A reg_rst_n that falls
  // in the cycle before a start can leave them loaded without a request,
  // while the clk side is idle.
  logic pin_clk;

  clock_gate u_cg_pins (
    .clk       (reg_clk),
    .enable    (start),
    .test_en   (test_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    access_write <= reg_write;
    access_word  <= reg_addr[7:2];
    access_wdata <= reg_wdata;
  end

endmodule

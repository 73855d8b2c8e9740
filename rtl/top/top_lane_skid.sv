// ----------------------------------------------------------------
// top_lane_skid.sv: hub register slice of a lane bus stream
// ----------------------------------------------------------------
module top_lane_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_clear,
  input  logic         test_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_kind,
  output logic [127:0] out_data
);

  // in_ready comes straight from a flop, because it runs back across the
  // floorplan. A second register takes the beat in flight. in_valid and
  // out_ready come from the lane buses, so the main register's load stays
  // in its data path: synthesis keeps that register off the clock gates
  // (SYNTH_FREE_CLOCK_REGS). The skid register's gate takes its enable
  // from flops alone: it loads whenever the skid is empty and the output
  // is full, and skid_valid qualifies what it holds.
  logic         skid_valid;
  logic [2:0]   skid_kind;
  logic [127:0] skid_data;
  logic         main_load;
  logic         skid_load;
  logic         skid_clk;
  logic [2:0]   in_kind_clear;
  logic [127:0] in_data_clear;

  assign in_ready  = !skid_valid;
  assign main_load = (!out_valid || out_ready) && (skid_valid || in_valid);
  assign skid_load = in_valid && in_ready && out_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || test_clear) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid  <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_cg_skid (
    .clk       (clk),
    .enable    ((in_ready && out_valid) || test_clear),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  // One clear gate serves both registers. The main register skips the
  // skid register during the clear, so both are zero after one edge.
  assign in_kind_clear = in_kind & {3{!test_clear}};
  assign in_data_clear = in_data & {128{!test_clear}};

  always_ff @(posedge clk) begin
    if (main_load || test_clear) begin
      if (skid_valid && !test_clear) begin
        out_kind <= skid_kind;
        out_data <= skid_data;
      end else begin
        out_kind <= in_kind_clear;
        out_data <= in_data_clear;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_kind <= in_kind_clear;
    skid_data <= in_data_clear;
  end

endmodule

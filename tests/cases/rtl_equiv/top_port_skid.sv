// ----------------------------------------------------------------
// top_port_skid.sv: two-entry register slice for a valid/ready port
// ----------------------------------------------------------------
module top_port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // out_ready and in_valid come from pins, so the main register's load
  // stays in its data path: synthesis keeps that register off the clock
  // gates (SYNTH_FREE_CLOCK_REGS). The skid register's gate takes its
  // enable from flops alone. It loads whenever the skid is empty and the
  // output is full, and skid_valid qualifies what it holds. in_ready is
  // a flop.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             skid_load;
  logic             skid_clk;

  assign in_ready  = !skid_valid;
  assign main_load = (!out_valid || out_ready) && (skid_valid || in_valid);
  assign skid_load = in_valid && in_ready && out_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    .enable    (in_ready && out_valid),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  // No reset, because the valid flops qualify the data
  always_ff @(posedge clk) begin
    if (!main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

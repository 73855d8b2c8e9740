// ----------------------------------------------------------------
// reset_sync.sv: two-flop reset synchronizers, asynchronous assertion
// ----------------------------------------------------------------
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  // One whole two-flop synchronizer for each group of loads, so that each
  // can be placed beside its own and each first stage feeds its own second
  // stage alone. All copies release in the same cycle in simulation; in
  // silicon a release that meets the clock edge can leave one copy a
  // cycle after another, which the engine allows (doc/spec.rst, section 5).
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    reset_stage u_stage (
      .clk       (clk),
      .rst_in_n  (rst_in_n),
      .test_mode (test_mode),
      .rst_out_n (rst_out_n[c])
    );
  end

endmodule

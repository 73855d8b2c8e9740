// ----------------------------------------------------------------
// reset_sync.sv: bad input for scripts/rtl_equiv.sh
// ----------------------------------------------------------------
// Every copy but the first takes its release from the first copy through
// one more flop, so the lanes leave reset a cycle after the hub. The proof
// against the frozen synchronizer must fail at rst_out_n.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic first;
  logic late;

  reset_stage u_first (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (first)
  );

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      late <= 1'b0;
    end else begin
      late <= first;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    assign rst_out_n[c] = c == 0 ? first : test_mode ? rst_in_n : late;
  end

endmodule

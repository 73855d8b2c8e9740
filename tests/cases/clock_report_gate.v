// ----------------------------------------------------------------
// clock_report_gate.v: clock gate far ahead of slow clock pins
// ----------------------------------------------------------------
module clock_report_gate (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire clk_root;
  wire gated;
  wire delay0;
  wire delay1;
  wire delay2;
  wire delay3;
  wire delay4;
  wire delay5;
  wire leaf;
  wire low;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  wire n11;

  BUFx4_ASAP7_75t_R u_root (.A (clk), .Y (clk_root));
  TIELOx1_ASAP7_75t_R u_low (.L (low));
  ICGx1_ASAP7_75t_R u_gate (.CLK (clk_root), .ENA (enable), .SE (low), .GCLK (gated));

  // Delay cells between the gate and its leaf
  HB1xp67_ASAP7_75t_R u_delay0 (.A (gated), .Y (delay0));
  HB1xp67_ASAP7_75t_R u_delay1 (.A (delay0), .Y (delay1));
  HB1xp67_ASAP7_75t_R u_delay2 (.A (delay1), .Y (delay2));
  HB1xp67_ASAP7_75t_R u_delay3 (.A (delay2), .Y (delay3));
  HB1xp67_ASAP7_75t_R u_delay4 (.A (delay3), .Y (delay4));
  HB1xp67_ASAP7_75t_R u_delay5 (.A (delay4), .Y (delay5));
  HB1xp67_ASAP7_75t_R u_leaf (.A (delay5), .Y (leaf));

  // Twelve registers on the weak leaf
  DFFHQNx1_ASAP7_75t_L u_stage0 (.CLK (leaf), .D (d), .QN (n0));
  DFFHQNx1_ASAP7_75t_L u_stage1 (.CLK (leaf), .D (n0), .QN (n1));
  DFFHQNx1_ASAP7_75t_L u_stage2 (.CLK (leaf), .D (n1), .QN (n2));
  DFFHQNx1_ASAP7_75t_L u_stage3 (.CLK (leaf), .D (n2), .QN (n3));
  DFFHQNx1_ASAP7_75t_L u_stage4 (.CLK (leaf), .D (n3), .QN (n4));
  DFFHQNx1_ASAP7_75t_L u_stage5 (.CLK (leaf), .D (n4), .QN (n5));
  DFFHQNx1_ASAP7_75t_L u_stage6 (.CLK (leaf), .D (n5), .QN (n6));
  DFFHQNx1_ASAP7_75t_L u_stage7 (.CLK (leaf), .D (n6), .QN (n7));
  DFFHQNx1_ASAP7_75t_L u_stage8 (.CLK (leaf), .D (n7), .QN (n8));
  DFFHQNx1_ASAP7_75t_L u_stage9 (.CLK (leaf), .D (n8), .QN (n9));
  DFFHQNx1_ASAP7_75t_L u_stage10 (.CLK (leaf), .D (n9), .QN (n10));
  DFFHQNx1_ASAP7_75t_L u_stage11 (.CLK (leaf), .D (n10), .QN (n11));
  INVx2_ASAP7_75t_L u_out (.A (n11), .Y (q));

endmodule

// Two-flop synchroniser for a single level signal
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0_qn;

  // The second stage samples the inverted first stage, so the two inversions cancel
  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .QN  (stage0_qn),
    .D   (d),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .QN  (q),
    .D   (stage0_qn),
    .CLK (clk)
  );

endmodule

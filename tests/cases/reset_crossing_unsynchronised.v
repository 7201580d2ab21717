// Deliberate fault for the reset crossing check: a reset synchroniser on
// reg_clk, cleared by the network reset, whose output is data for the
// acknowledge register, which drives a port and logic.
module kenyaite_noc (
  input  clk,
  input  reg_clk,
  input  rst_n,
  input  reg_req,
  output reg_ack,
  output busy
);
  wire stage0_n;
  wire stage1_n;
  wire network_up;
  wire ack_next;
  wire ack_n;

  DFFASRHQNx1_ASAP7_75t_R u_network_reset_stage0 (.CLK(reg_clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage0_n));
  DFFASRHQNx1_ASAP7_75t_R u_network_reset_stage1 (.CLK(reg_clk), .D(stage0_n), .RESETN(rst_n), .SETN(1'b1), .QN(stage1_n));
  INVx1_ASAP7_75t_R u_up (.A(stage1_n), .Y(network_up));
  AND2x2_ASAP7_75t_R u_next (.A(reg_req), .B(network_up), .Y(ack_next));
  DFFHQNx1_ASAP7_75t_R u_ack (.CLK(reg_clk), .D(ack_next), .QN(ack_n));
  INVx1_ASAP7_75t_R u_out (.A(ack_n), .Y(reg_ack));
  AND2x2_ASAP7_75t_R u_busy (.A(ack_n), .B(clk), .Y(busy));
endmodule

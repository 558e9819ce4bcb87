// ----------------------------------------------------------------------
// design.v    Two registered ports for the views read-back check
// ----------------------------------------------------------------------

module views_small (
  input  wire       clk,
  input  wire       in_a,
  input  wire [1:0] in_b,
  output wire       out_y,
  output wire       out_z
);

  wire a_qn;
  wire b_d;
  wire b_qn;

  DFFHQNx1_ASAP7_75t_L a_reg (.CLK(clk), .D(in_a), .QN(a_qn));
  INVx1_ASAP7_75t_L y_inv (.A(a_qn), .Y(out_y));

  NAND2xp5_ASAP7_75t_L b_nand (.A(in_b[0]), .B(in_b[1]), .Y(b_d));
  DFFHQNx1_ASAP7_75t_L b_reg (.CLK(clk), .D(b_d), .QN(b_qn));
  BUFx2_ASAP7_75t_L z_buf (.A(b_qn), .Y(out_z));

endmodule

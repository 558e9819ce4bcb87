// ----------------------------------------------------------------------
// design.v    One macro and two registers for the floorplan check
// ----------------------------------------------------------------------

module small (
  input  wire       clk,
  input  wire       in_a,
  output wire       out_y
);

  wire       launch_qn;
  wire       capture_qn;
  wire [33:0] read_data;

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(in_a), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(read_data[0]), .QN(capture_qn));
  INVx1_ASAP7_75t_L out_inv (.A(capture_qn), .Y(out_y));

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (launch_qn),
    .we_in   (launch_qn),
    .addr_in ({launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn}),
    .wd_in   ({launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn, launch_qn}),
    .rd_out  (read_data)
  );

endmodule

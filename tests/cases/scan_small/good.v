// ----------------------------------------------------------------------
// good.v    Two stitched scan chains behind a clock gate
// ----------------------------------------------------------------------

module small_scan (clk,
    hclk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire buffered;

 TIELOx1_ASAP7_75t_L tie_low (.L(enable));
 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

 // Chain 0: three flops in clk, one behind the gate
 SDFHx1_ASAP7_75t_L first_reg (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R second_reg (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_SL scan_buf (.A(q1), .Y(buffered));
 SDFHx1_ASAP7_75t_L third_reg (.CLK(clk), .D(q1), .SE(scan_en), .SI(buffered), .QN(q2));
 BUFx2_ASAP7_75t_L out_buf0 (.A(q2), .Y(scan_out[0]));

 // Chain 1: two flops in hclk
 SDFHx1_ASAP7_75t_L fourth_reg (.CLK(hclk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L fifth_reg (.CLK(hclk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 INVx1_ASAP7_75t_L out_inv (.A(q4), .Y(data_out));
 BUFx2_ASAP7_75t_L out_buf1 (.A(q4), .Y(scan_out[1]));
endmodule

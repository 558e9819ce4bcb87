// ----------------------------------------------------------------------
// gorse_pac.sv    Bad input for the reset check: unreset ready flop
// ----------------------------------------------------------------------

module gorse_pac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [47:0]  cpl_data,
  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [63:0]  gnt_data,
  input  logic         ft_in_valid,
  input  logic [256:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [256:0] ft_out_data,
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // The ready flop holds its own value and is never reset, so it stays
  // unknown from power-up: the check must report it.
  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= ready_q;
  end

  assign req_ready     = ready_q;
  assign cpl_ready     = rst_n;
  assign gnt_valid     = 1'b0;
  assign gnt_data      = '0;
  assign ft_out_valid  = 1'b0;
  assign ft_out_data   = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata    = '0;
  assign ahb_hresp     = 1'b0;
  assign scan_out      = '0;

endmodule

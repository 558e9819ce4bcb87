// ----------------------------------------------------------------------
// cells.sv    Formal models of the clock gate cell and the macros
// ----------------------------------------------------------------------

// Latch and AND, the form that formalff -declockgate turns into enables
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

// Macros without memory. The proof script takes over each read port and
// drives it from a free word of the harness. The flop only keeps the
// port a net of its own, because an undriven output would be folded to
// a constant where it is read.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    rd_out <= wd_in;
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    rd_out <= wd_in;
  end

endmodule

module fakeram7_256x34 (
  output logic [33:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [33:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    rd_out <= wd_in;
  end

endmodule

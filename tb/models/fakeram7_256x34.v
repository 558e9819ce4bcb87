// ----------------------------------------------------------------------
// fakeram7_256x34.v    Overwrite model of the kit macro fakeram7_256x34
// ----------------------------------------------------------------------

// The kit's own model ORs each write into the old word and reads X after
// a cycle with the enable low. This model overwrites, and scrambles the
// output after an idle cycle so that stale read data shows in simulation.
module fakeram7_256x34 (
  output reg  [33:0]   rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [33:0]   wd_in,
  input                clk,
  input                ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule

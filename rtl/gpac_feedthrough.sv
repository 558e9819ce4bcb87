// ----------------------------------------------------------------------
// gpac_feedthrough.sv    Two-cycle bus across the block
// ----------------------------------------------------------------------

module gpac_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West pins
  input  logic         ft_in_valid,
  input  logic [256:0] ft_in_data,

  // East pins
  output logic         ft_out_valid,
  output logic [256:0] ft_out_data
);

  // ====================================================================
  // West stage
  // ====================================================================
  logic         west_valid;
  logic         west_clk;
  logic [256:0] west_data;

  gpac_clock_gate u_west_gate (
    .clk     (clk),
    .enable  (ft_in_valid),
    .scan_en (scan_en),
    .gclk    (west_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= ft_in_valid;
    end
  end

  always_ff @(posedge west_clk) begin
    west_data <= ft_in_data;
  end

  // ====================================================================
  // East stage
  // ====================================================================
  logic         east_valid;
  logic         east_enable;
  logic         east_clk;
  logic [256:0] east_data;

  // A beat caught in flight by a core reset is dropped, so the gate also
  // closes in reset and the output keeps the last beat delivered.
  assign east_enable = west_valid & rst_n;

  gpac_clock_gate u_east_gate (
    .clk     (clk),
    .enable  (east_enable),
    .scan_en (scan_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge east_clk) begin
    east_data <= west_data;
  end

  assign ft_out_valid = east_valid & rst_n;
  assign ft_out_data  = east_data;

endmodule

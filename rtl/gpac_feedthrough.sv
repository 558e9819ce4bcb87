// ----------------------------------------------------------------------
// gpac_feedthrough.sv    Two-cycle bus across the block
// ----------------------------------------------------------------------

module gpac_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // West pins
  input  logic         ft_in_valid,
  input  logic [256:0] ft_in_data,

  // East pins
  output logic         ft_out_valid,
  output logic [256:0] ft_out_data
);

  localparam int WIDTH  = 257;
  localparam int SLICES = (WIDTH + 31) / 32;

  // ====================================================================
  // Valid
  // ====================================================================
  logic west_valid;
  logic east_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= ft_in_valid;
      east_valid <= west_valid;
    end
  end

  assign ft_out_valid = east_valid & port_rst_n;

  // ====================================================================
  // Data, one gate per slice in each stage
  // ====================================================================
  // The east stage holds the complement. The flops have only an inverted
  // output, so each stage then connects to the next D or to its pin with
  // no gate between.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW  = slice * WIDTH / SLICES;
    localparam int WIDE = (slice + 1) * WIDTH / SLICES - LOW;

    logic            west_clk;
    logic            east_clk;
    logic [WIDE-1:0] west_data;
    logic [WIDE-1:0] east_data_n;

    gpac_clock_gate u_west_gate (
      .clk     (clk),
      .enable  (ft_in_valid),
      .scan_en (scan_en),
      .gclk    (west_clk)
    );

    // The east gate opens on the west valid flop alone. The core reset
    // is asserted at any time and must not reach the gate's latch, so a
    // beat in the west stage when the reset falls still moves east.
    gpac_clock_gate u_east_gate (
      .clk     (clk),
      .enable  (west_valid),
      .scan_en (scan_en),
      .gclk    (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_data <= ft_in_data[LOW +: WIDE];
    end

    always_ff @(posedge east_clk) begin
      east_data_n <= ~west_data;
    end

    assign ft_out_data[LOW +: WIDE] = ~east_data_n;
  end

endmodule

// ----------------------------------------------------------------------
// gorse_pac_xcheck_tb.v    Four-state reset check of control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module gorse_pac_xcheck_tb;

  // ====================================================================
  // Clocks and resets
  // ====================================================================
  reg clk     = 1'b0;
  reg hclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg hresetn = 1'b0;

  always #0.6025 clk  = ~clk;
  always #1.25   hclk = ~hclk;

  // ====================================================================
  // Inputs held at known levels
  // ====================================================================
  reg          req_valid   = 1'b0;
  reg  [47:0]  req_data    = 48'd0;
  reg          cpl_valid   = 1'b0;
  reg  [47:0]  cpl_data    = 48'd0;
  reg          gnt_ready   = 1'b1;
  reg          ft_in_valid = 1'b0;
  reg  [256:0] ft_in_data  = 257'd0;
  reg          ahb_hsel    = 1'b0;
  reg  [13:0]  ahb_haddr   = 14'd0;
  reg  [1:0]   ahb_htrans  = 2'd0;
  reg          ahb_hwrite  = 1'b0;
  reg  [2:0]   ahb_hsize   = 3'd2;
  reg  [31:0]  ahb_hwdata  = 32'd0;
  reg          ahb_hready  = 1'b1;
  reg          scan_en     = 1'b0;
  reg          test_mode   = 1'b0;
  reg  [16:0]  scan_in     = 17'd0;

  wire         req_ready;
  wire         cpl_ready;
  wire         gnt_valid;
  wire [63:0]  gnt_data;
  wire         ft_out_valid;
  wire [256:0] ft_out_data;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [16:0]  scan_out;

  gorse_pac dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .ft_in_valid   (ft_in_valid),
    .ft_in_data    (ft_in_data),
    .ft_out_valid  (ft_out_valid),
    .ft_out_data   (ft_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Control outputs
  // ====================================================================
  wire [5:0] control = {req_ready, cpl_ready, gnt_valid, ft_out_valid, ahb_hreadyout, ahb_hresp};

  reg        checking = 1'b0;
  integer    failures = 0;
  integer    cycles   = 0;

  // The resets act after a few edges of each clock; from then on every
  // control output must be 0 or 1 at every core edge.
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (checking && (^control === 1'bx)) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("XCHECK unknown control output at cycle %0d: req_ready=%b cpl_ready=%b gnt_valid=%b ft_out_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
                 cycles, req_ready, cpl_ready, gnt_valid, ft_out_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================
  initial begin
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;

    // Idle through the initialization pass, then some AHB idle cycles
    repeat (700) @(posedge clk);
    @(posedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd0;
    repeat (20) @(posedge hclk);
    ahb_hsel   = 1'b0;
    repeat (100) @(posedge clk);

    if (failures == 0 && control === 6'b110010) begin
      $display("XCHECK PASS after %0d core cycles", cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, final control %b (expected 110010)", failures, control);
    end
    $finish;
  end

endmodule

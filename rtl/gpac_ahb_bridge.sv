// ----------------------------------------------------------------------
// gpac_ahb_bridge.sv    AHB-Lite slave and hclk to clk crossing
// ----------------------------------------------------------------------

module gpac_ahb_bridge
  import gpac_pkg::*;
(
  // Clocks and resets
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        clk,
  input  logic        bridge_rst_n,
  input  logic        scan_en,

  // AHB-Lite slave (hclk)
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Register side (clk)
  input  logic        core_ready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [13:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  // ====================================================================
  // Crossing signals
  // ====================================================================
  // hclk to clk
  logic        request;
  logic [13:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // clk to hclk
  logic        acknowledge;
  logic        idle;
  logic        response_error;
  logic [31:0] response_data;

  // ====================================================================
  // AHB half (hclk)
  // ====================================================================
  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_ERROR,
    AHB_ERROR_END,
    AHB_HOLD,
    AHB_WAIT
  } ahb_state_t;

  ahb_state_t  ahb_state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [13:2] pending_addr;
  logic        pending_write;

  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic        idle_sync;

  logic [13:0] word_addr;
  logic        mapped;
  logic        access_error;
  logic        address_phase;
  logic        launch;
  logic        finish;
  logic        abandon;

  // Synchronizers
  // Core_ready is sampled without the AHB reset, so that the first
  // transfer after hresetn rises sees the core state and not a cleared
  // flop. Hclk runs during the reset, which flushes it.
  gpac_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  gpac_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  gpac_sync #(.WIDTH(1)) u_idle_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (idle),
    .q     (idle_sync)
  );

  // Address decode
  assign word_addr = {ahb_haddr[13:2], 2'b00};

  always_comb begin
    unique case (word_addr[13:12])
      ADDR_WEIGHT_BASE[13:12]: mapped = 1'b1;
      ADDR_DELAY_BASE[13:12]:  mapped = 1'b1;
      2'd0:                    mapped = (word_addr <= ADDR_RATE)
                                        || ((word_addr >= ADDR_REQ_ACCEPTED) && (word_addr <= ADDR_RATE_CUT));
      default:                 mapped = 1'b0;
    endcase
  end

  assign access_error = (ahb_hsize != 3'b010)
                        || (ahb_haddr[1:0] != 2'b00)
                        || !mapped
                        || !core_ready_sync;

  // Our own data phase must have ended before a new address phase counts.
  // In reset the output is forced high, and this term takes that from a
  // flop of the reset, one edge late, because the AHB reset is asserted
  // at any time and the term opens a clock gate.
  logic reset_q;

  always_ff @(posedge hclk) begin
    reset_q <= !ahb_rst_n;
  end

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && (hreadyout_q || reset_q);

  // Handshake steps
  // A request starts only when the core half reports idle and the last
  // acknowledge has dropped as well. The two come through separate
  // synchronizers and can arrive one cycle apart. Core_ready low ends the
  // access with ERROR at once, because the core can stay in reset.
  assign launch  = (ahb_state == AHB_HOLD) && core_ready_sync && idle_sync && !acknowledge_sync;
  assign finish  = (ahb_state == AHB_WAIT) && acknowledge_sync;
  assign abandon = ((ahb_state == AHB_HOLD) || (ahb_state == AHB_WAIT)) && !acknowledge_sync && !core_ready_sync;

  // Data phase state
  // An address phase is taken even at an edge where ahb_rst_n is still
  // low. The synchronizer releases only after the edge that first samples
  // hresetn high, and a master may already present its first transfer
  // there. Masters drive IDLE during reset, so a transfer taken at an
  // earlier reset edge is dropped again at the next one.
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= access_error;
      ahb_state   <= access_error ? AHB_ERROR : AHB_HOLD;
    end else if (!ahb_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      ahb_state   <= AHB_IDLE;
    end else begin
      unique case (ahb_state)
        AHB_ERROR: begin
          hreadyout_q <= 1'b1;
          ahb_state   <= AHB_ERROR_END;
        end

        AHB_ERROR_END: begin
          hresp_q   <= 1'b0;
          ahb_state <= AHB_IDLE;
        end

        AHB_HOLD: begin
          if (abandon) begin
            hresp_q   <= 1'b1;
            ahb_state <= AHB_ERROR;
          end else if (launch) begin
            ahb_state <= AHB_WAIT;
          end
        end

        AHB_WAIT: begin
          if (finish && response_error) begin
            hresp_q   <= 1'b1;
            ahb_state <= AHB_ERROR;
          end else if (finish) begin
            hreadyout_q <= 1'b1;
            ahb_state   <= AHB_IDLE;
          end else if (abandon) begin
            hresp_q   <= 1'b1;
            ahb_state <= AHB_ERROR;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Request
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish || abandon) begin
      request <= 1'b0;
    end
  end

  // Held transfer
  // The held flops change only when a request starts, never during a
  // reset, so that the core half always reads one whole transfer. The
  // master keeps the write data stable through the wait states.
  logic pending_clk;
  logic hold_clk;
  logic hold_data_clk;
  logic hrdata_clk;

  gpac_clock_gate u_pending_gate (
    .clk     (hclk),
    .enable  (address_phase),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  gpac_clock_gate u_hold_gate (
    .clk     (hclk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  gpac_clock_gate u_hold_data_gate (
    .clk     (hclk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (hold_data_clk)
  );

  gpac_clock_gate u_hrdata_gate (
    .clk     (hclk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (hrdata_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr  <= ahb_haddr[13:2];
    pending_write <= ahb_hwrite;
  end

  always_ff @(posedge hold_clk) begin
    hold_addr  <= pending_addr;
    hold_write <= pending_write;
  end

  always_ff @(posedge hold_data_clk) begin
    hold_wdata <= ahb_hwdata;
  end

  always_ff @(posedge hrdata_clk) begin
    hrdata_q <= response_data;
  end

  // Outputs, forced while in reset
  assign ahb_hreadyout = hreadyout_q || !ahb_rst_n;
  assign ahb_hresp     = hresp_q && ahb_rst_n;
  assign ahb_hrdata    = hrdata_q;

  // ====================================================================
  // Core half (clk)
  // ====================================================================
  logic [2:0]  settle;
  logic        link_rst_n;
  logic        request_sync;

  logic        busy;
  logic        regs_busy;
  logic        start;
  logic        issue;
  logic        complete;
  logic        busy_next;
  logic        regs_busy_next;
  logic        acknowledge_next;

  // Reset stretch
  // After an AHB reset the request flop clears only at the hclk edge that
  // releases ahb_rst_n, which can come after bridge_rst_n rises. Three
  // more clk cycles keep the request synchronizer cleared until then, so
  // that an abandoned request is never seen again.
  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign link_rst_n = bridge_rst_n && settle[2];

  gpac_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake steps
  // Start uses flops only, not the asynchronously asserted reset, so that
  // an AHB reset arriving at an edge cannot load part of an access.
  assign start    = settle[2] && request_sync && !busy && !acknowledge && !regs_busy;
  assign issue    = start && core_ready;
  assign complete = busy && (reg_done || !core_ready);

  always_comb begin
    busy_next        = busy;
    acknowledge_next = acknowledge;

    if (start) begin
      busy_next        = core_ready;
      acknowledge_next = !core_ready;
    end else if (complete) begin
      busy_next        = 1'b0;
      acknowledge_next = 1'b1;
    end else if (acknowledge && !request_sync) begin
      acknowledge_next = 1'b0;
    end
  end

  // Register access owed
  // Follows reg_valid and reg_done, and is kept through an AHB reset,
  // because the registers still finish an access they have taken. A core
  // reset clears it through core_ready.
  always_comb begin
    regs_busy_next = regs_busy;

    if (!core_ready || reg_done) begin
      regs_busy_next = 1'b0;
    end else if (reg_valid) begin
      regs_busy_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    regs_busy <= regs_busy_next;
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      busy           <= 1'b0;
      acknowledge    <= 1'b0;
      response_error <= 1'b0;
      idle           <= 1'b0;
      reg_valid      <= 1'b0;
    end else begin
      busy        <= busy_next;
      acknowledge <= acknowledge_next;
      idle        <= !request_sync && !busy_next && !acknowledge_next && !regs_busy_next;
      reg_valid   <= issue;

      if (start) begin
        response_error <= !core_ready;
      end else if (complete) begin
        response_error <= !reg_done;
      end
    end
  end

  // Held access and response
  logic access_clk;
  logic access_data_clk;
  logic response_clk;

  gpac_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  gpac_clock_gate u_access_data_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (access_data_clk)
  );

  gpac_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge access_clk) begin
    reg_addr  <= hold_addr;
    reg_write <= hold_write;
  end

  always_ff @(posedge access_data_clk) begin
    reg_wdata <= hold_wdata;
  end

  always_ff @(posedge response_clk) begin
    response_data <= reg_rdata;
  end

  // ====================================================================
  // Unused inputs
  // ====================================================================
  logic unused_bits;
  assign unused_bits = ahb_htrans[0];

endmodule

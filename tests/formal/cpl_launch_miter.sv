// ----------------------------------------------------------------------
// cpl_launch_miter.sv    Completion ingest against its launch fault
// ----------------------------------------------------------------------

module cpl_launch_miter
  import gpac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cpl_valid,
  input  logic [47:0]          cpl_data,
  input  logic [15:0]          cfg_timeout,
  input  logic                 id_ready,
  input  logic                 wb_valid,
  input  logic [PULL_ID_W-1:0] wb_id,
  input  logic [SENDER_W-1:0]  wb_sender,
  input  logic                 smp_stall,

  // Free words for the table banks' read ports, new in every cycle
  input  logic [33:0]          table_word_0,
  input  logic [33:0]          table_word_1,
  input  logic [33:0]          table_word_2,
  input  logic [33:0]          table_word_3
);

  // ====================================================================
  // Two copies on the same inputs
  // ====================================================================
  // The block reaches the ingest through these ports alone, so ports
  // that agree for every input sequence leave the block's ports alike.
  localparam int OUT_W = 1 + 1 + PULL_ID_W + 1 + SENDER_W + DELAY_W + 1 + 4;

  logic [OUT_W-1:0] gold_out;
  logic [OUT_W-1:0] gate_out;

  gpac_cpl_ingest u_gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (gold_out[0]),
    .cpl_data         (cpl_data),
    .cfg_timeout      (cfg_timeout),
    .id_valid         (gold_out[1]),
    .id_ready         (id_ready),
    .id_value         (gold_out[2 +: PULL_ID_W]),
    .wb_valid         (wb_valid),
    .wb_id            (wb_id),
    .wb_sender        (wb_sender),
    .smp_valid        (gold_out[18]),
    .smp_sender       (gold_out[19 +: SENDER_W]),
    .smp_delay        (gold_out[29 +: DELAY_W]),
    .smp_stall        (smp_stall),
    .init_done        (gold_out[45]),
    .ev_cpl_accepted  (gold_out[46]),
    .ev_cpl_stale     (gold_out[47]),
    .ev_cpl_late      (gold_out[48]),
    .ev_timeout_freed (gold_out[49])
  );

  gpac_cpl_ingest_gate u_gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (gate_out[0]),
    .cpl_data         (cpl_data),
    .cfg_timeout      (cfg_timeout),
    .id_valid         (gate_out[1]),
    .id_ready         (id_ready),
    .id_value         (gate_out[2 +: PULL_ID_W]),
    .wb_valid         (wb_valid),
    .wb_id            (wb_id),
    .wb_sender        (wb_sender),
    .smp_valid        (gate_out[18]),
    .smp_sender       (gate_out[19 +: SENDER_W]),
    .smp_delay        (gate_out[29 +: DELAY_W]),
    .smp_stall        (smp_stall),
    .init_done        (gate_out[45]),
    .ev_cpl_accepted  (gate_out[46]),
    .ev_cpl_stale     (gate_out[47]),
    .ev_cpl_late      (gate_out[48]),
    .ev_timeout_freed (gate_out[49])
  );

  // ====================================================================
  // Clock
  // ====================================================================
  // Every flop takes the proof's implicit clock. The gate cells' latches
  // are held in the low phase, so each gate passes the enable of its own
  // cycle, as at the rising edge in silicon. Both copies start from
  // zeros and rst_n is free in every cycle, so a start without a reset
  // and a reset in test mode are covered as well.
  always_comb begin
    assume (!clk);
  end

  // ====================================================================
  // Checks
  // ====================================================================
  always_comb begin
    assert (gold_out == gate_out);

    // While the initialization pass runs, cpl_ready is low and no
    // completion is held, so the launch term that the fault removes
    // never decides. This lemma closes the induction.
    if (u_gold.init_busy) begin
      assert (!u_gold.init_done_q);
      assert (!u_gold.ready_q);
      assert (!u_gold.in_valid);
      assert (u_gold.buffer_count == '0);
    end

    // Every register alike in both copies
    `include "cpl_launch_state.svh"
  end

  // Table banks: the same pins wherever the macro uses them
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      assert (u_gold.g_bank[b].u_table.u_macro.ce_in == u_gate.g_bank[b].u_table.u_macro.ce_in);
      if (u_gold.g_bank[b].u_table.u_macro.ce_in) begin
        assert (u_gold.g_bank[b].u_table.u_macro.we_in == u_gate.g_bank[b].u_table.u_macro.we_in);
        assert (u_gold.g_bank[b].u_table.u_macro.addr_in == u_gate.g_bank[b].u_table.u_macro.addr_in);
      end
      if (u_gold.g_bank[b].u_table.u_macro.ce_in & u_gold.g_bank[b].u_table.u_macro.we_in) begin
        assert (u_gold.g_bank[b].u_table.u_macro.wd_in == u_gate.g_bank[b].u_table.u_macro.wd_in);
      end
    end
  end

endmodule

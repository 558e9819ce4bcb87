// ----------------------------------------------------------------------
// queue_slice_miter.sv    Request queue against its queue slice fault
// ----------------------------------------------------------------------

module queue_slice_miter
  import gpac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_done,
  input  logic                req_valid,
  input  logic [47:0]         req_data,
  input  logic                act_ready,
  input  logic                rd_valid,
  input  logic [DESC_W-1:0]   rd_desc,
  input  logic                op_valid,
  input  logic                op_retire,
  input  logic [SENDER_W-1:0] op_sender,
  input  logic [DESC_W-1:0]   op_desc,
  input  logic                wb_valid,
  input  logic [DESC_W-1:0]   wb_desc,
  input  logic [OFFSET_W-1:0] wb_offset,

  // Free words for the macros' read ports, new in every cycle
  input  logic [63:0]         desc_word_0,
  input  logic [63:0]         desc_word_1,
  input  logic [63:0]         desc_word_2,
  input  logic [63:0]         desc_word_3,
  input  logic [127:0]        queue_word,
  input  logic [127:0]        queue_idle_gold,
  input  logic [127:0]        queue_idle_gate
);

  // ====================================================================
  // Two copies on the same inputs
  // ====================================================================
  localparam int OUT_W = 1 + 1 + SENDER_W + DESC_W + 64 + 64 + 1 + 2 * DESC_W + 10 + 1 + 1 + 4 + 32 + 1 + 1 + 1;

  logic [OUT_W-1:0] gold_out;
  logic [OUT_W-1:0] gate_out;

  gpac_req_queue u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .init_done       (init_done),
    .req_valid       (req_valid),
    .req_ready       (gold_out[0]),
    .req_data        (req_data),
    .act_valid       (gold_out[1]),
    .act_ready       (act_ready),
    .act_sender      (gold_out[2 +: SENDER_W]),
    .act_desc        (gold_out[12 +: DESC_W]),
    .act_word        (gold_out[22 +: 64]),
    .rd_valid        (rd_valid),
    .rd_desc         (rd_desc),
    .rd_word         (gold_out[86 +: 64]),
    .nt_valid        (gold_out[150]),
    .nt_tail         (gold_out[151 +: DESC_W]),
    .nt_desc         (gold_out[161 +: DESC_W]),
    .nt_units        (gold_out[171 +: 10]),
    .op_valid        (op_valid),
    .op_ready        (gold_out[181]),
    .op_retire       (op_retire),
    .op_sender       (op_sender),
    .op_desc         (op_desc),
    .wb_valid        (wb_valid),
    .wb_ready        (gold_out[182]),
    .wb_desc         (wb_desc),
    .wb_offset       (wb_offset),
    .wbk_done        (gold_out[183 +: 4]),
    .wbk_row         (gold_out[187 +: 32]),
    .init_done_queue (gold_out[219]),
    .ev_req_accepted (gold_out[220]),
    .ev_req_zero     (gold_out[221])
  );

  gpac_req_queue_gate u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .init_done       (init_done),
    .req_valid       (req_valid),
    .req_ready       (gate_out[0]),
    .req_data        (req_data),
    .act_valid       (gate_out[1]),
    .act_ready       (act_ready),
    .act_sender      (gate_out[2 +: SENDER_W]),
    .act_desc        (gate_out[12 +: DESC_W]),
    .act_word        (gate_out[22 +: 64]),
    .rd_valid        (rd_valid),
    .rd_desc         (rd_desc),
    .rd_word         (gate_out[86 +: 64]),
    .nt_valid        (gate_out[150]),
    .nt_tail         (gate_out[151 +: DESC_W]),
    .nt_desc         (gate_out[161 +: DESC_W]),
    .nt_units        (gate_out[171 +: 10]),
    .op_valid        (op_valid),
    .op_ready        (gate_out[181]),
    .op_retire       (op_retire),
    .op_sender       (op_sender),
    .op_desc         (op_desc),
    .wb_valid        (wb_valid),
    .wb_ready        (gate_out[182]),
    .wb_desc         (wb_desc),
    .wb_offset       (wb_offset),
    .wbk_done        (gate_out[183 +: 4]),
    .wbk_row         (gate_out[187 +: 32]),
    .init_done_queue (gate_out[219]),
    .ev_req_accepted (gate_out[220]),
    .ev_req_zero     (gate_out[221])
  );

  // ====================================================================
  // Clock and reset
  // ====================================================================
  // Every flop takes the proof's implicit clock. The gate cells' latches
  // are held in the low phase, so each gate passes the enable of its own
  // cycle, as at the rising edge in silicon.
  always_comb begin
    assume (!clk);
  end

  // rst_n is the synchronized core reset, low in the first cycle and
  // free from then on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ====================================================================
  // Queue slice read port
  // ====================================================================
  // A copy that read in the last cycle sees the shared word, which holds
  // for both because their writes and their common read addresses are
  // checked equal below. After a cycle without a read each copy sees a
  // word of its own.
  logic         gold_read_q;
  logic         gate_read_q;
  (* keep *) logic [127:0] queue_word_gold;
  (* keep *) logic [127:0] queue_word_gate;

  always_ff @(posedge clk) begin
    gold_read_q <= u_gold.u_queue_slice.u_macro.ce_in;
    gate_read_q <= u_gate.u_queue_slice.u_macro.ce_in;
  end

  // In the first cycle both copies hold the same power-up word
  assign queue_word_gold = (gold_read_q | !started) ? queue_word : queue_idle_gold;
  assign queue_word_gate = (gate_read_q | !started) ? queue_word : queue_idle_gate;

  // ====================================================================
  // Checks
  // ====================================================================
  logic gold_write;
  logic gate_write;

  assign gold_write = u_gold.u_queue_slice.u_macro.ce_in & u_gold.u_queue_slice.u_macro.we_in;
  assign gate_write = u_gate.u_queue_slice.u_macro.ce_in & u_gate.u_queue_slice.u_macro.we_in;

  always_comb begin
    if (started) begin
      assert (gold_out == gate_out);

      // Lemmas: the slice state follows a read, and the hand-off index
      // counts only with its flag
      if (u_gold.rq_state == 2'd1) begin
        assert (gold_read_q);
      end
      if (u_gold.handoff_q) begin
        assert (u_gold.handoff_idx_q == u_gate.handoff_idx_q);
      end

      // Every other register alike in both copies
      `include "queue_slice_state.svh"

      // Queue slice: the same writes, and one address when both read
      assert (gold_write == gate_write);
      if (gold_write) begin
        assert (u_gold.u_queue_slice.u_macro.addr_in == u_gate.u_queue_slice.u_macro.addr_in);
        assert (u_gold.u_queue_slice.u_macro.wd_in == u_gate.u_queue_slice.u_macro.wd_in);
      end
      if (u_gold.u_queue_slice.u_macro.ce_in & u_gate.u_queue_slice.u_macro.ce_in) begin
        assert (u_gold.u_queue_slice.u_macro.addr_in == u_gate.u_queue_slice.u_macro.addr_in);
      end
    end
  end

  // Descriptor banks: the same pins wherever the macro uses them
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (started) begin
        assert (u_gold.g_bank[b].u_desc.u_macro.ce_in == u_gate.g_bank[b].u_desc.u_macro.ce_in);
        if (u_gold.g_bank[b].u_desc.u_macro.ce_in) begin
          assert (u_gold.g_bank[b].u_desc.u_macro.we_in == u_gate.g_bank[b].u_desc.u_macro.we_in);
          assert (u_gold.g_bank[b].u_desc.u_macro.addr_in == u_gate.g_bank[b].u_desc.u_macro.addr_in);
        end
        if (u_gold.g_bank[b].u_desc.u_macro.ce_in & u_gold.g_bank[b].u_desc.u_macro.we_in) begin
          assert (u_gold.g_bank[b].u_desc.u_macro.wd_in == u_gate.g_bank[b].u_desc.u_macro.wd_in);
        end
      end
    end
  end

endmodule

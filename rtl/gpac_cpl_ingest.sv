// ----------------------------------------------------------------------
// gpac_cpl_ingest.sv    Completion intake and outstanding-pull table
// ----------------------------------------------------------------------

module gpac_cpl_ingest
  import gpac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Completions (west pins)
  input  logic                 cpl_valid,
  output logic                 cpl_ready,
  input  logic [47:0]          cpl_data,

  input  logic [15:0]          cfg_timeout,

  // Free pull ids to the pacer
  output logic                 id_valid,
  input  logic                 id_ready,
  output logic [PULL_ID_W-1:0] id_value,

  // Outstanding write-back from the pacer
  input  logic                 wb_valid,
  input  logic [PULL_ID_W-1:0] wb_id,
  input  logic [SENDER_W-1:0]  wb_sender,

  // Samples to the delay filter
  output logic                 smp_valid,
  output logic [SENDER_W-1:0]  smp_sender,
  output logic [DELAY_W-1:0]   smp_delay,
  input  logic                 smp_stall,

  output logic                 init_done,
  output logic                 ev_cpl_accepted,
  output logic                 ev_cpl_stale,
  output logic                 ev_cpl_late,
  output logic                 ev_timeout_freed
);

  // ====================================================================
  // Sizes and records
  // ====================================================================
  localparam int BANKS         = 4;
  localparam int BANK_W        = 2;
  localparam int ROW_W         = 8;
  localparam int INPUT_DEPTH   = 4;
  localparam int SAMPLE_DEPTH  = 3;
  localparam int CACHE_DEPTH   = 2;
  localparam int WB_DEPTH      = 8;
  localparam int WB_CNT_W      = $clog2(WB_DEPTH + 1);
  localparam int WB_IDX_W      = $clog2(WB_DEPTH);
  localparam int WB_FULL       = WB_DEPTH - 3;
  localparam int WB_HOLD_AGE   = 12;
  localparam int WB_LIMIT      = WB_HOLD_AGE + 6;
  localparam int SWEEP_PERIOD  = 12;
  localparam int INIT_STEPS    = 512;
  localparam int ENTRY_W       = 1 + TAG_W + SENDER_W + ISSUE_W;

  // The pin reset reaches this unit two edges late through the reset
  // synchronizer, so the counter is preset to 2: the value it holds at
  // an edge is then the time base of that edge.
  localparam logic [ISSUE_W-1:0] TIME_PRESET  = ISSUE_W'(2);
  localparam logic [ISSUE_W-1:0] ISSUE_OFFSET = ISSUE_W'(WRITEBACK_STAGES + 1);

  typedef struct packed {
    logic                valid;
    logic [TAG_W-1:0]    tag;
    logic [SENDER_W-1:0] sender;
    logic [ISSUE_W-1:0]  issue;     // next free row in [7:0] while free
  } entry_t;

  typedef struct packed {
    logic [ISSUE_W-1:0]  arrival;
    logic [TAG_W-1:0]    tag;
    logic [SLOT_W-1:0]   slot;
  } cpl_t;

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [TAG_W-1:0]    tag;
    logic [SENDER_W-1:0] sender;
    logic [ISSUE_W-1:0]  issue;
    logic [4:0]          age;
  } writeback_t;

  typedef struct packed {
    logic [SENDER_W-1:0] sender;
    logic [DELAY_W-1:0]  delay;
  } sample_t;

  // (now - issue) modulo 2^17 above limit. The test runs beside the
  // subtraction instead of after it. With L the low 16 bits of the age,
  // L > limit exactly when L + ~limit carries out of bit 15, and that sum
  // is formed directly from now, ~issue and ~limit.
  function automatic logic exceeds(input logic [ISSUE_W-1:0] now,
                                   input logic [ISSUE_W-1:0] issue,
                                   input logic [15:0]        limit);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ISSUE_W-1:0] age;
    logic [17:0]        sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               borrow;
    age    = now - issue;
    sum    = {2'b00, now[15:0]} + {2'b00, ~issue[15:0]} + {2'b00, ~limit} + 18'd1;
    borrow = age[16] ^ now[16] ^ issue[16];
    return age[16] || (borrow ? sum[16] : sum[17]);
  endfunction

  function automatic entry_t free_entry(input logic [TAG_W-1:0] tag,
                                        input logic [ROW_W-1:0] next);
    free_entry        = '0;
    free_entry.tag    = tag;
    free_entry.issue  = ISSUE_W'(next);
  endfunction

  // ====================================================================
  // Time base
  // ====================================================================
  // Only the low 17 bits of the 32-bit time base are ever compared.
  logic [ISSUE_W-1:0] time_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= TIME_PRESET;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // ====================================================================
  // Initialization pass
  // ====================================================================
  // Even steps read a row in all four banks, odd steps write it back free
  // with its tag advanced and linked to the row below.
  logic       init_busy;
  logic [8:0] init_step;
  logic       init_last;
  logic       init_done_q;

  assign init_last = init_busy && (init_step == 9'(INIT_STEPS - 1));

  // The pass registers run on the free clock. A gate could take the
  // reset only from a flop, one edge late, because the reset is asserted
  // at any time, and a reset of a single edge (test mode) would then miss
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy   <= 1'b1;
      init_step   <= '0;
      init_done_q <= 1'b0;
    end else if (init_busy) begin
      init_step <= init_step + 1'b1;
      if (init_last) begin
        init_busy   <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // ====================================================================
  // Declarations
  // ====================================================================
  // Outstanding table
  logic               ram_ce    [BANKS];
  logic               ram_we    [BANKS];
  logic [ROW_W-1:0]   ram_addr  [BANKS];
  entry_t             ram_wdata [BANKS];
  entry_t             ram_rdata [BANKS];

  // Input
  logic               ready_q;
  logic               in_valid;
  cpl_t               in_cpl;
  cpl_t               buffer_cpl [INPUT_DEPTH];
  logic [2:0]         buffer_count;

  // Lookup pipeline
  logic               c1_valid;
  cpl_t               c1_cpl;
  logic               c2_valid;
  cpl_t               c2_cpl;
  logic               c3_valid;
  cpl_t               c3_cpl;
  logic               c3_match;
  entry_t             c3_entry;

  // Samples
  logic               out_valid;
  sample_t            out_sample;
  sample_t            queue_sample [SAMPLE_DEPTH];
  logic [1:0]         queue_count;

  // Free lists and id caches
  logic [ROW_W-1:0]   head       [BANKS];
  logic [8:0]         free_count [BANKS];
  logic [BANKS-1:0]   pop_issue_q;
  logic [BANKS-1:0]   push_q;
  logic [TAG_W-1:0]   cache_tag   [BANKS][CACHE_DEPTH];
  logic [ROW_W-1:0]   cache_row   [BANKS][CACHE_DEPTH];
  logic [1:0]         cache_count [BANKS];
  logic [BANK_W-1:0]  pop_turn;

  // Id stream
  logic               id_valid_q;
  logic [PULL_ID_W-1:0] id_value_q;
  logic [BANK_W-1:0]  id_turn;

  // Write-back buffer, oldest first
  writeback_t         wb_entry [WB_DEPTH];
  logic [WB_CNT_W-1:0] wb_count;
  logic               wb_full_q;

  // Sweep
  logic [3:0]         sweep_timer;
  logic [ROW_W-1:0]   sweep_row  [BANKS];
  logic [1:0]         sweep_debt [BANKS];
  logic               sw1_valid;
  logic [BANK_W-1:0]  sw1_bank;
  logic [ROW_W-1:0]   sw1_row;
  logic               sw2_valid;
  logic [BANK_W-1:0]  sw2_bank;
  logic [BANKS-1:0]   sweep_busy;
  logic [ROW_W-1:0]   sw2_row;
  entry_t             sw2_entry;
  logic [BANKS-1:0]   pend_valid;
  logic [ROW_W-1:0]   pend_row [BANKS];
  logic [TAG_W-1:0]   pend_tag [BANKS];

  // Completion launch holds per bank
  logic [BANKS-1:0]   hold_q;

  // ====================================================================
  // Completion input
  // ====================================================================
  cpl_t               cand_cpl;
  logic               cand_valid;
  logic               sample_room;
  logic               launch;
  logic               buffer_pop;
  logic               buffer_push;
  logic [2:0]         buffer_count_next;
  logic               in_valid_next;

  always_comb begin
    cand_valid  = (buffer_count != 0) || in_valid;
    cand_cpl    = (buffer_count != 0) ? buffer_cpl[0] : in_cpl;
    sample_room = (3'(queue_count) + 3'(c2_valid) + 3'(c3_valid) + 3'd1) <= 3'(SAMPLE_DEPTH);
    launch      = cand_valid && !c1_valid && !init_busy && sample_room && !wb_full_q
                  && !hold_q[cand_cpl.slot[BANK_W-1:0]];
    buffer_pop  = launch && (buffer_count != 0);
    buffer_push = in_valid && !(launch && (buffer_count == 0));

    buffer_count_next = buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    in_valid_next     = cpl_valid && ready_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      in_valid     <= 1'b0;
      buffer_count <= '0;
    end else begin
      // Room for the beat in the input flop and one more on the wire
      ready_q      <= (init_done_q || init_last)
                      && ((buffer_count_next + 3'(in_valid_next) + 3'd1) <= 3'(INPUT_DEPTH));
      in_valid     <= in_valid_next;
      buffer_count <= buffer_count_next;
    end
  end

  // Input flop, in two gates: arrival, then tag and slot
  logic                    in_time_clk;
  logic                    in_id_clk;
  logic [ISSUE_W-1:0]      in_time;
  logic [TAG_W+SLOT_W-1:0] in_id;

  gpac_clock_gate u_in_time_gate (
    .clk     (clk),
    .enable  (in_valid_next),
    .scan_en (scan_en),
    .gclk    (in_time_clk)
  );

  gpac_clock_gate u_in_id_gate (
    .clk     (clk),
    .enable  (in_valid_next),
    .scan_en (scan_en),
    .gclk    (in_id_clk)
  );

  always_ff @(posedge in_time_clk) begin
    in_time <= cpl_data[CPL_TIME_LSB +: ISSUE_W];
  end

  always_ff @(posedge in_id_clk) begin
    in_id <= {cpl_data[CPL_TAG_LSB +: TAG_W], cpl_data[CPL_SLOT_LSB +: SLOT_W]};
  end

  assign in_cpl = {in_time, in_id};

  // Buffer entries, each loaded by a pop's shift or by the push into it
  logic [1:0]             buffer_index;
  logic [INPUT_DEPTH-1:0] buffer_put;
  logic [INPUT_DEPTH-1:0] buffer_enable;

  always_comb begin
    buffer_index = 2'(buffer_count - 3'(buffer_pop));
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      buffer_put[i]    = buffer_push && (buffer_index == 2'(i));
      buffer_enable[i] = buffer_put[i] || (buffer_pop && (i < INPUT_DEPTH - 1));
    end
  end

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_buffer
    logic                    time_clk;
    logic                    id_clk;
    cpl_t                    next;
    logic [ISSUE_W-1:0]      time_q;
    logic [TAG_W+SLOT_W-1:0] id_q;

    if (i < INPUT_DEPTH - 1) begin : g_shift
      assign next = buffer_put[i] ? in_cpl : buffer_cpl[i+1];
    end else begin : g_last
      assign next = in_cpl;
    end

    gpac_clock_gate u_time_gate (
      .clk     (clk),
      .enable  (buffer_enable[i]),
      .scan_en (scan_en),
      .gclk    (time_clk)
    );

    gpac_clock_gate u_id_gate (
      .clk     (clk),
      .enable  (buffer_enable[i]),
      .scan_en (scan_en),
      .gclk    (id_clk)
    );

    always_ff @(posedge time_clk) begin
      time_q <= next.arrival;
    end

    always_ff @(posedge id_clk) begin
      id_q <= {next.tag, next.slot};
    end

    assign buffer_cpl[i] = {time_q, id_q};
  end

  assign cpl_ready = ready_q && rst_n;

  // ====================================================================
  // Bank use this cycle
  // ====================================================================
  // A completion holds its bank for two cycles: read, then the free. The
  // bank is registered a cycle ahead from the launch and the read, so that
  // the arbitration below starts from flops.
  logic [BANKS-1:0]    bank_cpl;
  logic [BANKS-1:0]    table_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cpl <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_cpl[b] <= (launch && (cand_cpl.slot[BANK_W-1:0] == BANK_W'(b)))
                       || (c1_valid && (c1_cpl.slot[BANK_W-1:0] == BANK_W'(b)));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_match[b] = ram_rdata[b].valid && (ram_rdata[b].tag == c2_cpl.tag);
    end
  end

  // Write-back: oldest entry whose bank is free
  logic                wb_go;
  logic [WB_IDX_W-1:0] wb_index;
  writeback_t          wb_pick;
  logic [BANKS-1:0]    wb_take;

  always_comb begin
    logic [WB_DEPTH-1:0] open;
    logic [WB_DEPTH-1:0] first;
    for (int i = 0; i < WB_DEPTH; i++) begin
      open[i] = !init_busy && (WB_CNT_W'(i) < wb_count) && !bank_cpl[wb_entry[i].slot[BANK_W-1:0]];
    end
    first    = open & ~(open - 1'b1);
    wb_go    = open != 0;
    wb_index = '0;
    wb_pick  = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (first[i]) begin
        wb_index = WB_IDX_W'(i);
      end
      wb_pick = wb_pick | ({$bits(writeback_t){first[i]}} & wb_entry[i]);
    end
    for (int b = 0; b < BANKS; b++) begin
      wb_take[b] = 1'b0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        wb_take[b] = wb_take[b] || (first[i] && wb_entry[i].slot[BANK_W-1:0] == BANK_W'(b));
      end
    end
  end

  // The sweep and the pops pick their banks from registered state only
  // and drop out when the write-back takes the same bank, which keeps
  // the arbitration to one level behind the write-back choice.

  // Sweep free: never right after a pop read in the same bank, because
  // the popped head is not yet known, and never on a killed entry
  logic [BANKS-1:0]    pend_kill;
  logic                sweep_write_ok;
  logic [BANK_W-1:0]   sweep_write_bank;
  logic                sweep_write_go;

  always_comb begin
    sweep_write_ok   = 1'b0;
    sweep_write_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      pend_kill[b] = c3_valid && c3_match && (c3_cpl.slot == {pend_row[b], BANK_W'(b)});
      if (pend_valid[b] && !pop_issue_q[b] && !bank_cpl[b]) begin
        sweep_write_ok   = 1'b1;
        sweep_write_bank = BANK_W'(b);
      end
    end
    sweep_write_go = sweep_write_ok && !pend_kill[sweep_write_bank] && !wb_take[sweep_write_bank];
  end

  // Sweep reads due, and banks that want a pop. A sweep read that is a
  // period behind goes before the pop; otherwise the pop goes first.
  logic [BANKS-1:0]    sweep_ready;
  logic [BANKS-1:0]    sweep_urgent;
  logic [BANKS-1:0]    pop_want;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_ready[b]  = !init_busy && (sweep_debt[b] != 0) && !pend_valid[b]
                        && !sweep_busy[b] && !bank_cpl[b];
      sweep_urgent[b] = sweep_ready[b] && (sweep_debt[b] >= 2'd2);
      pop_want[b]     = !init_busy && (cache_count[b] < 2'(CACHE_DEPTH)) && (free_count[b] != 0)
                        && !pop_issue_q[b] && !bank_cpl[b] && !sweep_urgent[b] && !pend_valid[b];
    end
  end

  // Free-list pops into the id caches, one bank a cycle in turn
  logic                pop_ok;
  logic [BANK_W-1:0]   pop_bank;
  logic                pop_go;

  always_comb begin
    logic [BANK_W-1:0] b;
    pop_ok   = 1'b0;
    pop_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      b = pop_turn + BANK_W'(k);
      if (pop_want[b]) begin
        pop_ok   = 1'b1;
        pop_bank = b;
      end
    end
    pop_go = pop_ok && !wb_take[pop_bank];
  end

  // Sweep reads with the rest
  logic                sweep_read_ok;
  logic [BANK_W-1:0]   sweep_read_bank;
  logic                sweep_read_go;

  always_comb begin
    sweep_read_ok   = 1'b0;
    sweep_read_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (sweep_ready[b] && !pop_want[b]) begin
        sweep_read_ok   = 1'b1;
        sweep_read_bank = BANK_W'(b);
      end
    end
    sweep_read_go = sweep_read_ok && !wb_take[sweep_read_bank];
  end

  // ====================================================================
  // Outstanding table
  // ====================================================================
  // Every bank has at most one user a cycle, so the port inputs are
  // merged as a one-hot selection.
  logic [BANKS-1:0]    use_read;
  logic [BANKS-1:0]    use_free;
  logic [BANKS-1:0]    use_wb;
  logic [BANKS-1:0]    use_sweep_write;
  logic [BANKS-1:0]    use_pop;
  logic [BANKS-1:0]    use_sweep_read;
  entry_t              wb_word;

  always_comb begin
    wb_word        = '0;
    wb_word.valid  = 1'b1;
    wb_word.tag    = wb_pick.tag;
    wb_word.sender = wb_pick.sender;
    wb_word.issue  = wb_pick.issue;

    for (int b = 0; b < BANKS; b++) begin
      use_read[b]        = c1_valid && (c1_cpl.slot[BANK_W-1:0] == BANK_W'(b));
      use_free[b]        = c2_valid && (c2_cpl.slot[BANK_W-1:0] == BANK_W'(b));
      use_wb[b]          = wb_take[b];
      use_sweep_write[b] = sweep_write_go && (sweep_write_bank == BANK_W'(b));
      use_pop[b]         = pop_go && (pop_bank == BANK_W'(b));
      use_sweep_read[b]  = sweep_read_go && (sweep_read_bank == BANK_W'(b));

      if (init_busy) begin
        ram_ce[b]    = 1'b1;
        ram_we[b]    = init_step[0];
        ram_addr[b]  = init_step[8:1];
        ram_wdata[b] = free_entry(ram_rdata[b].tag + 1'b1, init_step[8:1] - 1'b1);
      end else begin
        // The free's enable comes from the tag compare on the macro
        // output in the same cycle, about five levels behind its clock to
        // output, so that a completion's read and free share one slot.
        ram_ce[b]    = use_read[b] || (use_free[b] && table_match[b]) || use_wb[b]
                       || use_sweep_write[b] || use_pop[b] || use_sweep_read[b];
        ram_we[b]    = (use_free[b] && table_match[b]) || use_wb[b] || use_sweep_write[b];
        ram_addr[b]  = ({ROW_W{use_read[b]}}        & c1_cpl.slot[SLOT_W-1:BANK_W])
                     | ({ROW_W{use_free[b]}}        & c2_cpl.slot[SLOT_W-1:BANK_W])
                     | ({ROW_W{use_wb[b]}}          & wb_pick.slot[SLOT_W-1:BANK_W])
                     | ({ROW_W{use_sweep_write[b]}} & pend_row[b])
                     | ({ROW_W{use_pop[b]}}         & head[b])
                     | ({ROW_W{use_sweep_read[b]}}  & sweep_row[b]);
        ram_wdata[b] = ({ENTRY_W{use_free[b]}}        & free_entry(c2_cpl.tag + 1'b1, head[b]))
                     | ({ENTRY_W{use_wb[b]}}          & wb_word)
                     | ({ENTRY_W{use_sweep_write[b]}} & free_entry(pend_tag[b] + 1'b1, head[b]));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gpac_sram_256x34 u_table (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (ram_wdata[b]),
      .rdata (ram_rdata[b])
    );
  end

  // ====================================================================
  // Lookup, tag check and delay
  // ====================================================================
  logic [ISSUE_W-1:0]  delay_raw;
  logic [DELAY_W-1:0]  delay_sat;
  logic                late;
  logic                sample_new;

  always_comb begin
    delay_raw  = c3_cpl.arrival - c3_entry.issue;
    delay_sat  = delay_raw[ISSUE_W-1] ? '1 : delay_raw[DELAY_W-1:0];
    late       = (cfg_timeout != '1) && exceeds(c3_cpl.arrival, c3_entry.issue, cfg_timeout);
    sample_new = c3_valid && c3_match && !late;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= launch;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  logic                    c1_time_clk;
  logic                    c1_id_clk;
  logic [ISSUE_W-1:0]      c1_time;
  logic [TAG_W+SLOT_W-1:0] c1_id;

  gpac_clock_gate u_c1_time_gate (
    .clk     (clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (c1_time_clk)
  );

  gpac_clock_gate u_c1_id_gate (
    .clk     (clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (c1_id_clk)
  );

  always_ff @(posedge c1_time_clk) begin
    c1_time <= cand_cpl.arrival;
  end

  always_ff @(posedge c1_id_clk) begin
    c1_id <= {cand_cpl.tag, cand_cpl.slot};
  end

  assign c1_cpl = {c1_time, c1_id};

  always_ff @(posedge clk) begin
    c2_cpl   <= c1_cpl;
    c3_cpl   <= c2_cpl;
    c3_match <= table_match[c2_cpl.slot[BANK_W-1:0]];
    c3_entry <= ram_rdata[c2_cpl.slot[BANK_W-1:0]];
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cpl_accepted  <= 1'b0;
      ev_cpl_stale     <= 1'b0;
      ev_cpl_late      <= 1'b0;
      ev_timeout_freed <= 1'b0;
    end else begin
      ev_cpl_accepted  <= sample_new;
      ev_cpl_stale     <= c3_valid && !c3_match;
      ev_cpl_late      <= c3_valid && c3_match && late;
      ev_timeout_freed <= sweep_write_go;
    end
  end

  // ====================================================================
  // Sample output
  // ====================================================================
  // A sample waits in the queue while the filter stalls, and samples
  // leave at most every other cycle.
  sample_t             sample_c3;
  logic                out_load;
  logic                queue_take;
  logic                queue_put;

  always_comb begin
    sample_c3.sender = c3_entry.sender;
    sample_c3.delay  = delay_sat;
    out_load   = !smp_stall && !out_valid && ((queue_count != 0) || sample_new);
    queue_take = !smp_stall && !out_valid && (queue_count != 0);
    queue_put  = sample_new && !(out_load && (queue_count == 0));
  end

  // The sample flops load on enables that leave out the timeout test,
  // which is the deepest logic of the cycle. A late completion can then
  // write the output flop or the next free entry, but marks neither
  // valid, and the filter reads the sample only with smp_valid.
  logic                    matched;
  logic                    out_enable;
  logic                    put_enable;
  logic [1:0]              queue_index;
  logic [SAMPLE_DEPTH-1:0] queue_put_at;
  logic [SAMPLE_DEPTH-1:0] queue_enable;

  always_comb begin
    matched     = c3_valid && c3_match;
    out_enable  = !smp_stall && !out_valid && ((queue_count != 0) || matched);
    put_enable  = matched && ((queue_count != 0) || smp_stall || out_valid);
    queue_index = queue_count - 2'(queue_take);
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      queue_put_at[i] = put_enable && (queue_index == 2'(i));
      queue_enable[i] = queue_put_at[i] || (queue_take && (i < SAMPLE_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      queue_count <= '0;
    end else begin
      out_valid   <= out_load;
      queue_count <= queue_count + 2'(queue_put) - 2'(queue_take);
    end
  end

  logic out_clk;

  gpac_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_sample <= (queue_count != 0) ? queue_sample[0] : sample_c3;
  end

  for (genvar i = 0; i < SAMPLE_DEPTH; i++) begin : g_queue
    logic    entry_clk;
    sample_t next;
    sample_t entry;

    if (i < SAMPLE_DEPTH - 1) begin : g_shift
      assign next = queue_put_at[i] ? sample_c3 : queue_sample[i+1];
    end else begin : g_last
      assign next = sample_c3;
    end

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= next;
    end

    assign queue_sample[i] = entry;
  end

  assign smp_valid  = out_valid && rst_n;
  assign smp_sender = out_sample.sender;
  assign smp_delay  = out_sample.delay;

  // ====================================================================
  // Free lists
  // ====================================================================
  logic [BANKS-1:0] push_cpl;
  logic [BANKS-1:0] push_sweep;
  logic [BANKS-1:0] pop_now;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_cpl[b]   = c2_valid && (c2_cpl.slot[BANK_W-1:0] == BANK_W'(b)) && table_match[b];
      push_sweep[b] = sweep_write_go && (sweep_write_bank == BANK_W'(b));
      pop_now[b]    = pop_go && (pop_bank == BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_issue_q <= '0;
      push_q      <= '0;
      pop_turn    <= '0;
      for (int b = 0; b < BANKS; b++) begin
        head[b]       <= ROW_W'(255);
        free_count[b] <= 9'd256;
      end
    end else begin
      pop_issue_q <= pop_now;
      push_q      <= push_cpl | push_sweep;
      if (pop_go) begin
        pop_turn <= pop_bank + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (push_cpl[b]) begin
          head[b] <= c2_cpl.slot[SLOT_W-1:BANK_W];
        end else if (push_sweep[b]) begin
          head[b] <= pend_row[b];
        end else if (pop_issue_q[b]) begin
          head[b] <= ram_rdata[b].issue[ROW_W-1:0];
        end
        // Counted one cycle late. A late pop count is safe because the
        // next pop of the bank waits a cycle anyway, and a late push
        // count only delays a pop.
        free_count[b] <= free_count[b] + 9'(push_q[b]) - 9'(pop_issue_q[b]);
      end
    end
  end

  // ====================================================================
  // Id caches and id stream
  // ====================================================================
  logic                id_take;
  logic                id_load;
  logic [BANK_W-1:0]   id_bank;

  always_comb begin
    logic [BANK_W-1:0] b;
    id_take = id_valid_q && id_ready;
    id_load = 1'b0;
    id_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      b = id_turn + BANK_W'(k);
      if (cache_count[b] != 0) begin
        id_load = !id_valid_q && !init_busy;
        id_bank = b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid_q <= 1'b0;
      id_turn    <= '0;
      for (int b = 0; b < BANKS; b++) begin
        cache_count[b] <= '0;
      end
    end else begin
      // One id every other cycle at most, the pacer's grant rate
      if (id_take) begin
        id_valid_q <= 1'b0;
      end else if (id_load) begin
        id_valid_q <= 1'b1;
        id_turn    <= id_bank + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        cache_count[b] <= cache_count[b] + 2'(pop_issue_q[b])
                          - 2'(id_load && (id_bank == BANK_W'(b)));
      end
    end
  end

  logic id_clk;

  gpac_clock_gate u_id_gate (
    .clk     (clk),
    .enable  (id_load),
    .scan_en (scan_en),
    .gclk    (id_clk)
  );

  always_ff @(posedge id_clk) begin
    id_value_q <= {cache_tag[id_bank][0], cache_row[id_bank][0], id_bank};
  end

  // A pop fills the first free entry after this cycle's take
  for (genvar b = 0; b < BANKS; b++) begin : g_cache
    logic             taken;
    logic             fill_first;
    logic             fill_second;
    logic             first_clk;
    logic             second_clk;
    logic [TAG_W-1:0] first_tag;
    logic [ROW_W-1:0] first_row;
    logic [TAG_W-1:0] second_tag;
    logic [ROW_W-1:0] second_row;

    assign taken       = id_load && (id_bank == BANK_W'(b));
    assign fill_first  = pop_issue_q[b] && !(cache_count[b][0] ^ taken);
    assign fill_second = pop_issue_q[b] && (cache_count[b][0] ^ taken);

    gpac_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (taken || fill_first),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    gpac_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (fill_second),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (fill_first) begin
        first_tag <= ram_rdata[b].tag;
        first_row <= head[b];
      end else begin
        first_tag <= second_tag;
        first_row <= second_row;
      end
    end

    always_ff @(posedge second_clk) begin
      second_tag <= ram_rdata[b].tag;
      second_row <= head[b];
    end

    assign cache_tag[b][0] = first_tag;
    assign cache_row[b][0] = first_row;
    assign cache_tag[b][1] = second_tag;
    assign cache_row[b][1] = second_row;
  end

  assign id_valid = id_valid_q && rst_n;
  assign id_value = id_value_q;

  // ====================================================================
  // Write-back buffer
  // ====================================================================
  writeback_t          wb_arrival;
  writeback_t          wb_next [WB_DEPTH];
  logic [WB_CNT_W-1:0] wb_count_next;

  always_comb begin
    wb_arrival.slot   = wb_id[SLOT_W-1:0];
    wb_arrival.tag    = wb_id[PULL_ID_W-1:SLOT_W];
    wb_arrival.sender = wb_sender;
    wb_arrival.issue  = time_now - ISSUE_OFFSET;
    wb_arrival.age    = '0;

    // Close the gap left by the written entry, then append
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_go && (WB_IDX_W'(i) >= wb_index) && (i < WB_DEPTH - 1)) begin
        wb_next[i] = wb_entry[i+1];
      end else begin
        wb_next[i] = wb_entry[i];
      end
      if (wb_next[i].age != '1) begin
        wb_next[i].age = wb_next[i].age + 1'b1;
      end
    end
    wb_count_next = wb_count - WB_CNT_W'(wb_go);
    if (wb_valid) begin
      wb_next[WB_IDX_W'(wb_count_next)] = wb_arrival;
      wb_count_next              = wb_count_next + 1'b1;
    end
  end

  // Write-backs come with the grants and cannot wait, so completions
  // give way before the buffer fills. From WB_FULL entries on, no
  // completion is launched. The one launched in the cycle before holds
  // its bank for the next two cycles, and each takes at most one
  // arrival; from then on a write-back leaves every cycle. The buffer
  // therefore holds at most WB_FULL + 2 entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_count  <= '0;
      wb_full_q <= 1'b0;
    end else begin
      wb_count  <= wb_count_next;
      wb_full_q <= wb_count_next >= WB_CNT_W'(WB_FULL);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      wb_entry[i] <= wb_next[i];
    end
  end

  // ====================================================================
  // Timeout sweep
  // ====================================================================
  // Each bank earns one read every SWEEP_PERIOD cycles and completions
  // are held off a bank two periods behind, so every row is examined at
  // least once every 256 x 12 + 48 = 3,120 cycles.
  logic                sweep_expired;
  logic                sweep_tick;
  logic                sw2_kill;

  always_comb begin
    sweep_tick    = sweep_timer == 4'(SWEEP_PERIOD - 1);
    // The age is compared unsaturated, so that a slot is still freed
    // with TIMEOUT at 0xFFFF once its age passes 65,535.
    sweep_expired = sw2_entry.valid && exceeds(time_now, sw2_entry.issue, cfg_timeout);
    sw2_kill      = c3_valid && c3_match && (c3_cpl.slot == {sw2_row, sw2_bank});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_timer <= '0;
      sw1_valid   <= 1'b0;
      sw2_valid   <= 1'b0;
      sweep_busy  <= '0;
      pend_valid  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        sweep_row[b]  <= '0;
        sweep_debt[b] <= '0;
      end
    end else begin
      if (!init_busy) begin
        sweep_timer <= sweep_tick ? '0 : sweep_timer + 1'b1;
      end
      sw1_valid <= sweep_read_go;
      sw2_valid <= sw1_valid;
      // Banks that a sweep read holds in the next cycle
      sweep_busy <= use_sweep_read | ({BANKS{sw1_valid}} & (BANKS'(1) << sw1_bank));
      for (int b = 0; b < BANKS; b++) begin
        logic earn;
        logic spend;
        earn  = !init_busy && sweep_tick && (sweep_debt[b] != 2'd3);
        spend = sweep_read_go && (sweep_read_bank == BANK_W'(b));
        sweep_debt[b] <= sweep_debt[b] + 2'(earn) - 2'(spend);
        if (spend) begin
          sweep_row[b] <= sweep_row[b] + 1'b1;
        end
        if (pend_kill[b] || push_sweep[b]) begin
          pend_valid[b] <= 1'b0;
        end else if (sw2_valid && sw2_bank == BANK_W'(b) && sweep_expired && !sw2_kill) begin
          pend_valid[b] <= 1'b1;
        end
      end
    end
  end

  // The read's bank and row load whenever a sweep read is wanted, even
  // when the write-back takes the bank. They are used only with sw1_valid,
  // and the wanted set leaves the write-back choice out of the enable.
  logic sw1_clk;

  gpac_clock_gate u_sw1_gate (
    .clk     (clk),
    .enable  (sweep_read_ok),
    .scan_en (scan_en),
    .gclk    (sw1_clk)
  );

  always_ff @(posedge sw1_clk) begin
    sw1_bank <= sweep_read_bank;
    sw1_row  <= sweep_row[sweep_read_bank];
  end

  always_ff @(posedge clk) begin
    sw2_bank  <= sw1_bank;
    sw2_row   <= sw1_row;
    sw2_entry <= ram_rdata[sw1_bank];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pend
    logic             pend_clk;
    logic [ROW_W-1:0] row_q;
    logic [TAG_W-1:0] tag_q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (sw2_valid && (sw2_bank == BANK_W'(b)) && !pend_valid[b]),
      .scan_en (scan_en),
      .gclk    (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      row_q <= sw2_row;
      tag_q <= sw2_entry.tag;
    end

    assign pend_row[b] = row_q;
    assign pend_tag[b] = tag_q;
  end

  // ====================================================================
  // Completion holds
  // ====================================================================
  // A completion is held off a bank whose write-back has waited long or
  // piled up, whose sweep is behind, or whose pops starve the id stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic       old;
        logic [WB_CNT_W-1:0] pile;
        logic       starve;
        old  = 1'b0;
        pile = '0;
        for (int i = 0; i < WB_DEPTH; i++) begin
          if ((WB_CNT_W'(i) < wb_count) && (wb_entry[i].slot[BANK_W-1:0] == BANK_W'(b))) begin
            pile = pile + 1'b1;
            if (wb_entry[i].age >= 5'(WB_HOLD_AGE)) begin
              old = 1'b1;
            end
          end
        end
        starve = !id_valid_q && (cache_count[0] == 0) && (cache_count[1] == 0)
                 && (cache_count[2] == 0) && (cache_count[3] == 0)
                 && !pop_issue_q[b] && (free_count[b] != 0);
        hold_q[b] <= old || (pile >= WB_CNT_W'(2)) || (sweep_debt[b] == 2'd3) || starve;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================
  logic [4:0] wb_oldest_age;
  assign wb_oldest_age = wb_entry[0].age;

  // Every write-back is written within WB_LIMIT cycles of its arrival
  assert property (@(posedge clk) disable iff (!rst_n)
                   (wb_count == 0) || (wb_oldest_age <= 5'(WB_LIMIT)))
    else $error("write-back waited past its bound");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(wb_valid && (wb_count == WB_CNT_W'(WB_DEPTH)) && !wb_go))
    else $error("write-back buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
                   wb_count <= WB_CNT_W'(WB_FULL + 2))
    else $error("write-back buffer past its bound");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(c1_valid && c2_valid))
    else $error("two completions in one bank slot");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(buffer_push && (buffer_count == 3'(INPUT_DEPTH)) && !buffer_pop))
    else $error("completion buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(|(pop_issue_q & (push_cpl | push_sweep))))
    else $error("free-list push right after a pop");

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || init_busy)
                     (3'(use_read[b]) + 3'(use_free[b]) + 3'(use_wb[b]) + 3'(use_sweep_write[b])
                      + 3'(use_pop[b]) + 3'(use_sweep_read[b])) <= 3'd1)
      else $error("two users of one table bank");
  end

  logic unused_ok;
  assign unused_ok = ^{cpl_data[47:CPL_TIME_LSB + ISSUE_W], c3_cpl.tag, c3_entry.valid,
                       c3_entry.tag, sw2_entry.sender, wb_pick.age};

endmodule

// ----------------------------------------------------------------------
// gpac_req_queue.sv    Request intake, sender FIFOs and descriptor store
// ----------------------------------------------------------------------

module gpac_req_queue
  import gpac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,

  // Requests (north pins)
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [47:0]         req_data,

  // Activations to the scheduler
  output logic                act_valid,
  input  logic                act_ready,
  output logic [SENDER_W-1:0] act_sender,
  output logic [DESC_W-1:0]   act_desc,
  output logic [63:0]         act_word,

  // Scheduler read port, word in the cycle after the request
  input  logic                rd_valid,
  input  logic [DESC_W-1:0]   rd_desc,
  output logic [63:0]         rd_word,

  // Link notices to the scheduler
  output logic                nt_valid,
  output logic [DESC_W-1:0]   nt_tail,
  output logic [DESC_W-1:0]   nt_desc,
  output logic [9:0]          nt_units,

  // Descriptor operations from the scheduler
  input  logic                op_valid,
  output logic                op_ready,
  input  logic                op_retire,
  input  logic [SENDER_W-1:0] op_sender,
  input  logic [DESC_W-1:0]   op_desc,

  // Offset write-backs from the scheduler
  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [DESC_W-1:0]   wb_desc,
  input  logic [OFFSET_W-1:0] wb_offset,
  output logic [3:0]          wbk_done,
  output logic [31:0]         wbk_row,

  // Status and events
  output logic                init_done_queue,
  output logic                ev_req_accepted,
  output logic                ev_req_zero
);

  // ====================================================================
  // Constants
  // ====================================================================
  // Descriptor word: next 10, next_valid 1, handle 22, units-1 10,
  // offset 10, next units-1 10, spare 1 (units of 64 bytes)
  localparam int W_NEXT      = 54;
  localparam int W_NV        = 53;
  localparam int W_HANDLE    = 31;
  localparam int W_UNITS     = 21;
  localparam int W_OFFSET    = 11;
  localparam int W_NUNITS    = 1;

  localparam int BUF_DEPTH   = 4;
  localparam int FIFO_DEPTH  = 8;
  localparam int CACHE_DEPTH = 4;
  localparam int CACHE_LOW   = 2;
  localparam int RETIRE_N    = 4;
  localparam int SLICE_W     = 32;
  localparam int SLICES      = SENDERS / SLICE_W;

  localparam logic [2:0] MOP_LINK    = 3'd1;
  localparam logic [2:0] MOP_OFFSET  = 3'd2;
  localparam logic [2:0] MOP_READ    = 3'd3;
  localparam logic [2:0] MOP_FREE    = 3'd4;
  localparam logic [2:0] MOP_POP     = 3'd5;

  localparam logic [2:0] ACC_NONE    = 3'd0;
  localparam logic [2:0] ACC_PRIO    = 3'd1;
  localparam logic [2:0] ACC_RMW     = 3'd2;
  localparam logic [2:0] ACC_READ    = 3'd3;
  localparam logic [2:0] ACC_POP     = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  row;
    logic [9:0]  arg_a;
    logic [9:0]  arg_b;
  } mop_t;

  typedef enum logic [1:0] {
    RQ_IDLE,
    RQ_SLICE,
    RQ_FINISH
  } rq_state_t;

  // ====================================================================
  // Initialization pass
  // ====================================================================
  logic [7:0] init_row;
  logic       init_active;

  // The pass registers run on the free clock, so that a reset of a single
  // edge (test mode) restarts the pass at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row        <= '0;
      init_done_queue <= 1'b0;
    end else if (!init_done_queue) begin
      init_row        <= init_row + 8'd1;
      init_done_queue <= (init_row == 8'hFF);
    end
  end

  // The other gates of this unit take the reset from a flop, one edge
  // late, because the reset is asserted at any time and must not reach a
  // gate's latch. Registers behind them hold their reset one edge longer,
  // so that a reset of a single edge (test mode) reaches them.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign init_active = !init_done_queue;

  // ====================================================================
  // Pin stage and input buffer
  // ====================================================================
  logic        ready_q;
  logic        in_valid;
  logic [47:0] in_data;
  logic        handshake;
  logic        in_zero;
  logic        in_push;

  logic [SENDER_W-1:0] buf_sender [BUF_DEPTH];
  logic [HANDLE_W-1:0] buf_handle [BUF_DEPTH];
  logic [9:0]          buf_units  [BUF_DEPTH];
  logic [1:0]          buf_rd;
  logic [1:0]          buf_wr;
  logic [2:0]          buf_count;
  logic [2:0]          buf_count_next;
  logic                buf_pop;

  // The pin's ready falls with the reset itself. Inside, the flop alone
  // opens the input gates, and the reset clears what it takes.
  assign req_ready = ready_q & rst_n;
  assign handshake = req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= handshake;
    end
  end

  // Pin data in two gated slices. The zero-length flag is taken at the
  // pins with the upper slice, so that the descriptor count and the
  // buffer start from a flop.
  logic        in_low_clk;
  logic        in_high_clk;
  logic [23:0] in_low;
  logic [23:0] in_high;

  gpac_clock_gate u_in_low_gate (
    .clk     (clk),
    .enable  (handshake),
    .scan_en (scan_en),
    .gclk    (in_low_clk)
  );

  gpac_clock_gate u_in_high_gate (
    .clk     (clk),
    .enable  (handshake),
    .scan_en (scan_en),
    .gclk    (in_high_clk)
  );

  always_ff @(posedge in_low_clk) begin
    in_low <= req_data[23:0];
  end

  always_ff @(posedge in_high_clk) begin
    in_high <= req_data[47:24];
    in_zero <= (req_data[REQ_LENGTH_LSB +: LENGTH_W] == '0);
  end

  assign in_data = {in_high, in_low};

  assign in_push         = in_valid & !in_zero;
  assign ev_req_accepted = in_push;
  assign ev_req_zero     = in_valid & in_zero;

  // Units are stored minus one: ceil(L/64) - 1 = (L - 1) >> 6 for L >= 1
  logic [9:0] in_units;
  assign in_units = 10'((in_data[REQ_LENGTH_LSB +: LENGTH_W] - LENGTH_W'(1)) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_rd    <= '0;
      buf_wr    <= '0;
      buf_count <= '0;
    end else begin
      if (in_push) begin
        buf_wr <= buf_wr + 2'd1;
      end
      if (buf_pop) begin
        buf_rd <= buf_rd + 2'd1;
      end
      buf_count <= buf_count_next;
    end
  end

  // Buffer entries, each written through two gates
  for (genvar e = 0; e < BUF_DEPTH; e++) begin : g_buf
    logic                load;
    logic                handle_clk;
    logic                sender_clk;
    logic [HANDLE_W-1:0] handle;
    logic [SENDER_W-1:0] sender;
    logic [9:0]          units;

    assign load = in_push & (buf_wr == 2'(e));

    gpac_clock_gate u_handle_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (handle_clk)
    );

    gpac_clock_gate u_sender_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (sender_clk)
    );

    always_ff @(posedge handle_clk) begin
      handle <= in_data[REQ_HANDLE_LSB +: HANDLE_W];
    end

    always_ff @(posedge sender_clk) begin
      sender <= in_data[REQ_SENDER_LSB +: SENDER_W];
      units  <= in_units;
    end

    assign buf_handle[e] = handle;
    assign buf_sender[e] = sender;
    assign buf_units[e]  = units;
  end

  always_comb begin
    case ({in_push, buf_pop})
      2'b10:   buf_count_next = buf_count + 3'd1;
      2'b01:   buf_count_next = buf_count - 3'd1;
      default: buf_count_next = buf_count;
    endcase
  end

  // Head sender, kept in its own register as buf_sender[buf_rd] after
  // this cycle's write, so that the compares and the backlog read that
  // use it start at a flop
  logic [SENDER_W-1:0] head_sender;
  logic [SENDER_W-1:0] head_stay;
  logic [SENDER_W-1:0] head_move;

  assign head_stay = (in_push & (buf_wr == buf_rd)) ? in_data[REQ_SENDER_LSB +: SENDER_W]
                                                    : buf_sender[buf_rd];
  assign head_move = (in_push & (buf_wr == buf_rd + 2'd1)) ? in_data[REQ_SENDER_LSB +: SENDER_W]
                                                           : buf_sender[buf_rd + 2'd1];

  always_ff @(posedge clk) begin
    head_sender <= buf_pop ? head_move : head_stay;
  end

  // ====================================================================
  // Descriptor accounting and registered ready
  // ====================================================================
  // Every handshake reserves a descriptor, a zero-length request gives it
  // back one cycle later. req_ready is computed from the next counts, so
  // it never admits a request that could find no descriptor.
  //
  // The count runs one cycle late on both sides: frees reach avail through
  // free_count, and a request is taken off when it is pushed rather than
  // at the handshake, so the free count is avail + free_count - in_valid.
  // ready_q only needs to know whether the next count is zero, which is
  // decided from flags of avail_next, so neither the bank arbitration nor
  // req_valid feeds an adder.
  logic [10:0] avail;
  logic [10:0] avail_next;
  logic [2:0]  free_count;
  logic [2:0]  free_events;
  logic        free_any;
  logic        free_one;
  logic        next_zero;
  logic        next_one;
  logic        avail_out;
  logic [2:0]  buf_fill;
  logic        buf_room;
  logic        rq_issue;

  assign avail_next = avail + 11'(free_count) - 11'(in_push);
  assign next_zero  = (avail_next == 11'd0);
  assign next_one   = (avail_next == 11'd1);
  assign avail_out  = (next_zero & (handshake ? free_one : !free_any))
                    | (next_one & handshake & !free_any);

  // Buffer room for each outcome of the handshake and the issue
  assign buf_fill = buf_count + 3'(in_push);

  always_comb begin
    case ({rq_issue, handshake})
      2'b00:   buf_room = (buf_fill < 3'(BUF_DEPTH));
      2'b01:   buf_room = (buf_fill < 3'(BUF_DEPTH - 1));
      2'b10:   buf_room = (buf_fill <= 3'(BUF_DEPTH));
      default: buf_room = (buf_fill <= 3'(BUF_DEPTH - 1));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail      <= 11'd1024;
      free_count <= '0;
      ready_q    <= 1'b0;
    end else begin
      avail      <= avail_next;
      free_count <= free_events;
      ready_q    <= init_done & init_done_queue & !avail_out & buf_room;
    end
  end

  // ====================================================================
  // Shared state declared ahead of use
  // ====================================================================
  logic [3:0]  fifo_count [4];
  mop_t        fifo_head  [4];

  // ====================================================================
  // Free descriptor caches and per-bank free lists
  // ====================================================================
  // Each bank hands out descriptors that were never used from a counter,
  // then from a small cache of freed ones. A freed descriptor spills into
  // a list threaded through the free words of its bank when the cache is
  // full. The allocator takes the least loaded bank that has one.
  logic [DESC_W-1:0] cache_id    [4][CACHE_DEPTH];
  logic [1:0]        cache_rd    [4];
  logic [1:0]        cache_wr    [4];
  logic [2:0]        cache_count [4];
  logic              cache_push  [4];
  logic              cache_pop   [4];
  logic              cache_fill  [4];
  logic [7:0]        cache_fill_row [4];
  logic              pop_result  [4];
  logic              cache_room  [4];
  logic [8:0]        fresh       [4];
  logic              fresh_take  [4];
  logic              fresh_out   [4];

  logic [7:0]        list_head  [4];
  logic              list_valid [4];
  logic              pop_queued [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        cache_rd[b]    <= '0;
        cache_wr[b]    <= '0;
        cache_count[b] <= '0;
      end else begin
        if (cache_push[b]) begin
          cache_wr[b] <= cache_wr[b] + 2'd1;
        end
        if (cache_pop[b]) begin
          cache_rd[b] <= cache_rd[b] + 2'd1;
        end
        case ({cache_push[b], cache_pop[b]})
          2'b10:   cache_count[b] <= cache_count[b] + 3'd1;
          2'b01:   cache_count[b] <= cache_count[b] - 3'd1;
          default: cache_count[b] <= cache_count[b];
        endcase
      end
    end
  end

  // The slot at cache_wr is free below a full cache. Its gate opens for a
  // list pop result and for a free or a retire read at the queue head
  // slot with room, whether or not it runs, because a write into the free
  // slot is harmless. A retire read carries the row of the free behind it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cache_room[b]     = (cache_count[b] + 3'(pop_queued[b])) < 3'(CACHE_DEPTH);
      cache_fill[b]     = pop_result[b]
                        | (((fifo_head[b].kind == MOP_FREE)
                            | ((fifo_head[b].kind == MOP_READ) & !fifo_head[b].arg_a[2]))
                           & cache_room[b]);
      cache_fill_row[b] = pop_result[b] ? list_head[b] : fifo_head[b].row;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_cache
    for (genvar k = 0; k < CACHE_DEPTH; k++) begin : g_slot
      logic       load;
      logic       slot_clk;
      logic [7:0] row;

      assign load = cache_fill[b] & (cache_wr[b] == 2'(k));

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row <= cache_fill_row[b];
      end

      assign cache_id[b][k] = {row, 2'(b)};
    end
  end

  // ====================================================================
  // Backlog bits
  // ====================================================================
  logic [SENDERS-1:0]  backlog;
  logic                backlog_clear;

  logic                clear_q;
  logic [SENDER_W-1:0] clear_sender_q;
  logic                clear_pending_head;
  logic [SENDER_W-1:0] ret_sender;
  logic [SENDER_W-1:0] rq_sender;
  logic                issue_window;
  logic                issue_state;
  logic                late_window;
  logic                late_set;
  logic                late_set_q;
  logic                late_pending_head;

  // The clear, decided from a macro read, takes effect one cycle later.
  // A set of the same sender in the deciding cycle cancels it, as it
  // would have won then, and the read of the bit sees the waiting clear.
  //
  // The late set, also decided from a macro read, is written one cycle
  // later from late_set_q, while rq_sender still holds its sender. A
  // request of that sender issuing in between reads the bit through
  // late_pending_head. No clear of the sender can land in between,
  // because the late set cancels the clear decided in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q    <= 1'b0;
      late_set_q <= 1'b0;
    end else begin
      clear_q    <= backlog_clear;
      late_set_q <= late_set;
    end
    clear_sender_q <= ret_sender;
  end

  assign late_pending_head = late_set_q & (rq_sender == head_sender);

  // A slice's gate opens in reset and whenever a set or the waiting clear
  // can address it. rq_issue only happens with a buffered request in the
  // idle or finish state, and meets the decoded sender last.
  for (genvar s = 0; s < SLICES; s++) begin : g_backlog
    logic               open;
    logic               clear_here;
    logic               issue_here;
    logic               late_here;
    logic               slice_clk;
    logic [SLICE_W-1:0] bits;

    assign clear_here = clear_q & (clear_sender_q[9:5] == 5'(s));
    assign issue_here = rq_issue & (head_sender[9:5] == 5'(s));
    assign late_here  = late_set_q & (rq_sender[9:5] == 5'(s));
    assign open       = reset_q | clear_here | late_here
                      | (issue_state & (head_sender[9:5] == 5'(s)));

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (open),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      for (int i = 0; i < SLICE_W; i++) begin
        if (!rst_n || reset_q) begin
          bits[i] <= 1'b0;
        end else begin
          if (clear_here & (clear_sender_q[4:0] == 5'(i))) begin
            bits[i] <= 1'b0;
          end
          if ((issue_here & (head_sender[4:0] == 5'(i))) | (late_here & (rq_sender[4:0] == 5'(i)))) begin
            bits[i] <= 1'b1;
          end
        end
      end
    end

    assign backlog[SLICE_W*s +: SLICE_W] = bits;
  end

  // ====================================================================
  // Queue slice
  // ====================================================================
  logic         qs_ce;
  logic         qs_we;
  logic [7:0]   qs_addr;
  logic [127:0] qs_wdata;
  logic [127:0] qs_rdata;

  gpac_sram_256x128 u_queue_slice (
    .clk   (clk),
    .ce    (qs_ce),
    .we    (qs_we),
    .addr  (qs_addr),
    .wdata (qs_wdata),
    .rdata (qs_rdata)
  );

  // ====================================================================
  // Request engine
  // ====================================================================
  rq_state_t           rq_state;
  logic [HANDLE_W-1:0] rq_handle;
  logic [9:0]          rq_units;
  logic [DESC_W-1:0]   rq_desc;
  logic                rq_link;
  logic                rq_handoff;
  logic [DESC_W-1:0]   slice_tail;
  logic                late_hit;
  logic [1:0]          late_idx;
  logic                late_cleared;
  logic [DESC_W-1:0]   rq_tail;
  logic                rq_written;
  logic                rq_done;
  logic                rq_alloc_ok;
  logic [DESC_W-1:0]   rq_alloc_id;
  logic [63:0]         rq_word;

  assign clear_pending_head = clear_q & (clear_sender_q == head_sender);

  // Held request, waiting for its write, link or activation
  logic                finish_valid;
  logic                finish_written;
  logic                finish_load;
  logic [SENDER_W-1:0] finish_sender;
  logic [DESC_W-1:0]   finish_desc;
  logic [HANDLE_W-1:0] finish_handle;
  logic [9:0]          finish_units;
  logic                finish_link;
  logic                finish_handoff;
  logic [DESC_W-1:0]   finish_tail;
  logic [63:0]         finish_word;

  // Oldest request still to finish: the held one, else the engine's own
  logic                oldest_valid;
  logic                oldest_ready;
  logic                oldest_link;
  logic                oldest_handoff;
  logic                oldest_done;
  logic [SENDER_W-1:0] oldest_sender;
  logic [DESC_W-1:0]   oldest_desc;
  logic [9:0]          oldest_units;
  logic [DESC_W-1:0]   oldest_tail;
  logic [63:0]         oldest_word;

  logic                nd_from_finish;
  logic                nd_from_request;
  logic                nd_req;
  logic [DESC_W-1:0]   nd_desc;
  logic                nd_grant;
  logic [63:0]         nd_word;
  logic                write_wait [4];
  logic                link_req;
  logic                link_grant;
  logic                fresh_act_req;
  logic                fresh_act_grant;

  // Allocation: least loaded bank with a descriptor at hand. A tie goes
  // to the first such bank from the one named by two bits of a
  // pseudo-random sequence, so that requests taken while the bank queues
  // are idle spread over the banks instead of filling bank 0. The start
  // bank must not come from the sender number, because senders listed in
  // turn with their weights would then put every busy sender into one
  // bank. The pairwise compares run in parallel, the tie order from flops.
  logic              alloc_has   [4];
  logic              alloc_pick  [4];
  logic [DESC_W-1:0] alloc_id    [4];
  logic              alloc_ahead [4][4];
  logic [6:0]        tie_seq;

  // Tie sequence, x^7 + x^6 + 1, one step per issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_seq <= 7'h01;
    end else if (rq_issue) begin
      tie_seq <= {tie_seq[5:0], tie_seq[6] ^ tie_seq[5]};
    end
  end

  // The fresh counter takes its increment one cycle after the issue, from
  // fresh_take. The next issue is two cycles away at the earliest, and the
  // list pop in between reads the counter through fresh_out.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fresh_out[b] = (fresh[b] == 9'd256) | ((fresh[b] == 9'd255) & fresh_take[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      alloc_has[b] = (cache_count[b] != '0) | (fresh[b] != 9'd256);
      alloc_id[b]  = (cache_count[b] != '0) ? cache_id[b][cache_rd[b]] : {fresh[b][7:0], 2'(b)};
    end
    rq_alloc_ok = 1'b0;
    rq_alloc_id = '0;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        alloc_ahead[j][b] = (2'(j) - tie_seq[1:0]) < (2'(b) - tie_seq[1:0]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      alloc_pick[b] = alloc_has[b];
      for (int j = 0; j < 4; j++) begin
        if (j != b) begin
          alloc_pick[b] = alloc_pick[b] & !(alloc_has[j] & ((fifo_count[j] < fifo_count[b])
                                                            | ((fifo_count[j] == fifo_count[b]) & alloc_ahead[j][b])));
        end
      end
      rq_alloc_ok = rq_alloc_ok | alloc_has[b];
      rq_alloc_id = rq_alloc_id | (alloc_pick[b] ? alloc_id[b] : '0);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cache_pop[b] = rq_issue & alloc_pick[b] & (cache_count[b] != '0);
    end
  end

  // A request leaves the engine in its finish state once the held
  // register is free or frees up, so the next issue never waits for a
  // link, an activation or a descriptor write. The held request finishes
  // first, so links and activations keep request order.
  assign oldest_done = oldest_ready & (oldest_handoff | link_grant | fresh_act_grant);
  assign rq_done     = (rq_state == RQ_FINISH) & (!finish_valid | oldest_done);
  assign finish_load = rq_done & (finish_valid | !oldest_done);

  assign issue_state  = init_done_queue & (buf_count != '0) & ((rq_state == RQ_IDLE) | (rq_state == RQ_FINISH));
  assign issue_window = init_done_queue & (buf_count != '0) & ((rq_state == RQ_IDLE) | rq_done);
  assign rq_issue     = issue_window & rq_alloc_ok;
  assign buf_pop      = rq_issue;

  // A request that finds its retire already cleared the bit sets it again
  assign late_window = (rq_state == RQ_SLICE) & rq_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_state <= RQ_IDLE;
      for (int b = 0; b < 4; b++) begin
        fresh[b]      <= '0;
        fresh_take[b] <= 1'b0;
      end
    end else begin
      case (rq_state)
        RQ_IDLE: begin
          if (rq_issue) begin
            rq_state <= RQ_SLICE;
          end
        end
        RQ_SLICE: begin
          rq_state <= RQ_FINISH;
        end
        default: begin
          if (rq_done) begin
            rq_state <= rq_issue ? RQ_SLICE : RQ_IDLE;
          end
        end
      endcase
      for (int b = 0; b < 4; b++) begin
        fresh_take[b] <= rq_issue & alloc_pick[b] & (cache_count[b] == '0);
        if (fresh_take[b]) begin
          fresh[b] <= fresh[b] + 9'd1;
        end
      end
    end
    if (rq_issue) begin
      rq_link <= (backlog[head_sender] | late_pending_head) & !clear_pending_head;
    end
    if (rq_state == RQ_SLICE) begin
      rq_written <= nd_grant & nd_from_request;
    end else begin
      rq_written <= rq_written | (nd_grant & nd_from_request);
    end
    if (rq_state == RQ_SLICE) begin
      if (rq_link & late_hit) begin
        rq_link <= 1'b0;
      end
    end
  end

  // The request's fields load through a gate that opens in every cycle
  // that can issue. Outside a request they are not read, so a load that
  // is not followed by an issue is harmless.
  logic request_clk [2];

  for (genvar s = 0; s < 2; s++) begin : g_request_gate
    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (issue_window),
      .scan_en (scan_en),
      .gclk    (request_clk[s])
    );
  end

  always_ff @(posedge request_clk[0]) begin
    rq_handle <= buf_handle[buf_rd];
    rq_units  <= buf_units[buf_rd];
  end

  always_ff @(posedge request_clk[1]) begin
    rq_sender <= head_sender;
    rq_desc   <= rq_alloc_id;
  end

  // Tail and hand-off, taken in the slice cycle
  logic tail_open;
  logic tail_clk;

  assign tail_open = (rq_state == RQ_SLICE);

  gpac_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_open),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    rq_tail    <= slice_tail;
    rq_handoff <= rq_link & late_hit & !late_cleared;
  end

  // Queue slice: read in the issue cycle, write the new tail next cycle.
  // Requests are at least two cycles apart, so row mates never overlap.
  always_comb begin
    qs_ce    = 1'b0;
    qs_we    = 1'b0;
    qs_addr  = head_sender[9:2];
    qs_wdata = qs_rdata;
    if (init_active) begin
      qs_ce    = 1'b1;
      qs_we    = 1'b1;
      qs_addr  = init_row;
      qs_wdata = '0;
    end else if (rq_state == RQ_SLICE) begin
      qs_ce   = 1'b1;
      qs_we   = 1'b1;
      qs_addr = rq_sender[9:2];
      // Constant lane selects, because Verilator misreads the negative-base
      // select that Yosys writes for a variable part-select on the left
      for (int lane = 0; lane < 4; lane++) begin
        if (rq_sender[1:0] == 2'(lane)) begin
          qs_wdata[32*lane +: 32] = {rq_desc, 22'd0};
        end
      end
    end else if (rq_issue) begin
      qs_ce = 1'b1;
    end
  end

  always_comb begin
    rq_word                     = '0;
    rq_word[W_HANDLE +: 22]     = rq_handle;
    rq_word[W_UNITS +: 10]      = rq_units;
    finish_word                 = '0;
    finish_word[W_HANDLE +: 22] = finish_handle;
    finish_word[W_UNITS +: 10]  = finish_units;
  end

  assign slice_tail = qs_rdata[32*rq_sender[1:0] + 22 +: DESC_W];

  // ====================================================================
  // Held request
  // ====================================================================
  // The engine's request moves here when it cannot finish in its finish
  // state. Its gate opens whenever the register is free or frees up and
  // the engine has a request to hand on, also when that request finishes
  // at once, since only finish_valid makes the contents count.
  logic finish_open;
  logic finish_clk [3];

  assign finish_open = rq_done;

  for (genvar s = 0; s < 3; s++) begin : g_finish_gate
    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (finish_open),
      .scan_en (scan_en),
      .gclk    (finish_clk[s])
    );
  end

  always_ff @(posedge finish_clk[0]) begin
    finish_handle <= rq_handle;
    finish_units  <= rq_units;
  end

  always_ff @(posedge finish_clk[1]) begin
    finish_sender <= rq_sender;
    finish_desc   <= rq_desc;
  end

  always_ff @(posedge finish_clk[2]) begin
    finish_tail    <= rq_tail;
    finish_link    <= rq_link;
    finish_handoff <= rq_handoff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finish_load | (finish_valid & !oldest_done);
    end
    if (finish_load) begin
      finish_written <= rq_written | (nd_grant & nd_from_request);
    end else begin
      finish_written <= finish_written | (nd_grant & nd_from_finish);
    end
  end

  always_comb begin
    oldest_valid   = finish_valid | (rq_state == RQ_FINISH);
    oldest_ready   = oldest_valid & (finish_valid ? finish_written : rq_written);
    oldest_link    = finish_valid ? finish_link    : rq_link;
    oldest_handoff = finish_valid ? finish_handoff : rq_handoff;
    oldest_sender  = finish_valid ? finish_sender  : rq_sender;
    oldest_desc    = finish_valid ? finish_desc    : rq_desc;
    oldest_units   = finish_valid ? finish_units   : rq_units;
    oldest_tail    = finish_valid ? finish_tail    : rq_tail;
    oldest_word    = finish_valid ? finish_word    : rq_word;
  end

  assign link_req      = oldest_ready & oldest_link;
  assign fresh_act_req = oldest_ready & !oldest_link & !oldest_handoff;

  // Descriptor writes: the held request's first, else the engine's from
  // its slice cycle on. A bank with a write still to do runs no queue
  // operation, so no link, retire read or write-back reads a new
  // descriptor before it is written.
  assign nd_from_finish  = finish_valid & !finish_written;
  assign nd_from_request = !nd_from_finish
                         & ((rq_state == RQ_SLICE) | ((rq_state == RQ_FINISH) & !rq_written));
  assign nd_req          = nd_from_finish | nd_from_request;
  assign nd_desc         = nd_from_finish ? finish_desc : rq_desc;
  assign nd_word         = nd_from_finish ? finish_word : rq_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_wait[b] = (nd_from_finish & (finish_desc[1:0] == 2'(b)))
                    | (((rq_state == RQ_SLICE) | ((rq_state == RQ_FINISH) & !rq_written))
                       & (rq_desc[1:0] == 2'(b)));
    end
  end

  // ====================================================================
  // Link notices
  // ====================================================================
  // A request linked behind a backlogged sender's tail is announced to the
  // scheduler, which may still hold the tail's word without a successor.
  logic notice_clk;

  gpac_clock_gate u_notice_gate (
    .clk     (clk),
    .enable  (link_grant),
    .scan_en (scan_en),
    .gclk    (notice_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_valid <= 1'b0;
    end else begin
      nt_valid <= link_grant;
    end
  end

  always_ff @(posedge notice_clk) begin
    nt_tail  <= oldest_tail;
    nt_desc  <= oldest_desc;
    nt_units <= oldest_units;
  end

  // ====================================================================
  // Retire table
  // ====================================================================
  // A retire reads the last known descriptor again. If a request linked
  // to it in the meantime the sender stays backlogged and is activated
  // with the successor, otherwise its backlog bit is cleared. A request
  // whose tail is the descriptor under retire does not link: it hands its
  // descriptor to the retire, which activates the sender with it, or, if
  // the retire has already cleared the bit, it becomes an activation.
  logic                rt_valid     [RETIRE_N];
  logic [SENDER_W-1:0] rt_sender    [RETIRE_N];
  logic [DESC_W-1:0]   rt_desc      [RETIRE_N];
  logic [DESC_W-1:0]   rt_next      [RETIRE_N];
  logic [63:0]         rt_word      [RETIRE_N];
  logic                rt_wait_d    [RETIRE_N];
  logic                rt_need_read [RETIRE_N];
  logic                rt_wait_n    [RETIRE_N];
  logic                rt_act       [RETIRE_N];
  logic                rt_late      [RETIRE_N];
  logic                rt_cleared   [RETIRE_N];
  logic                rt_free_slot;
  logic [1:0]          rt_free_idx;
  logic                rt_alloc;

  // Per-entry compares, from flops
  logic                same_rq      [RETIRE_N];
  logic                same_head    [RETIRE_N];
  logic                late_match   [RETIRE_N];
  logic                late_first   [RETIRE_N];
  logic                handoff_hit  [RETIRE_N];

  logic                fu_req;
  logic [1:0]          fu_idx;
  logic [DESC_W-1:0]   fu_desc;
  logic                fu_grant;
  logic                ra_req;
  logic [1:0]          ra_idx;
  logic                ra_grant;

  always_comb begin
    rt_free_slot = 1'b0;
    rt_free_idx  = '0;
    for (int i = RETIRE_N - 1; i >= 0; i--) begin
      if (!rt_valid[i]) begin
        rt_free_slot = 1'b1;
        rt_free_idx  = 2'(i);
      end
    end
  end

  // Tail read against the retires of the same sender, lowest entry first
  always_comb begin
    late_hit     = 1'b0;
    late_idx     = '0;
    late_cleared = 1'b0;
    for (int i = 0; i < RETIRE_N; i++) begin
      same_rq[i]    = (rt_sender[i] == rq_sender);
      same_head[i]  = (rt_sender[i] == head_sender);
      late_match[i] = rt_valid[i] & (rt_wait_d[i] | rt_cleared[i]) & same_rq[i]
                    & (rt_desc[i] == slice_tail);
      late_first[i] = late_match[i] & !late_hit;
      late_hit      = late_hit | late_match[i];
      late_idx      = late_idx | (late_first[i] ? 2'(i) : 2'd0);
      late_cleared  = late_cleared | (late_first[i] & rt_cleared[i] & !rt_wait_d[i]);
    end
  end

  // Hand-off in the cycle the request reads its tail
  logic handoff_now;

  always_comb begin
    handoff_now = 1'b0;
    for (int i = 0; i < RETIRE_N; i++) begin
      handoff_hit[i] = late_window & late_first[i] & rt_wait_d[i];
      handoff_now    = handoff_now | handoff_hit[i];
    end
  end

  assign late_set = late_window & late_hit & late_cleared;

  // Follow-up enqueues: the read of the successor, for the lowest waiting
  // entry. fu_any marks every bank that some entry waits for, the lowest
  // or not, and opens the queue slot gates.
  logic              fu_wait  [RETIRE_N];
  logic              fu_first [RETIRE_N];
  logic              fu_to    [4];
  logic              fu_any   [4];

  always_comb begin
    fu_req  = 1'b0;
    fu_idx  = '0;
    fu_desc = '0;
    for (int i = 0; i < RETIRE_N; i++) begin
      fu_wait[i]  = rt_valid[i] & rt_need_read[i];
      fu_first[i] = fu_wait[i] & !fu_req;
      fu_req      = fu_req | fu_wait[i];
      fu_idx      = fu_idx | (fu_first[i] ? 2'(i) : 2'd0);
      fu_desc     = fu_desc | (fu_first[i] ? rt_next[i] : '0);
    end
    for (int b = 0; b < 4; b++) begin
      fu_to[b]  = 1'b0;
      fu_any[b] = 1'b0;
      for (int i = 0; i < RETIRE_N; i++) begin
        fu_to[b]  = fu_to[b] | (fu_first[i] & (rt_next[i][1:0] == 2'(b)));
        fu_any[b] = fu_any[b] | (fu_wait[i] & (rt_next[i][1:0] == 2'(b)));
      end
    end
  end

  always_comb begin
    ra_req = 1'b0;
    ra_idx = '0;
    for (int i = RETIRE_N - 1; i >= 0; i--) begin
      if (rt_valid[i] & rt_act[i]) begin
        ra_req = 1'b1;
        ra_idx = 2'(i);
      end
    end
  end

  // ====================================================================
  // Scheduler operations
  // ====================================================================
  logic       op_grant;
  logic       op_accept;
  logic [1:0] op_bank;

  assign op_bank = op_desc[1:0];

  // A retire also needs a free table entry. Its read must not overtake a
  // link to the retired descriptor that is decided but not yet queued, so
  // it waits while such a link is held, and in the slice cycle of a
  // request of its sender, whose tail is not known from a flop yet. Any
  // other request of the sender in flight meets the retire through the
  // tail compare or links behind a later descriptor.
  logic retire_hold;

  assign retire_hold = ((rq_state == RQ_SLICE) & (rq_sender == op_sender))
                     | ((rq_state == RQ_FINISH) & rq_link & (rq_tail == op_desc))
                     | (finish_valid & finish_link & (finish_tail == op_desc));
  assign op_accept   = !op_retire | (rt_free_slot & !retire_hold);
  assign op_ready  = op_grant & op_accept;
  assign rt_alloc  = op_valid & op_ready & op_retire;

  // ====================================================================
  // Descriptor banks
  // ====================================================================
  logic         bk_ce    [4];
  logic         bk_we    [4];
  logic [7:0]   bk_addr  [4];
  logic [63:0]  bk_wdata [4];
  logic [63:0]  bk_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    gpac_sram_256x64 u_desc (
      .clk   (clk),
      .ce    (bk_ce[b]),
      .we    (bk_we[b]),
      .addr  (bk_addr[b]),
      .wdata (bk_wdata[b]),
      .rdata (bk_rdata[b])
    );
  end

  // Micro-operation queues, one per bank, executed in order
  mop_t        fifo       [4][FIFO_DEPTH];
  logic [2:0]  fifo_rd    [4];
  logic [2:0]  fifo_wr    [4];
  logic        fifo_deq   [4];
  logic        fifo_enq   [4];
  logic        fifo_write [4];
  mop_t        fifo_in    [4];

  // Read-modify-write in progress
  logic        rmw_busy   [4];
  logic        rmw_held   [4];
  mop_t        rmw_op     [4];
  logic [7:0]  rmw_row    [4];
  logic [63:0] rmw_word   [4];
  logic [63:0] rmw_merged [4];

  // Access of the previous cycle, to route read data
  logic [2:0]  acc_kind   [4];
  logic [2:0]  acc_tag    [4];
  logic [2:0]  acc_kind_d [4];

  logic        steal      [4];
  logic        rmw_write  [4];
  logic        head_exec  [4];
  logic        free_exec  [4];
  logic        free_cache [4];
  logic        free_pair  [4];
  logic        pop_exec   [4];
  logic        chk_exec   [4];
  logic        pop_cand   [4];
  logic        chk_cand   [4];
  logic [1:0]  rd_bank_q;

  // Enqueue requests per bank
  logic        link_to    [4];
  logic        wb_to      [4];
  logic        op_to      [4];
  logic        enq_link   [4];
  logic        enq_fu     [4];
  logic        enq_wb     [4];
  logic        enq_op     [4];
  logic        enq_pop    [4];
  logic        op_lead    [4];
  logic        op_room    [4];
  logic        op_second  [4];
  logic        op_behind  [4];
  logic        enq_second [4];
  logic        enq_behind [4];
  logic        pop_want   [4];
  logic        pop_pick   [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_head[b] = fifo[b][fifo_rd[b]];
      steal[b]     = rd_valid & (rd_desc[1:0] == 2'(b)) & init_done_queue;
    end
  end

  // Merge of a read-modify-write, from the word read last cycle or held
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rmw_merged[b] = rmw_held[b] ? rmw_word[b] : bk_rdata[b];
      if (!rmw_held[b]) begin
        if (rmw_op[b].kind == MOP_LINK) begin
          rmw_merged[b][W_NEXT +: 10]   = rmw_op[b].arg_a;
          rmw_merged[b][W_NV]           = 1'b1;
          rmw_merged[b][W_NUNITS +: 10] = rmw_op[b].arg_b;
        end else begin
          rmw_merged[b][W_OFFSET +: 10] = rmw_op[b].arg_a;
        end
      end
    end
  end

  // A bank reaches its queue head when nothing above it wants the bank.
  // The scheduler's steal comes last, since it settles late in the cycle.
  logic head_free [4];
  logic head_ok   [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_free[b] = !init_active & !rmw_busy[b]
                   & !write_wait[b]
                   & (fifo_count[b] != '0) & (acc_kind[b] != ACC_POP);
      head_ok[b]   = head_free[b] & !steal[b];
    end
  end

  // Free-list pops and retire reads: one of each a cycle, so that one
  // port updates the list heads and one clears a backlog bit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop_cand[b] = head_ok[b] & (fifo_head[b].kind == MOP_POP);
      chk_cand[b] = head_ok[b] & (fifo_head[b].kind == MOP_READ) & !fifo_head[b].arg_a[2];
    end
    for (int b = 0; b < 4; b++) begin
      pop_exec[b] = pop_cand[b];
      chk_exec[b] = chk_cand[b];
      for (int j = 0; j < b; j++) begin
        pop_exec[b] = pop_exec[b] & !pop_cand[j];
        chk_exec[b] = chk_exec[b] & !chk_cand[j];
      end
    end
  end

  // Head execution, written out so that the steal and the priority of
  // pops and retire reads are the last terms. A retire read whose free
  // goes to the cache takes that free along, as the free needs no access
  // of the bank.
  logic run_head  [4];
  logic rmw_start [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      run_head[b]   = head_free[b]
                    & ((fifo_head[b].kind == MOP_LINK) | (fifo_head[b].kind == MOP_OFFSET)
                       | (fifo_head[b].kind == MOP_FREE)
                       | ((fifo_head[b].kind == MOP_READ) & fifo_head[b].arg_a[2]));
      rmw_start[b]  = head_ok[b] & ((fifo_head[b].kind == MOP_LINK) | (fifo_head[b].kind == MOP_OFFSET));
      head_exec[b]  = (run_head[b] & !steal[b]) | chk_exec[b] | pop_exec[b];
      free_exec[b]  = head_ok[b] & (fifo_head[b].kind == MOP_FREE);
      free_cache[b] = free_exec[b] & cache_room[b];
      free_pair[b]  = chk_exec[b] & cache_room[b];
      pop_result[b] = (acc_kind[b] == ACC_POP);
      cache_push[b] = pop_result[b] | free_cache[b] | free_pair[b];
      fifo_deq[b]   = head_exec[b];
    end
  end

  // Bank access selection. A pop at the head presents the list head as
  // address whether or not it runs this cycle, since the address of an
  // idle bank is not used, and so the address waits only for the steal.
  always_comb begin
    nd_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bk_ce[b]      = 1'b0;
      bk_we[b]      = 1'b0;
      bk_addr[b]    = (fifo_head[b].kind == MOP_POP) ? list_head[b] : fifo_head[b].row;
      bk_wdata[b]   = '0;
      rmw_write[b]  = 1'b0;
      acc_kind_d[b] = ACC_NONE;
      if (init_active) begin
        bk_ce[b]   = 1'b1;
        bk_we[b]   = 1'b1;
        bk_addr[b] = init_row;
      end else if (steal[b]) begin
        bk_ce[b]      = 1'b1;
        bk_addr[b]    = rd_desc[9:2];
        acc_kind_d[b] = ACC_PRIO;
      end else if (rmw_busy[b]) begin
        bk_ce[b]     = 1'b1;
        bk_we[b]     = 1'b1;
        bk_addr[b]   = rmw_op[b].row;
        bk_wdata[b]  = rmw_merged[b];
        rmw_write[b] = 1'b1;
      end else if (nd_req & (nd_desc[1:0] == 2'(b))) begin
        bk_ce[b]    = 1'b1;
        bk_we[b]    = 1'b1;
        bk_addr[b]  = nd_desc[9:2];
        bk_wdata[b] = nd_word;
        nd_grant    = 1'b1;
      end else if (head_ok[b]) begin
        case (fifo_head[b].kind)
          MOP_LINK, MOP_OFFSET: begin
            bk_ce[b]      = 1'b1;
            acc_kind_d[b] = ACC_RMW;
          end
          MOP_READ: begin
            if (fifo_head[b].arg_a[2] | chk_exec[b]) begin
              bk_ce[b]      = 1'b1;
              acc_kind_d[b] = ACC_READ;
            end
          end
          MOP_FREE: begin
            if (!free_cache[b]) begin
              bk_ce[b]    = 1'b1;
              bk_we[b]    = 1'b1;
              bk_wdata[b] = {list_head[b], 2'(b), list_valid[b], 53'd0};
            end
          end
          default: begin
            if (pop_exec[b]) begin
              bk_ce[b]      = 1'b1;
              acc_kind_d[b] = ACC_POP;
            end
          end
        endcase
      end
    end
  end

  // Frees of the cycle, counted into free_count
  logic freed [4];

  always_comb begin
    free_events = '0;
    free_any    = 1'b0;
    free_one    = 1'b0;
    for (int b = 0; b < 4; b++) begin
      freed[b]    = free_exec[b] | free_pair[b];
      free_events = free_events + 3'(freed[b]);
      free_one    = (free_one & !freed[b]) | (!free_any & freed[b]);
      free_any    = free_any | freed[b];
    end
  end

  // Enqueue arbitration: link, retire follow-up, write-back, scheduler op,
  // list pop. A scheduler op that meets one of the first three on its bank
  // goes into the slot after it, in the same cycle, while the queue has
  // room, so that the serves never wait for the op port.
  //
  // A retire takes two slots, its read and right behind it the free of
  // its descriptor, so that its table entry waits for nothing but the
  // successor. Four entries cannot hold a retire every two cycles through
  // a read, a free, a successor read and an activation in turn.
  mop_t op_mop;
  mop_t free_mop;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      link_to[b] = link_req & (oldest_tail[1:0] == 2'(b));
      wb_to[b]   = wb_valid & (wb_desc[1:0] == 2'(b));
      op_to[b]   = op_valid & (op_bank == 2'(b));
      op_lead[b] = link_to[b] | fu_to[b] | wb_to[b];
      case ({op_lead[b], op_retire})
        2'b00:   op_room[b] = (fifo_count[b] <= 4'(FIFO_DEPTH - 1));
        2'b11:   op_room[b] = (fifo_count[b] <= 4'(FIFO_DEPTH - 3));
        default: op_room[b] = (fifo_count[b] <= 4'(FIFO_DEPTH - 2));
      endcase
      op_second[b] = op_to[b] & op_lead[b] & op_room[b];
      op_behind[b] = op_to[b] & op_retire & op_room[b];
    end
    free_mop = mop_t'{kind: MOP_FREE, row: op_desc[9:2], arg_a: 10'd0, arg_b: 10'd0};
    if (!op_retire) begin
      op_mop = free_mop;
    end else begin
      op_mop = mop_t'{kind: MOP_READ, row: op_desc[9:2], arg_a: {7'd0, 1'b0, rt_free_idx}, arg_b: 10'd0};
    end
  end

  always_comb begin
    link_grant = 1'b0;
    fu_grant   = 1'b0;
    wb_ready   = 1'b0;
    op_grant   = 1'b0;
    for (int b = 0; b < 4; b++) begin
      enq_link[b] = 1'b0;
      enq_fu[b]   = 1'b0;
      enq_wb[b]   = 1'b0;
      enq_op[b]   = 1'b0;
      enq_pop[b]  = 1'b0;
      fifo_in[b]  = '0;
      if (fifo_count[b] != 4'(FIFO_DEPTH)) begin
        if (link_to[b]) begin
          enq_link[b] = 1'b1;
          fifo_in[b]  = mop_t'{kind: MOP_LINK, row: oldest_tail[9:2], arg_a: oldest_desc, arg_b: oldest_units};
        end else if (fu_to[b]) begin
          enq_fu[b]  = 1'b1;
          fifo_in[b] = mop_t'{kind: MOP_READ, row: fu_desc[9:2], arg_a: {7'd0, 1'b1, fu_idx}, arg_b: 10'd0};
        end else if (wb_to[b]) begin
          enq_wb[b]  = 1'b1;
          fifo_in[b] = mop_t'{kind: MOP_OFFSET, row: wb_desc[9:2], arg_a: wb_offset, arg_b: 10'd0};
        end else if (op_to[b] & op_room[b]) begin
          enq_op[b]  = 1'b1;
          fifo_in[b] = op_mop;
        end else if (pop_pick[b]) begin
          enq_pop[b] = 1'b1;
          fifo_in[b] = mop_t'{kind: MOP_POP, row: 8'd0, arg_a: 10'd0, arg_b: 10'd0};
        end
      end
      if (enq_link[b]) begin
        link_grant = 1'b1;
      end
      if (enq_fu[b]) begin
        fu_grant = 1'b1;
      end
      if (enq_wb[b]) begin
        wb_ready = 1'b1;
      end
      if (enq_op[b] | op_second[b]) begin
        op_grant = 1'b1;
      end
    end
  end

  // The slot at fifo_wr is free below a full queue, so it is written in
  // every cycle that has a candidate for the bank, before arbitration and
  // before the scheduler's op is known to be accepted. Only an enqueue
  // moves fifo_wr. The slots after it take a second op and a retire's
  // free the same way.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_enq[b]   = enq_link[b] | enq_fu[b] | enq_wb[b] | (enq_op[b] & op_accept) | enq_pop[b];
      enq_second[b] = op_second[b] & op_accept;
      enq_behind[b] = op_behind[b] & op_accept;
      fifo_write[b] = (fifo_count[b] != 4'(FIFO_DEPTH))
                    & (link_to[b] | fu_any[b] | wb_to[b] | op_to[b] | pop_want[b]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_fifo
    for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_slot
      logic load;
      logic at_second;
      logic at_behind;
      logic slot_clk;
      mop_t entry;

      assign at_second = (fifo_wr[b] + 3'd1) == 3'(k);
      assign at_behind = (fifo_wr[b] + 3'd1 + 3'(op_lead[b])) == 3'(k);
      assign load      = (fifo_write[b] & (fifo_wr[b] == 3'(k))) | (op_second[b] & at_second)
                       | (op_behind[b] & at_behind);

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= (fifo_wr[b] == 3'(k))     ? fifo_in[b]
               : (op_lead[b] & at_second) ? op_mop
               :                            free_mop;
      end

      assign fifo[b][k] = entry;
    end
  end

  // Cache refill from a bank's list once its fresh descriptors are used up
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop_want[b] = list_valid[b] & !pop_queued[b] & fresh_out[b]
                  & (cache_count[b] < 3'(CACHE_LOW));
      pop_pick[b] = pop_want[b] & !link_to[b] & !fu_to[b] & !wb_to[b] & !op_to[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank_q     <= '0;
      for (int b = 0; b < 4; b++) begin
        fifo_rd[b]    <= '0;
        fifo_wr[b]    <= '0;
        fifo_count[b] <= '0;
        rmw_busy[b]   <= 1'b0;
        rmw_held[b]   <= 1'b0;
        acc_kind[b]   <= ACC_NONE;
        list_valid[b] <= 1'b0;
        pop_queued[b] <= 1'b0;
      end
    end else begin
      rd_bank_q     <= rd_desc[1:0];
      for (int b = 0; b < 4; b++) begin
        acc_kind[b] <= acc_kind_d[b];
        fifo_wr[b]    <= fifo_wr[b] + 3'(fifo_enq[b]) + 3'(enq_second[b]) + 3'(enq_behind[b]);
        fifo_count[b] <= fifo_count[b] + 4'(fifo_enq[b]) + 4'(enq_second[b]) + 4'(enq_behind[b])
                       - 4'(fifo_deq[b]) - 4'(free_pair[b]);
        fifo_rd[b]    <= fifo_rd[b] + 3'(fifo_deq[b]) + 3'(free_pair[b]);

        // Read-modify-write: the write waits while the bank is taken
        if (rmw_start[b]) begin
          rmw_busy[b] <= 1'b1;
          rmw_held[b] <= 1'b0;
        end else if (rmw_write[b]) begin
          rmw_busy[b] <= 1'b0;
          rmw_held[b] <= 1'b0;
        end else if (rmw_busy[b] & (acc_kind[b] == ACC_RMW)) begin
          rmw_held[b] <= 1'b1;
        end

        // Free-list heads
        if (pop_result[b]) begin
          list_head[b]  <= bk_rdata[b][W_NEXT + 2 +: 8];
          list_valid[b] <= bk_rdata[b][W_NV];
          pop_queued[b] <= 1'b0;
        end else if (free_exec[b] & !free_cache[b]) begin
          list_head[b]  <= fifo_head[b].row;
          list_valid[b] <= 1'b1;
        end
        if (enq_pop[b]) begin
          pop_queued[b] <= 1'b1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      acc_tag[b] <= fifo_head[b].arg_a[2:0];
      if (rmw_start[b]) begin
        rmw_row[b] <= fifo_head[b].row;
      end
    end
  end

  // Read-modify-write operation and word behind gates. The row drives
  // wbk_row and keeps its multiplexer, the other fields load whenever an
  // idle bank has a link or offset in its head slot. The word loads in
  // every cycle after the read, including the one that writes it back,
  // because it is read only while rmw_held is set.
  for (genvar b = 0; b < 4; b++) begin : g_rmw
    logic       op_open;
    logic       op_clk;
    logic       word_open;
    logic [2:0] kind;
    logic [9:0] arg_a;
    logic [9:0] arg_b;

    assign op_open   = !rmw_busy[b]
                     & ((fifo_head[b].kind == MOP_LINK) | (fifo_head[b].kind == MOP_OFFSET));
    assign word_open = rmw_busy[b] & (acc_kind[b] == ACC_RMW);

    gpac_clock_gate u_op_gate (
      .clk     (clk),
      .enable  (op_open),
      .scan_en (scan_en),
      .gclk    (op_clk)
    );

    always_ff @(posedge op_clk) begin
      kind  <= fifo_head[b].kind;
      arg_a <= fifo_head[b].arg_a;
      arg_b <= fifo_head[b].arg_b;
    end

    assign rmw_op[b] = mop_t'{kind: kind, row: rmw_row[b], arg_a: arg_a, arg_b: arg_b};

    for (genvar s = 0; s < 2; s++) begin : g_word
      logic        word_clk;
      logic [31:0] data;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (word_open),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= rmw_merged[b][32*s +: 32];
      end

      assign rmw_word[b][32*s +: 32] = data;
    end
  end

  assign rd_word = bk_rdata[rd_bank_q];

  // Offset write-backs are acknowledged per bank when written
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wbk_done[b]         = rmw_write[b] & (rmw_op[b].kind == MOP_OFFSET);
      wbk_row[8*b +: 8]   = rmw_op[b].row;
    end
  end

  // ====================================================================
  // Retire table updates
  // ====================================================================
  // The hand-off's word is written one cycle after the tail compare, from
  // handoff_q, which keeps the queue slice read off the word registers
  // and lets them sit behind gates. rq_handle and rq_units cannot change
  // in the slice cycle, so the word is the same. An activation of the
  // entry in that cycle takes the word from the request (ra_fresh).
  logic                handoff_q;
  logic [1:0]          handoff_idx_q;
  logic                ret_any;
  logic [1:0]          ret_idx;
  logic                ret_nv;
  logic [RETIRE_N-1:0] word_ret;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_q <= 1'b0;
      for (int i = 0; i < RETIRE_N; i++) begin
        rt_valid[i]     <= 1'b0;
        rt_wait_d[i]    <= 1'b0;
        rt_need_read[i] <= 1'b0;
        rt_wait_n[i]    <= 1'b0;
        rt_act[i]       <= 1'b0;
      end
    end else begin
      handoff_q <= handoff_now;
      if (rt_alloc) begin
        rt_valid[rt_free_idx]   <= 1'b1;
        rt_wait_d[rt_free_idx]  <= 1'b1;
        rt_late[rt_free_idx]    <= 1'b0;
        rt_cleared[rt_free_idx] <= 1'b0;
      end
      for (int i = 0; i < RETIRE_N; i++) begin
        if (handoff_hit[i]) begin
          rt_late[i] <= 1'b1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if ((acc_kind[b] == ACC_READ) & acc_tag[b][2]) begin
          rt_wait_n[acc_tag[b][1:0]] <= 1'b0;
          rt_act[acc_tag[b][1:0]]    <= 1'b1;
        end
      end

      // A hand-off may arrive in the same cycle as the read that decides
      for (int i = 0; i < RETIRE_N; i++) begin
        if (ret_any & (ret_idx == 2'(i))) begin
          rt_wait_d[i]    <= 1'b0;
          rt_need_read[i] <= ret_nv;
          if (!ret_nv) begin
            if (rt_late[i] | handoff_hit[i]) begin
              rt_act[i] <= 1'b1;
            end else begin
              rt_cleared[i] <= 1'b1;
            end
          end
        end
      end
      if (fu_grant) begin
        rt_need_read[fu_idx] <= 1'b0;
        rt_wait_n[fu_idx]    <= 1'b1;
      end

      // An entry leaves with its activation. One that needs none stays a
      // cycle after its read returns, for the tail compare of a request of
      // its sender that issued in the cycle of the clear.
      if (ra_grant) begin
        rt_act[ra_idx]   <= 1'b0;
        rt_valid[ra_idx] <= 1'b0;
      end
      for (int i = 0; i < RETIRE_N; i++) begin
        if (rt_valid[i] & !rt_wait_d[i] & !rt_need_read[i] & !rt_wait_n[i] & !rt_act[i]
            & !(rt_alloc & (rt_free_idx == 2'(i)))) begin
          rt_valid[i] <= 1'b0;
        end
      end
    end
    handoff_idx_q <= late_idx;
    for (int i = 0; i < RETIRE_N; i++) begin
      if (handoff_hit[i]) begin
        rt_next[i] <= rq_desc;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if ((acc_kind[b] == ACC_READ) & !acc_tag[b][2] & bk_rdata[b][W_NV]) begin
        rt_next[acc_tag[b][1:0]] <= bk_rdata[b][W_NEXT +: 10];
      end
    end
  end

  // Entry sender and descriptor load while the entry is free and a retire
  // waits at the port. A free entry is never read.
  for (genvar i = 0; i < RETIRE_N; i++) begin : g_retire
    logic                open;
    logic                entry_clk;
    logic [SENDER_W-1:0] sender;
    logic [DESC_W-1:0]   desc;

    assign open = op_valid & op_retire & !rt_valid[i];

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (open),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sender <= op_sender;
      desc   <= op_desc;
    end

    assign rt_sender[i] = sender;
    assign rt_desc[i]   = desc;
  end

  // Activation words: the delayed hand-off or a successor's word
  always_comb begin
    for (int i = 0; i < RETIRE_N; i++) begin
      word_ret[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        word_ret[i] = word_ret[i] | ((acc_kind[b] == ACC_READ) & acc_tag[b][2] & (acc_tag[b][1:0] == 2'(i)));
      end
    end
  end

  for (genvar i = 0; i < RETIRE_N; i++) begin : g_word
    logic        open;
    logic [63:0] load_word;

    assign open = (handoff_q & (handoff_idx_q == 2'(i))) | word_ret[i];

    always_comb begin
      load_word = rq_word;
      for (int b = 0; b < 4; b++) begin
        if ((acc_kind[b] == ACC_READ) & acc_tag[b][2] & (acc_tag[b][1:0] == 2'(i))) begin
          load_word = bk_rdata[b];
        end
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slice
      logic        slice_clk;
      logic [31:0] data;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (open),
        .scan_en (scan_en),
        .gclk    (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data <= load_word[32*s +: 32];
      end

      assign rt_word[i][32*s +: 32] = data;
    end
  end

  // Backlog clear when the retired descriptor was still the last one.
  // Retire reads run through chk_exec, so at most one returns in a cycle,
  // and the returning entry is selected from flops. The cancel by a set
  // of the same sender uses the entry's own sender compares.
  always_comb begin
    ret_any = 1'b0;
    ret_idx = '0;
    ret_nv  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if ((acc_kind[b] == ACC_READ) & !acc_tag[b][2]) begin
        ret_any = 1'b1;
        ret_idx = ret_idx | acc_tag[b][1:0];
        ret_nv  = ret_nv | bk_rdata[b][W_NV];
      end
    end
    ret_sender    = rt_sender[ret_idx];
    backlog_clear = ret_any & !ret_nv & !rt_late[ret_idx] & !handoff_hit[ret_idx]
                  & !(rq_issue & same_head[ret_idx]) & !(late_set & same_rq[ret_idx]);
  end

  // ====================================================================
  // Activation register
  // ====================================================================
  logic act_valid_q;
  logic act_load;
  logic act_open;
  logic ra_fresh;
  logic act_clk;

  // A request's activation goes first, since the next request waits for
  // it. Requests finish at most one in two cycles, so a retire's
  // activation waits at most one cycle for each.
  assign act_load        = !act_valid_q | act_ready;
  assign fresh_act_grant = act_load & fresh_act_req;
  assign ra_grant        = act_load & ra_req & !fresh_act_req;
  assign act_open        = ra_grant | fresh_act_grant;
  assign ra_fresh        = handoff_q & (ra_idx == handoff_idx_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
    end else if (act_load) begin
      act_valid_q <= ra_req | fresh_act_req;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_act_word
    logic        word_clk;
    logic [31:0] data;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (act_open),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= fresh_act_req ? oldest_word[32*s +: 32]
            : ra_fresh      ? rq_word[32*s +: 32]
            :                 rt_word[ra_idx][32*s +: 32];
    end

    assign act_word[32*s +: 32] = data;
  end

  gpac_clock_gate u_act_gate (
    .clk     (clk),
    .enable  (act_open),
    .scan_en (scan_en),
    .gclk    (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_sender <= fresh_act_req ? oldest_sender : rt_sender[ra_idx];
    act_desc   <= fresh_act_req ? oldest_desc   : rt_next[ra_idx];
  end

  assign act_valid = act_valid_q;

  // ====================================================================
  // Checks
  // ====================================================================
  // Precomputed ready terms against the sums they replace
  assert property (@(posedge clk) disable iff (!rst_n)
                   avail_out == ((avail + 11'(free_count) - 11'(in_valid) + 11'(ev_req_zero)
                                  + 11'(free_events) - 11'(handshake)) == 11'd0))
    else $error("precomputed descriptor count differs from the sum");

  assert property (@(posedge clk) disable iff (!rst_n)
                   buf_room == ((buf_count_next + 3'(handshake)) < 3'(BUF_DEPTH)))
    else $error("precomputed buffer room differs from the sum");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !in_valid | (in_zero == (in_data[REQ_LENGTH_LSB +: LENGTH_W] == '0)))
    else $error("zero-length flag differs from the length");

  // Terms copied out of the arrays for the checks
  logic [SENDER_W-1:0] head_read;
  logic [3:0]          ret_reads;

  assign head_read = buf_sender[buf_rd];

  assert property (@(posedge clk) disable iff (!rst_n)
                   (buf_count == '0) | (head_sender == head_read))
    else $error("head sender register differs from the buffer head");

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ret_reads[b] = (acc_kind[b] == ACC_READ) & !acc_tag[b][2];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_check
    logic [8:0] count;
    logic       take;
    logic       limit;
    logic       enq;
    logic       slot_write;
    logic       push;
    logic       fill;
    logic       start;
    logic       second;
    logic       behind;
    logic [3:0] queued;
    mop_t       behind_slot;

    assign count      = fresh[b];
    assign take       = fresh_take[b];
    assign limit      = fresh_out[b];
    assign enq        = fifo_enq[b];
    assign slot_write = fifo_write[b];
    assign push       = cache_push[b];
    assign fill       = cache_fill[b];
    assign start      = rmw_start[b];
    assign second     = enq_second[b];
    assign behind     = enq_behind[b];
    assign queued     = fifo_count[b];
    assign behind_slot = fifo[b][fifo_rd[b] + 3'd1];

    assert property (@(posedge clk) disable iff (!rst_n)
                     limit == ((count + 9'(take)) == 9'd256))
      else $error("precomputed fresh limit differs from the count");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(rq_issue & take))
      else $error("issue while a fresh increment is pending");

    // Gates that open on a wider condition cover every update
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(enq & !slot_write))
      else $error("enqueue without its slot write");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !second | (enq & (queued <= 4'(FIFO_DEPTH - 2))))
      else $error("second op without a first enqueue or without room");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !behind | ((enq | second) & (queued + 4'(enq) + 4'(second) + 4'd1 <= 4'(FIFO_DEPTH))))
      else $error("free of a retired descriptor without its read or without room");

    assert property (@(posedge clk) disable iff (!rst_n)
                     queued <= 4'(FIFO_DEPTH))
      else $error("bank queue above its depth");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !chk_cand[b] | ((queued >= 4'd2) & (behind_slot.kind == MOP_FREE)
                                     & (behind_slot.row == fifo_head[b].row)))
      else $error("retire read at the queue head without its free behind it");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(push & !fill))
      else $error("cache push without its slot write");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(start & !g_rmw[b].op_open))
      else $error("read-modify-write start without its operation load");
  end

  // The clear and the delayed hand-off rely on these
  assert property (@(posedge clk) disable iff (!rst_n)
                   (ret_reads & (ret_reads - 4'd1)) == 4'd0)
    else $error("two retire reads returned in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(handoff_q & word_ret[handoff_idx_q]))
    else $error("successor word returned in the cycle after a hand-off");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(late_set_q & clear_q & (clear_sender_q == rq_sender)))
    else $error("clear of a sender with a late set pending");

  // The retire hold keeps a retire's read behind a decided link to its
  // descriptor
  for (genvar i = 0; i < RETIRE_N; i++) begin : g_link_check
    logic read_pending;

    assign read_pending = rt_valid[i] & rt_wait_d[i] & (rt_desc[i] == oldest_tail);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(link_grant & read_pending))
      else $error("link queued to a descriptor whose retire read is pending");
  end

  // A retired descriptor is freed only after its read, and is not handed
  // out again while its entry waits for that read. An entry that leaves
  // with its activation has no other step left.
  for (genvar i = 0; i < RETIRE_N; i++) begin : g_free_check
    logic read_open;
    logic freed_early;
    logic step_left;

    assign read_open = rt_valid[i] & rt_wait_d[i] & !(ret_any & (ret_idx == 2'(i)));
    assign step_left = rt_wait_d[i] | rt_need_read[i] | rt_wait_n[i];

    always_comb begin
      freed_early = 1'b0;
      for (int b = 0; b < 4; b++) begin
        freed_early = freed_early | (free_exec[b] & (rt_desc[i] == {fifo_head[b].row, 2'(b)}));
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(read_open & freed_early))
      else $error("retired descriptor freed before its read");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(rq_issue & read_open & (rq_alloc_id == rt_desc[i])))
      else $error("descriptor handed out while its retire read is pending");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(ra_grant & (ra_idx == 2'(i)) & step_left))
      else $error("retire entry released with a step left");
  end

endmodule

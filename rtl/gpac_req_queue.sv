// ----------------------------------------------------------------------
// gpac_req_queue.sv    Request intake, sender FIFOs and descriptor store
// ----------------------------------------------------------------------

module gpac_req_queue
  import gpac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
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
    RQ_WRITE,
    RQ_FINISH
  } rq_state_t;

  // ====================================================================
  // Initialization pass
  // ====================================================================
  logic [7:0] init_row;
  logic       init_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row        <= '0;
      init_done_queue <= 1'b0;
    end else if (!init_done_queue) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_done_queue <= 1'b1;
      end
    end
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

  assign req_ready = ready_q & rst_n;
  assign handshake = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= handshake;
    end
    if (handshake) begin
      in_data <= req_data;
    end
  end

  assign in_zero         = (in_data[REQ_LENGTH_LSB +: LENGTH_W] == '0);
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
    if (in_push) begin
      buf_sender[buf_wr] <= in_data[REQ_SENDER_LSB +: SENDER_W];
      buf_handle[buf_wr] <= in_data[REQ_HANDLE_LSB +: HANDLE_W];
      buf_units[buf_wr]  <= in_units;
    end
  end

  assign buf_count_next = buf_count + 3'(in_push) - 3'(buf_pop);

  // ====================================================================
  // Descriptor accounting and registered ready
  // ====================================================================
  // Every handshake reserves a descriptor, a zero-length request gives it
  // back one cycle later. req_ready is computed from the next counts, so
  // it never admits a request that could find no descriptor.
  logic [10:0] avail;
  logic [10:0] avail_next;
  logic [2:0]  free_events;

  assign avail_next = avail - 11'(handshake) + 11'(ev_req_zero) + 11'(free_events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail   <= 11'd1024;
      ready_q <= 1'b0;
    end else begin
      avail   <= avail_next;
      ready_q <= init_done & init_done_queue & (avail_next != '0)
               & ((buf_count_next + 3'(handshake)) < 3'(BUF_DEPTH));
    end
  end

  // ====================================================================
  // Shared state declared ahead of use
  // ====================================================================
  logic [3:0]  fifo_count [4];
  logic        rd_late    [4];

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
  logic [7:0]        cache_push_row [4];
  logic              cache_pop   [4];
  logic [8:0]        fresh       [4];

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
        cache_count[b] <= cache_count[b] + 3'(cache_push[b]) - 3'(cache_pop[b]);
      end
      if (cache_push[b]) begin
        cache_id[b][cache_wr[b]] <= {cache_push_row[b], 2'(b)};
      end
    end
  end

  // ====================================================================
  // Backlog bits
  // ====================================================================
  logic [SENDERS-1:0]  backlog;
  logic                backlog_set;
  logic [SENDER_W-1:0] backlog_set_sender;
  logic                backlog_clear;
  logic [SENDER_W-1:0] backlog_clear_sender;

  logic                clear_q;
  logic [SENDER_W-1:0] clear_sender_q;
  logic                clear_pending_head;

  // The clear, decided from a macro read, takes effect one cycle later.
  // A set of the same sender in the deciding cycle cancels it, as it
  // would have won then, and the read of the bit sees the waiting clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= backlog_clear & !(backlog_set & (backlog_set_sender == backlog_clear_sender));
    end
    clear_sender_q <= backlog_clear_sender;
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      if (clear_q) begin
        backlog[clear_sender_q] <= 1'b0;
      end
      if (backlog_set) begin
        backlog[backlog_set_sender] <= 1'b1;
      end
    end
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
  logic [SENDER_W-1:0] rq_sender;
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
  logic                rq_issue;
  logic                rq_done;
  logic                rq_alloc_ok;
  logic [DESC_W-1:0]   rq_alloc_id;
  logic                rq_busy_sender;
  logic                retire_blocks;
  logic [SENDER_W-1:0] head_sender;

  assign clear_pending_head = clear_q & (clear_sender_q == head_sender);

  logic                nd_req;
  logic                nd_grant;
  logic [63:0]         nd_word;
  logic                link_req;
  logic                link_grant;
  logic                fresh_act_req;
  logic                fresh_act_grant;

  assign head_sender = buf_sender[buf_rd];
  // Allocation: least loaded bank with a descriptor at hand
  logic       alloc_has  [4];
  logic [1:0] alloc_bank;

  always_comb begin
    logic [3:0] best;
    rq_alloc_ok = 1'b0;
    alloc_bank  = '0;
    best        = '1;
    for (int b = 0; b < 4; b++) begin
      alloc_has[b] = (cache_count[b] != '0) | (fresh[b] != 9'd256);
      if (alloc_has[b] & (!rq_alloc_ok | (fifo_count[b] < best))) begin
        rq_alloc_ok = 1'b1;
        alloc_bank  = 2'(b);
        best        = fifo_count[b];
      end
    end
    rq_alloc_id = (cache_count[alloc_bank] != '0) ? cache_id[alloc_bank][cache_rd[alloc_bank]]
                                                 : {fresh[alloc_bank][7:0], alloc_bank};
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cache_pop[b] = rq_issue & (alloc_bank == 2'(b)) & (cache_count[b] != '0);
    end
  end

  always_comb begin
    rq_done = 1'b0;
    if (rq_state == RQ_FINISH) begin
      rq_done = rq_handoff | (rq_link ? link_grant : fresh_act_grant);
    end
  end

  assign rq_issue = init_done_queue & (buf_count != '0) & rq_alloc_ok
                  & ((rq_state == RQ_IDLE) | rq_done) & !retire_blocks;
  assign buf_pop  = rq_issue;

  // A request that finds its retire already cleared the bit sets it again
  assign backlog_set        = rq_issue | ((rq_state == RQ_SLICE) & rq_link & late_hit & late_cleared);
  assign backlog_set_sender = rq_issue ? head_sender : rq_sender;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_state <= RQ_IDLE;
      for (int b = 0; b < 4; b++) begin
        fresh[b] <= '0;
      end
    end else begin
      case (rq_state)
        RQ_IDLE: begin
          if (rq_issue) begin
            rq_state <= RQ_SLICE;
          end
        end
        RQ_SLICE: begin
          rq_state <= nd_grant ? RQ_FINISH : RQ_WRITE;
        end
        RQ_WRITE: begin
          if (nd_grant) begin
            rq_state <= RQ_FINISH;
          end
        end
        default: begin
          if (rq_done) begin
            rq_state <= rq_issue ? RQ_SLICE : RQ_IDLE;
          end
        end
      endcase
      if (rq_issue & (cache_count[alloc_bank] == '0)) begin
        fresh[alloc_bank] <= fresh[alloc_bank] + 9'd1;
      end
    end
    if (rq_issue) begin
      rq_sender <= head_sender;
      rq_handle <= buf_handle[buf_rd];
      rq_units  <= buf_units[buf_rd];
      rq_desc   <= rq_alloc_id;
      rq_link   <= backlog[head_sender] & !clear_pending_head;
    end
    if (rq_state == RQ_SLICE) begin
      rq_tail    <= slice_tail;
      rq_handoff <= rq_link & late_hit & !late_cleared;
      if (rq_link & late_hit) begin
        rq_link <= 1'b0;
      end
    end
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

  assign nd_req        = (rq_state == RQ_SLICE) | (rq_state == RQ_WRITE);
  always_comb begin
    nd_word                    = '0;
    nd_word[W_HANDLE +: 22]    = rq_handle;
    nd_word[W_UNITS +: 10]     = rq_units;
  end
  assign slice_tail    = qs_rdata[32*rq_sender[1:0] + 22 +: DESC_W];
  assign link_req      = (rq_state == RQ_FINISH) & rq_link;
  assign fresh_act_req = (rq_state == RQ_FINISH) & !rq_link & !rq_handoff;

  assign rq_busy_sender = (rq_state != RQ_IDLE);

  // ====================================================================
  // Link notices
  // ====================================================================
  // A request linked behind a backlogged sender's tail is announced to the
  // scheduler, which may still hold the tail's word without a successor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_valid <= 1'b0;
    end else begin
      nt_valid <= link_grant;
    end
    if (link_grant) begin
      nt_tail  <= rq_tail;
      nt_desc  <= rq_desc;
      nt_units <= rq_units;
    end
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
  logic                rt_need_free [RETIRE_N];
  logic                rt_need_read [RETIRE_N];
  logic                rt_wait_n    [RETIRE_N];
  logic                rt_act       [RETIRE_N];
  logic                rt_late      [RETIRE_N];
  logic                rt_cleared   [RETIRE_N];
  logic                rt_free_slot;
  logic [1:0]          rt_free_idx;
  logic                rt_alloc;

  logic                fu_req;
  logic [1:0]          fu_idx;
  logic                fu_is_free;
  logic [DESC_W-1:0]   fu_desc;
  logic                fu_grant;
  logic                ra_req;
  logic [1:0]          ra_idx;
  logic                ra_grant;

  // A retire waiting at the port holds off new requests of its sender,
  // so that a sender sending back to back cannot starve its own retire
  always_comb begin
    retire_blocks = op_valid & op_retire & (op_sender == head_sender);
    rt_free_slot  = 1'b0;
    rt_free_idx   = '0;
    late_hit      = 1'b0;
    late_idx      = '0;
    late_cleared  = 1'b0;
    for (int i = RETIRE_N - 1; i >= 0; i--) begin
      if (!rt_valid[i]) begin
        rt_free_slot = 1'b1;
        rt_free_idx  = 2'(i);
      end
      if (rt_valid[i] & (rt_wait_d[i] | rt_cleared[i]) & (rt_sender[i] == rq_sender)
          & (rt_desc[i] == slice_tail)) begin
        late_hit     = 1'b1;
        late_idx     = 2'(i);
        late_cleared = rt_cleared[i] & !rt_wait_d[i];
      end
    end
  end

  // Hand-off in the cycle the request reads its tail
  logic handoff_now;
  assign handoff_now = (rq_state == RQ_SLICE) & rq_link & late_hit & !late_cleared;

  // Follow-up enqueues: free the descriptor or fetch the successor
  always_comb begin
    fu_req     = 1'b0;
    fu_idx     = '0;
    fu_is_free = 1'b0;
    fu_desc    = '0;
    for (int i = RETIRE_N - 1; i >= 0; i--) begin
      if (rt_valid[i] & (rt_need_free[i] | rt_need_read[i])) begin
        fu_req     = 1'b1;
        fu_idx     = 2'(i);
        fu_is_free = rt_need_free[i];
        fu_desc    = rt_need_free[i] ? rt_desc[i] : rt_next[i];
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
  logic [1:0] op_bank;

  assign op_bank = op_desc[1:0];

  always_comb begin
    op_ready = 1'b0;
    if (op_valid) begin
      if (op_retire) begin
        op_ready = op_grant & rt_free_slot
                 & !(rq_busy_sender & (rq_sender == op_sender))
                 & !(rq_issue & (head_sender == op_sender));
      end else begin
        op_ready = op_grant;
      end
    end
  end

  assign rt_alloc = op_valid & op_ready & op_retire;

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
  mop_t        fifo_in    [4];
  mop_t        fifo_head  [4];

  // Read-modify-write in progress
  logic        rmw_busy   [4];
  logic        rmw_held   [4];
  mop_t        rmw_op     [4];
  logic [63:0] rmw_word   [4];
  logic [63:0] rmw_merged [4];

  // Access of the previous cycle, to route read data
  logic [2:0]  acc_kind   [4];
  logic [9:0]  acc_tag    [4];
  logic [2:0]  acc_kind_d [4];
  logic [9:0]  acc_tag_d  [4];

  logic        steal      [4];
  logic        rmw_write  [4];
  logic        head_exec  [4];
  logic        free_exec  [4];
  logic        free_cache [4];
  logic        pop_exec   [4];
  logic        pop_result [4];
  logic [1:0]  rd_bank_q;

  // Enqueue requests per bank
  logic        enq_link   [4];
  logic        enq_fu     [4];
  logic        enq_wb     [4];
  logic        enq_op     [4];
  logic        enq_pop    [4];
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

  // A bank reaches its queue head when nothing above it wants the bank
  logic head_ok [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_ok[b] = !init_active & !steal[b] & !rmw_busy[b]
                 & !(nd_req & (rq_desc[1:0] == 2'(b)))
                 & (fifo_count[b] != '0) & (acc_kind[b] != ACC_POP);
    end
  end

  // Free-list pops and retire reads: one of each a cycle, so that one
  // port updates the list heads and one clears a backlog bit
  logic chk_exec [4];

  always_comb begin
    logic pop_taken;
    logic chk_taken;
    pop_taken = 1'b0;
    chk_taken = 1'b0;
    for (int b = 0; b < 4; b++) begin
      pop_exec[b] = 1'b0;
      chk_exec[b] = 1'b0;
      if (head_ok[b] & (fifo_head[b].kind == MOP_POP) & !pop_taken) begin
        pop_exec[b] = 1'b1;
        pop_taken   = 1'b1;
      end
      if (head_ok[b] & (fifo_head[b].kind == MOP_READ) & !fifo_head[b].arg_a[2] & !chk_taken) begin
        chk_exec[b] = 1'b1;
        chk_taken   = 1'b1;
      end
    end
  end

  // Bank access selection
  always_comb begin
    free_events   = '0;
    nd_grant      = 1'b0;
    for (int b = 0; b < 4; b++) begin
      pop_result[b]     = (acc_kind[b] == ACC_POP);
      cache_push[b]     = pop_result[b];
      cache_push_row[b] = list_head[b];
    end
    for (int b = 0; b < 4; b++) begin
      bk_ce[b]      = 1'b0;
      bk_we[b]      = 1'b0;
      bk_addr[b]    = fifo_head[b].row;
      bk_wdata[b]   = '0;
      rmw_write[b]  = 1'b0;
      head_exec[b]  = 1'b0;
      free_exec[b]  = 1'b0;
      free_cache[b] = 1'b0;
      acc_kind_d[b] = ACC_NONE;
      acc_tag_d[b]  = '0;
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
      end else if (nd_req & (rq_desc[1:0] == 2'(b))) begin
        bk_ce[b]    = 1'b1;
        bk_we[b]    = 1'b1;
        bk_addr[b]  = rq_desc[9:2];
        bk_wdata[b] = nd_word;
        nd_grant    = 1'b1;
      end else if (head_ok[b]) begin
        case (fifo_head[b].kind)
          MOP_LINK, MOP_OFFSET: begin
            bk_ce[b]      = 1'b1;
            head_exec[b]  = 1'b1;
            acc_kind_d[b] = ACC_RMW;
          end
          MOP_READ: begin
            if (fifo_head[b].arg_a[2] | chk_exec[b]) begin
              bk_ce[b]      = 1'b1;
              head_exec[b]  = 1'b1;
              acc_kind_d[b] = ACC_READ;
              acc_tag_d[b]  = fifo_head[b].arg_a;
            end
          end
          MOP_FREE: begin
            head_exec[b] = 1'b1;
            free_exec[b] = 1'b1;
            free_events  = free_events + 3'd1;
            if ((cache_count[b] + 3'(pop_queued[b])) < 3'(CACHE_DEPTH)) begin
              free_cache[b]     = 1'b1;
              cache_push[b]     = 1'b1;
              cache_push_row[b] = fifo_head[b].row;
            end else begin
              bk_ce[b]    = 1'b1;
              bk_we[b]    = 1'b1;
              bk_wdata[b] = {list_head[b], 2'(b), list_valid[b], 53'd0};
            end
          end
          default: begin
            if (pop_exec[b]) begin
              bk_ce[b]      = 1'b1;
              bk_addr[b]    = list_head[b];
              head_exec[b]  = 1'b1;
              acc_kind_d[b] = ACC_POP;
            end
          end
        endcase
      end
      fifo_deq[b] = head_exec[b];
    end
  end

  // Enqueue arbitration: link, retire follow-up, write-back, scheduler op,
  // list pop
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
        if (link_req & (rq_tail[1:0] == 2'(b))) begin
          enq_link[b] = 1'b1;
          fifo_in[b]  = mop_t'{kind: MOP_LINK, row: rq_tail[9:2], arg_a: rq_desc, arg_b: rq_units};
        end else if (fu_req & (fu_desc[1:0] == 2'(b))) begin
          enq_fu[b]  = 1'b1;
          if (fu_is_free) begin
            fifo_in[b] = mop_t'{kind: MOP_FREE, row: fu_desc[9:2], arg_a: 10'd0, arg_b: 10'd0};
          end else begin
            fifo_in[b] = mop_t'{kind: MOP_READ, row: fu_desc[9:2], arg_a: {7'd0, 1'b1, fu_idx}, arg_b: 10'd0};
          end
        end else if (wb_valid & (wb_desc[1:0] == 2'(b))) begin
          enq_wb[b]  = 1'b1;
          fifo_in[b] = mop_t'{kind: MOP_OFFSET, row: wb_desc[9:2], arg_a: wb_offset, arg_b: 10'd0};
        end else if (op_valid & (op_bank == 2'(b))) begin
          enq_op[b] = 1'b1;
          if (!op_retire) begin
            fifo_in[b] = mop_t'{kind: MOP_FREE, row: op_desc[9:2], arg_a: 10'd0, arg_b: 10'd0};
          end else begin
            fifo_in[b] = mop_t'{kind: MOP_READ, row: op_desc[9:2], arg_a: {7'd0, 1'b0, rt_free_idx}, arg_b: 10'd0};
          end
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
      if (enq_op[b]) begin
        op_grant = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_enq[b] = enq_link[b] | enq_fu[b] | enq_wb[b] | (enq_op[b] & op_ready) | enq_pop[b];
    end
  end

  // Cache refill from a bank's list once its fresh descriptors are used up
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop_pick[b] = list_valid[b] & !pop_queued[b] & (fresh[b] == 9'd256)
                  & (cache_count[b] < 3'(CACHE_LOW))
                  & !(link_req & (rq_tail[1:0] == 2'(b)))
                  & !(fu_req & (fu_desc[1:0] == 2'(b)))
                  & !(wb_valid & (wb_desc[1:0] == 2'(b)))
                  & !(op_valid & (op_bank == 2'(b)));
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
        if (fifo_enq[b]) begin
          fifo_wr[b] <= fifo_wr[b] + 3'd1;
        end
        if (fifo_deq[b]) begin
          fifo_rd[b] <= fifo_rd[b] + 3'd1;
        end
        fifo_count[b] <= fifo_count[b] + 4'(fifo_enq[b]) - 4'(fifo_deq[b]);

        // Read-modify-write: the write waits while the bank is taken
        if (head_exec[b] & (acc_kind_d[b] == ACC_RMW)) begin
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
      acc_tag[b] <= acc_tag_d[b];
      if (fifo_enq[b]) begin
        fifo[b][fifo_wr[b]] <= fifo_in[b];
      end
      if (head_exec[b] & (acc_kind_d[b] == ACC_RMW)) begin
        rmw_op[b] <= fifo_head[b];
      end
      if (rmw_busy[b] & (acc_kind[b] == ACC_RMW) & !rmw_write[b]) begin
        rmw_word[b] <= rmw_merged[b];
      end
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RETIRE_N; i++) begin
        rt_valid[i]     <= 1'b0;
        rt_wait_d[i]    <= 1'b0;
        rt_need_free[i] <= 1'b0;
        rt_need_read[i] <= 1'b0;
        rt_wait_n[i]    <= 1'b0;
        rt_act[i]       <= 1'b0;
      end
    end else begin
      if (rt_alloc) begin
        rt_valid[rt_free_idx]   <= 1'b1;
        rt_wait_d[rt_free_idx]  <= 1'b1;
        rt_late[rt_free_idx]    <= 1'b0;
        rt_cleared[rt_free_idx] <= 1'b0;
      end
      if (handoff_now) begin
        rt_late[late_idx] <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        if (acc_kind[b] == ACC_READ) begin
          if (acc_tag[b][2]) begin
            rt_wait_n[acc_tag[b][1:0]] <= 1'b0;
            rt_act[acc_tag[b][1:0]]    <= 1'b1;
          end else begin
            rt_wait_d[acc_tag[b][1:0]]    <= 1'b0;
            rt_need_free[acc_tag[b][1:0]] <= 1'b1;
            rt_need_read[acc_tag[b][1:0]] <= bk_rdata[b][W_NV];
            if (!bk_rdata[b][W_NV]) begin
              if (rd_late[b]) begin
                rt_act[acc_tag[b][1:0]] <= 1'b1;
              end else begin
                rt_cleared[acc_tag[b][1:0]] <= 1'b1;
              end
            end
          end
        end
      end
      if (fu_grant) begin
        if (fu_is_free) begin
          rt_need_free[fu_idx] <= 1'b0;
        end else begin
          rt_need_read[fu_idx] <= 1'b0;
          rt_wait_n[fu_idx]    <= 1'b1;
        end
      end
      if (ra_grant) begin
        rt_act[ra_idx] <= 1'b0;
      end
      for (int i = 0; i < RETIRE_N; i++) begin
        if (rt_valid[i] & !rt_wait_d[i] & !rt_need_free[i] & !rt_need_read[i]
            & !rt_wait_n[i] & !rt_act[i] & !(rt_alloc & (rt_free_idx == 2'(i)))) begin
          rt_valid[i] <= 1'b0;
        end
      end
    end
    if (rt_alloc) begin
      rt_sender[rt_free_idx] <= op_sender;
      rt_desc[rt_free_idx]   <= op_desc;
    end
    if (handoff_now) begin
      rt_next[late_idx] <= rq_desc;
      rt_word[late_idx] <= nd_word;
    end
    for (int b = 0; b < 4; b++) begin
      if (acc_kind[b] == ACC_READ) begin
        if (acc_tag[b][2]) begin
          rt_word[acc_tag[b][1:0]] <= bk_rdata[b];
        end else if (bk_rdata[b][W_NV]) begin
          rt_next[acc_tag[b][1:0]] <= bk_rdata[b][W_NEXT +: 10];
        end
      end
    end
  end

  // A hand-off may arrive in the same cycle as the read that decides

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_late[b] = rt_late[acc_tag[b][1:0]] | (handoff_now & (late_idx == acc_tag[b][1:0]));
    end
  end

  // Backlog clear when the retired descriptor was still the last one
  // At most one retire read returns in a cycle
  always_comb begin
    backlog_clear        = 1'b0;
    backlog_clear_sender = '0;
    for (int b = 0; b < 4; b++) begin
      if ((acc_kind[b] == ACC_READ) & !acc_tag[b][2] & !bk_rdata[b][W_NV] & !rd_late[b]) begin
        backlog_clear        = 1'b1;
        backlog_clear_sender = rt_sender[acc_tag[b][1:0]];
      end
    end
  end

  // ====================================================================
  // Activation register
  // ====================================================================
  logic                act_valid_q;
  logic                act_load;

  assign act_load        = !act_valid_q | act_ready;
  assign ra_grant        = act_load & ra_req;
  assign fresh_act_grant = act_load & !ra_req & fresh_act_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
    end else if (act_load) begin
      act_valid_q <= ra_req | fresh_act_req;
    end
    if (ra_grant) begin
      act_sender <= rt_sender[ra_idx];
      act_desc   <= rt_next[ra_idx];
      act_word   <= rt_word[ra_idx];
    end else if (fresh_act_grant) begin
      act_sender <= rq_sender;
      act_desc   <= rq_desc;
      act_word   <= nd_word;
    end
  end

  assign act_valid = act_valid_q & rst_n;

endmodule

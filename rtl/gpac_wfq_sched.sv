// ----------------------------------------------------------------------
// gpac_wfq_sched.sv    Weighted fair scheduler, calendar and pull output
// ----------------------------------------------------------------------

module gpac_wfq_sched
  import gpac_pkg::*;
#(
  parameter int LIST_DEPTH = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [6:0]          cfg_max_pull,

  // Pull stream to the pacer
  output logic                pull_valid,
  input  logic                pull_ready,
  output pull_t               pull,

  // Weight access
  input  logic                wt_req,
  input  logic                wt_write,
  input  logic [SENDER_W-1:0] wt_sender,
  input  logic [15:0]         wt_wdata,
  output logic                wt_ack,
  output logic [15:0]         wt_rdata,

  // Activations from the request queue
  input  logic                act_valid,
  output logic                act_ready,
  input  logic [SENDER_W-1:0] act_sender,
  input  logic [DESC_W-1:0]   act_desc,
  input  logic [63:0]         act_word,

  // Descriptor read port, word in the cycle after the request
  output logic                rd_valid,
  output logic [DESC_W-1:0]   rd_desc,
  input  logic [63:0]         rd_word,

  // Link notices from the request queue
  input  logic                nt_valid,
  input  logic [DESC_W-1:0]   nt_tail,
  input  logic [DESC_W-1:0]   nt_desc,
  input  logic [9:0]          nt_units,

  // Descriptor operations to the request queue
  output logic                op_valid,
  input  logic                op_ready,
  output logic                op_retire,
  output logic [SENDER_W-1:0] op_sender,
  output logic [DESC_W-1:0]   op_desc,

  // Offset write-backs to the request queue
  output logic                wb_valid,
  input  logic                wb_ready,
  output logic [DESC_W-1:0]   wb_desc,
  output logic [OFFSET_W-1:0] wb_offset,
  input  logic [3:0]          wbk_done,
  input  logic [31:0]         wbk_row,

  output logic                init_done_sched
);

  // ====================================================================
  // Constants and records
  // ====================================================================
  // Descriptor word fields (units of 64 bytes, stored minus one)
  localparam int W_NEXT      = 54;
  localparam int W_NV        = 53;
  localparam int W_HANDLE    = 31;
  localparam int W_UNITS     = 21;
  localparam int W_OFFSET    = 11;
  localparam int W_NUNITS    = 1;

  // Scheduler slice half: finish 24, weight 16, link 10, desc 10, state 2
  localparam int S_FINISH    = 40;
  localparam int S_WEIGHT    = 24;
  localparam int S_LINK      = 14;
  localparam int S_DESC      = 4;
  localparam int S_LINKED    = 2;

  localparam int PUSH_DEPTH  = 16;
  localparam int OPQ_DEPTH   = 8;
  localparam int WBQ_DEPTH   = 8;
  localparam int RAB_N       = 8;
  localparam int RAB_W       = $clog2(RAB_N);
  localparam int PARK_N      = 3;
  localparam int MARK_W      = PARK_N + 1;
  localparam int MARK_CAL    = PARK_N;
  localparam int REFILL_N    = 6;
  localparam int SB_N        = 8;
  localparam int LINK_N      = 4;


  localparam logic [1:0] TAG_RAB     = 2'd1;
  localparam logic [1:0] TAG_PARK    = 2'd2;
  localparam logic [1:0] TAG_REFILL  = 2'd3;

  localparam logic [1:0] KIND_ACT    = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;

  // List entry of the sender's next pull k. The n* fields describe pull
  // k+1, so that a restamp needs no memory read: step = nsize x weight,
  // nrem = units left in the descriptor of pull k+1 after it, and next
  // is the successor of the descriptor of pull k.
  typedef struct packed {
    logic [SENDER_W-1:0] sender;
    logic [15:0]         weight;
    logic [21:0]         step;
    logic                more;
    logic [6:0]          nsize;
    logic                nchg;
    logic [9:0]          nrem;
    logic [DESC_W-1:0]   desc;
    logic [HANDLE_W-1:0] handle;
    logic [OFFSET_W-1:0] offset;
    logic [6:0]          size;
    logic [DESC_W-1:0]   next;
    logic                nvalid;
    logic [9:0]          nunits;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  typedef struct packed {
    logic [SENDER_W-1:0] sender;
    logic [23:0]         key;
    logic [DESC_W-1:0]   desc;
    logic [OFFSET_W-1:0] offset;
  } push_t;

  typedef struct packed {
    logic                retire;
    logic [SENDER_W-1:0] sender;
    logic [DESC_W-1:0]   desc;
  } op_t;

  // a precedes b in signed 24-bit distance
  function automatic logic precedes(input logic [23:0] a, input logic [23:0] b);
    return (a - b) >= 24'h800000;
  endfunction

  // Calendar slot of a precedes that of b
  function automatic logic slot_precedes(input logic [23:0] a, input logic [23:0] b);
    return (a[23:14] - b[23:14]) >= 10'h200;
  endfunction

  function automatic logic [6:0] clip(input logic [10:0] units, input logic [6:0] limit);
    return (units >= {4'd0, limit}) ? limit : units[6:0];
  endfunction

  // clip(units + 1, limit), compared on units itself so that the
  // increment runs beside the compare
  function automatic logic [6:0] clip_next(input logic [9:0] units, input logic [6:0] limit);
    return ((limit == '0) | (11'(units) >= (11'(limit) - 11'd1))) ? limit : 7'(units + 10'd1);
  endfunction

  function automatic logic bank_of(input logic [SENDER_W-1:0] sender);
    return ^sender;
  endfunction

  // While every backlogged sender fits in the list, every stamp takes a
  // free place, so no stamp of that time goes to the calendar. With more
  // senders the places are kept for refills.
  logic             list_full;
  logic             last_valid;
  logic [23:0]      last_key;
  logic             fits_q;

  // ====================================================================
  // Initialization pass and serve phase
  // ====================================================================
  logic [7:0] init_row;
  logic       init_active;
  logic       phase;
  logic       serve_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row        <= '0;
      init_done_sched <= 1'b0;
      phase           <= 1'b0;
    end else begin
      phase <= !phase;
      if (!init_done_sched) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'hFF) begin
          init_done_sched <= 1'b1;
        end
      end
    end
  end

  assign init_active = !init_done_sched;
  assign serve_cycle = init_done_sched & !phase;


  // ====================================================================
  // Eligibility list
  // ====================================================================
  logic               ins_valid;
  logic [23:0]        ins_key;
  entry_t             ins_entry;
  logic [MARK_W-1:0]  ins_mark;
  logic [MARK_W-1:0]  ins_tie;
  logic [MARK_W-1:0]  mark_clear;
  logic               key_clear;
  logic [23:0]        key_clear_key;
  logic [MARK_W-1:0]  head_mark;
  logic               list_pop;
  logic               head_valid;
  logic [23:0]        head_key;
  logic [ENTRY_W-1:0] head_bits;
  entry_t             head;
  logic [6:0]         list_count;
  logic               evict_valid;
  logic [23:0]        evict_key;
  logic [ENTRY_W-1:0] evict_bits;

  gpac_elig_list #(
    .DEPTH     (LIST_DEPTH),
    .KEY_W     (24),
    .PAYLOAD_W (ENTRY_W),
    .MARK_W    (MARK_W)
  ) u_elig_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .ins_valid     (ins_valid),
    .ins_key       (ins_key),
    .ins_payload   (ins_entry),
    .ins_mark      (ins_mark),
    .ins_tie       (ins_tie),
    .mark_clear    (mark_clear),
    .key_clear     (key_clear),
    .key_clear_key (key_clear_key),
    .key_clear_mark(MARK_W'(1) << MARK_CAL),
    .pop           (list_pop),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .head_payload  (head_bits),
    .head_mark     (head_mark),
    .full          (list_full),
    .count         (list_count),
    .last_valid    (last_valid),
    .last_key      (last_key),
    .evict_valid   (evict_valid),
    .evict_key     (evict_key),
    .evict_payload (evict_bits)
  );

  assign head = entry_t'(head_bits);

  // An evicted entry keeps only what its slice row and descriptor hold
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t evicted;
  /* verilator lint_on UNUSEDSIGNAL */
  assign evicted = entry_t'(evict_bits);

  // ====================================================================
  // Shared state declared ahead of use
  // ====================================================================
  logic [23:0]      vtime;
  logic [1:0]       out_count;
  logic [1:0]       park_count;
  logic [4:0]       push_count;
  logic [3:0]       opq_count;
  logic             wt_urgent;
  logic [10:0]      cal_count;
  logic [11:0]      cal_count_next;
  logic             cal_empty;
  logic [RAB_W-1:0] hit_idx_q;
  logic             s1_link;
  logic [1:0]       s1_link_idx;

  // Counters as they will stand in the next cycle
  logic [1:0]       out_count_next;
  logic [1:0]       park_count_next;
  logic [4:0]       push_count_next;
  logic [3:0]       opq_count_next;
  logic             wt_urgent_next;

  // Served entry and the entries outside the list it is chosen from
  entry_t           sv;
  entry_t           ir;
  logic [23:0]      ir_key;
  logic             ir_valid;
  entry_t           pk;
  logic [23:0]      pk_key;
  logic             pk_take;
  logic             pk_insert;
  entry_t           pk_entry   [PARK_N];
  logic [23:0]      park_key   [PARK_N];
  logic             park_ready [PARK_N];
  logic [PARK_N-1:0] park_mark  [PARK_N];
  logic              park_late  [PARK_N];
  logic [PARK_N-1:0] park_clear;
  logic [PARK_N-1:0] pk_mark;
  logic              pk_late;
  logic [PARK_N-1:0] pk_tie;
  logic              park_first [PARK_N][PARK_N];

  assign cal_empty = (cal_count == '0) & (push_count == '0);

  // ====================================================================
  // Read-ahead buffer
  // ====================================================================
  // Successor words fetched ahead of a descriptor change, keyed by the
  // descriptor. nfirst is the first pull size of the word's own successor.
  logic                rab_valid  [RAB_N];
  logic [DESC_W-1:0]   rab_desc   [RAB_N];
  logic [HANDLE_W-1:0] rab_handle [RAB_N];
  logic [DESC_W-1:0]   rab_next   [RAB_N];
  logic                rab_nv     [RAB_N];
  logic [9:0]          rab_nunits [RAB_N];
  logic [6:0]          rab_nfirst [RAB_N];
  logic [RAB_W-1:0]    rab_wr;

  // Lookup for the served entry's successor, matched in the cycle before
  logic [RAB_N-1:0]    rab_match_q;
  logic                hit;
  logic [RAB_W-1:0]    hit_idx;
  logic [HANDLE_W-1:0] hit_handle;
  logic [DESC_W-1:0]   hit_next;
  logic                hit_nv;
  logic [9:0]          hit_nunits;
  logic [6:0]          hit_nfirst;

  always_comb begin
    hit        = 1'b0;
    hit_idx    = '0;
    hit_handle = '0;
    hit_next   = '0;
    hit_nv     = 1'b0;
    hit_nunits = '0;
    hit_nfirst = '0;
    for (int i = 0; i < RAB_N; i++) begin
      if (rab_match_q[i]) begin
        hit        = 1'b1;
        hit_idx    = RAB_W'(i);
        hit_handle = hit_handle | rab_handle[i];
        hit_next   = hit_next   | rab_next[i];
        hit_nv     = hit_nv     | rab_nv[i];
        hit_nunits = hit_nunits | rab_nunits[i];
        hit_nfirst = hit_nfirst | rab_nfirst[i];
      end
    end
  end

  // ====================================================================
  // Late links
  // ====================================================================
  // Successors linked after the tail's word was read, keyed by the tail.
  // A serve of the tail's sender takes the successor from here, so the
  // sender chains instead of leaving. An entry goes when a serve finds it
  // or when the queue accepts an operation on the tail. A notice that
  // meets that operation is dropped. The queue never links to a tail whose
  // retire it has accepted, so no notice outlives its tail into a reuse.
  logic                link_valid [LINK_N];
  logic [DESC_W-1:0]   link_tail  [LINK_N];
  logic [DESC_W-1:0]   link_desc  [LINK_N];
  logic [9:0]          link_units [LINK_N];
  logic [6:0]          link_first [LINK_N];
  logic                link_room;
  logic [1:0]          link_free;
  logic                link_keep;

  always_comb begin
    link_room = 1'b0;
    link_free = '0;
    for (int i = LINK_N - 1; i >= 0; i--) begin
      if (!link_valid[i]) begin
        link_room = 1'b1;
        link_free = 2'(i);
      end
    end
  end

  assign link_keep = nt_valid & link_room & !(op_valid & op_ready & (op_desc == nt_tail));

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_N; i++) begin
      if (!rst_n) begin
        link_valid[i] <= 1'b0;
      end else begin
        if ((s1_link & (s1_link_idx == 2'(i))) | (op_valid & op_ready & (op_desc == link_tail[i]))) begin
          link_valid[i] <= 1'b0;
        end
        if (link_keep & (link_free == 2'(i))) begin
          link_valid[i] <= 1'b1;
        end
      end
    end
  end

  // A free entry takes every notice's fields, kept or not, so that the
  // gates open on flops alone: only a kept notice makes the entry valid.
  localparam int LINK_W = 2 * DESC_W + 10 + 7;

  logic [LINK_W-1:0] link_d;

  assign link_d = {nt_tail, nt_desc, nt_units, clip(11'(nt_units) + 11'd1, cfg_max_pull)};

  for (genvar e = 0; e < LINK_N; e++) begin : g_link
    logic [LINK_W-1:0] fields;

    assign {link_tail[e], link_desc[e], link_units[e], link_first[e]} = fields;

    for (genvar g = 0; g < (LINK_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < LINK_W) ? LSB + 31 : LINK_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (nt_valid & link_room & (link_free == 2'(e))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= link_d[MSB:LSB];
      end

      assign fields[MSB:LSB] = q;
    end
  end

  // Lookup for the served entry's own descriptor
  logic                lk_hit;
  logic [1:0]          lk_idx;
  logic [DESC_W-1:0]   lk_desc;
  logic [9:0]          lk_units;
  logic [6:0]          lk_first;

  always_comb begin
    lk_hit   = 1'b0;
    lk_idx   = '0;
    lk_desc  = '0;
    lk_units = '0;
    lk_first = '0;
    for (int i = 0; i < LINK_N; i++) begin
      if (link_valid[i] & (link_tail[i] == sv.desc)) begin
        lk_hit   = 1'b1;
        lk_idx   = 2'(i);
        lk_desc  = lk_desc  | link_desc[i];
        lk_units = lk_units | link_units[i];
        lk_first = lk_first | link_first[i];
      end
    end
  end

  // ====================================================================
  // Serve decision
  // ====================================================================
  // The next serve takes the smallest stamp among the list head, the
  // former's result and a parked restamp that is ready, chosen in the
  // cycle before, so that an entry outside the list costs no slot.
  localparam logic [1:0] SRC_LIST = 2'd0;
  localparam logic [1:0] SRC_IR   = 2'd1;
  localparam logic [1:0] SRC_PARK = 2'd2;

  logic        serve_q;
  logic        chain_q;
  logic [1:0]  src;
  logic [1:0]  src_park;
  logic [23:0] sv_key;
  logic        sv_valid;
  logic        serve;
  logic        head_change;
  logic [23:0] next_key;
  logic        chain_read;
  logic        n_more;
  logic        n_nchg;
  logic [6:0]  n_nsize;

  always_comb begin
    case (src)
      SRC_IR: begin
        sv       = ir;
        sv_key   = ir_key;
        sv_valid = ir_valid;
      end
      SRC_PARK: begin
        sv       = pk_entry[src_park];
        sv_key   = park_key[src_park];
        sv_valid = park_ready[src_park];
      end
      default: begin
        sv       = head;
        sv_key   = head_key;
        sv_valid = head_valid;
      end
    endcase
  end

  assign head_change = sv.more & sv.nchg;
  assign serve       = serve_q;
  assign list_pop    = serve & (src == SRC_LIST);
  assign next_key    = sv_key + {2'b00, sv.step};
  assign chain_read  = serve & chain_q;

  // Pull k+1 and what follows it, decided now so the restamp inserts
  // next cycle
  always_comb begin
    if (sv.nrem != '0) begin
      n_more  = 1'b1;
      n_nchg  = 1'b0;
      n_nsize = clip({1'b0, sv.nrem}, cfg_max_pull);
    end else if (sv.nchg) begin
      n_more  = hit_nv;
      n_nchg  = 1'b1;
      n_nsize = hit_nfirst;
    end else begin
      n_more  = sv.nvalid | lk_hit;
      n_nchg  = 1'b1;
      n_nsize = sv.nvalid ? clip(11'(sv.nunits) + 11'd1, cfg_max_pull) : lk_first;
    end
  end

  // Served pull, one cycle later
  logic                s1_valid;
  entry_t              s1;
  logic [23:0]         s1_key;
  logic                s1_hit;
  logic                s1_chain;
  logic                s1_more;
  logic                s1_nchg;
  logic [6:0]          s1_nsize;
  logic [HANDLE_W-1:0] s1_whandle;
  logic [DESC_W-1:0]   s1_wnext;
  logic                s1_wnv;
  logic [9:0]          s1_wnunits;
  logic [DESC_W-1:0]   s1_link_desc;
  logic [9:0]          s1_link_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_link  <= 1'b0;
      vtime    <= '0;
    end else begin
      s1_valid <= serve;
      s1_link  <= serve & lk_hit;
      if (serve & precedes(vtime, sv_key)) begin
        vtime <= sv_key;
      end
    end
  end

  // Loaded by a serve, on gated clocks
  localparam int S1_W = ENTRY_W + 24 + 4 + 7 + HANDLE_W + 2 * DESC_W + 20 + 1 + 2 + RAB_W;

  logic [S1_W-1:0] s1_d;
  logic [S1_W-1:0] s1_q;

  assign s1_d = {sv, next_key, hit, chain_read, n_more, n_nchg, n_nsize, hit_handle, hit_next, hit_nv,
                 hit_nunits, lk_idx, lk_desc, lk_units, hit_idx};
  assign {s1, s1_key, s1_hit, s1_chain, s1_more, s1_nchg, s1_nsize, s1_whandle, s1_wnext, s1_wnv,
          s1_wnunits, s1_link_idx, s1_link_desc, s1_link_units, hit_idx_q} = s1_q;

  for (genvar g = 0; g < (S1_W + 31) / 32; g++) begin : g_s1
    localparam int LSB = 32 * g;
    localparam int MSB = (LSB + 32 < S1_W) ? LSB + 31 : S1_W - 1;
    logic           gclk;
    logic [MSB:LSB] q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (serve),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= s1_d[MSB:LSB];
    end

    assign s1_q[MSB:LSB] = q;
  end

  // ====================================================================
  // Restamp of the served sender
  // ====================================================================
  logic        rs_valid;
  logic        rs_insert;
  logic        rs_push;
  logic        rs_park;
  entry_t      rs;
  logic [10:0] rs_base;
  logic        s1_done;
  logic        s1_apply;

  assign s1_apply = s1_link & !s1.nchg & !s1.nvalid;

  always_comb begin
    rs        = s1;
    rs.size   = s1.nsize;
    rs.more   = s1_more;
    rs.nchg   = s1_nchg;
    rs.nsize  = s1_nsize;
    if (s1.nchg) begin
      rs.desc   = s1.next;
      rs.handle = s1_whandle;
      rs.offset = '0;
      rs.next   = s1_wnext;
      rs.nvalid = s1_wnv;
      rs.nunits = s1_wnunits;
    end else begin
      rs.offset = s1.offset + 10'(s1.size);
      if (s1_apply) begin
        rs.next   = s1_link_desc;
        rs.nvalid = 1'b1;
        rs.nunits = s1_link_units;
      end
    end
    rs_base = (s1.nrem != '0) ? 11'(s1.nrem) : (11'(rs.nunits) + 11'd1);
    rs.nrem = 10'(rs_base - 11'(s1_nsize));
    rs.step = 22'(s1_nsize) * 22'(s1.weight);
  end

  assign rs_valid  = s1_valid & s1.more & (!s1.nchg | s1_hit);
  assign rs_park   = s1_valid & s1.more & s1.nchg & !s1_hit;
  assign rs_insert = rs_valid & (list_full | cal_empty | (last_valid & precedes(s1_key, last_key)) | fits_q);
  assign rs_push   = rs_valid & !rs_insert;
  assign s1_done   = s1_valid & (s1.nchg | !s1.more);

  // ====================================================================
  // Former: activation and refill to a list entry
  // ====================================================================
  logic                fm_in_valid;
  logic [1:0]          fm_in_kind;
  logic [SENDER_W-1:0] fm_in_sender;
  logic [15:0]         fm_in_weight;
  logic [23:0]         fm_in_key;
  logic [DESC_W-1:0]   fm_in_desc;
  logic [63:0]         fm_in_word;
  logic                fm_move;
  logic                fm_take_refill;
  logic                fm_take_act;

  // Stage 1: size of the pull
  logic                f1_valid;
  logic [1:0]          f1_kind;
  logic [23:0]         f1_key;
  entry_t              f1;
  logic [10:0]         f1_rem;
  logic [10:0]         f1_nunits;

  // Stage 2: size of the pull after it
  logic                f2_valid;
  logic [1:0]          f2_kind;
  logic [23:0]         f2_key;
  entry_t              f2;
  logic [10:0]         f2_base;

  // Stage 3: products
  logic                f3_valid;
  logic [1:0]          f3_kind;
  logic [23:0]         f3_key;
  entry_t              f3;
  logic [21:0]         f3_prod;

  // Insert request, taken in a serve cycle
  logic [1:0]          ir_kind;
  logic [21:0]         ir_prod;
  logic                ir_seen;
  logic                ir_served;
  logic                ir_take;
  logic                ir_insert;
  logic                ir_enter;
  logic                ir_push;

  logic [10:0]         f1_r1;

  assign fm_move   = !ir_valid | ir_take | ir_served;
  assign ir_served = serve & (src == SRC_IR);
  assign f1_r1   = f1_rem - 11'(f1.size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      ir_valid <= 1'b0;
      ir_seen  <= 1'b0;
    end else begin
      ir_seen <= ir_valid & !fm_move;
      if (fm_move) begin
        f1_valid <= fm_in_valid;
        f2_valid <= f1_valid;
        f3_valid <= f2_valid;
        ir_valid <= f3_valid;
      end
    end
  end

  // Stage contents, all moving together on gated clocks. Stage 1 holds
  // no pull after the first and stage 2 no step or remainder, so those
  // fields stay zero and are not stored.
  entry_t      f1_d;
  logic [10:0] f1_rem_d;
  logic [10:0] f1_nunits_d;
  entry_t      f2_d;
  logic [10:0] f2_base_d;
  entry_t      f3_d;
  logic [21:0] f3_prod_d;

  always_comb begin
    f1_d           = '0;
    f1_d.sender    = fm_in_sender;
    f1_d.weight    = fm_in_weight;
    f1_d.desc      = fm_in_desc;
    f1_d.handle    = fm_in_word[W_HANDLE +: HANDLE_W];
    f1_d.offset    = fm_in_word[W_OFFSET +: OFFSET_W];
    f1_d.next      = fm_in_word[W_NEXT +: DESC_W];
    f1_d.nvalid    = fm_in_word[W_NV];
    f1_d.nunits    = fm_in_word[W_NUNITS +: 10];
    f1_rem_d       = 11'(fm_in_word[W_UNITS +: 10]) + 11'd1 - 11'(fm_in_word[W_OFFSET +: OFFSET_W]);
    f1_d.size      = clip(f1_rem_d, cfg_max_pull);
    f1_nunits_d    = 11'(fm_in_word[W_NUNITS +: 10]) + 11'd1;

    f2_d = f1;
    if (f1_r1 != '0) begin
      f2_d.more  = 1'b1;
      f2_d.nchg  = 1'b0;
      f2_d.nsize = clip(f1_r1, cfg_max_pull);
      f2_base_d  = f1_r1;
    end else begin
      f2_d.more  = f1.nvalid;
      f2_d.nchg  = 1'b1;
      f2_d.nsize = clip(f1_nunits, cfg_max_pull);
      f2_base_d  = f1_nunits;
    end

    f3_d      = f2;
    f3_d.nrem = 10'(f2_base - 11'(f2.nsize));
    f3_d.step = 22'(f2.nsize) * 22'(f2.weight);
    f3_prod_d = 22'(f2.size) * 22'(f2.weight);
  end

  localparam int F1_W = 2 + 24 + SENDER_W + 16 + 2 * DESC_W + HANDLE_W + OFFSET_W + 1 + 10 + 7 + 22;
  localparam int F2_W = 2 + 24 + ENTRY_W - 32 + 11;
  localparam int F3_W = 2 + 24 + ENTRY_W + 22;
  localparam int IR_W = 2 + ENTRY_W + 22;
  localparam int FM_W = F1_W + F2_W + F3_W + IR_W;

  logic [FM_W-1:0] fm_d;
  logic [FM_W-1:0] fm_q;

  assign fm_d = {fm_in_kind, fm_in_key, f1_d.sender, f1_d.weight, f1_d.desc, f1_d.handle, f1_d.offset,
                 f1_d.size, f1_d.next, f1_d.nvalid, f1_d.nunits, f1_rem_d, f1_nunits_d,
                 f1_kind, f1_key, f2_d.sender, f2_d.weight, f2_d.more, f2_d.nsize, f2_d.nchg, f2_d.desc,
                 f2_d.handle, f2_d.offset, f2_d.size, f2_d.next, f2_d.nvalid, f2_d.nunits, f2_base_d,
                 f2_kind, f2_key, f3_d, f3_prod_d,
                 f3_kind, f3, f3_prod};

  always_comb begin
    f1 = '0;
    f2 = '0;
    {f1_kind, f1_key, f1.sender, f1.weight, f1.desc, f1.handle, f1.offset,
     f1.size, f1.next, f1.nvalid, f1.nunits, f1_rem, f1_nunits,
     f2_kind, f2_key, f2.sender, f2.weight, f2.more, f2.nsize, f2.nchg, f2.desc,
     f2.handle, f2.offset, f2.size, f2.next, f2.nvalid, f2.nunits, f2_base,
     f3_kind, f3_key, f3, f3_prod,
     ir_kind, ir, ir_prod} = fm_q;
  end

  for (genvar g = 0; g < (FM_W + 31) / 32; g++) begin : g_fm
    localparam int LSB = 32 * g;
    localparam int MSB = (LSB + 32 < FM_W) ? LSB + 31 : FM_W - 1;
    logic           gclk;
    logic [MSB:LSB] q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (fm_move),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= fm_d[MSB:LSB];
    end

    assign fm_q[MSB:LSB] = q;
  end

  // A waiting activation is stamped again from V every cycle
  logic ir_key_clk;

  gpac_clock_gate u_ir_key_gate (
    .clk     (clk),
    .enable  (fm_move | (ir_kind == KIND_ACT)),
    .scan_en (scan_en),
    .gclk    (ir_key_clk)
  );

  always_ff @(posedge ir_key_clk) begin
    if (fm_move) begin
      ir_key <= (f3_kind == KIND_ACT) ? (vtime + {2'b00, f3_prod}) : f3_key;
    end else begin
      ir_key <= vtime + {2'b00, ir_prod};
    end
  end

  // Insert or calendar decision in a serve cycle. A refill that finds
  // the list full goes back to its slot, unless that slot precedes the
  // slot of the list's last entry, which the refill then evicts.
  always_comb begin
    ir_insert = 1'b0;
    if (ir_kind == KIND_ACT) begin
      ir_insert = (last_valid & precedes(ir_key, last_key)) | (!list_full & cal_empty);
    end else begin
      ir_insert = !list_full | slot_precedes(ir_key, last_key);
    end
  end

  // Between serves the insert port is free unless a restamp follows a
  // serve. Without that serve V has not moved, so an activation's stamp
  // is exact then.
  logic ir_slot;

  assign ir_slot = serve_cycle ? (!pk_take & ((ir_kind != KIND_ACT) | ir_seen | !serve))
                               : (init_done_sched & !s1_valid);
  assign ir_enter = ir_insert | ((ir_kind == KIND_ACT) & fits_q);
  assign ir_take  = ir_slot & ir_valid & (push_count <= 5'(PUSH_DEPTH - 6)) & !ir_served;
  assign ir_push  = ir_take & !ir_enter;

  // List insert: restamp in the cycle after a serve, parked restamps and
  // former results in serve cycles. A restamp waits in s1 only between
  // serves, and a park taken shuts the former out, so key and entry are
  // chosen by those flags and not by the insert decisions, which compare
  // against the last key.
  assign ins_valid = rs_insert | (pk_take & pk_insert) | (ir_take & ir_enter);

  // Mark bit i of a stamp (i below PARK_N) is set when it was stamped
  // after park i was made, and bit MARK_CAL while it was stamped after
  // every equal stamp on the calendar side. A park taken now goes ahead of
  // equal stamps made after it. A refill goes ahead of equal stamps made
  // after every equal calendar stamp, so the calendar side's equal stamps
  // come back in the order in which they were pushed, newest first. The
  // list takes the park bits of a refill from its equal neighbours.
  always_comb begin
    ins_tie = '0;
    if (s1_valid) begin
      ins_key   = s1_key;
      ins_entry = rs;
      ins_mark  = '1;
    end else if (pk_take) begin
      ins_key   = pk_key;
      ins_entry = pk;
      ins_mark  = {pk_late, pk_mark};
      ins_tie   = {1'b0, pk_tie};
    end else begin
      ins_key   = ir_key;
      ins_entry = ir;
      ins_mark  = (ir_kind == KIND_ACT) ? '1 : (MARK_W'(1) << MARK_CAL);
      ins_tie   = (ir_kind == KIND_ACT) ? '0 : (MARK_W'(1) << MARK_CAL);
    end
  end

  // ====================================================================
  // Parked restamps
  // ====================================================================
  // A descriptor change whose successor word is not at hand waits here:
  // the word is read in the cycle after the serve, decoded when it lands,
  // and the entry is complete one cycle later. It is then served directly
  // or inserted. No serve passes a parked stamp that is not complete.
  logic                park_valid  [PARK_N];
  logic                park_landed [PARK_N];
  logic [9:0]          park_nrem   [PARK_N];
  logic [1:0]          park_free_idx;
  logic                pk_take_q;
  logic [1:0]          pk_idx;
  logic                pk_served;

  always_comb begin
    park_free_idx = '0;
    for (int i = PARK_N - 1; i >= 0; i--) begin
      if (!park_valid[i]) begin
        park_free_idx = 2'(i);
      end
    end
  end

  // The lowest complete park that a serve cycle does not serve is taken
  // to the list or the calendar. Both are decided in the cycle before.
  assign pk        = pk_entry[pk_idx];
  assign pk_key    = park_key[pk_idx];
  assign pk_mark   = park_mark[pk_idx];
  assign pk_late   = park_late[pk_idx];
  assign pk_tie    = PARK_N'(1) << pk_idx;
  assign pk_served = serve & (src == SRC_PARK);
  assign pk_insert = list_full | cal_empty | (last_valid & precedes(pk_key, last_key)) | fits_q;
  assign pk_take   = pk_take_q;

  // ====================================================================
  // Serve source for the next cycle
  // ====================================================================
  // Candidates: the list head after this cycle (head or this cycle's
  // insert), the former's result (an activation is stamped from V next
  // cycle, compared here as V + product) and the earliest complete park.
  // Ties go to the earlier stamp: a park wins against a list entry or
  // insert marked as stamped after it and against an activation, and a
  // refill wins against a list entry, insert or park whose calendar bit
  // is set.
  logic        ir_cand;
  logic        pk_cand;
  logic [1:0]  pk_cand_idx;
  logic        ir_before_list;
  logic        pk_before_list;
  logic        pk_before_ir;
  logic [1:0]  src_next;
  logic        src_ok_next;
  logic        side_empty;
  logic        ins_first;

  // Lower bounds of the calendar side's stamps, registered: three groups
  // of its registers and the push queue
  localparam int SIDE_N = 4;

  logic        side_any [SIDE_N];
  logic [23:0] side_min [SIDE_N];

  // a + b precedes c
  function automatic logic precedes_sum(input logic [23:0] a, input logic [21:0] b, input logic [23:0] c);
    return (a + {2'b00, b} - c) >= 24'h800000;
  endfunction

  function automatic logic ir_precedes(input logic [23:0] c);
    return (ir_kind == KIND_ACT) ? precedes_sum(vtime, ir_prod, c) : precedes(ir_key, c);
  endfunction

  // A refill ties with an equal stamp made after every equal calendar stamp
  function automatic logic refill_first(input logic [23:0] c, input logic late);
    return (ir_kind == KIND_REFILL) & (ir_key == c) & late;
  endfunction

  // Stamp k goes ahead of every stamp on the calendar side. An equal
  // stamp there goes first unless k's calendar bit is clear, as a refill
  // would in the list.
  function automatic logic side_after(input logic [23:0] k, input logic late);
    logic after;
    after = 1'b1;
    for (int i = 0; i < SIDE_N; i++) begin
      after = after & (!side_any[i] | precedes(k, side_min[i]) | ((k == side_min[i]) & !late));
    end
    return after;
  endfunction

  function automatic logic side_after_ir();
    logic after;
    after = 1'b1;
    for (int i = 0; i < SIDE_N; i++) begin
      after = after & (!side_any[i] | precedes_sum(vtime, ir_prod, side_min[i]));
    end
    return (ir_kind == KIND_ACT) ? after : side_after(ir_key, 1'b1);
  endfunction

  logic [PARK_N-1:0] pk_complete;
  logic [PARK_N-1:0] pk_earliest;

  always_comb begin
    for (int i = 0; i < PARK_N; i++) begin
      pk_complete[i] = park_valid[i] & (park_landed[i] | park_ready[i]) & !(pk_take & (pk_idx == 2'(i)));
    end
    for (int i = 0; i < PARK_N; i++) begin
      pk_earliest[i] = pk_complete[i];
      for (int j = 0; j < PARK_N; j++) begin
        if (j != i) begin
          pk_earliest[i] = pk_earliest[i] & !(pk_complete[j] & park_first[j][i]);
        end
      end
    end
    pk_cand     = |pk_complete;
    pk_cand_idx = '0;
    for (int i = 0; i < PARK_N; i++) begin
      if (pk_earliest[i]) begin
        pk_cand_idx = 2'(i);
      end
    end
    ir_cand   = ir_valid & !ir_take & !ir_served;

    // An empty list bounds nothing, so while senders wait in the calendar
    // or on their refill a fresh stamp goes there first, and only a refill
    // or a park ahead of it is served
    ir_before_list = (!head_valid | ir_precedes(head_key) | refill_first(head_key, head_mark[MARK_CAL]))
                   & (!ins_valid | ir_precedes(ins_key) | refill_first(ins_key, ins_mark[MARK_CAL]))
                   & (head_valid | ins_valid | side_empty | (ir_kind == KIND_REFILL));
    pk_before_list = (!head_valid | precedes(park_key[pk_cand_idx], head_key)
                      | ((park_key[pk_cand_idx] == head_key) & head_mark[pk_cand_idx]))
                   & (!ins_valid | precedes(park_key[pk_cand_idx], ins_key)
                      | ((park_key[pk_cand_idx] == ins_key) & ins_mark[pk_cand_idx]))
                   & (head_valid | ins_valid | side_empty | (ir_cand & (ir_kind == KIND_REFILL)));
    pk_before_ir   = (ir_kind == KIND_ACT) ? !precedes_sum(vtime, ir_prod, park_key[pk_cand_idx])
                                           : (precedes(park_key[pk_cand_idx], ir_key)
                                              | ((park_key[pk_cand_idx] == ir_key) & !park_late[pk_cand_idx]));

    if (pk_cand & pk_before_list & (!ir_cand | pk_before_ir)) begin
      src_next = SRC_PARK;
    end else if (ir_cand & ir_before_list) begin
      src_next = SRC_IR;
    end else begin
      src_next = SRC_LIST;
    end

    // A park still waiting for its word, or created now, blocks a serve
    // that does not precede it
    src_ok_next = 1'b1;
    for (int i = 0; i < PARK_N; i++) begin
      if (park_valid[i] & !park_landed[i] & !park_ready[i]) begin
        case (src_next)
          SRC_PARK: if (!precedes(park_key[pk_cand_idx], park_key[i])) src_ok_next = 1'b0;
          SRC_IR:   if (!ir_precedes(park_key[i])) src_ok_next = 1'b0;
          default: begin
            if (head_valid & !precedes(head_key, park_key[i])) src_ok_next = 1'b0;
            if (ins_valid & !precedes(ins_key, park_key[i])) src_ok_next = 1'b0;
          end
        endcase
      end
    end
    if (rs_park) begin
      case (src_next)
        SRC_PARK: if (!precedes(park_key[pk_cand_idx], s1_key)) src_ok_next = 1'b0;
        SRC_IR:   if (!ir_precedes(s1_key)) src_ok_next = 1'b0;
        default: begin
          if (head_valid & !precedes(head_key, s1_key)) src_ok_next = 1'b0;
        end
      endcase
    end

    // Once every backlogged sender fits in the list, the calendar side
    // only drains, and a serve must precede every stamp still there. An
    // equal stamp waits until it has come back to the list.
    if (fits_q) begin
      case (src_next)
        SRC_PARK: if (!side_after(park_key[pk_cand_idx], park_late[pk_cand_idx])) src_ok_next = 1'b0;
        SRC_IR:   if (!side_after_ir()) src_ok_next = 1'b0;
        default: begin
          if (!(ins_first ? side_after(ins_key, ins_mark[MARK_CAL]) : side_after(head_key, head_mark[MARK_CAL]))) begin
            src_ok_next = 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src      <= SRC_LIST;
      src_park <= '0;
    end else begin
      src      <= src_next;
      src_park <= pk_cand_idx;
    end
  end

  // ====================================================================
  // Refills in flight
  // ====================================================================
  logic                rf_valid  [REFILL_N];
  logic                rf_read   [REFILL_N];
  logic                rf_landed [REFILL_N];
  logic [SENDER_W-1:0] rf_sender [REFILL_N];
  logic [15:0]         rf_weight [REFILL_N];
  logic [23:0]         rf_key    [REFILL_N];
  logic [DESC_W-1:0]   rf_desc   [REFILL_N];
  logic [63:0]         rf_word   [REFILL_N];
  logic [2:0]          rf_count;
  logic                rf_free;
  logic [2:0]          rf_free_idx;
  logic                rf_pick;
  logic [2:0]          rf_pick_idx;
  logic [2:0]          rf_tail;
  logic [2:0]          rf_head;
  logic [2:0]          rf_rdp;

  logic                rf_valid_next [REFILL_N];

  // Nothing in the calendar, its push queue or on the way back from it
  always_comb begin
    side_empty = cal_empty & !(f1_valid & (f1_kind == KIND_REFILL)) & !(f2_valid & (f2_kind == KIND_REFILL))
               & !(f3_valid & (f3_kind == KIND_REFILL));
    for (int i = 0; i < REFILL_N; i++) begin
      side_empty = side_empty & !rf_valid[i];
    end
  end

  // The entries form a ring in pop order: a pop takes the tail, the
  // descriptor reads go out from rf_rdp and the former takes the head.
  // Reads land in the order they go out, so the head is the oldest entry
  // and has landed whenever any entry has, and refills reach the former
  // in the calendar's order.
  function automatic logic [2:0] rf_step(input logic [2:0] i);
    return (i == 3'(REFILL_N - 1)) ? 3'd0 : i + 3'd1;
  endfunction

  always_comb begin
    rf_count = '0;
    for (int i = 0; i < REFILL_N; i++) begin
      rf_count = rf_count + 3'(rf_valid[i]);
    end
    rf_free     = !rf_valid[rf_tail];
    rf_free_idx = rf_tail;
    rf_pick     = rf_valid[rf_head] & rf_landed[rf_head];
    rf_pick_idx = rf_head;
  end

  // Former input: refills and activations take turns when both wait
  logic                fm_act_turn;
  logic                fm_pick_act;
  logic                ac_have;
  logic [SENDER_W-1:0] ac_sender;
  logic [SENDER_W-1:0] ac_head;
  logic [DESC_W-1:0]   ac_desc;
  logic [63:0]         ac_word;
  logic [15:0]         ac_weight;

  assign fm_pick_act = ac_have & (!rf_pick | fm_act_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_act_turn <= 1'b0;
    end else if (fm_take_refill | fm_take_act) begin
      fm_act_turn <= fm_take_refill;
    end
  end

  always_comb begin
    fm_take_refill = fm_move & rf_pick & !fm_pick_act;
    fm_take_act    = fm_move & fm_pick_act;
    fm_in_valid    = rf_pick | ac_have;
    fm_in_kind     = KIND_ACT;
    fm_in_sender   = ac_head;
    fm_in_weight   = ac_weight;
    fm_in_key      = '0;
    fm_in_desc     = ac_desc;
    fm_in_word     = ac_word;
    if (!fm_pick_act) begin
      fm_in_kind   = KIND_REFILL;
      fm_in_sender = rf_sender[rf_pick_idx];
      fm_in_weight = rf_weight[rf_pick_idx];
      fm_in_key    = rf_key[rf_pick_idx];
      fm_in_desc   = rf_desc[rf_pick_idx];
      fm_in_word   = rf_word[rf_pick_idx];
    end
  end

  // ====================================================================
  // Descriptor read port
  // ====================================================================
  // The chain read goes out in the serve cycle, so that a sender with
  // one-pull messages finds its next successor word two cycles later.
  // Other reads queue behind it: parked restamps, refills, read-aheads.
  logic              ra_valid [2];
  logic [DESC_W-1:0] ra_desc  [2];
  logic              ra_push;
  logic [DESC_W-1:0] ra_push_desc;
  logic              ra_pop;

  logic              port_park;
  logic              port_refill;
  logic              port_ra;
  logic [1:0]        port_tag;
  logic [2:0]        port_idx;
  logic              rd_tag_valid;
  logic [1:0]        rd_tag_kind;
  logic [2:0]        rd_tag_idx;
  logic [DESC_W-1:0] rd_tag_desc;

  logic              rf_rd_pick;
  logic [2:0]        rf_rd_idx;

  assign rf_rd_pick = rf_valid[rf_rdp] & rf_read[rf_rdp];
  assign rf_rd_idx  = rf_rdp;

  // Parks start in the cycle after a serve, chain reads in serve cycles
  always_comb begin
    port_park   = rs_park;
    port_refill = !chain_read & !rs_park & rf_rd_pick;
    port_ra     = !chain_read & !rs_park & !rf_rd_pick & ra_valid[0];
    rd_valid    = chain_read | port_park | port_refill | port_ra;
    rd_desc     = ra_desc[0];
    port_tag    = TAG_RAB;
    port_idx    = '0;
    if (chain_read) begin
      rd_desc = hit_next;
    end else if (port_park) begin
      rd_desc  = s1.next;
      port_tag = TAG_PARK;
      port_idx = {1'b0, park_free_idx};
    end else if (port_refill) begin
      rd_desc  = rf_desc[rf_rd_idx];
      port_tag = TAG_REFILL;
      port_idx = rf_rd_idx;
    end
  end

  assign ra_pop = port_ra;

  // Two read-ahead requests, newest dropped when both are waiting. A
  // request for a descriptor that is done now is dropped, because the
  // number may be reused before the word lands.
  logic ra_keep;
  logic ra_later;
  logic ra_push_ok;

  assign ra_keep    = ra_valid[0] & !ra_pop & !(s1_done & (ra_desc[0] == s1.desc));
  assign ra_later   = ra_valid[1] & !(s1_done & (ra_desc[1] == s1.desc));
  assign ra_push_ok = ra_push & !(s1_done & (ra_push_desc == s1.desc));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_tag_valid <= 1'b0;
      ra_valid[0]  <= 1'b0;
      ra_valid[1]  <= 1'b0;
    end else begin
      rd_tag_valid <= rd_valid;
      ra_valid[0]  <= ra_keep | ra_later | ra_push_ok;
      ra_valid[1]  <= ra_keep ? (ra_later | ra_push_ok) : (ra_later & ra_push_ok);
    end
    rd_tag_kind <= port_tag;
    rd_tag_idx  <= port_idx;
    rd_tag_desc <= rd_desc;
    if (ra_keep) begin
      ra_desc[1] <= ra_push_ok ? ra_push_desc : ra_desc[1];
    end else if (ra_later) begin
      ra_desc[0] <= ra_desc[1];
      ra_desc[1] <= ra_push_desc;
    end else begin
      ra_desc[0] <= ra_push_desc;
    end
  end

  // Read-ahead requests: the successor of a descriptor that has just
  // become current, unless the chain read fetched it already, and the
  // successor of every word the former takes
  logic rs_ahead;
  logic rab_has_rs;

  always_comb begin
    rab_has_rs = 1'b0;
    for (int i = 0; i < RAB_N; i++) begin
      if (rab_valid[i] & (rab_desc[i] == rs.next)) begin
        rab_has_rs = 1'b1;
      end
    end
  end

  logic fm_ahead;
  logic pk_ahead;

  assign rs_ahead     = rs_valid & rs.nvalid & !s1_chain & !rab_has_rs
                      & (s1.nchg | (rs.more & rs.nchg) | s1_apply);
  assign fm_ahead     = fm_move & fm_in_valid & fm_in_word[W_NV];
  assign pk_ahead     = rd_tag_valid & (rd_tag_kind == TAG_PARK) & rd_word[W_NV];
  assign ra_push      = pk_ahead | rs_ahead | fm_ahead;
  always_comb begin
    if (pk_ahead) begin
      ra_push_desc = rd_word[W_NEXT +: DESC_W];
    end else if (rs_ahead) begin
      ra_push_desc = rs.next;
    end else begin
      ra_push_desc = fm_in_word[W_NEXT +: DESC_W];
    end
  end

  // Landing: read-ahead words go straight into the buffer, the rest are
  // held by their owner
  logic              land_rab;
  logic              land_block;
  logic [6:0]        land_nfirst;

  // A landing takes a free entry, or replaces round robin. An entry with
  // the same descriptor is dropped, so a lookup never sees two copies.
  logic             rab_space;
  logic [RAB_W-1:0] rab_free;
  logic [RAB_W-1:0] rab_slot;

  always_comb begin
    rab_space = 1'b0;
    rab_free  = '0;
    for (int i = RAB_N - 1; i >= 0; i--) begin
      if (!rab_valid[i] | (rab_desc[i] == rd_tag_desc)) begin
        rab_space = 1'b1;
        rab_free  = RAB_W'(i);
      end
    end
  end

  assign rab_slot    = rab_space ? rab_free : rab_wr;
  assign land_rab    = rd_tag_valid & (rd_tag_kind == TAG_RAB);
  // A read issued in the cycle its descriptor is done lands one later
  logic              done_q;
  logic [DESC_W-1:0] done_desc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= s1_done;
    end
    done_desc_q <= s1.desc;
  end

  assign land_block  = (s1_done & (s1.desc == rd_tag_desc)) | (done_q & (done_desc_q == rd_tag_desc));
  assign land_nfirst = clip_next(rd_word[W_NUNITS +: 10], cfg_max_pull);

  // Consumed, freed or replaced by a newer copy
  logic [RAB_N-1:0] rab_clear;
  logic [RAB_N-1:0] rab_set;
  logic [RAB_N-1:0] rab_keep;

  always_comb begin
    for (int i = 0; i < RAB_N; i++) begin
      rab_clear[i] = (s1_valid & s1_hit & s1.nchg & (hit_idx_q == RAB_W'(i)))
                   | (s1_done & (rab_desc[i] == s1.desc))
                   | (land_rab & (rab_desc[i] == rd_tag_desc));
      rab_set[i]   = land_rab & !land_block & (rab_slot == RAB_W'(i));
      rab_keep[i]  = rab_valid[i] & !rab_clear[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rab_wr <= '0;
      for (int i = 0; i < RAB_N; i++) begin
        rab_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < RAB_N; i++) begin
        rab_valid[i] <= rab_keep[i] | rab_set[i];
      end
      if (land_rab & !land_block & !rab_space) begin
        rab_wr <= rab_wr + RAB_W'(1);
      end
    end
  end

  localparam int RAB_ENTRY_W = 2 * DESC_W + HANDLE_W + 1 + 10 + 7;

  logic [RAB_ENTRY_W-1:0] rab_d;

  assign rab_d = {rd_tag_desc, rd_word[W_HANDLE +: HANDLE_W], rd_word[W_NEXT +: DESC_W], rd_word[W_NV],
                  rd_word[W_NUNITS +: 10], land_nfirst};

  for (genvar e = 0; e < RAB_N; e++) begin : g_rab
    logic [RAB_ENTRY_W-1:0] fields;

    assign {rab_desc[e], rab_handle[e], rab_next[e], rab_nv[e], rab_nunits[e], rab_nfirst[e]} = fields;

    for (genvar g = 0; g < (RAB_ENTRY_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < RAB_ENTRY_W) ? LSB + 31 : RAB_ENTRY_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (rab_set[e]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= rab_d[MSB:LSB];
      end

      assign fields[MSB:LSB] = q;
    end
  end

  // ====================================================================
  // Serve decision for the next cycle
  // ====================================================================
  // Serves come every second cycle, so each is decided in the cycle before
  // and held in flops. The entry it takes is known by then: the list head,
  // or this cycle's insert if that goes ahead of it (nothing pops between
  // serves), the former's result, which holds still while it is the
  // source, or a landed park. The read-ahead buffer and the counters are
  // taken as they will stand after this cycle. Nothing is served before
  // the initialization pass ends, so the phase alone marks a serve cycle.
  entry_t           pk_cand_entry;
  logic             tag_head;
  logic             tag_ins;
  logic             tag_ir;
  logic             tag_park;
  logic [RAB_N-1:0] match_head;
  logic [RAB_N-1:0] match_ins;
  logic [RAB_N-1:0] match_ir;
  logic [RAB_N-1:0] match_park;
  logic [RAB_N-1:0] match_next;
  logic [RAB_N-1:0] nv_next;
  logic             change_next;
  logic             serve_next;

  assign ins_first     = ins_valid & (!head_valid | precedes(ins_key, head_key)
                                     | ((ins_key == head_key) & |(head_mark & ins_tie)));
  assign pk_cand_entry = pk_entry[pk_cand_idx];

  // A landing entry is compared with the landing descriptor
  assign tag_head = rd_tag_desc == head.next;
  assign tag_ins  = rd_tag_desc == ins_entry.next;
  assign tag_ir   = rd_tag_desc == ir.next;
  assign tag_park = rd_tag_desc == pk_cand_entry.next;

  always_comb begin
    for (int i = 0; i < RAB_N; i++) begin
      match_head[i] = rab_set[i] ? tag_head : (rab_keep[i] & (rab_desc[i] == head.next));
      match_ins[i]  = rab_set[i] ? tag_ins  : (rab_keep[i] & (rab_desc[i] == ins_entry.next));
      match_ir[i]   = rab_set[i] ? tag_ir   : (rab_keep[i] & (rab_desc[i] == ir.next));
      match_park[i] = rab_set[i] ? tag_park : (rab_keep[i] & (rab_desc[i] == pk_cand_entry.next));
      nv_next[i]    = rab_set[i] ? rd_word[W_NV] : rab_nv[i];
    end
  end

  always_comb begin
    case (src_next)
      SRC_PARK: begin
        match_next  = match_park;
        change_next = pk_cand_entry.more & pk_cand_entry.nchg;
      end
      SRC_IR: begin
        match_next  = match_ir;
        change_next = ir.more & ir.nchg;
      end
      default: begin
        match_next  = ins_first ? match_ins : match_head;
        change_next = ins_first ? (ins_entry.more & ins_entry.nchg) : (head.more & head.nchg);
      end
    endcase
  end

  assign serve_next = ((src_next != SRC_LIST) | head_valid | ins_valid) & src_ok_next
                    & (out_count_next <= 2'd1) & !wt_urgent_next
                    & (!change_next | (park_count_next < 2'(PARK_N)))
                    & (push_count_next <= 5'(PUSH_DEPTH - 6)) & (opq_count_next <= 4'(OPQ_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_q <= 1'b0;
    end else begin
      serve_q <= phase & serve_next;
    end
    chain_q     <= change_next & (|(match_next & nv_next));
    rab_match_q <= match_next;
  end

  // ====================================================================
  // Offset write-back scoreboard
  // ====================================================================
  // A sender that leaves the list mid-message has its offset written back
  // to the descriptor. Until the queue confirms the write, a refill of the
  // same descriptor takes the offset from here.
  logic              sb_valid  [SB_N];
  logic [DESC_W-1:0] sb_desc   [SB_N];
  logic [9:0]        sb_offset [SB_N];
  logic [2:0]        sb_pend   [SB_N];
  logic              sb_room;
  logic              sb_alloc;
  logic [DESC_W-1:0] sb_alloc_desc;
  logic [9:0]        sb_alloc_offset;

  always_comb begin
    sb_room = 1'b0;
    for (int i = 0; i < SB_N; i++) begin
      if (!sb_valid[i]) begin
        sb_room = 1'b1;
      end
    end
  end

  logic              sb_matched;
  logic [2:0]        sb_match_idx;
  logic [2:0]        sb_place_idx;

  always_comb begin
    sb_place_idx = '0;
    for (int i = SB_N - 1; i >= 0; i--) begin
      if (!sb_valid[i]) begin
        sb_place_idx = 3'(i);
      end
    end
  end

  // Acknowledge of an entry's descriptor from its bank
  logic sb_ack [SB_N];

  always_comb begin
    for (int i = 0; i < SB_N; i++) begin
      sb_ack[i] = wbk_done[sb_desc[i][1:0]] & (wbk_row[8*sb_desc[i][1:0] +: 8] == sb_desc[i][9:2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SB_N; i++) begin
        sb_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < SB_N; i++) begin
        if (sb_alloc & sb_matched & (sb_match_idx == 3'(i))) begin
          sb_pend[i] <= sb_pend[i] + 3'd1 - 3'(sb_ack[i]);
        end else if (sb_valid[i] & sb_ack[i]) begin
          sb_pend[i] <= sb_pend[i] - 3'd1;
          if (sb_pend[i] == 3'd1) begin
            sb_valid[i] <= 1'b0;
          end
        end
      end
      if (sb_alloc & !sb_matched) begin
        sb_valid[sb_place_idx] <= 1'b1;
        sb_pend[sb_place_idx]  <= 3'd1;
      end
    end
    if (sb_alloc) begin
      sb_desc[sb_matched ? sb_match_idx : sb_place_idx]   <= sb_alloc_desc;
      sb_offset[sb_matched ? sb_match_idx : sb_place_idx] <= sb_alloc_offset;
    end
  end

  // Refill word with the forwarded offset
  logic [63:0] land_word;

  always_comb begin
    land_word = rd_word;
    for (int i = 0; i < SB_N; i++) begin
      if (sb_valid[i] & (sb_desc[i] == rd_tag_desc)) begin
        land_word[W_OFFSET +: OFFSET_W] = sb_offset[i];
      end
    end
  end

  // ====================================================================
  // Push and operation queues
  // ====================================================================
  push_t       push_fifo [PUSH_DEPTH];
  logic [3:0]  push_rd;
  logic [3:0]  push_wr;
  logic        push_a;
  push_t       push_a_data;
  logic        push_b;
  push_t       push_b_data;
  logic        push_deq;
  logic        push_leave;
  logic [1:0]  push_pick;
  logic [3:1]  push_gone;
  logic [1:0]  push_step;
  logic [3:0]  push_written;
  push_t       push_window [4];
  logic [3:0]  window_bank;
  logic [3:0]  window_ready;
  push_t       push_cand   [4];
  logic [8:0]  new_slot    [2];
  logic [3:0]  new_pos;
  logic        new_two;

  op_t         opq [OPQ_DEPTH];
  logic [2:0]  opq_rd;
  logic [2:0]  opq_wr;

  // push_count holds the entries still waiting. One of the three entries
  // after the head may leave first, and the read pointer steps over it
  // when the head leaves.
  assign push_count_next = push_count + 5'(push_a) + 5'(push_b) - 5'(push_leave);
  assign push_step       = push_deq ? (2'd1 + 2'(push_gone[1])) : 2'd0;

  // Two sources a cycle: restamp or refill return, and an eviction. The
  // first source's data is chosen as the list insert's is.
  assign push_a = rs_push | (pk_take & !pk_insert) | ir_push;

  always_comb begin
    if (s1_valid) begin
      push_a_data = '{sender: rs.sender, key: s1_key, desc: rs.desc, offset: rs.offset};
    end else if (pk_take) begin
      push_a_data = '{sender: pk.sender, key: pk_key, desc: pk.desc, offset: '0};
    end else begin
      push_a_data = '{sender: ir.sender, key: ir_key, desc: ir.desc, offset: ir.offset};
    end
    push_b      = evict_valid;
    push_b_data = '{sender: evicted.sender, key: evict_key, desc: evicted.desc, offset: evicted.offset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_rd    <= '0;
      push_wr    <= '0;
      push_count <= '0;
      push_gone  <= '0;
    end else begin
      push_wr    <= push_wr + 4'(push_a) + 4'(push_b);
      push_rd    <= push_rd + 4'(push_step);
      push_count <= push_count_next;
      if (push_deq) begin
        push_gone <= {1'b0, push_gone[3:2]};
      end else if (push_leave) begin
        push_gone <= {push_pick == 2'd3, push_pick == 2'd2, push_pick == 2'd1};
      end
    end
  end

  // Slots of this cycle's writes, for the occupancy lookup of the next
  always_ff @(posedge clk) begin
    new_pos     <= push_wr;
    new_two     <= push_b;
    new_slot[0] <= push_a ? push_a_data.key[22:14] : push_b_data.key[22:14];
    new_slot[1] <= push_b_data.key[22:14];
  end

  // Entries on gated clocks. The write position and the one after it,
  // when an eviction arrives, are opened on the pointer alone, so a free
  // entry may take data that no push meant for it. The queue never holds
  // more than 13 entries (the serve, park and former limits allow one new
  // entry a cycle while it holds 10 or fewer, and an eviction lands one
  // cycle after its insert), and at most one entry that has left ahead of
  // the head, so both positions are always free.
  localparam int PUSH_W = $bits(push_t);

  for (genvar e = 0; e < PUSH_DEPTH; e++) begin : g_push
    logic at_write;
    logic after_write;

    assign at_write    = push_wr == 4'(e);
    assign after_write = (push_wr + 4'd1) == 4'(e);

    for (genvar g = 0; g < (PUSH_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < PUSH_W) ? LSB + 31 : PUSH_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (at_write | (after_write & push_b)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= (at_write & push_a) ? push_a_data[MSB:LSB] : push_b_data[MSB:LSB];
      end

      assign push_fifo[e][MSB:LSB] = q;
    end
  end

  // The head and the three entries after it are held in flops, so that
  // the calendar engines start from registers. They load from the queue's
  // own flops only, so an entry written in this cycle, or one that the
  // pointer's step moves beyond the fourth, is loaded a cycle later and
  // waits until then. Its flags never see this cycle's late push data.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      push_cand[d]    = push_fifo[push_rd + 4'(d)];
      push_written[d] = (push_wr - push_rd) > 4'(d);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= '0;
    end else begin
      window_ready[0] <= push_written[push_step];
      window_ready[1] <= push_written[push_step + 2'd1];
      window_ready[2] <= (push_step != 2'd2) & (push_deq ? push_written[3] : push_written[2]);
      window_ready[3] <= (push_step == 2'd0) & push_written[3];
    end
  end

  always_ff @(posedge clk) begin
    push_window[0] <= push_cand[push_step];
    push_window[1] <= push_cand[push_step + 2'd1];
    push_window[2] <= push_deq ? push_cand[3] : push_cand[2];
    push_window[3] <= push_cand[3];
    window_bank[0] <= bank_of(push_cand[push_step].sender);
    window_bank[1] <= bank_of(push_cand[push_step + 2'd1].sender);
    window_bank[2] <= bank_of(push_deq ? push_cand[3].sender : push_cand[2].sender);
    window_bank[3] <= bank_of(push_cand[3].sender);
  end

  // Free or retire of the served pull's descriptor
  assign opq_count_next = opq_count + 4'(s1_done) - 4'(op_valid & op_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opq_rd    <= '0;
      opq_wr    <= '0;
      opq_count <= '0;
    end else begin
      opq_wr    <= opq_wr + 3'(s1_done);
      opq_rd    <= opq_rd + 3'(op_valid & op_ready);
      opq_count <= opq_count_next;
    end
  end

  op_t opq_d;

  assign opq_d = '{retire: !s1.more, sender: s1.sender, desc: s1.desc};

  for (genvar e = 0; e < OPQ_DEPTH; e++) begin : g_opq
    logic gclk;
    op_t  q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (s1_done & (opq_wr == 3'(e))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= opq_d;
    end

    assign opq[e] = q;
  end

  assign op_valid  = (opq_count != '0);
  assign op_retire = opq[opq_rd].retire;
  assign op_sender = opq[opq_rd].sender;
  assign op_desc   = opq[opq_rd].desc;

  // Offset write-backs have their own port: retires may wait for the
  // activation intake, and a push must never wait behind them.
  logic [DESC_W-1:0]   wbq_desc   [WBQ_DEPTH];
  logic [OFFSET_W-1:0] wbq_offset [WBQ_DEPTH];
  logic [2:0]          wbq_rd;
  logic [2:0]          wbq_wr;
  logic [3:0]          wbq_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbq_rd    <= '0;
      wbq_wr    <= '0;
      wbq_count <= '0;
    end else begin
      wbq_wr    <= wbq_wr + 3'(sb_alloc);
      wbq_rd    <= wbq_rd + 3'(wb_valid & wb_ready);
      wbq_count <= wbq_count + 4'(sb_alloc) - 4'(wb_valid & wb_ready);
    end
    if (sb_alloc) begin
      wbq_desc[wbq_wr]   <= sb_alloc_desc;
      wbq_offset[wbq_wr] <= sb_alloc_offset;
    end
  end

  assign wb_valid  = (wbq_count != '0);
  assign wb_desc   = wbq_desc[wbq_rd];
  assign wb_offset = wbq_offset[wbq_rd];

  // ====================================================================
  // Scheduler slices
  // ====================================================================
  logic         sl_ce    [2];
  logic         sl_we    [2];
  logic [7:0]   sl_addr  [2];
  logic [127:0] sl_wdata [2];
  logic [127:0] sl_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_slice
    gpac_sram_256x128 u_slice (
      .clk   (clk),
      .ce    (sl_ce[b]),
      .we    (sl_we[b]),
      .addr  (sl_addr[b]),
      .wdata (sl_wdata[b]),
      .rdata (sl_rdata[b])
    );
  end

  // ====================================================================
  // Calendar
  // ====================================================================
  logic         cl_ce    [2];
  logic         cl_we    [2];
  logic [7:0]   cl_addr  [2];
  logic [31:0]  cl_wdata [2];
  logic [31:0]  cl_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_calendar
    gpac_sram_256x32 u_calendar (
      .clk   (clk),
      .ce    (cl_ce[b]),
      .we    (cl_we[b]),
      .addr  (cl_addr[b]),
      .wdata (cl_wdata[b]),
      .rdata (cl_rdata[b])
    );
  end

  logic [511:0]        occ;
  logic [8:0]          cur_slot;
  logic [SENDER_W-1:0] cur_head;
  logic                cur_bank;
  logic                cur_valid;

  // Next occupied slot after the current one, two stages
  logic [8:0]   sr_start;
  logic [31:0]  sr_groups;
  logic [31:0]  sr_above;
  logic [4:0]   sa_high;
  logic         sa_high_valid;
  logic [4:0]   sa_low;
  logic         sa_low_valid;
  logic [8:0]   sa_start;
  logic [8:0]   sb_slot;
  logic         sb_found;
  logic [8:0]   sb_cur;
  logic [2:0]   occ_changed;
  logic         occ_set;
  logic         occ_clear;

  function automatic logic [4:0] first32(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  assign sr_start = cur_slot + 9'd1;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      sr_groups[g] = |occ[16*g +: 16];
      sr_above[g]  = (5'(g) > sr_start[8:4]);
    end
  end

  always_ff @(posedge clk) begin
    sa_start      <= sr_start;
    sa_high       <= first32(sr_groups & sr_above);
    sa_high_valid <= |(sr_groups & sr_above);
    sa_low        <= first32(sr_groups & ~sr_above);
    sa_low_valid  <= |(sr_groups & ~sr_above);
  end

  logic [15:0] sb_own;
  logic [15:0] sb_high;
  logic [15:0] sb_low;

  assign sb_own  = occ[16*sa_start[8:4] +: 16] & (16'hFFFF << sa_start[3:0]);
  assign sb_high = occ[16*sa_high +: 16];
  assign sb_low  = occ[16*sa_low +: 16];

  always_ff @(posedge clk) begin
    sb_cur <= sa_start - 9'd1;
    if (sb_own != '0) begin
      sb_found <= 1'b1;
      sb_slot  <= {sa_start[8:4], first16(sb_own)};
    end else if (sa_high_valid) begin
      sb_found <= 1'b1;
      sb_slot  <= {sa_high, first16(sb_high)};
    end else begin
      sb_found <= sa_low_valid;
      sb_slot  <= {sa_low, first16(sb_low)};
    end
  end

  // The search result is used once the occupancy has been still for it.
  // A push onto a slot that is already occupied leaves the occupancy as
  // it was, so only a newly occupied slot counts as a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_changed <= '1;
    end else begin
      occ_changed <= {occ_changed[1:0], occ_set | occ_clear};
    end
  end

  // ====================================================================
  // Calendar engines
  // ====================================================================
  // A refill pop takes the head of the current slot, a push puts a sender
  // on top of its slot; the heads of the current slot and of the next
  // occupied one are held in flops. Each engine has one operation in
  // flight and they share the slice banks cycle by cycle. A push write
  // follows its read in the next cycle, or one cycle later when a pop
  // takes the bank, and no other access reaches the bank in between, so
  // row mates never lose an update. A push onto the current slot in the
  // cycle a pop returns links to the popped sender's successor.
  logic                pp_busy;
  logic [SENDER_W-1:0] pp_head;
  logic                ph_busy;
  logic [SENDER_W-1:0] ph_sender;
  logic [23:0]         ph_key;
  logic [DESC_W-1:0]   ph_desc;
  logic [8:0]          ph_slot;
  logic                ph_cached;
  logic                ph_early;
  logic                ph_follow;
  logic                ph_ahead;
  logic                pw_cached;
  logic                push_pair;
  logic                push_deferred;
  logic                ph_pair;
  logic                ph_deferred;
  logic [SENDER_W-1:0] ph_pair_sender;
  logic                pw_early;
  logic                ph_cal_read;
  logic                ph_bypass;
  logic [SENDER_W-1:0] ph_bypass_sender;
  logic                ld_busy;
  logic                follow_busy;

  logic                want_pop;
  logic                want_push;
  logic                want_load;
  logic                pop_go;
  logic                push_go;
  logic                load_go;
  logic                follow_go;
  logic                want_follow;
  logic [8:0]          push_slot;
  logic                push_early;
  logic [8:0]          cal_origin;
  logic                pop_bank;
  logic                push_bank;
  push_t               push_entry;

  // The four pushes at the front of the queue that may start
  logic [8:0]          try_slot      [4];
  logic                try_bank      [4];
  logic                try_early     [4];
  logic                try_cached    [4];
  logic                try_same_slot [4];
  logic                try_cal_read  [4];
  logic                try_want      [4];
  logic                try_go        [4];
  logic [3:0]          window_occ;
  logic [3:0]          window_cached;
  logic [3:0]          try_cal_bound;

  logic [6:0]          reserved;
  logic                places_ok;

  // Slot that follows the current one, and its head
  logic                follow_valid;
  logic [8:0]          follow_slot;
  logic [SENDER_W-1:0] follow_head;
  logic [14:0]         follow_min;
  logic                follow_valid_next;
  logic [8:0]          follow_slot_next;
  logic [SENDER_W-1:0] follow_head_next;
  logic [14:0]         follow_min_next;
  logic                advance_q;

  // Push write held for a cycle while a pop takes its bank
  logic                slip;
  logic                slip_valid;
  logic                slip_bank;
  logic [7:0]          slip_addr;
  logic [127:0]        slip_row;

  // Slot order starts 64 slots behind V's slot, so that a late stamp
  // still counts as early. A push before the current slot becomes the
  // current slot and writes the old head back to its calendar row, which
  // keeps the current slot the earliest occupied one.
  always_ff @(posedge clk) begin
    cal_origin <= vtime[22:14] - 9'd64;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      try_slot[c]  = push_window[c].key[22:14];
      try_early[c] = (try_slot[c] - cal_origin) < (cur_slot - cal_origin);
      try_bank[c]  = window_bank[c];
    end
  end

  assign pop_bank = cur_bank;

  // Early and current-slot flags of the window, registered against the
  // current slot as it stands after an advance of this cycle. They hold
  // in the next cycle unless the current slot moves otherwise, and only
  // the start test takes them.
  logic [3:0] cand_early;
  logic [3:0] cand_cached;
  logic [3:0] window_early;
  logic       order_moved;
  logic       advance;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (advance) begin
        cand_early[d]  = (push_cand[d].key[22:14] - cal_origin) < (follow_slot_next - cal_origin);
        cand_cached[d] = push_cand[d].key[22:14] == follow_slot_next;
      end else begin
        cand_early[d]  = (push_cand[d].key[22:14] - cal_origin) < (cur_slot - cal_origin);
        cand_cached[d] = push_cand[d].key[22:14] == cur_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_early[0] <= cand_early[push_step];
    window_early[1] <= cand_early[push_step + 2'd1];
    window_early[2] <= push_deq ? cand_early[3] : cand_early[2];
    window_early[3] <= cand_early[3];
    window_cached[0] <= cand_cached[push_step];
    window_cached[1] <= cand_cached[push_step + 2'd1];
    window_cached[2] <= push_deq ? cand_cached[3] : cand_cached[2];
    window_cached[3] <= cand_cached[3];
  end

  // Refills take free places only, with room left for in-flight inserts.
  // The test is made a cycle ahead on the counts as they will stand, the
  // list's own count following its insert and pop rules.
  logic [6:0]          list_count_next;
  logic                list_take;
  logic [2:0]          rf_count_next;
  logic [2:0]          stage_count_next;
  logic                places_ok_q;

  assign list_take = list_pop & head_valid;

  always_comb begin
    list_count_next = list_count;
    if (ins_valid & !list_take & !list_full) begin
      list_count_next = list_count + 7'd1;
    end else if (!ins_valid & list_take) begin
      list_count_next = list_count - 7'd1;
    end
    rf_count_next = '0;
    for (int i = 0; i < REFILL_N; i++) begin
      rf_count_next = rf_count_next + 3'(rf_valid_next[i]);
    end
    if (fm_move) begin
      stage_count_next = 3'(fm_in_valid) + 3'(f1_valid) + 3'(f2_valid) + 3'(f3_valid);
    end else begin
      stage_count_next = 3'(f1_valid) + 3'(f2_valid) + 3'(f3_valid) + 3'(ir_valid);
    end
  end

  assign reserved = 7'(rf_count_next) + 7'(park_count_next) + 7'(stage_count_next) + 7'd1;

  // The fit test counts every backlogged sender once. It takes the
  // restamp's place only for a serve, not always as reserved does, so
  // that exactly LIST_DEPTH senders fit between serves too. An insert into
  // a full list counts its eviction, and a push counts until its write.
  logic [6:0]  list_held_next;
  logic [4:0]  push_held_next;
  logic [11:0] senders_next;

  assign list_held_next = list_count + 7'(ins_valid & !list_take) - 7'(!ins_valid & list_take);
  assign push_held_next = push_count + 5'(push_a) + 5'(push_b);
  assign senders_next   = 12'(list_held_next) + 12'(rf_count_next) + 12'(park_count_next) + 12'(stage_count_next)
                        + 12'(serve) + cal_count_next + 12'(push_held_next);

  always_ff @(posedge clk) begin
    places_ok_q <= (8'(list_count_next) + 8'(reserved)) <= 8'(LIST_DEPTH);
    fits_q      <= senders_next <= 12'(LIST_DEPTH);
  end

  assign places_ok = places_ok_q;

  // A push into an earlier slot can leave list entries in later slots
  // than the current one, and restamps can then keep the list full. Pops
  // go on past the room test until the list's last entry is back in the
  // current slot, so that its earlier senders are not held behind them.
  logic list_past_slot;

  always_ff @(posedge clk) begin
    list_past_slot <= last_valid & ((cur_slot - cal_origin) < (last_key[22:14] - cal_origin));
  end

  assign want_load   = !cur_valid & (cal_count != '0) & sb_found & (sb_cur == cur_slot)
                     & (occ_changed == '0);
  assign want_follow = cur_valid & !follow_valid & !follow_busy & sb_found & (sb_cur == cur_slot)
                     & (sb_slot != cur_slot) & (occ_changed == '0);
  assign want_pop    = cur_valid & (places_ok | list_past_slot) & rf_free;

  // One of the three entries after the head may go first. Equal stamps
  // must reach their slot in push order, as the tie marks assume, so an
  // entry with the stamp of an entry ahead of it other than the head
  // waits. One with the head's stamp goes as a pair with the head: it
  // becomes the slot head and links to the head, which takes the link
  // that the pair found and later writes its own slice row without
  // touching the calendar. The slot then reads as if the head had landed
  // first, and the other bank's pushes do not wait for the head's bank.
  // Other pushes into one slot may pass each other, because the slot's
  // head, minimum and occupancy do not depend on their order.
  logic       push_open;
  logic       cal_zero_q;
  logic       push_ahead_free;
  logic       wb_open;
  logic [3:1] window_tie;

  // The head's link while a pair has landed and the head has not written
  // its row; a pop of the head waits for that write
  logic                pend_valid;
  logic [SENDER_W-1:0] pend_sender;
  logic                pend_link_valid;
  logic [SENDER_W-1:0] pend_link;
  logic                pend_unwritten;

  assign push_open       = cur_valid | cal_zero_q;
  assign push_ahead_free = (push_gone == '0);
  assign wb_open         = sb_room & (wbq_count <= 4'(WBQ_DEPTH - 2));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      try_want[c] = (push_count > 5'(c)) & window_ready[c] & push_open
                  & ((push_window[c].offset == '0) | wb_open);
      if (c > 0) begin
        try_want[c] = try_want[c] & push_ahead_free;
      end
      for (int a = 0; a < c; a++) begin
        try_want[c] = try_want[c] & ((push_window[c].key != push_window[a].key) | ((a == 0) & !pend_valid));
      end
    end
    for (int c = 1; c < 4; c++) begin
      window_tie[c] = push_window[c].key == push_window[0].key;
    end
  end

  assign want_push = try_want[0] | try_want[1] | try_want[2] | try_want[3];

  // Weight access of the slices, declared here for the arbitration
  logic                wt_busy;
  logic                wt_read_now;
  logic                wt_write_now;
  logic                wt_bank;
  logic                ac_read_now;
  logic                ac_wait;
  logic                ac_bank;
  logic                ac_late;

  logic                pw_now;
  logic                pw_bank;
  logic                push_cached;
  logic                push_same_slot;
  logic                push_cal_read;
  logic                push_common;

  assign pw_now = ph_busy;

  // A push launched in the cycle the current slot ended lands in a slot
  // order that has moved on: onto the new current slot it is cached, and
  // onto the old one or one before the new current slot it is early.
  assign pw_cached = !ph_deferred & (advance_q ? ph_follow : ph_cached);
  assign pw_early  = !ph_deferred & (ph_early | (advance_q & (ph_cached | ph_ahead)));

  // The next push may read while the previous one writes, on the other
  // bank. Onto the slot just written it takes the link from that push.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      try_cached[c]    = try_slot[c] == cur_slot;
      try_same_slot[c] = ph_busy & !ph_deferred & !pw_cached & !try_cached[c] & (try_slot[c] == ph_slot);
      try_cal_read[c]  = !try_cached[c] & window_occ[c] & !try_same_slot[c];
    end
  end

  // The start test takes a bound of the calendar read from flops: the
  // registered test against the current slot, which counts only while
  // that slot stands still and otherwise takes the push as not cached
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      try_cal_bound[c] = !(window_cached[c] & !order_moved) & window_occ[c]
                       & !(ph_busy & !pw_cached & (try_slot[c] == ph_slot));
    end
  end

  // A pop goes ahead of the write of a push on its bank, which slips by
  // a cycle. Pops come every second cycle at most, so the slipped write
  // always finds the bank free of pops in the next cycle.
  assign load_go   = init_done_sched & want_load & !pp_busy & !ph_busy & !ld_busy & !wt_urgent;
  assign follow_go = init_done_sched & want_follow & !pp_busy & !ph_busy & !wt_urgent;
  assign pop_go    = init_done_sched & want_pop & !pp_busy & !ld_busy & !load_go & !wt_urgent
                   & !(pw_now & (pw_cached | pw_early)) & !(wt_write_now & (wt_bank == pop_bank))
                   & !(pend_unwritten & (cur_head == pend_sender));
  assign slip      = pw_now & pop_go & (pop_bank == pw_bank);

  // An activation whose weight read has waited a cycle, or that holds up
  // the intake, takes its bank ahead of a push, so that a stream of pushes
  // on one bank cannot stall requests. An early push never starts with a
  // pop, and no push starts while an early one lands, because both change
  // the slot head. A push starts beside the load of the following slot's
  // head unless it reads the same calendar bank.
  assign push_common = init_done_sched & !ld_busy & !load_go & !wt_urgent & !(ph_busy & pw_early);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      try_go[c] = push_common & try_want[c] & !((window_early[c] | order_moved) & pop_go)
                & !(follow_go & try_cal_bound[c] & (try_slot[c][0] == sb_slot[0]))
                & !(ph_busy & (pw_bank == try_bank[c]))
                & !(ph_busy & !pw_cached & try_cal_bound[c] & (try_slot[c][0] == ph_slot[0]))
                & !(pop_go & (pop_bank == try_bank[c])) & !(slip_valid & (slip_bank == try_bank[c]))
                & !(wt_write_now & (wt_bank == try_bank[c]))
                & !(ac_wait & (ac_late | !act_ready) & (ac_bank == try_bank[c]));
    end
  end

  // The push that starts, and what is known of it
  logic [3:0] push_first;
  logic [1:0] push_on_bank;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push_first[c] = try_go[c];
      for (int a = 0; a < c; a++) begin
        push_first[c] = push_first[c] & !try_go[a];
      end
    end
    for (int b = 0; b < 2; b++) begin
      push_on_bank[b] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        push_on_bank[b] = push_on_bank[b] | (push_first[c] & (try_bank[c] == 1'(b)));
      end
    end
  end

  // Scoreboard match of every window entry, so that the push's own match
  // is only selected by the start decision
  logic [3:0] window_matched;
  logic [2:0] window_match_idx [4];
  logic [3:0] window_offset;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_matched[c]   = 1'b0;
      window_match_idx[c] = '0;
      window_offset[c]    = push_window[c].offset != '0;
      for (int i = SB_N - 1; i >= 0; i--) begin
        if (sb_valid[i] & (sb_desc[i] == push_window[c].desc)) begin
          window_matched[c]   = 1'b1;
          window_match_idx[c] = 3'(i);
        end
      end
    end
    sb_matched   = 1'b0;
    sb_match_idx = '0;
    sb_alloc     = 1'b0;
    for (int c = 0; c < 4; c++) begin
      sb_matched   = sb_matched | (push_first[c] & window_matched[c]);
      sb_match_idx = sb_match_idx | ({3{push_first[c]}} & window_match_idx[c]);
      sb_alloc     = sb_alloc | (push_first[c] & window_offset[c]);
    end
  end

  assign push_go        = try_go[0] | try_go[1] | try_go[2] | try_go[3];
  assign push_pick      = try_go[0] ? 2'd0 : (try_go[1] ? 2'd1 : (try_go[2] ? 2'd2 : 2'd3));
  assign push_entry     = push_window[push_pick];
  assign push_slot      = try_slot[push_pick];
  assign push_bank      = try_bank[push_pick];
  assign push_early     = try_early[push_pick];
  assign push_cached    = try_cached[push_pick];
  assign push_same_slot = try_same_slot[push_pick];
  assign push_cal_read  = try_cal_read[push_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_busy     <= 1'b0;
      ph_busy     <= 1'b0;
      ld_busy     <= 1'b0;
      follow_busy <= 1'b0;
      slip_valid  <= 1'b0;
    end else begin
      pp_busy     <= pop_go;
      ph_busy     <= push_go;
      ld_busy     <= load_go;
      follow_busy <= follow_go;
      slip_valid  <= slip;
    end
    // Read in the cycle after a pop only
    pp_head <= cur_head;
  end

  // The push in flight is read only in the cycle after push_go, so its
  // registers load whenever a push can start and not on push_go itself,
  // which comes late in the cycle. The link bypass reads the sender of
  // the push before, which loaded in the cycle before this push.
  localparam int PH_W = 3 * SENDER_W + 24 + DESC_W + 9 + 9;

  logic [PH_W-1:0] ph_d;
  logic [PH_W-1:0] ph_q;

  // Against the following slot as it stands after this cycle, which is
  // the current one if the current slot ends now
  logic push_follow;
  logic push_ahead;

  assign push_follow = follow_valid_next & (push_slot == follow_slot_next);
  assign push_ahead  = follow_valid_next & ((push_slot - cur_slot) < (follow_slot_next - cur_slot));

  // A pair carries the head's sender for its link. The head that goes
  // while a pair is pending writes only its slice row.
  assign push_pair     = |(push_first[3:1] & window_tie);
  assign pend_unwritten = pend_valid | (ph_busy & ph_deferred);
  assign push_deferred = push_first[0] & (pend_valid | (ph_busy & ph_pair));

  assign ph_d = {push_entry.sender, push_bank, push_entry.key, push_entry.desc, push_slot, push_cached, push_early,
                 push_follow, push_ahead, push_cal_read, push_same_slot, ph_sender, push_pair, push_deferred,
                 push_window[0].sender};
  assign {ph_sender, pw_bank, ph_key, ph_desc, ph_slot, ph_cached, ph_early, ph_follow, ph_ahead, ph_cal_read,
          ph_bypass, ph_bypass_sender, ph_pair, ph_deferred, ph_pair_sender} = ph_q;

  for (genvar g = 0; g < (PH_W + 31) / 32; g++) begin : g_ph
    localparam int LSB = 32 * g;
    localparam int MSB = (LSB + 32 < PH_W) ? LSB + 31 : PH_W - 1;
    logic           gclk;
    logic [MSB:LSB] q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (want_push),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= ph_d[MSB:LSB];
    end

    assign ph_q[MSB:LSB] = q;
  end

  assign push_leave = push_go;
  assign push_deq   = try_go[0];

  // A pop in the cycle a push lands on the current slot takes that sender
  // straight from the push, as last in, first out asks; the slot head
  // stays as it was.
  logic                pop_bypass;

  assign pop_bypass = pw_now & pw_cached & !ph_pair & want_pop & !pp_busy & !ld_busy & !wt_urgent;

  // Pop result and the pushed sender's link
  logic                pop_now;
  logic [63:0]         pop_half;
  logic                pop_link_valid;
  logic [SENDER_W-1:0] pop_link;
  logic [127:0]        pw_row;
  logic                pw_link_valid;
  logic [SENDER_W-1:0] pw_link;

  assign pop_now        = pp_busy;
  assign pop_half       = sl_rdata[bank_of(pp_head)][64*pp_head[1] +: 64];
  assign pop_link_valid = pop_half[S_LINKED];
  assign pop_link       = pop_half[S_LINK +: SENDER_W];

  always_comb begin
    if (ph_deferred) begin
      pw_link_valid = pend_link_valid;
      pw_link       = pend_link;
    end else if (pw_cached) begin
      if (pop_now) begin
        pw_link_valid = pop_link_valid;
        pw_link       = pop_link;
      end else begin
        pw_link_valid = cur_valid;
        pw_link       = cur_head;
      end
    end else if (ph_bypass) begin
      pw_link_valid = 1'b1;
      pw_link       = ph_bypass_sender;
    end else begin
      pw_link_valid = ph_cal_read;
      pw_link       = cl_rdata[ph_slot[0]][31:22];
    end
    // Half written through constant selects. A variable part-select on the
    // left reaches simulation as a negative-base select that Verilator misreads.
    pw_row = sl_rdata[pw_bank];
    for (int half = 0; half < 2; half++) begin
      if (ph_sender[1] == 1'(half)) begin
        pw_row[64*half + S_FINISH +: 24] = ph_key;
        pw_row[64*half + S_LINK   +: 10] = ph_pair ? ph_pair_sender : pw_link;
        pw_row[64*half + S_DESC   +: 10] = ph_desc;
        pw_row[64*half + S_LINKED]       = ph_pair | pw_link_valid;
        pw_row[64*half + S_LINKED + 1]   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= (pend_valid | (pw_now & ph_pair)) & !(push_go & push_deferred);
    end
    if (pw_now & ph_pair) begin
      pend_sender     <= ph_pair_sender;
      pend_link_valid <= pw_link_valid;
      pend_link       <= pw_link;
    end
  end

  assign sb_alloc_desc   = push_entry.desc;
  assign sb_alloc_offset = push_entry.offset;

  // Smallest stamp of a slot, kept in its row beside the head as stamp
  // bits 23 and 13:0 (bits 22:14 are the slot) and in flops for the
  // current and the following slot. It covers every push since the slot was last empty, and
  // pops leave it, so it stays a lower bound of the slot's stamps. A push
  // onto the slot just written takes the minimum from that write.
  logic [23:0]         cur_min;
  logic                ph_old_valid;
  logic [14:0]         ph_old_min;
  logic [14:0]         ph_slot_min;
  logic [14:0]         pw_min_q;
  logic                ph_row_bank;

  // The row's bank in a flop of its own, which keeps the load off the
  // push's slot bits that decide the next push
  always_ff @(posedge clk) begin
    if (want_push) begin
      ph_row_bank <= push_slot[0];
    end
  end

  always_comb begin
    if (ph_bypass) begin
      ph_old_valid = 1'b1;
      ph_old_min   = pw_min_q;
    end else begin
      ph_old_valid = ph_cal_read;
      ph_old_min   = cl_rdata[ph_row_bank][14:0];
    end
    ph_slot_min = (ph_old_valid & (ph_old_min[13:0] < ph_key[13:0])) ? ph_old_min : {ph_key[23], ph_key[13:0]};
  end

  // Following slot as it stands after this cycle's load or push. A push
  // between the current and the following slot makes its own slot the
  // following one, since that slot was empty.
  always_comb begin
    follow_valid_next = follow_valid | follow_busy;
    follow_slot_next  = follow_slot;
    follow_head_next  = follow_busy ? cl_rdata[follow_slot[0]][31:22] : follow_head;
    follow_min_next   = follow_busy ? cl_rdata[follow_slot[0]][14:0] : follow_min;
    if (pw_now & !ph_deferred & !pw_cached & !pw_early & follow_valid_next
        & ((ph_slot - cur_slot) <= (follow_slot - cur_slot))) begin
      follow_slot_next = ph_slot;
      follow_head_next = ph_sender;
      follow_min_next  = ph_slot_min;
    end
  end

  // A pop that finds no successor ends the current slot, and the
  // following slot, when known, becomes current at once
  logic slot_end;

  assign slot_end = pop_now & !(pw_now & pw_cached) & !pop_link_valid;
  assign advance  = slot_end & follow_valid_next;

  // Slot heads, occupancy and calendar count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ          <= '0;
      cur_slot     <= '0;
      cur_valid    <= 1'b0;
      cal_count    <= '0;
      cal_zero_q   <= 1'b1;
      follow_valid <= 1'b0;
      advance_q    <= 1'b0;
      order_moved  <= 1'b1;
    end else begin
      if (!cur_valid & (cal_count == '0) & (push_count == '0) & !ph_busy & !pp_busy & !ld_busy) begin
        cur_slot <= vtime[22:14];
      end
      if (load_go) begin
        cur_slot <= sb_slot;
      end
      if (advance) begin
        cur_slot <= follow_slot_next;
      end
      if (pw_now & pw_early) begin
        cur_slot <= ph_slot;
      end
      if (ld_busy) begin
        cur_valid <= 1'b1;
      end
      if (slot_end) begin
        cur_valid     <= follow_valid_next;
        occ[cur_slot] <= 1'b0;
      end
      if (pw_now & !pop_bypass) begin
        occ[ph_slot] <= 1'b1;
        if (pw_cached | pw_early) begin
          cur_valid <= 1'b1;
        end
      end
      cal_count <= cal_count_next;
      cal_zero_q <= cal_count_next == '0;

      // The slot order moves with the current slot, other than by an
      // advance. The origin's steps leave it, since no stamp lies as far
      // behind V as the origin.
      order_moved <= (!cur_valid & (cal_count == '0) & (push_count == '0) & !ph_busy & !pp_busy & !ld_busy)
                   | load_go | (pw_now & pw_early);

      // An early push makes the old current slot the following one
      advance_q    <= advance;
      follow_valid <= follow_valid_next & !advance & !load_go;
      if (pw_now & pw_early) begin
        follow_valid <= cur_valid;
      end
    end

    // The head's bank is kept beside it, so that the slice arbitration
    // starts from a flop
    if (ld_busy) begin
      cur_head <= cl_rdata[cur_slot[0]][31:22];
      cur_bank <= bank_of(cl_rdata[cur_slot[0]][31:22]);
    end
    if (pop_now & !(pw_now & pw_cached) & pop_link_valid) begin
      cur_head <= pop_link;
      cur_bank <= bank_of(pop_link);
    end
    if (advance) begin
      cur_head <= follow_head_next;
      cur_bank <= bank_of(follow_head_next);
    end
    if (pw_now & (pw_cached | pw_early) & !pop_bypass) begin
      cur_head <= ph_sender;
      cur_bank <= pw_bank;
    end

    if (follow_go) begin
      follow_slot <= sb_slot;
    end else if (pw_now & pw_early) begin
      follow_slot <= cur_slot;
      follow_head <= cur_head;
    end else begin
      follow_slot <= follow_slot_next;
      follow_head <= follow_head_next;
    end
  end

  // An early push writes the old slot head back in place of its own row
  logic                pw_cal_write;
  logic [8:0]          pw_cal_slot;
  logic [SENDER_W-1:0] pw_cal_head;
  logic [14:0]         pw_cal_min;

  assign pw_cal_write = pw_now & !ph_deferred & !pw_cached & (!pw_early | cur_valid);
  assign pw_cal_slot  = pw_early ? cur_slot : ph_slot;
  assign pw_cal_head  = pw_early ? cur_head : ph_sender;
  assign pw_cal_min   = pw_early ? {cur_min[23], cur_min[13:0]} : ph_slot_min;

  // The following slot's minimum comes along with its head. The pop that
  // ends the current slot hands it to cur_min in the same cycle.
  always_ff @(posedge clk) begin
    if (pw_cal_write) begin
      pw_min_q <= pw_cal_min;
    end
    if (ld_busy) begin
      cur_min <= {cl_rdata[cur_slot[0]][14], cur_slot, cl_rdata[cur_slot[0]][13:0]};
    end
    if (advance) begin
      cur_min <= {follow_min_next[14], follow_slot_next, follow_min_next[13:0]};
    end
    if (pw_now & pw_cached) begin
      cur_min <= (cur_valid & precedes(cur_min, ph_key)) ? cur_min : ph_key;
    end
    if (pw_now & pw_early) begin
      cur_min <= {ph_slot_min[14], ph_slot, ph_slot_min[13:0]};
    end

    if (pw_now & pw_early) begin
      follow_min <= {cur_min[23], cur_min[13:0]};
    end else begin
      follow_min <= follow_min_next;
    end
  end

  assign cal_count_next = cal_count + 11'(pw_now) - 11'(pop_now) - 11'(pop_bypass);
  assign occ_set        = pw_now & !pop_bypass & !occ[ph_slot];
  assign occ_clear      = slot_end;

  // Occupancy of every queue entry's slot, kept by slot compares against
  // the cycle's set and clear. An entry written in the cycle before looks
  // its slot up once, from the copy of its slot.
  logic [PUSH_DEPTH-1:0] entry_occ;
  logic [PUSH_DEPTH-1:0] entry_occ_next;
  logic [1:0]            new_occ;
  logic [3:0]            cand_occ;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      new_occ[k] = (occ[new_slot[k]] & !(slot_end & (cur_slot == new_slot[k])))
                 | (pw_now & !pop_bypass & (ph_slot == new_slot[k]));
    end
    for (int e = 0; e < PUSH_DEPTH; e++) begin
      entry_occ_next[e] = (entry_occ[e] & !(slot_end & (cur_slot == push_fifo[e].key[22:14])))
                        | (pw_now & !pop_bypass & (ph_slot == push_fifo[e].key[22:14]));
      if (new_pos == 4'(e)) begin
        entry_occ_next[e] = new_occ[0];
      end
      if (new_two & ((new_pos + 4'd1) == 4'(e))) begin
        entry_occ_next[e] = new_occ[1];
      end
    end
    for (int d = 0; d < 4; d++) begin
      cand_occ[d] = entry_occ_next[push_rd + 4'(d)];
    end
  end

  always_ff @(posedge clk) begin
    entry_occ <= entry_occ_next;
  end

  always_ff @(posedge clk) begin
    window_occ[0] <= cand_occ[push_step];
    window_occ[1] <= cand_occ[push_step + 2'd1];
    window_occ[2] <= push_deq ? cand_occ[3] : cand_occ[2];
    window_occ[3] <= cand_occ[3];
  end

  // Calendar macros: push read and write, loads of a current or following
  // slot head
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cl_ce[b]    = 1'b0;
      cl_we[b]    = 1'b0;
      cl_addr[b]  = '0;
      cl_wdata[b] = '0;
      if (init_active) begin
        cl_ce[b]   = 1'b1;
        cl_we[b]   = 1'b1;
        cl_addr[b] = init_row;
      end else if ((load_go | follow_go) & (sb_slot[0] == 1'(b))) begin
        cl_ce[b]   = 1'b1;
        cl_addr[b] = sb_slot[8:1];
      end else if (pw_cal_write & (pw_cal_slot[0] == 1'(b))) begin
        cl_ce[b]    = 1'b1;
        cl_we[b]    = 1'b1;
        cl_addr[b]  = pw_cal_slot[8:1];
        cl_wdata[b] = {pw_cal_head, 7'd0, pw_cal_min};
      end else if (push_go & push_cal_read & (push_slot[0] == 1'(b))) begin
        cl_ce[b]   = 1'b1;
        cl_addr[b] = push_slot[8:1];
      end
    end
  end

  // Refill ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_tail <= '0;
      rf_head <= '0;
      rf_rdp  <= '0;
    end else begin
      if (pop_now | pop_bypass) begin
        rf_tail <= rf_step(rf_tail);
      end
      if (fm_take_refill) begin
        rf_head <= rf_step(rf_head);
      end
      if (port_refill) begin
        rf_rdp <= rf_step(rf_rdp);
      end
    end
  end

  // Refill entries: created by a pop, fed by the descriptor read
  always_comb begin
    for (int i = 0; i < REFILL_N; i++) begin
      rf_valid_next[i] = rf_valid[i];
      if ((pop_now | pop_bypass) & (rf_free_idx == 3'(i))) begin
        rf_valid_next[i] = 1'b1;
      end
      if (fm_take_refill & (rf_pick_idx == 3'(i))) begin
        rf_valid_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < REFILL_N; i++) begin
        rf_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < REFILL_N; i++) begin
        rf_valid[i] <= rf_valid_next[i];
      end
      if (pop_now | pop_bypass) begin
        rf_read[rf_free_idx]   <= 1'b1;
        rf_landed[rf_free_idx] <= 1'b0;
      end
      if (port_refill) begin
        rf_read[rf_rd_idx] <= 1'b0;
      end
      if (rd_tag_valid & (rd_tag_kind == TAG_REFILL)) begin
        rf_landed[rd_tag_idx] <= 1'b1;
      end
      if (fm_take_refill) begin
        rf_landed[rf_pick_idx] <= 1'b0;
      end
    end
  end

  // Sender, weight, stamp and head from the pop, and the head's word when
  // it lands, on gated clocks
  localparam int RF_W = SENDER_W + 16 + 24 + DESC_W;

  logic [RF_W-1:0] rf_d;
  logic            rf_word_land;

  assign rf_d = pop_now ? {pp_head, pop_half[S_WEIGHT +: 16], pop_half[S_FINISH +: 24], pop_half[S_DESC +: DESC_W]}
                        : {ph_sender, sl_rdata[pw_bank][64*ph_sender[1] + S_WEIGHT +: 16], ph_key, ph_desc};
  assign rf_word_land = rd_tag_valid & (rd_tag_kind == TAG_REFILL);

  for (genvar e = 0; e < REFILL_N; e++) begin : g_rf
    logic [RF_W-1:0] fields;

    assign {rf_sender[e], rf_weight[e], rf_key[e], rf_desc[e]} = fields;

    for (genvar g = 0; g < (RF_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < RF_W) ? LSB + 31 : RF_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  ((pop_now | pop_bypass) & (rf_free_idx == 3'(e))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= rf_d[MSB:LSB];
      end

      assign fields[MSB:LSB] = q;
    end

    for (genvar g = 0; g < 2; g++) begin : g_word
      logic        gclk;
      logic [31:0] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (rf_word_land & (rd_tag_idx == 3'(e))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= land_word[32*g +: 32];
      end

      assign rf_word[e][32*g +: 32] = q;
    end
  end

  // ====================================================================
  // Lower bound of the calendar side
  // ====================================================================
  // While every backlogged sender fits in the list no stamp enters the
  // calendar side, so a bound of its stamps taken from this cycle's
  // registers also holds in the next: the current slot's minimum (a later
  // slot's stamps all follow it), the push being written, and the refills
  // in the ring and the former, in three groups of at most four. The
  // former's result is a serve candidate itself and is left out. Without a
  // current slot head the calendar's stamps lie in the slot being loaded
  // or after the current slot, and the start of that slot bounds them. Its
  // bit 23 follows from V, since every calendar stamp lies within 448 slots
  // ahead of and 64 behind V's slot.
  logic [9:0]  slot_base;
  logic [8:0]  slot_next;
  logic [8:0]  slot_ahead;
  logic [23:0] slot_start;

  assign slot_base  = vtime[23:14] - 10'd64;
  assign slot_next  = ld_busy ? cur_slot : cur_slot + 9'd1;
  assign slot_ahead = slot_next - slot_base[8:0];
  assign slot_start = {slot_base + {1'b0, slot_ahead}, 14'd0};

  function automatic logic [24:0] earlier_of(input logic [24:0] a, input logic [24:0] b);
    return (!a[24] | (b[24] & precedes(b[23:0], a[23:0]))) ? b : a;
  endfunction

  logic [24:0] side_cal;
  logic [24:0] side_ring [REFILL_N];
  logic [24:0] side_low  [3];

  always_comb begin
    side_cal = {cal_count != '0, cur_valid ? cur_min : slot_start};
    for (int i = 0; i < REFILL_N; i++) begin
      side_ring[i] = {rf_valid[i], rf_key[i]};
    end
    side_low[0] = earlier_of(earlier_of({ph_busy, ph_key}, {f3_valid & (f3_kind == KIND_REFILL) & !fm_move, f3_key}),
                             side_cal);
    side_low[1] = earlier_of(earlier_of(side_ring[0], side_ring[1]), earlier_of(side_ring[2], side_ring[3]));
    side_low[2] = earlier_of(earlier_of(side_ring[4], side_ring[5]),
                             earlier_of({f1_valid & (f1_kind == KIND_REFILL), f1_key},
                                        {f2_valid & (f2_kind == KIND_REFILL), f2_key}));
  end

  // The push queue's bound takes new pushes in the cycle they come. It
  // is kept for one cycle after the queue empties, which covers the push
  // that left it, and dropped then.
  logic push_a_first;
  logic push_b_first;
  logic push_b_before_a;

  assign push_b_before_a = precedes(push_b_data.key, push_a_data.key);
  assign push_a_first    = push_a & (!side_any[3] | precedes(push_a_data.key, side_min[3])) & !(push_b & push_b_before_a);
  assign push_b_first    = push_b & (!side_any[3] | precedes(push_b_data.key, side_min[3])) & !(push_a & !push_b_before_a);

  // No reset: every term is 0 in reset, and no serve is decided before
  // the initialization pass ends
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      side_any[i] <= side_low[i][24];
      side_min[i] <= side_low[i][23:0];
    end
    side_any[3] <= (push_count != '0) | push_a | push_b;
    if (push_b_first) begin
      side_min[3] <= push_b_data.key;
    end else if (push_a_first) begin
      side_min[3] <= push_a_data.key;
    end
  end

  // ====================================================================
  // Park entries
  // ====================================================================
  logic        land_park;
  logic [1:0]  land_idx;
  logic        land_more;
  logic        land_nchg;
  logic [6:0]  land_nsize;
  logic [10:0] park_base [PARK_N];

  assign park_count_next = park_count + 2'(rs_park) - 2'(pk_take) - 2'(pk_served);
  assign land_park       = rd_tag_valid & (rd_tag_kind == TAG_PARK);
  assign land_idx  = rd_tag_idx[1:0];

  always_comb begin
    if (park_nrem[land_idx] != '0) begin
      land_more  = 1'b1;
      land_nchg  = 1'b0;
      land_nsize = clip(11'(park_nrem[land_idx]), cfg_max_pull);
    end else begin
      land_more  = rd_word[W_NV];
      land_nchg  = 1'b1;
      land_nsize = clip_next(rd_word[W_NUNITS +: 10], cfg_max_pull);
    end
    for (int i = 0; i < PARK_N; i++) begin
      park_base[i] = (park_nrem[i] != '0) ? 11'(park_nrem[i]) : (11'(pk_entry[i].nunits) + 11'd1);
    end
  end

  // Park states after this cycle
  logic park_valid_next  [PARK_N];
  logic park_landed_next [PARK_N];
  logic park_ready_next  [PARK_N];

  always_comb begin
    for (int i = 0; i < PARK_N; i++) begin
      park_valid_next[i]  = park_valid[i];
      park_landed_next[i] = park_landed[i];
      park_ready_next[i]  = park_ready[i];
      if (park_landed[i]) begin
        park_landed_next[i] = 1'b0;
        park_ready_next[i]  = 1'b1;
      end
      if (rs_park & (park_free_idx == 2'(i))) begin
        park_valid_next[i]  = 1'b1;
        park_landed_next[i] = 1'b0;
        park_ready_next[i]  = 1'b0;
      end
      if (land_park & (land_idx == 2'(i))) begin
        park_landed_next[i] = 1'b1;
      end
      if ((pk_take & (pk_idx == 2'(i))) | (pk_served & (src_park == 2'(i)))) begin
        park_valid_next[i] = 1'b0;
        park_ready_next[i] = 1'b0;
      end
    end
  end

  // Stamp order against the parks: a new park clears its bit in every
  // other stamp and is itself later than the parks made before it
  assign park_clear = rs_park ? (PARK_N'(1) << park_free_idx) : '0;
  assign mark_clear = {1'b0, park_clear};

  // Serve order among the parks, settled when a park is made. A new park
  // goes ahead of an older one only with a strictly earlier stamp.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PARK_N; i++) begin
      for (int j = 0; j < PARK_N; j++) begin
        if (rs_park & (park_free_idx == 2'(i)) & (j != i)) begin
          park_first[i][j] <= precedes(s1_key, park_key[j]);
          park_first[j][i] <= !precedes(s1_key, park_key[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PARK_N; i++) begin
      if (rs_park & (park_free_idx == 2'(i))) begin
        park_mark[i] <= ~(PARK_N'(1) << i);
        park_late[i] <= 1'b1;
      end else begin
        park_mark[i] <= park_mark[i] & ~park_clear;
        park_late[i] <= park_late[i] & !(key_clear & (park_key[i] == key_clear_key));
      end
    end
  end

  // A stamp pushed to the calendar or evicted clears the calendar bit of
  // every equal stamp in the list and the parks, one cycle later. A refill
  // that goes back to its slot was on the calendar side all along, so it
  // clears nothing.
  logic        push_clear_q;
  logic [23:0] push_clear_key;

  // No reset: the pushes are 0 in reset, and nothing holds a stamp then
  always_ff @(posedge clk) begin
    push_clear_q   <= push_a & !(ir_push & (ir_kind == KIND_REFILL));
    push_clear_key <= push_a_data.key;
  end

  assign key_clear     = push_clear_q | evict_valid;
  assign key_clear_key = evict_valid ? evict_key : push_clear_key;

  // Park take of the next serve cycle
  logic       take_sel_next;
  logic [1:0] take_idx_next;

  always_comb begin
    take_sel_next = 1'b0;
    take_idx_next = '0;
    for (int i = PARK_N - 1; i >= 0; i--) begin
      if (park_valid_next[i] & park_ready_next[i]) begin
        take_sel_next = 1'b1;
        take_idx_next = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_take_q <= 1'b0;
    end else begin
      pk_take_q <= phase & take_sel_next & !(serve_next & (src_next == SRC_PARK))
                 & (push_count_next <= 5'(PUSH_DEPTH - 6));
    end
    pk_idx <= take_idx_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PARK_N; i++) begin
        park_valid[i]  <= 1'b0;
        park_landed[i] <= 1'b0;
        park_ready[i]  <= 1'b0;
      end
      park_count <= '0;
    end else begin
      for (int i = 0; i < PARK_N; i++) begin
        park_valid[i]  <= park_valid_next[i];
        park_landed[i] <= park_landed_next[i];
        park_ready[i]  <= park_ready_next[i];
      end
      park_count <= park_count_next;
    end
  end

  // Entry fields in three groups on gated clocks: the restamp's own fields
  // at the park, the successor word's at the landing, the products one
  // cycle later. A park clears the two later groups, as the entry starts
  // empty.
  localparam int PK_START_W = 24 + 10 + SENDER_W + 16 + DESC_W + 7;
  localparam int PK_LAND_W  = HANDLE_W + DESC_W + 1 + 10 + 1 + 1 + 7;
  localparam int PK_PROD_W  = 10 + 22;

  logic [PK_START_W-1:0] pk_start_d;
  logic [PK_LAND_W-1:0]  pk_land_d;

  assign pk_start_d = {s1_key, s1.nrem, s1.sender, s1.weight, s1.next, s1.nsize};
  assign pk_land_d  = {rd_word[W_HANDLE +: HANDLE_W], rd_word[W_NEXT +: DESC_W], rd_word[W_NV],
                       rd_word[W_NUNITS +: 10], land_more, land_nchg, land_nsize};

  for (genvar e = 0; e < PARK_N; e++) begin : g_park
    logic                  start;
    logic                  land;
    logic [PK_START_W-1:0] start_q;
    logic [PK_LAND_W-1:0]  land_q;
    logic [PK_PROD_W-1:0]  prod_q;
    logic [PK_PROD_W-1:0]  prod_d;

    assign start  = rs_park & (park_free_idx == 2'(e));
    assign land   = land_park & (land_idx == 2'(e));
    assign prod_d = {10'(park_base[e] - 11'(pk_entry[e].nsize)), 22'(pk_entry[e].nsize) * 22'(pk_entry[e].weight)};

    always_comb begin
      pk_entry[e] = '0;
      {park_key[e], park_nrem[e], pk_entry[e].sender, pk_entry[e].weight, pk_entry[e].desc,
       pk_entry[e].size} = start_q;
      {pk_entry[e].handle, pk_entry[e].next, pk_entry[e].nvalid, pk_entry[e].nunits, pk_entry[e].more,
       pk_entry[e].nchg, pk_entry[e].nsize} = land_q;
      {pk_entry[e].nrem, pk_entry[e].step} = prod_q;
    end

    for (genvar g = 0; g < (PK_START_W + 31) / 32; g++) begin : g_start
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < PK_START_W) ? LSB + 31 : PK_START_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= pk_start_d[MSB:LSB];
      end

      assign start_q[MSB:LSB] = q;
    end

    for (genvar g = 0; g < (PK_LAND_W + 31) / 32; g++) begin : g_land
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < PK_LAND_W) ? LSB + 31 : PK_LAND_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (start | land),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= land ? pk_land_d[MSB:LSB] : '0;
      end

      assign land_q[MSB:LSB] = q;
    end

    // Products one cycle after the landing
    for (genvar g = 0; g < (PK_PROD_W + 31) / 32; g++) begin : g_prod
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < PK_PROD_W) ? LSB + 31 : PK_PROD_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (start | park_landed[e]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= park_landed[e] ? prod_d[MSB:LSB] : '0;
      end

      assign prod_q[MSB:LSB] = q;
    end
  end

  // ====================================================================
  // Activation intake
  // ====================================================================
  // Two entries in order; each reads its sender's weight from the slice.
  logic                ai_valid  [2];
  logic                ai_read   [2];
  logic                ai_have   [2];
  logic [SENDER_W-1:0] ai_sender [2];
  logic                ai_bank   [2];
  logic [DESC_W-1:0]   ai_desc   [2];
  logic [63:0]         ai_word   [2];
  logic [15:0]         ai_weight [2];
  logic                ai_rd;
  logic                ai_wr;
  logic                ai_idx;
  logic                ai_read_q;
  logic                ai_read_idx_q;

  assign act_ready = init_done_sched & !(ai_valid[0] & ai_valid[1]);

  // Oldest entry still without its weight read, else the activation
  // taken in this cycle, so that its weight lands with the entry
  logic ac_incoming;

  always_comb begin
    ac_incoming = 1'b0;
    if (ai_valid[ai_rd] & !ai_read[ai_rd]) begin
      ai_idx  = ai_rd;
      ac_wait = 1'b1;
    end else if (ai_valid[!ai_rd] & !ai_read[!ai_rd]) begin
      ai_idx  = !ai_rd;
      ac_wait = 1'b1;
    end else begin
      ai_idx      = ai_wr;
      ac_incoming = act_valid & act_ready;
      ac_wait     = ac_incoming;
    end
  end

  // A stored entry keeps its sender's bank, which the calendar engines'
  // arbitration takes late in the cycle
  assign ac_sender = ac_incoming ? act_sender : ai_sender[ai_idx];
  assign ac_bank   = ac_incoming ? bank_of(act_sender) : ai_bank[ai_idx];
  assign ac_have   = ai_valid[ai_rd] & ai_have[ai_rd];
  assign ac_desc   = ai_desc[ai_rd];
  assign ac_word   = ai_word[ai_rd];
  assign ac_weight = ai_weight[ai_rd];
  assign ac_head   = ai_sender[ai_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ai_valid[0] <= 1'b0;
      ai_valid[1] <= 1'b0;
      ai_rd       <= 1'b0;
      ai_wr       <= 1'b0;
      ai_read_q   <= 1'b0;
      ac_late     <= 1'b0;
    end else begin
      ai_read_q <= ac_read_now;
      ac_late   <= ac_wait & !ac_read_now;
      if (act_valid & act_ready) begin
        ai_valid[ai_wr] <= 1'b1;
        ai_read[ai_wr]  <= 1'b0;
        ai_have[ai_wr]  <= 1'b0;
        ai_wr           <= !ai_wr;
      end
      if (ac_read_now) begin
        ai_read[ai_idx] <= 1'b1;
      end
      if (ai_read_q) begin
        ai_have[ai_read_idx_q] <= 1'b1;
      end
      if (fm_take_act) begin
        ai_valid[ai_rd] <= 1'b0;
        ai_rd           <= !ai_rd;
      end
    end
    ai_read_idx_q <= ai_idx;
  end

  // Activation fields and the weight read for them, on gated clocks
  localparam int AI_W = SENDER_W + 1 + DESC_W + 64;

  logic [AI_W-1:0] ai_d;
  logic [15:0]     ai_weight_d;

  assign ai_d        = {act_sender, bank_of(act_sender), act_desc, act_word};
  assign ai_weight_d = sl_rdata[bank_of(ai_sender[ai_read_idx_q])][64*ai_sender[ai_read_idx_q][1] + S_WEIGHT +: 16];

  for (genvar e = 0; e < 2; e++) begin : g_ai
    logic [AI_W-1:0] fields;
    logic            weight_clk;
    logic [15:0]     weight_q;

    assign {ai_sender[e], ai_bank[e], ai_desc[e], ai_word[e]} = fields;

    for (genvar g = 0; g < (AI_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < AI_W) ? LSB + 31 : AI_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (act_valid & act_ready & (ai_wr == 1'(e))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= ai_d[MSB:LSB];
      end

      assign fields[MSB:LSB] = q;
    end

    gpac_clock_gate u_weight_gate (
      .clk     (clk),
      .enable  (ai_read_q & (ai_read_idx_q == 1'(e))),
      .scan_en (scan_en),
      .gclk    (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= ai_weight_d;
    end

    assign ai_weight[e] = weight_q;
  end

  // ====================================================================
  // Weight access
  // ====================================================================
  // Served when its bank is idle. After eight cycles of waiting it stops
  // the next serve and new calendar operations until it has its slot.
  logic                wt_write_q;
  logic [SENDER_W-1:0] wt_sender_q;
  logic                wt_bank_q;
  logic [15:0]         wt_data_q;
  logic [3:0]          wt_wait;
  logic                wt_read_q;
  logic                wt_start;

  assign wt_bank   = wt_bank_q;
  assign wt_urgent = wt_busy & (wt_wait >= 4'd8);
  assign wt_start  = !wt_busy & wt_req & !wt_ack & init_done_sched;

  // Slice use by the calendar engines in this cycle and in the next
  logic cal_use  [2];
  logic cal_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cal_use[b]  = (pw_now & (pw_bank == 1'(b))) | (pop_go & (pop_bank == 1'(b)))
                 | (slip_valid & (slip_bank == 1'(b)))
                 | push_on_bank[b];
      cal_next[b] = push_on_bank[b];
    end
  end

  // A weight write follows its read, so the read needs the bank free of
  // the calendar engines in the next cycle as well
  assign wt_write_now = wt_read_q & wt_write_q;
  assign wt_read_now  = wt_busy & !wt_read_q & !init_active & !cal_use[wt_bank]
                      & !(wt_write_q & cal_next[wt_bank]);
  assign ac_read_now  = ac_wait & !init_active & !cal_use[ac_bank]
                      & !((wt_write_now | wt_read_now | wt_urgent) & (wt_bank == ac_bank));

  logic                wt_busy_next;
  logic [3:0]          wt_wait_next;

  always_comb begin
    wt_busy_next = wt_busy;
    wt_wait_next = wt_wait;
    if (wt_read_q) begin
      wt_busy_next = 1'b0;
    end else if (wt_start) begin
      wt_busy_next = 1'b1;
      wt_wait_next = '0;
    end else if (wt_busy & !wt_read_now & (wt_wait != 4'hF)) begin
      wt_wait_next = wt_wait + 4'd1;
    end
  end

  assign wt_urgent_next = wt_busy_next & (wt_wait_next >= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_busy   <= 1'b0;
      wt_read_q <= 1'b0;
      wt_wait   <= '0;
      wt_ack    <= 1'b0;
    end else begin
      wt_ack    <= wt_read_q;
      wt_read_q <= wt_read_now;
      wt_busy   <= wt_busy_next;
      wt_wait   <= wt_wait_next;
    end
  end

  // Request and read data on gated clocks
  logic wt_start_clk;
  logic wt_rdata_clk;

  gpac_clock_gate u_wt_start_gate (
    .clk     (clk),
    .enable  (wt_start),
    .scan_en (scan_en),
    .gclk    (wt_start_clk)
  );

  always_ff @(posedge wt_start_clk) begin
    wt_write_q  <= wt_write;
    wt_sender_q <= wt_sender;
    wt_bank_q   <= bank_of(wt_sender);
    wt_data_q   <= (wt_wdata == '0) ? 16'd1 : wt_wdata;
  end

  gpac_clock_gate u_wt_rdata_gate (
    .clk     (clk),
    .enable  (wt_read_q),
    .scan_en (scan_en),
    .gclk    (wt_rdata_clk)
  );

  always_ff @(posedge wt_rdata_clk) begin
    wt_rdata <= wt_write_q ? wt_data_q : sl_rdata[wt_bank][64*wt_sender_q[1] + S_WEIGHT +: 16];
  end

  // Slipped push write. The row loads whenever a push writes and is
  // read only in the cycle after a slip.
  localparam int SLIP_W = 128 + 8 + 1;

  logic [SLIP_W-1:0] slip_d;
  logic [SLIP_W-1:0] slip_q;

  assign slip_d = {pw_row, ph_sender[9:2], pw_bank};
  assign {slip_row, slip_addr, slip_bank} = slip_q;

  for (genvar g = 0; g < (SLIP_W + 31) / 32; g++) begin : g_slip
    localparam int LSB = 32 * g;
    localparam int MSB = (LSB + 32 < SLIP_W) ? LSB + 31 : SLIP_W - 1;
    logic           gclk;
    logic [MSB:LSB] q;

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (ph_busy),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= slip_d[MSB:LSB];
    end

    assign slip_q[MSB:LSB] = q;
  end

  // Slice macro ports. The push read is decided last in the cycle and
  // never meets another access on its bank, so it is selected after all
  // the others. The weight and activation reads take the address on
  // their requests alone, which keeps their late start terms on the
  // enable only.
  logic [7:0] push_row [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      push_row[b] = '0;
      for (int c = 0; c < 4; c++) begin
        push_row[b] = push_row[b] | ({8{push_first[c] & (try_bank[c] == 1'(b))}} & push_window[c].sender[9:2]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sl_ce[b]    = 1'b0;
      sl_we[b]    = 1'b0;
      sl_addr[b]  = '0;
      sl_wdata[b] = sl_rdata[b];
      if (init_active) begin
        sl_ce[b]    = 1'b1;
        sl_we[b]    = 1'b1;
        sl_addr[b]  = init_row;
        sl_wdata[b] = {24'd0, RESET_WEIGHT, 24'd0, 24'd0, RESET_WEIGHT, 24'd0};
      end else if (wt_write_now & (wt_bank == 1'(b))) begin
        sl_ce[b]   = 1'b1;
        sl_we[b]   = 1'b1;
        sl_addr[b] = wt_sender_q[9:2];
        for (int half = 0; half < 2; half++) begin
          if (wt_sender_q[1] == 1'(half)) begin
            sl_wdata[b][64*half + S_WEIGHT +: 16] = wt_data_q;
          end
        end
      end else if (slip_valid & (slip_bank == 1'(b))) begin
        sl_ce[b]    = 1'b1;
        sl_we[b]    = 1'b1;
        sl_addr[b]  = slip_addr;
        sl_wdata[b] = slip_row;
      end else if (pop_go & (pop_bank == 1'(b))) begin
        sl_ce[b]   = 1'b1;
        sl_addr[b] = cur_head[9:2];
      end else if (pw_now & (pw_bank == 1'(b))) begin
        sl_ce[b]    = 1'b1;
        sl_we[b]    = 1'b1;
        sl_addr[b]  = ph_sender[9:2];
        sl_wdata[b] = pw_row;
      end else if (wt_busy & !wt_read_q & (wt_bank == 1'(b))) begin
        sl_ce[b]   = wt_read_now;
        sl_addr[b] = wt_sender_q[9:2];
      end else if (ac_wait & (ac_bank == 1'(b))) begin
        sl_ce[b]   = ac_read_now;
        sl_addr[b] = ac_sender[9:2];
      end
      if (push_on_bank[b]) begin
        sl_ce[b]   = 1'b1;
        sl_we[b]   = 1'b0;
        sl_addr[b] = push_row[b];
      end
    end
  end

  // ====================================================================
  // Pull output
  // ====================================================================
  pull_t      out_fifo [2];
  logic       out_rd;
  logic       out_wr;
  logic       out_deq;

  assign out_deq        = pull_valid & pull_ready;
  assign out_count_next = out_count + 2'(serve) - 2'(out_deq);
  assign pull_valid = (out_count != '0) & rst_n;
  assign pull       = out_fifo[out_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rd    <= 1'b0;
      out_wr    <= 1'b0;
      out_count <= '0;
    end else begin
      if (serve) begin
        out_wr <= !out_wr;
      end
      if (out_deq) begin
        out_rd <= !out_rd;
      end
      out_count <= out_count_next;
    end
  end

  localparam int PULL_W = $bits(pull_t);

  pull_t out_d;

  assign out_d = '{size: sv.size[5:0], offset: sv.offset, handle: sv.handle, sender: sv.sender};

  for (genvar e = 0; e < 2; e++) begin : g_out
    for (genvar g = 0; g < (PULL_W + 31) / 32; g++) begin : g_slice
      localparam int LSB = 32 * g;
      localparam int MSB = (LSB + 32 < PULL_W) ? LSB + 31 : PULL_W - 1;
      logic           gclk;
      logic [MSB:LSB] q;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (serve & (out_wr == 1'(e))),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        q <= out_d[MSB:LSB];
      end

      assign out_fifo[e][MSB:LSB] = q;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================
  // Decisions taken a cycle ahead against their formulas in the serve cycle
  logic [RAB_N-1:0] rab_match_ref;
  logic [RAB_N-1:0] rab_nv_ref;
  logic             pk_sel_ref;
  logic [1:0]       pk_idx_ref;

  always_comb begin
    for (int i = 0; i < RAB_N; i++) begin
      rab_match_ref[i] = rab_valid[i] & (rab_desc[i] == sv.next);
      rab_nv_ref[i]    = rab_nv[i];
    end
    pk_sel_ref = 1'b0;
    pk_idx_ref = '0;
    for (int i = PARK_N - 1; i >= 0; i--) begin
      if (park_valid[i] & park_ready[i]) begin
        pk_sel_ref = 1'b1;
        pk_idx_ref = 2'(i);
      end
    end
  end

  serve_as_formula : assert property (@(posedge clk) disable iff (!rst_n)
    serve == (serve_cycle & sv_valid & (out_count <= 2'd1) & !wt_urgent & $past(src_ok_next)
              & (!head_change | (park_count < 2'(PARK_N)))
              & (push_count <= 5'(PUSH_DEPTH - 6)) & (opq_count <= 4'(OPQ_DEPTH - 1))));

  match_as_lookup : assert property (@(posedge clk) disable iff (!rst_n)
    serve_cycle |-> (rab_match_q == rab_match_ref));

  chain_as_formula : assert property (@(posedge clk) disable iff (!rst_n)
    serve_cycle |-> (chain_q == (head_change & (|rab_match_ref) & (|(rab_match_ref & rab_nv_ref)))));

  take_as_formula : assert property (@(posedge clk) disable iff (!rst_n)
    (pk_take == (serve_cycle & pk_sel_ref & !pk_served & (push_count <= 5'(PUSH_DEPTH - 6))))
    & (!pk_take | (pk_idx == pk_idx_ref)));

  places_as_formula : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> (places_ok == ((8'(list_count) + 8'(rf_count) + 8'(park_count) + 8'(ir_valid) + 8'(f1_valid)
                                     + 8'(f2_valid) + 8'(f3_valid) + 8'd1) <= 8'(LIST_DEPTH))));

  // Bound of the push queue that its gated writes rely on
  push_room : assert property (@(posedge clk) disable iff (!rst_n)
    push_count <= 5'(PUSH_DEPTH - 3));

  // A serve is refused at OPQ_DEPTH - 1 entries, since no op of an
  // earlier serve is still on its way then
  opq_room : assert property (@(posedge clk) disable iff (!rst_n)
    opq_count <= 4'(OPQ_DEPTH));

  // The earliest complete park is served, whatever its index
  park_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (serve & (src == SRC_PARK)) |-> !(park_valid[0] & park_ready[0] & (src_park != 2'd0)
                                      & precedes(park_key[0], park_key[src_park])));

  // The window holds the queue's front entries, and an entry leaves ahead
  // of the head only with a stamp of no entry ahead of it and only one at
  // a time, holding its place in the queue until the head leaves
  logic window_as_queue;
  logic push_apart_ok;

  always_comb begin
    window_as_queue = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if ((push_count > 5'(c)) & window_ready[c] & ((c == 0) | push_ahead_free)
          & (push_window[c] != push_fifo[push_rd + 4'(c)])) begin
        window_as_queue = 1'b0;
      end
    end
    push_apart_ok = push_ahead_free;
    for (int a = 0; a < 4; a++) begin
      if ((2'(a) < push_pick) & (push_window[a].key == push_window[push_pick].key) & !((a == 0) & !pend_valid)) begin
        push_apart_ok = 1'b0;
      end
    end
  end

  head_as_queue : assert property (@(posedge clk) disable iff (!rst_n)
    window_as_queue);

  // The registered banks equal the senders' banks
  banks_as_senders : assert property (@(posedge clk) disable iff (!rst_n)
    (!cur_valid | (cur_bank == bank_of(cur_head))) & (!ph_busy | (pw_bank == bank_of(ph_sender)))
    & (!wt_busy | (wt_bank == bank_of(wt_sender_q)))
    & (!ai_valid[0] | (ai_bank[0] == bank_of(ai_sender[0]))) & (!ai_valid[1] | (ai_bank[1] == bank_of(ai_sender[1])))
    & (!window_ready[0] | (window_bank[0] == bank_of(push_window[0].sender)))
    & (!window_ready[1] | (window_bank[1] == bank_of(push_window[1].sender)))
    & (!window_ready[2] | (window_bank[2] == bank_of(push_window[2].sender)))
    & (!window_ready[3] | (window_bank[3] == bank_of(push_window[3].sender))));

  // The registered occupancy of the window's slots is exact, and so are
  // its early and current-slot flags while the slot order stands still
  logic window_early_ok;

  always_comb begin
    window_early_ok = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if ((push_count > 5'(c)) & window_ready[c] & ((c == 0) | push_ahead_free)
          & ((!order_moved & ((window_early[c] != try_early[c]) | (window_cached[c] != try_cached[c])))
             | (window_occ[c] != occ[try_slot[c]]))) begin
        window_early_ok = 1'b0;
      end
    end
  end

  early_as_order : assert property (@(posedge clk) disable iff (!rst_n)
    window_early_ok);

  // Each waiting entry's occupancy bit equals occ[] of its slot, from the
  // cycle after its slot lookup
  logic entry_occ_ok;

  always_comb begin
    entry_occ_ok = 1'b1;
    for (int e = 0; e < PUSH_DEPTH; e++) begin
      if (((4'(e) - push_rd) < (push_wr - push_rd)) & (4'(e) != new_pos)
          & !(new_two & (4'(e) == (new_pos + 4'd1)))
          & (entry_occ[e] != occ[push_fifo[e].key[22:14]])) begin
        entry_occ_ok = 1'b0;
      end
    end
  end

  occ_as_entries : assert property (@(posedge clk) disable iff (!rst_n)
    entry_occ_ok);

  // A push read has its slice bank to itself, and an activation read
  // never shares a bank with a waiting weight read
  logic slice_reads_ok;

  always_comb begin
    slice_reads_ok = 1'b1;
    for (int b = 0; b < 2; b++) begin
      if (push_on_bank[b] & (init_active | (wt_write_now & (wt_bank == 1'(b)))
                             | (slip_valid & (slip_bank == 1'(b))) | (pop_go & (pop_bank == 1'(b)))
                             | (pw_now & (pw_bank == 1'(b))) | (wt_read_now & (wt_bank == 1'(b)))
                             | (ac_read_now & (ac_bank == 1'(b))))) begin
        slice_reads_ok = 1'b0;
      end
      if (ac_read_now & (ac_bank == 1'(b)) & wt_busy & !wt_read_q & (wt_bank == 1'(b))) begin
        slice_reads_ok = 1'b0;
      end
    end
  end

  slice_reads_apart : assert property (@(posedge clk) disable iff (!rst_n)
    slice_reads_ok);

  push_apart : assert property (@(posedge clk) disable iff (!rst_n)
    (push_go & (push_pick != 2'd0)) |-> push_apart_ok);

  // While a pair waits for the head's row, only the head goes, and no
  // pop reads that row
  pair_head : assert property (@(posedge clk) disable iff (!rst_n)
    (push_go & (pend_valid | (ph_busy & ph_pair))) |-> (push_first[0] & !push_pair
                                                        & (push_window[0].sender == (pend_valid ? pend_sender : ph_pair_sender))));

  pair_pop : assert property (@(posedge clk) disable iff (!rst_n)
    pop_go |-> !(pend_unwritten & (cur_head == pend_sender)));

  push_held : assert property (@(posedge clk) disable iff (!rst_n)
    ((push_count + 5'(push_gone[1]) + 5'(push_gone[2]) + 5'(push_gone[3])) <= 5'(PUSH_DEPTH - 2))
    & ($countones(push_gone) <= 1));

  // A pop always finds the ring's tail free, and no entry lands while an
  // older one waits for its word
  logic rf_any_landed;

  always_comb begin
    rf_any_landed = 1'b0;
    for (int i = 0; i < REFILL_N; i++) begin
      rf_any_landed = rf_any_landed | (rf_valid[i] & rf_landed[i]);
    end
  end

  refill_tail : assert property (@(posedge clk) disable iff (!rst_n)
    (pop_now | pop_bypass) |-> rf_free);

  refill_head : assert property (@(posedge clk) disable iff (!rst_n)
    rf_any_landed |-> rf_pick);

  // A slipped write has its bank to itself, and a pop never meets the
  // landing of an early push
  slip_alone : assert property (@(posedge clk) disable iff (!rst_n)
    slip_valid |-> (!pop_go & !(pw_now & (pw_bank == slip_bank)) & !(push_go & (push_bank == slip_bank))
                    & !(wt_write_now & (wt_bank == slip_bank))));

  early_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_now & pw_now & pw_early));

  // The following slot is occupied, and no slot between it and the
  // current one is
  logic follow_first;

  always_comb begin
    follow_first = occ[follow_slot] & (follow_slot != cur_slot);
    for (int i = 0; i < 512; i++) begin
      if (occ[i] & ((9'(i) - cur_slot) != '0) & ((9'(i) - cur_slot) < (follow_slot - cur_slot))) begin
        follow_first = 1'b0;
      end
    end
  end

  follow_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    follow_valid |-> (cur_valid & follow_first));

`ifndef SYNTHESIS
  // Stamps on the calendar by sender, for the checks of the slot minimums
  localparam int SENDER_N = 1 << SENDER_W;

  logic        cal_in  [SENDER_N];
  logic [23:0] cal_key [SENDER_N];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SENDER_N; s++) begin
        cal_in[s] <= 1'b0;
      end
    end else begin
      if (pop_now) begin
        cal_in[pp_head] <= 1'b0;
      end
      if (pw_now & !pop_bypass) begin
        cal_in[ph_sender]  <= 1'b1;
        cal_key[ph_sender] <= ph_key;
      end
    end
  end

  // The minimums of the current and the following slot, and the one that
  // a push writes to its row, bound every stamp of their slots
  logic [23:0] follow_bound;
  logic [23:0] row_bound;
  logic        cur_min_ok;
  logic        follow_min_ok;
  logic        row_min_ok;

  assign follow_bound = {follow_min[14], follow_slot, follow_min[13:0]};
  assign row_bound    = {pw_cal_min[14], pw_cal_slot, pw_cal_min[13:0]};

  always_comb begin
    cur_min_ok    = cur_min[22:14] == cur_slot;
    follow_min_ok = 1'b1;
    row_min_ok    = pw_early | !precedes(ph_key, row_bound);
    for (int s = 0; s < SENDER_N; s++) begin
      if (cal_in[s] & (cal_key[s][22:14] == cur_slot) & precedes(cal_key[s], cur_min)) begin
        cur_min_ok = 1'b0;
      end
      if (cal_in[s] & (cal_key[s][22:14] == follow_slot) & precedes(cal_key[s], follow_bound)) begin
        follow_min_ok = 1'b0;
      end
      if (cal_in[s] & (cal_key[s][22:14] == pw_cal_slot) & precedes(cal_key[s], row_bound)) begin
        row_min_ok = 1'b0;
      end
    end
  end

  cur_min_bound : assert property (@(posedge clk) disable iff (!rst_n)
    cur_valid |-> cur_min_ok);

  follow_min_bound : assert property (@(posedge clk) disable iff (!rst_n)
    follow_valid |-> follow_min_ok);

  row_min_bound : assert property (@(posedge clk) disable iff (!rst_n)
    pw_cal_write |-> row_min_ok);
`endif

  // Insert and first push sources never meet
  sources_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_valid & (pk_take | ir_take)) & !(pk_take & ir_take));

  // While every backlogged sender fits, no insert finds the list full and
  // nothing is pushed or evicted. The list can be full then, with every
  // sender in it.
  fits_room : assert property (@(posedge clk) disable iff (!rst_n)
    fits_q |-> (!(ins_valid & list_full & !list_take) & !push_a));

  // A push and an eviction never meet, so one clear key serves both
  clears_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(push_clear_q & evict_valid));

  // A serve decided while every sender fits goes ahead of every refill on
  // its way, an equal one only with the served entry's calendar bit clear
  logic sv_late;
  logic side_follows;

  function automatic logic follows(input logic [23:0] key);
    return precedes(sv_key, key) | ((sv_key == key) & !sv_late);
  endfunction

  always_comb begin
    case (src)
      SRC_PARK: sv_late = park_late[src_park];
      SRC_IR:   sv_late = 1'b1;
      default:  sv_late = head_mark[MARK_CAL];
    endcase
    side_follows = 1'b1;
    for (int i = 0; i < REFILL_N; i++) begin
      if (rf_valid[i] & !follows(rf_key[i])) begin
        side_follows = 1'b0;
      end
    end
    if ((f1_valid & (f1_kind == KIND_REFILL) & !follows(f1_key))
        | (f2_valid & (f2_kind == KIND_REFILL) & !follows(f2_key))
        | (f3_valid & (f3_kind == KIND_REFILL) & !follows(f3_key))) begin
      side_follows = 1'b0;
    end
  end

  serve_before_side : assert property (@(posedge clk) disable iff (!rst_n)
    (serve & $past(fits_q)) |-> side_follows);

`ifndef SYNTHESIS
  // Likewise ahead of every stamp on the calendar and of the push being
  // written
  logic cal_follows;

  always_comb begin
    cal_follows = !ph_busy | follows(ph_key);
    for (int s = 0; s < SENDER_N; s++) begin
      if (cal_in[s] & !follows(cal_key[s])) begin
        cal_follows = 1'b0;
      end
    end
  end

  serve_before_calendar : assert property (@(posedge clk) disable iff (!rst_n)
    (serve & $past(fits_q)) |-> cal_follows);
`endif

endmodule

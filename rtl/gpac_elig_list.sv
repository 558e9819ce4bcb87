// ----------------------------------------------------------------------
// gpac_elig_list.sv    Sorted eligibility list of finish times
// ----------------------------------------------------------------------

module gpac_elig_list #(
  parameter int DEPTH     = 48,
  parameter int KEY_W     = 24,
  parameter int PAYLOAD_W = 96,
  parameter int MARK_W    = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ins_valid,
  input  logic [KEY_W-1:0]     ins_key,
  input  logic [PAYLOAD_W-1:0] ins_payload,
  input  logic [MARK_W-1:0]    ins_mark,
  input  logic [MARK_W-1:0]    ins_tie,
  input  logic [MARK_W-1:0]    mark_clear,
  input  logic                 key_clear,
  input  logic [KEY_W-1:0]     key_clear_key,
  input  logic [MARK_W-1:0]    key_clear_mark,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [KEY_W-1:0]     head_key,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic [MARK_W-1:0]    head_mark,

  output logic                 full,
  output logic [6:0]           count,
  output logic                 last_valid,
  output logic [KEY_W-1:0]     last_key,

  output logic                 evict_valid,
  output logic [KEY_W-1:0]     evict_key,
  output logic [PAYLOAD_W-1:0] evict_payload
);

  // ====================================================================
  // Entries
  // ====================================================================
  logic [DEPTH-1:0]     entry_valid;
  logic [KEY_W-1:0]     entry_key     [DEPTH];
  logic [PAYLOAD_W-1:0] entry_payload [DEPTH];
  logic [MARK_W-1:0]    entry_mark    [DEPTH];

  // ====================================================================
  // Operation decode
  // ====================================================================
  logic pop_take;
  logic insert_only;
  logic insert_pop;
  logic pop_only;

  assign pop_take    = pop & entry_valid[0];
  assign insert_only = ins_valid & ~pop_take;
  assign insert_pop  = ins_valid & pop_take;
  assign pop_only    = ~ins_valid & pop_take;

  // ====================================================================
  // Compare against every entry
  // ====================================================================
  // Wrapped order is the sign of (a - b), formed as the XOR of the top
  // bits with a balanced tree compare of the lower bits.
  function automatic logic key_precedes(input logic [KEY_W-1:0] a,
                                        input logic [KEY_W-1:0] b);
    logic [KEY_W-2:0] less;
    logic [KEY_W-2:0] equal;
    less  = ~a[KEY_W-2:0] & b[KEY_W-2:0];
    equal = ~(a[KEY_W-2:0] ^ b[KEY_W-2:0]);
    for (int step = 1; step < KEY_W - 1; step = step * 2) begin
      for (int low = 0; low + step < KEY_W - 1; low = low + 2 * step) begin
        less[low]  = less[low + step] | (equal[low + step] & less[low]);
        equal[low] = equal[low + step] & equal[low];
      end
    end
    return a[KEY_W-1] ^ b[KEY_W-1] ^ less[0];
  endfunction

  // Free entries count as later than the new key. An equal key goes
  // behind the entry, unless the entry's mark under ins_tie says that it
  // was stamped after the new one. Every mark bit rises at most once along
  // a run of equal keys, so precede is 0 up to the insert place and 1 from
  // there on, which the shift network below relies on.
  logic [DEPTH:0]   precede;
  logic [DEPTH-1:0] same_key;
  logic [DEPTH-1:0] equal;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign same_key[i] = ins_key == entry_key[i];
    assign equal[i]    = entry_valid[i] & same_key[i];
    assign precede[i]  = ~entry_valid[i] | key_precedes(ins_key, entry_key[i])
                       | (same_key[i] & |(entry_mark[i] & ins_tie));
  end

  assign precede[DEPTH] = 1'b1;

  // ====================================================================
  // Marks
  // ====================================================================
  // key_clear drops the bits of key_clear_mark in every entry with the
  // given key, the insert included, before the list moves. The insert's
  // marks are then held between those of its equal neighbours, so that no
  // bit falls along a run of equal keys whatever the insert brings.
  logic [MARK_W-1:0] kept_mark [DEPTH];
  logic [MARK_W-1:0] ins_kept;
  logic [MARK_W-1:0] placed_mark [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_kept
    logic cleared;

    assign cleared      = key_clear & (entry_key[i] == key_clear_key);
    assign kept_mark[i] = entry_mark[i] & ~({MARK_W{cleared}} & key_clear_mark);
  end

  assign ins_kept = ins_mark & ~({MARK_W{key_clear & (ins_key == key_clear_key)}} & key_clear_mark);

  // Neighbours of an insert at place i: i-1 and i when the list grows,
  // i and i+1 when it pops
  for (genvar i = 0; i < DEPTH; i++) begin : g_placed
    logic [MARK_W-1:0] low_grow;
    logic [MARK_W-1:0] high_grow;
    logic [MARK_W-1:0] low_pop;
    logic [MARK_W-1:0] high_pop;

    if (i == 0) begin : g_first
      assign low_grow = '0;
    end else begin : g_inner
      assign low_grow = {MARK_W{equal[i-1]}} & kept_mark[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign high_pop = '1;
    end else begin : g_inner_later
      assign high_pop = ~({MARK_W{equal[i+1]}} & ~kept_mark[i+1]);
    end

    assign high_grow      = ~({MARK_W{equal[i]}} & ~kept_mark[i]);
    assign low_pop        = {MARK_W{equal[i]}} & kept_mark[i];
    assign placed_mark[i] = pop_take ? ((ins_kept | low_pop) & high_pop) : ((ins_kept | low_grow) & high_grow);
  end

  // ====================================================================
  // Shift network
  // ====================================================================
  // On an insert with pop, the entries that precede the new key move one
  // place forward and the new entry takes the place freed behind them.
  logic [DEPTH-1:0]     load;
  logic [DEPTH-1:0]     from_earlier;
  logic [DEPTH-1:0]     from_insert;
  logic [DEPTH-1:0]     from_later;
  logic [KEY_W-1:0]     next_key     [DEPTH];
  logic [PAYLOAD_W-1:0] next_payload [DEPTH];
  logic [MARK_W-1:0]    next_mark    [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                 precede_earlier;
    logic                 stay_on_pop;
    logic [KEY_W-1:0]     key_earlier;
    logic [KEY_W-1:0]     key_later;
    logic [PAYLOAD_W-1:0] payload_earlier;
    logic [PAYLOAD_W-1:0] payload_later;
    logic [MARK_W-1:0]    mark_earlier;
    logic [MARK_W-1:0]    mark_later;

    // Neighbours
    if (i == 0) begin : g_first
      assign precede_earlier = 1'b0;
      assign stay_on_pop     = 1'b0;
      assign key_earlier     = ins_key;
      assign payload_earlier = ins_payload;
      assign mark_earlier    = ins_kept;
    end else begin : g_inner
      assign precede_earlier = precede[i-1];
      assign stay_on_pop     = precede[i];
      assign key_earlier     = entry_key[i-1];
      assign payload_earlier = entry_payload[i-1];
      assign mark_earlier    = kept_mark[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign key_later     = ins_key;
      assign payload_later = ins_payload;
      assign mark_later    = ins_kept;
    end else begin : g_inner_later
      assign key_later     = entry_key[i+1];
      assign payload_later = entry_payload[i+1];
      assign mark_later    = kept_mark[i+1];
    end

    // One-hot select and load
    assign load[i]         = (insert_only & precede[i])
                           | pop_only
                           | (insert_pop & ~stay_on_pop);
    assign from_earlier[i] = insert_only & precede_earlier;
    assign from_insert[i]  = (insert_only & ~precede_earlier)
                           | (insert_pop & precede[i+1]);
    assign from_later[i]   = pop_only
                           | (insert_pop & ~precede[i+1]);

    assign next_key[i]     = ({KEY_W{from_earlier[i]}}     & key_earlier)
                           | ({KEY_W{from_insert[i]}}      & ins_key)
                           | ({KEY_W{from_later[i]}}       & key_later);
    assign next_payload[i] = ({PAYLOAD_W{from_earlier[i]}} & payload_earlier)
                           | ({PAYLOAD_W{from_insert[i]}}  & ins_payload)
                           | ({PAYLOAD_W{from_later[i]}}   & payload_later);
    assign next_mark[i]    = load[i] ? (({MARK_W{from_earlier[i]}} & mark_earlier)
                                      | ({MARK_W{from_insert[i]}}  & placed_mark[i])
                                      | ({MARK_W{from_later[i]}}   & mark_later))
                                     : kept_mark[i];
  end

  // Entry data, loaded only where the list moves
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entry_key[i]     <= next_key[i];
        entry_payload[i] <= next_payload[i];
      end
    end
  end

  // Marks move with their entries and lose the bits cleared
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_mark[i] <= next_mark[i] & ~mark_clear;
    end
  end

  // Valid thermometer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (insert_only) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end else if (pop_only) begin
      entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
    end
  end

  // ====================================================================
  // Occupancy
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (insert_only & ~entry_valid[DEPTH-1]) begin
      count <= count + 7'd1;
    end else if (pop_only) begin
      count <= count - 7'd1;
    end
  end

  assign head_valid   = entry_valid[0];
  assign head_key     = entry_key[0];
  assign head_payload = entry_payload[0];
  assign head_mark    = entry_mark[0];
  assign full         = entry_valid[DEPTH-1];
  assign last_valid   = entry_valid[0];

  // ====================================================================
  // Last entry
  // ====================================================================
  // Kept in its own flops, because the last place moves with count. It
  // follows from the new key against the old last key and, on a full
  // list, against the entry just ahead of the last.
  logic precede_last;
  logic last_load;
  logic last_from_entry;

  assign precede_last = key_precedes(ins_key, last_key);

  always_comb begin
    last_load       = 1'b0;
    last_from_entry = 1'b0;
    if (insert_only) begin
      if (!entry_valid[0]) begin
        last_load = 1'b1;
      end else if (entry_valid[DEPTH-1]) begin
        last_load       = precede_last;
        last_from_entry = precede[DEPTH-2];
      end else begin
        last_load = ~precede_last;
      end
    end else if (insert_pop) begin
      last_load = ~entry_valid[1] | ~precede_last;
    end
  end

  always_ff @(posedge clk) begin
    if (last_load) begin
      last_key <= last_from_entry ? entry_key[DEPTH-2] : ins_key;
    end
  end

  // ====================================================================
  // Eviction
  // ====================================================================
  logic evict_take;

  assign evict_take = insert_only & entry_valid[DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= evict_take;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_take) begin
      evict_key     <= precede[DEPTH-1] ? entry_key[DEPTH-1]     : ins_key;
      evict_payload <= precede[DEPTH-1] ? entry_payload[DEPTH-1] : ins_payload;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================
  logic [DEPTH-2:0] keys_rising;
  logic [DEPTH-2:0] marks_rising;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      keys_rising[i]  = !entry_valid[i+1] | !key_precedes(entry_key[i+1], entry_key[i]);
      marks_rising[i] = !entry_valid[i+1] | (entry_key[i] != entry_key[i+1])
                      | ((entry_mark[i] & ~entry_mark[i+1]) == '0);
    end
  end

  // An insert finds one place: precede never falls back to 0
  insert_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    ins_valid |-> &(~precede[DEPTH-1:0] | precede[DEPTH:1]));

  keys_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    &keys_rising);

  marks_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    &marks_rising);

endmodule

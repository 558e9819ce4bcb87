// ----------------------------------------------------------------------
// gorse_pac_tb.sv    Self-checking testbench of the top level
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module gorse_pac_tb #(
  parameter int LIST_DEPTH = 32
);

  import gpac_pkg::*;

  // ====================================================================
  // Run options and verdict
  // ====================================================================
  string test_name       = "";
  string cases_dir       = "tests/cases";
  real   period_ns       = 1.205;
  int    watchdog_cycles = 60000;
  int    error_count     = 0;
  int    cycle           = 0;
  int    hcycle          = 0;

  // Time base of the block: 0 at the first edge with rst_n high
  logic [31:0] time_base = '0;

  // The clock process stops the run after 25 errors
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================
  // The AHB clock starts off phase so that the two clocks drift
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_PHASE_NS = 0.77;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  // ====================================================================
  // Design under test
  // ====================================================================
  logic         rst_n         = 1'b1;
  logic         hresetn       = 1'b1;
  logic         req_valid     = 1'b0;
  logic         req_ready;
  logic [47:0]  req_data      = '0;
  logic         cpl_valid     = 1'b0;
  logic         cpl_ready;
  logic [47:0]  cpl_data      = '0;
  logic         gnt_valid;
  logic         gnt_ready     = 1'b0;
  logic [63:0]  gnt_data;
  logic         ft_in_valid   = 1'b0;
  logic [256:0] ft_in_data    = '0;
  logic         ft_out_valid;
  logic [256:0] ft_out_data;
  logic         ahb_hsel      = 1'b0;
  logic [13:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [16:0]  scan_in       = '0;
  logic [16:0]  scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  logic hready_hold = 1'b0;

  assign ahb_hready = ahb_hreadyout & !hready_hold;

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
  // Pseudo-random numbers
  // ====================================================================
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    if (high <= low) begin
      return low;
    end
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic logic [256:0] random257();
    logic [287:0] wide;
    for (int i = 0; i < 9; i++) begin
      wide[32*i +: 32] = random32();
    end
    return wide[256:0];
  endfunction

  // ====================================================================
  // Figures
  // ====================================================================
  localparam real INTERVAL_LIMIT    = 2.0;
  localparam int  LOOP_LIMIT        = 19;
  localparam int  FEEDTHROUGH_CYCLES = 2;

  real grant_interval_worst      = -1.0;
  real completion_interval_worst = -1.0;
  int  loop_worst                = -1;
  int  feedthrough_min           = 1000;
  int  feedthrough_max           = -1;
  int  feedthrough_beats         = 0;

  function automatic real round2(real value);
    return $floor(value * 100.0 + 0.5) / 100.0;
  endfunction

  // Unmeasured figures print as 999 so that they miss their limits
  function automatic void report_figures();
    if (test_name == "workload") begin
      $display("FIGURE grant_interval_cycles %0.2f",
               grant_interval_worst < 0.0 ? 999.0 : round2(grant_interval_worst));
      $display("FIGURE completion_interval_cycles %0.2f",
               completion_interval_worst < 0.0 ? 999.0 : round2(completion_interval_worst));
      $display("FIGURE feedthrough_cycles %0d", feedthrough_beats == 0 ? 999 : feedthrough_min);
    end
    if (test_name == "loop") begin
      $display("FIGURE loop_cycles %0d", loop_worst < 0 ? 999 : loop_worst);
    end
    if (test_name == "feedthrough") begin
      $display("FIGURE feedthrough_cycles %0d", feedthrough_beats == 0 ? 999 : feedthrough_max);
    end
  endfunction

  task automatic finish_run();
    order_summary();
    $display("%0d clk cycles, %0d AHB transfers, %0d grants", cycle, xfer_serial, grants_total);
    report_figures();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
    end
    $finish;
  endtask

  // ====================================================================
  // Configuration model
  // ====================================================================
  localparam int C_REQ_ACCEPTED  = 0;
  localparam int C_REQ_ZERO      = 1;
  localparam int C_CPL_ACCEPTED  = 2;
  localparam int C_CPL_STALE     = 3;
  localparam int C_CPL_LATE      = 4;
  localparam int C_TIMEOUT_FREED = 5;
  localparam int C_GRANTS        = 6;
  localparam int C_RATE_INCREASE = 7;
  localparam int C_RATE_CUT      = 8;
  localparam int COUNTERS        = 9;

  logic [15:0] model_target;
  logic [15:0] model_step;
  logic [7:0]  model_cut_gain;
  logic [7:0]  model_ewma_gain;
  logic [15:0] model_rate_min;
  logic [15:0] model_rate_max;
  logic [15:0] model_bucket;
  logic [6:0]  model_max_pull;
  logic [15:0] model_timeout;
  logic [15:0] model_weight [SENDERS];
  logic [31:0] expect_counter [COUNTERS];

  // Rate model, exact while no cut falls near the end of a round trip
  logic [15:0] model_rate;
  logic        rate_exact;
  logic        cut_seen;
  int          cut_cycle;
  int          cut_delay;

  function automatic logic [15:0] clamp_rate(logic [15:0] rate);
    logic [15:0] result;
    result = rate;
    if (result > model_rate_max) begin
      result = model_rate_max;
    end
    if (result < model_rate_min) begin
      result = model_rate_min;
    end
    return result;
  endfunction

  function automatic void model_config_reset();
    model_target    = RESET_TARGET_DELAY;
    model_step      = RESET_INCREASE_STEP;
    model_cut_gain  = RESET_CUT_GAIN;
    model_ewma_gain = RESET_EWMA_GAIN;
    model_rate_min  = RESET_RATE_MIN;
    model_rate_max  = RESET_RATE_MAX;
    model_bucket    = RESET_BUCKET_DEPTH;
    model_max_pull  = RESET_MAX_PULL;
    model_timeout   = RESET_TIMEOUT;
    for (int s = 0; s < SENDERS; s++) begin
      model_weight[s] = RESET_WEIGHT;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      expect_counter[c] = '0;
    end
    model_rate = RESET_RATE_MAX;
    rate_exact = 1'b1;
    cut_seen   = 1'b0;
    cut_cycle  = 0;
    cut_delay  = 0;
  endfunction

  // Register write rules
  function automatic void model_write(logic [13:0] address, logic [31:0] data);
    logic [15:0] value;
    int          floor_bytes;
    value = data[15:0];
    if (address >= ADDR_WEIGHT_BASE && address < ADDR_DELAY_BASE) begin
      model_weight[10'((address - ADDR_WEIGHT_BASE) >> 2)] = value == 16'd0 ? 16'd1 : value;
    end else if (address >= ADDR_REQ_ACCEPTED && address <= ADDR_RATE_CUT) begin
      expect_counter[4'((address - ADDR_REQ_ACCEPTED) >> 2)] = '0;
    end else begin
      case (address)
        ADDR_TARGET_DELAY:  model_target    = value;
        ADDR_INCREASE_STEP: model_step      = value;
        ADDR_CUT_GAIN:      model_cut_gain  = data[7:0];
        ADDR_EWMA_GAIN:     model_ewma_gain = data[7:0];
        ADDR_RATE_MIN: begin
          model_rate_min = value == 16'd0 ? 16'd1 : value;
          model_rate     = clamp_rate(model_rate);
        end
        ADDR_RATE_MAX: begin
          model_rate_max = value < model_rate_min ? model_rate_min : value;
          model_rate     = clamp_rate(model_rate);
        end
        ADDR_BUCKET_DEPTH: begin
          floor_bytes  = 64 * int'(model_max_pull);
          model_bucket = int'(value) < floor_bytes ? 16'(floor_bytes) : value;
        end
        ADDR_MAX_PULL: begin
          if (data[6:0] == 7'd0) begin
            model_max_pull = 7'd1;
          end else if (data[6:0] > 7'd64) begin
            model_max_pull = 7'd64;
          end else begin
            model_max_pull = data[6:0];
          end
          floor_bytes = 64 * int'(model_max_pull);
          if (int'(model_bucket) < floor_bytes) begin
            model_bucket = 16'(floor_bytes);
          end
        end
        ADDR_TIMEOUT: model_timeout = value;
        default: ;
      endcase
    end
  endfunction

  // ====================================================================
  // Delay filter and rate model
  // ====================================================================
  logic [15:0] filter_sample  [SENDERS][8];
  logic [15:0] filter_average [SENDERS];
  logic [15:0] filter_base    [SENDERS];
  int          filter_change  [SENDERS];

  function automatic void filter_reset();
    for (int s = 0; s < SENDERS; s++) begin
      for (int i = 0; i < 8; i++) begin
        filter_sample[s][i] = 16'hFFFF;
      end
      filter_average[s] = 16'd0;
      filter_base[s]    = 16'hFFFF;
      filter_change[s]  = -1000000;
    end
  endfunction

  function automatic void rate_decision(logic [15:0] average, logic [15:0] delay);
    logic [16:0] raised;
    logic [15:0] excess;
    logic [23:0] scaled;
    logic [7:0]  factor;
    logic [23:0] product;
    logic [15:0] lowered;
    int          since;
    logic        allowed;
    if (average < model_target) begin
      raised = {1'b0, model_rate} + {1'b0, model_step};
      model_rate = raised > {1'b0, model_rate_max} ? model_rate_max : raised[15:0];
      expect_counter[C_RATE_INCREASE]++;
    end else if (average > model_target) begin
      since   = cycle - cut_cycle;
      allowed = !cut_seen || since >= cut_delay;
      if (cut_seen && since > cut_delay - 24 && since < cut_delay + 24) begin
        rate_exact = 1'b0;
      end
      if (allowed) begin
        excess  = average - model_target;
        scaled  = (24'(model_cut_gain) * 24'(excess)) >> 8;
        factor  = scaled > 24'd255 ? 8'd255 : scaled[7:0];
        product = (24'(model_rate) * 24'(factor)) >> 8;
        lowered = model_rate - product[15:0];
        model_rate = lowered < model_rate_min ? model_rate_min : lowered;
        expect_counter[C_RATE_CUT]++;
        cut_seen  = 1'b1;
        cut_cycle = cycle;
        cut_delay = int'(delay);
      end
    end
  endfunction

  function automatic void filter_update(int sender, logic [15:0] delay);
    logic               first;
    logic        [15:0] base;
    logic signed [16:0] difference;
    logic signed [25:0] product;
    logic        [15:0] old_average;
    logic        [15:0] old_base;
    first       = filter_base[sender] == 16'hFFFF;
    old_average = filter_average[sender];
    old_base    = filter_base[sender];
    for (int i = 7; i > 0; i--) begin
      filter_sample[sender][i] = filter_sample[sender][i-1];
    end
    filter_sample[sender][0] = delay;
    base = 16'hFFFF;
    for (int i = 0; i < 8; i++) begin
      if (filter_sample[sender][i] < base) begin
        base = filter_sample[sender][i];
      end
    end
    filter_base[sender] = base;
    if (first) begin
      filter_average[sender] = delay;
    end else begin
      difference = $signed({1'b0, delay}) - $signed({1'b0, filter_average[sender]});
      product    = $signed({1'b0, model_ewma_gain}) * difference;
      product    = product >>> 8;
      filter_average[sender] = filter_average[sender] + product[15:0];
    end
    if (filter_average[sender] != old_average || filter_base[sender] != old_base) begin
      filter_change[sender] = cycle;
    end
    rate_decision(filter_average[sender], delay);
  endfunction

  // ====================================================================
  // Request queues
  // ====================================================================
  localparam int POOL = 262144;

  logic [9:0]  message_sender [POOL];
  logic [21:0] message_handle [POOL];
  logic [15:0] message_length [POOL];
  int          message_pull   [POOL];
  int          message_link   [POOL];
  int          message_count  = 0;

  int fifo_head        [SENDERS];
  int fifo_tail        [SENDERS];
  int fifo_depth       [SENDERS];
  int pending_requests [SENDERS];
  int queued_messages  = 0;
  int request_queue    [$];

  // Multiplying by an odd constant is a bijection, so handles stay unique
  function automatic int new_message(int sender, int length);
    int index;
    index = message_count;
    // A stream that tops up its queue in zero time would spin on a full
    // pool, so the run stops here
    if (index >= POOL) begin
      $display("BENCH FAIL test=%s: bench message pool exhausted", test_name);
      $fatal(1, "bench message pool exhausted");
      return 0;
    end
    message_count++;
    message_sender[index] = 10'(sender);
    message_handle[index] = 22'(32'(index) * 32'h9E37_79B1);
    message_length[index] = 16'(length);
    message_pull[index]   = 0;
    message_link[index]   = -1;
    message_kind[index]   = -1;
    pending_requests[sender]++;
    request_queue.push_back(index);
    return index;
  endfunction

  function automatic int new_request(logic [47:0] data);
    int index;
    index = new_message(int'(data[9:0]), int'(data[47:32]));
    message_handle[index] = data[31:10];
    return index;
  endfunction

  function automatic void flush_requests();
    while (request_queue.size() > 0) begin
      pending_requests[message_sender[request_queue.pop_front()]]--;
    end
  endfunction

  function automatic void accept_request(int index);
    int sender;
    sender = int'(message_sender[index]);
    pending_requests[sender]--;
    if (message_length[index] == 16'd0) begin
      expect_counter[C_REQ_ZERO]++;
      return;
    end
    expect_counter[C_REQ_ACCEPTED]++;
    message_by_handle[handle_key(sender, message_handle[index])] = index;
    message_prev[index]         = fifo_depth[sender] == 0 ? -1 : fifo_tail[sender];
    message_accepted[index]     = cycle;
    message_accept_count[index] = order_count;
    message_bound_last[index]   = -1;
    message_bound_before[index] = -1;
    message_cycle_last[index]   = -1;
    message_cycle_before[index] = -1;
    message_crowded[index]      = 1'b0;
    if (fifo_depth[sender] == 0) begin
      fifo_head[sender] = index;
      senders_queued++;
    end else begin
      message_link[fifo_tail[sender]] = index;
    end
    fifo_tail[sender] = index;
    fifo_depth[sender]++;
    queued_messages++;
    message_crowd[index] = queued_messages - senders_queued;
    crowd_queue.push_back(index);
    if (message_prev[index] < 0) begin
      order_activate(index);
    end
  endfunction

  // ====================================================================
  // Pull ids and grants
  // ====================================================================
  logic        slot_busy   [1024];
  logic        slot_known  [1024];
  logic [5:0]  slot_tag    [1024];
  logic [9:0]  slot_sender [1024];
  logic [31:0] slot_issue  [1024];
  int          slot_cycle  [1024];
  int          slot_freed  [1024];

  logic [15:0] sender_last_id    [SENDERS];
  logic [31:0] sender_last_issue [SENDERS];
  int          sender_grants     [SENDERS];
  int          grants_total      = 0;

  // Pulls granted so far, by message and offset
  int          message_by_handle [longint];
  int          pull_first_cycle  [longint];
  logic [15:0] pull_first_id     [longint];
  int          pulls_twice       = 0;
  int          pulls_skipped     = 0;
  int          pulls_misplaced   = 0;
  int          list_crossings    = 0;

  function automatic longint handle_key(int sender, logic [21:0] handle);
    return (longint'(sender) << 22) | longint'(handle);
  endfunction

  function automatic longint pull_key(int index, int offset);
    return (longint'(index) << 10) | longint'(offset);
  endfunction

  // Moves a message past pulls that were granted ahead of their turn
  function automatic void skip_granted(int index);
    while (message_pull[index] * 64 * int'(model_max_pull) < int'(message_length[index]) &&
           pull_first_cycle.exists(pull_key(index, message_pull[index] * int'(model_max_pull)))) begin
      message_pull[index]++;
    end
  endfunction

  // Grant log for runs that complete pulls themselves
  localparam int GRANT_LOG = 65536;

  logic        grant_log_on = 1'b0;
  logic [15:0] grant_log_id    [GRANT_LOG];
  logic [31:0] grant_log_issue [GRANT_LOG];
  int          grant_log_cycle [GRANT_LOG];
  int          grant_log_link  [GRANT_LOG];
  int          grant_log_count = 0;
  int          grant_pool_head [SENDERS];
  int          grant_pool_tail [SENDERS];

  // Completion policy: 0 none, 1 fixed delay, 2 random delay, 3 early
  // completion of early_sender's grants in the next cycle. With
  // completion_bank at 0 to 3, modes 1 and 2 complete only the pulls whose
  // ids lie in that outstanding-table bank.
  int completion_mode      = 1;
  int early_sender         = -1;
  int completion_delay_min = 64;
  int completion_delay_max = 64;
  int completion_drop      = 0;
  int completion_bank      = -1;

  localparam logic [1:0] KIND_AUTO  = 2'd0;
  localparam logic [1:0] KIND_STALE = 2'd1;

  typedef struct packed {
    logic [31:0] due;
    logic [47:0] data;
    logic [1:0]  kind;
  } completion_t;

  completion_t completion_queue [$];

  function automatic void schedule_completion(int due, logic [47:0] data, logic [1:0] kind);
    completion_t entry;
    int          position;
    entry.due  = 32'(due);
    entry.data = data;
    entry.kind = kind;
    position   = completion_queue.size();
    while (position > 0 && int'(completion_queue[position-1].due) > due) begin
      position--;
    end
    completion_queue.insert(position, entry);
  endfunction

  // Share window and interval window of a phase, in grants from its start
  string phase_name   = "";
  logic phase_held    = 1'b0;
  int   phase_size    = 0;
  int   phase_sender  [SENDERS];
  int   phase_weight  [SENDERS];
  int   phase_expect  [SENDERS];
  int   share_skip    = 0;
  int   window_size   = 0;
  int   interval_skip = 256;
  int   interval_size = 1024;
  int   window_count  [SENDERS];
  int   phase_grants  = 0;
  logic phase_on      = 1'b0;
  logic share_done    = 1'b0;
  logic interval_done = 1'b0;
  logic window_done   = 1'b0;
  int   window_start_cycle;
  int   window_end_cycle;
  int   window_cpl_start;
  int   window_cpl_end;
  int   completion_handshakes = 0;

  // Expected pulls of the random case, per sender
  logic        random_file_on = 1'b0;
  int          random_next    [SENDERS];
  int          random_last    [SENDERS];
  logic [63:0] random_word    [0:16383];

  // ====================================================================
  // Served order
  // ====================================================================
  // Every grant is checked against the weighted fair order. A sender's
  // next finish time is held as a range. A restamp moves the range by the
  // step. A stamp from V takes V at a moment that the ports do not show, so
  // its range runs from V at the request to V after the last serve that
  // can come before the stamp, and its upper end stays open until that
  // grant. A next message is classed by the rules for next messages as
  // chained, activated anew or either, and either spans both. A grant
  // misses when a waiting sender surely precedes it by more than the
  // tolerance, or when it surely lies that far behind V. Equal exact
  // finish times go in stamp order. Ranges from V stay wide, so restamps
  // are also taken in pairs: of two senders served in exact order and
  // restamped by exact steps, the one served first goes first again
  // unless its step is larger, because its finish is equal or earlier and
  // was stamped first. Beyond LIST_DEPTH senders the tolerance is one
  // calendar slot, held for SETTLE_GRANTS more grants while the calendar
  // drains.
  localparam int     SLOT_WIDTH    = 16384;
  localparam int     RUN_AHEAD     = 8;
  localparam int     LINK_CYCLES   = 16;
  localparam int     STAMP_SERVES  = 32;
  localparam int     SETTLE_GRANTS = 64;
  localparam int     NEVER         = 32'h7FFF_FFFF;
  localparam longint OPEN          = 64'h3FFF_FFFF_FFFF_FFFF;

  // Kinds of stamp
  localparam int NEXT_AHEAD = 0;
  localparam int NEXT_LATE  = 1;
  localparam int NEXT_ANEW  = 2;
  localparam int NEXT_OPEN  = 3;
  localparam int NEXT_IDLE  = 4;
  localparam int KINDS      = 5;

  int     prime_sender = -1;

  // Senders in the scheduler
  logic   order_active [SENDERS];
  longint order_low    [SENDERS];
  longint order_high   [SENDERS];
  logic   order_open   [SENDERS];
  int     order_due    [SENDERS];
  longint order_step   [SENDERS];
  logic   order_ranked [SENDERS];
  int     order_stamp  [SENDERS];
  int     order_served [SENDERS];
  logic   order_paired [SENDERS];
  longint order_fixed  [SENDERS];
  int     order_list   [$];

  longint order_v_low         = 0;
  longint order_v_high        = 0;
  int     order_count         = 0;
  int     order_epoch         = 0;
  int     order_stamps        = 0;
  int     order_crowded_until = 0;
  int     order_ring [16];

  // Figures of the run, and their values at the start of a phase
  int     order_grants     = 0;
  int     order_exact      = 0;
  int     order_misses     = 0;
  int     order_compared   = 0;
  longint order_lag_worst  = 0;
  longint order_lead_worst = 0;
  int     order_kinds [KINDS];
  int     mark_grants;
  int     mark_exact;
  int     mark_misses;
  int     mark_kinds [KINDS];

  // Closest next messages on either side of the read-ahead limit, cycles
  int     limit_inside  = NEVER;
  int     limit_outside = NEVER;

  // Messages: predecessor, acceptance, serve bounds of the last two pulls
  int   message_prev         [POOL];
  int   message_accepted     [POOL];
  int   message_accept_count [POOL];
  int   message_bound_last   [POOL];
  int   message_bound_before [POOL];
  int   message_cycle_last   [POOL];
  int   message_cycle_before [POOL];
  int   message_crowd        [POOL];
  int   message_kind         [POOL];
  logic message_crowded      [POOL];

  // Messages behind a head, while a new one is linked
  int crowd_queue [$];
  int senders_queued = 0;

  // Last weight write of each sender: the old value before the write is
  // posted, the new one once it is answered and the sender has entered
  // the scheduler again, either in between. The block keeps a backlogged
  // sender's weight in its list entry, so its restamps can keep the old
  // weight until it leaves and is activated again. A write that comes
  // before the entry took the one ahead of it leaves the entry's weight in
  // place, so the weights held from before a write are kept as a range.
  // An activation while a write is still open can read either weight, and
  // its entry keeps what it read until the sender leaves, so its restamps
  // are not taken as exact before its next activation.
  int          weight_post      [SENDERS];
  int          weight_done      [SENDERS];
  int          weight_xfer      [SENDERS];
  logic        weight_taken     [SENDERS];
  logic [15:0] weight_old       [SENDERS];
  logic [15:0] weight_new       [SENDERS];
  logic [15:0] weight_held_low  [SENDERS];
  logic [15:0] weight_held_high [SENDERS];

  function automatic logic phase_member(int sender);
    for (int i = 0; i < phase_size; i++) begin
      if (phase_sender[i] == sender) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Size in 64-byte units of a message's pull at the present MAX_PULL
  function automatic int units_at(int index, int pull);
    int unit;
    int remaining;
    unit      = 64 * int'(model_max_pull);
    remaining = int'(message_length[index]) - pull * unit;
    return ((remaining < unit ? remaining : unit) + 63) / 64;
  endfunction

  function automatic int pulls_of(int index);
    return (int'(message_length[index]) + 64 * int'(model_max_pull) - 1) / (64 * int'(model_max_pull));
  endfunction

  // Pulls of a sender's queued messages not yet granted
  function automatic int pulls_left(int sender);
    int index;
    int count;
    index = fifo_head[sender];
    count = 0;
    for (int i = 0; i < fifo_depth[sender]; i++) begin
      count += pulls_of(index) - message_pull[index];
      index = message_link[index];
    end
    return count;
  endfunction

  // --------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------
  function automatic void weight_reset();
    for (int s = 0; s < SENDERS; s++) begin
      weight_post[s] = -1;
      weight_done[s] = -1;
      weight_xfer[s]  = -1;
      weight_taken[s] = 1'b1;
      weight_old[s]   = RESET_WEIGHT;
      weight_new[s]   = RESET_WEIGHT;
      weight_held_low[s]  = RESET_WEIGHT;
      weight_held_high[s] = RESET_WEIGHT;
    end
  endfunction

  // Entry weight from the register alone, at an activation
  function automatic void weight_hold_old(int sender);
    weight_held_low[sender]  = weight_old[sender];
    weight_held_high[sender] = weight_old[sender];
  endfunction

  function automatic void weight_posted(int index);
    int          sender;
    logic [13:0] address;
    address = xfer_address[index];
    if (xfer_kind[index] != 0 || !xfer_write[index] || xfer_size[index] != 3'b010 || address[1:0] != 2'd0 ||
        address < ADDR_WEIGHT_BASE || address >= ADDR_DELAY_BASE) begin
      return;
    end
    sender = int'((address - ADDR_WEIGHT_BASE) >> 2);
    if (order_active[sender] && (!weight_taken[sender] || cycle <= weight_done[sender])) begin
      if (weight_new[sender] < weight_held_low[sender]) begin
        weight_held_low[sender] = weight_new[sender];
      end
      if (weight_new[sender] > weight_held_high[sender]) begin
        weight_held_high[sender] = weight_new[sender];
      end
    end else begin
      weight_held_low[sender]  = weight_new[sender];
      weight_held_high[sender] = weight_new[sender];
    end
    weight_old[sender]  = weight_new[sender];
    weight_new[sender]  = xfer_wdata[index][15:0] == 16'd0 ? 16'd1 : xfer_wdata[index][15:0];
    weight_post[sender]  = cycle;
    weight_done[sender]  = NEVER;
    weight_xfer[sender]  = index;
    weight_taken[sender] = !order_active[sender];
  endfunction

  function automatic void weight_answered(int index, logic response);
    int sender;
    if (xfer_kind[index] != 0 || !xfer_write[index] || xfer_address[index] < ADDR_WEIGHT_BASE ||
        xfer_address[index] >= ADDR_DELAY_BASE) begin
      return;
    end
    sender = int'((xfer_address[index] - ADDR_WEIGHT_BASE) >> 2);
    if (weight_xfer[sender] != index) begin
      return;
    end
    if (response) begin
      weight_new[sender]   = weight_old[sender];
      weight_done[sender]  = -1;
      weight_taken[sender] = 1'b1;
    end else begin
      weight_done[sender] = cycle;
    end
  endfunction

  // Weights that a stamp taken between two cycles can have used
  function automatic void weight_range(int sender, int from, int upto, output longint low, output longint high);
    longint held_low;
    longint held_high;
    longint fresh;
    held_low  = longint'(weight_held_low[sender]);
    held_high = longint'(weight_held_high[sender]);
    fresh     = longint'(weight_new[sender]);
    low       = fresh;
    high      = fresh;
    if (upto < weight_post[sender]) begin
      low  = held_low;
      high = held_high;
    end else if (from <= weight_done[sender] || !weight_taken[sender]) begin
      low  = held_low < fresh ? held_low : fresh;
      high = held_high > fresh ? held_high : fresh;
    end
  endfunction

  // --------------------------------------------------------------------
  // Scheduler state
  // --------------------------------------------------------------------
  function automatic void order_reset();
    for (int s = 0; s < SENDERS; s++) begin
      order_active[s] = 1'b0;
      order_open[s]   = 1'b0;
      order_paired[s] = 1'b0;
    end
    order_list.delete();
    crowd_queue.delete();
    order_v_low         = 0;
    order_v_high        = 0;
    order_count         = 0;
    order_epoch         = cycle;
    order_crowded_until = 0;
    senders_queued      = 0;
  endfunction

  function automatic void order_enter(int sender);
    if (!order_active[sender]) begin
      order_active[sender] = 1'b1;
      order_list.push_back(sender);
    end
  endfunction

  function automatic void order_leave(int sender);
    order_active[sender] = 1'b0;
    order_open[sender]   = 1'b0;
    order_paired[sender] = 1'b0;
    for (int i = 0; i < order_list.size(); i++) begin
      if (order_list[i] == sender) begin
        order_list.delete(i);
        break;
      end
    end
  endfunction

  // Earliest cycle at which the pull of a grant can have been served
  function automatic int order_bound(int grant);
    if (grant - RUN_AHEAD < 1) begin
      return order_epoch;
    end
    return order_ring[(grant - RUN_AHEAD) % 16];
  endfunction

  // Stamp from V, taken before the grant numbered due
  function automatic void order_from_v(int sender, longint step_low, longint step_high, int due);
    order_low[sender]    = order_v_low + step_low;
    order_step[sender]   = step_high;
    order_due[sender]    = due;
    order_open[sender]   = 1'b1;
    order_ranked[sender] = 1'b0;
    order_paired[sender] = 1'b0;
  endfunction

  // Request for a sender without queued messages
  function automatic void order_activate(int index);
    int     sender;
    longint weight_low;
    longint weight_high;
    sender = int'(message_sender[index]);
    weight_taken[sender] = cycle > weight_done[sender];
    weight_hold_old(sender);
    weight_range(sender, cycle, cycle, weight_low, weight_high);
    order_enter(sender);
    order_from_v(sender, units_at(index, 0) * weight_low, units_at(index, 0) * weight_high,
                 order_count + RUN_AHEAD + STAMP_SERVES);
    message_kind[index] = NEXT_IDLE;
    order_kinds[NEXT_IDLE]++;
  endfunction

  // Held phase start: every phase sender was stamped from one V, which is
  // taken as 0. The prime pulls that follow stay within its own message.
  function automatic void order_rebase();
    int sender;
    while (order_list.size() > 0) begin
      order_leave(order_list[0]);
    end
    order_v_low  = 0;
    order_v_high = 32 * longint'(model_max_pull);
    for (int i = 0; i < phase_size; i++) begin
      sender = phase_sender[i];
      order_enter(sender);
      order_low[sender]    = units_at(fifo_head[sender], 0) * longint'(model_weight[sender]);
      order_high[sender]   = order_low[sender];
      order_open[sender]   = 1'b0;
      order_ranked[sender] = 1'b1;
      order_paired[sender] = 1'b0;
      order_stamp[sender]  = order_stamps++;
    end
  endfunction

  // Next message N of predecessor P. Chained when it is linked before the
  // serve of the last pull three messages ahead of it (P's word is read no
  // earlier), or through a late link that has room and comes before the
  // serve of P's pull before last. Never chained in exact order once it
  // comes after that serve, or, for a P of one pull that was itself
  // chained, after the grant of the last pull ahead of P.
  function automatic int order_next_kind(int previous, int next);
    int older;
    int oldest;
    int pulls;
    older  = message_prev[previous];
    oldest = older >= 0 ? message_prev[older] : -1;
    pulls  = message_pull[previous];
    if (oldest >= 0 && message_accepted[next] + LINK_CYCLES <= message_bound_last[oldest]) begin
      if (message_bound_last[oldest] - message_accepted[next] - LINK_CYCLES < limit_inside) begin
        limit_inside = message_bound_last[oldest] - message_accepted[next] - LINK_CYCLES;
      end
      return NEXT_AHEAD;
    end
    if (oldest >= 0 && message_accepted[next] + LINK_CYCLES - message_bound_last[oldest] < limit_outside) begin
      limit_outside = message_accepted[next] + LINK_CYCLES - message_bound_last[oldest];
    end
    if (pulls >= 2 && message_accepted[next] + LINK_CYCLES <= message_bound_before[previous] &&
        message_crowd[next] <= 2) begin
      return NEXT_LATE;
    end
    if (!message_crowded[previous] && pulls >= 2 && message_accepted[next] >= message_cycle_before[previous]) begin
      return NEXT_ANEW;
    end
    if (!message_crowded[previous] && pulls == 1 && older >= 0 &&
        (message_kind[previous] == NEXT_AHEAD || message_kind[previous] == NEXT_LATE) &&
        message_accepted[next] >= message_cycle_last[older]) begin
      return NEXT_ANEW;
    end
    return NEXT_OPEN;
  endfunction

  // Grant of a sender, after its queue has moved past the pull. Index is
  // the pull's message, or -1 for a grant that fits no queued message.
  function automatic void order_grant(int sender, int index, logic message_done);
    longint low;
    longint high;
    longint earliest;
    longint lead;
    longint lag;
    longint weight_low;
    longint weight_high;
    int     tolerance;
    int     waiting;
    int     first;
    int     tie;
    int     behind;
    logic   tied;
    int     bound;
    int     units;
    int     next;
    int     kind;
    int     due;

    order_count++;
    order_ring[order_count % 16] = cycle;
    bound = order_bound(order_count);
    if (order_list.size() > LIST_DEPTH) begin
      order_crowded_until = order_count + SETTLE_GRANTS;
    end
    tolerance = order_count <= order_crowded_until ? SLOT_WIDTH : 0;
    if (index < 0) begin
      return;
    end
    message_bound_before[index] = message_bound_last[index];
    message_cycle_before[index] = message_cycle_last[index];
    message_bound_last[index]   = bound;
    message_cycle_last[index]   = cycle;
    if (tolerance != 0) begin
      message_crowded[index] = 1'b1;
    end
    if (!order_active[sender]) begin
      return;
    end

    // Served range against the waiting senders and V
    if (order_open[sender]) begin
      order_high[sender] = order_v_high + order_step[sender];
      order_open[sender] = 1'b0;
    end
    low      = order_low[sender];
    high     = order_high[sender];
    earliest = OPEN;
    first    = -1;
    tie      = -1;
    behind   = -1;
    tied     = 1'b0;
    foreach (order_list[i]) begin
      waiting = order_list[i];
      if (waiting != sender && !order_open[waiting]) begin
        if (order_high[waiting] < earliest) begin
          earliest = order_high[waiting];
          first    = waiting;
        end
        if (tolerance == 0 && order_ranked[waiting] && order_ranked[sender] && low == high &&
            order_low[waiting] == order_high[waiting] && order_high[waiting] == low) begin
          tied = 1'b1;
          if (order_stamp[waiting] < order_stamp[sender]) begin
            tie = waiting;
          end
        end
        if (tolerance == 0 && order_paired[sender] && order_paired[waiting]) begin
          tied = 1'b1;
          if (order_served[waiting] < order_served[sender] && order_fixed[waiting] <= order_fixed[sender]) begin
            behind = waiting;
          end
        end
      end
    end
    lead = first < 0 ? 0 : low - earliest;
    lag  = order_v_low - high;
    order_grants++;
    if (tied) begin
      order_compared++;
    end
    if (tolerance == 0) begin
      order_exact++;
    end
    if (lead > order_lead_worst) begin
      order_lead_worst = lead;
    end
    if (lag > order_lag_worst) begin
      order_lag_worst = lag;
    end
    if (lead > tolerance || lag > tolerance || tie >= 0 || behind >= 0) begin
      order_misses++;
      if (order_misses <= 3 && tie >= 0) begin
        fail($sformatf("order: sender %0d served at finish %0d before sender %0d, stamped earlier at the same finish",
                       sender, low, tie));
      end else if (order_misses <= 3 && behind >= 0) begin
        fail($sformatf("order: sender %0d served before sender %0d, whose pull before was served first in exact order and whose step of %0d units is not larger than %0d, so its finish is equal or earlier and stamped first",
                       sender, behind, order_fixed[behind], order_fixed[sender]));
      end else if (order_misses <= 3) begin
        fail($sformatf("order: sender %0d served at finish %0d..%0d with V at %0d..%0d, sender %0d waits at %0d or less: %0d units ahead of it, %0d behind V, tolerance %0d",
                       sender, low, high, order_v_low, order_v_high, first, earliest, lead, lag, tolerance));
      end
    end

    // The served finish lies between V and the earliest waiting one
    if (order_v_low - tolerance > low && order_v_low - tolerance <= high) begin
      low = order_v_low - tolerance;
    end
    if (first >= 0 && earliest + tolerance < high && earliest + tolerance >= low) begin
      high = earliest + tolerance;
    end
    if (low > order_v_low) begin
      order_v_low = low;
    end
    if (high > order_v_high) begin
      order_v_high = high;
    end
    foreach (order_list[i]) begin
      waiting = order_list[i];
      if (order_open[waiting] && waiting != sender && order_due[waiting] <= order_count) begin
        order_high[waiting] = order_v_high + order_step[waiting];
        order_open[waiting] = 1'b0;
      end
    end

    // Restamp, next message or leave
    order_served[sender] = order_count;
    if (!message_done) begin
      units = units_at(index, message_pull[index]);
      weight_range(sender, bound, cycle, weight_low, weight_high);
      order_low[sender]    = low + units * weight_low;
      order_high[sender]   = high + units * weight_high;
      order_ranked[sender] = 1'b1;
      order_paired[sender] = tolerance == 0 && weight_low == weight_high;
      order_fixed[sender]  = units * weight_low;
      order_stamp[sender]  = order_stamps++;
    end else if (fifo_depth[sender] > 0) begin
      next  = fifo_head[sender];
      kind  = order_next_kind(index, next);
      units = units_at(next, 0);
      due   = message_accept_count[next] + RUN_AHEAD > order_count ? message_accept_count[next] + RUN_AHEAD : order_count;
      due   = due + STAMP_SERVES;
      message_kind[next] = kind;
      order_kinds[kind]++;
      if (kind == NEXT_AHEAD || kind == NEXT_LATE) begin
        weight_range(sender, bound, cycle, weight_low, weight_high);
        order_low[sender]    = low + units * weight_low;
        order_high[sender]   = high + units * weight_high;
        order_ranked[sender] = 1'b1;
        order_paired[sender] = tolerance == 0 && weight_low == weight_high;
        order_fixed[sender]  = units * weight_low;
        order_stamp[sender]  = order_stamps++;
      end else begin
        if (kind == NEXT_ANEW && bound > weight_done[sender]) begin
          weight_taken[sender] = 1'b1;
        end
        weight_range(sender, bound, NEVER, weight_low, weight_high);
        order_from_v(sender, units * weight_low, units * weight_high, due);
        if (kind == NEXT_OPEN) begin
          order_low[sender] = low + units * weight_low;
        end
      end
    end else begin
      order_leave(sender);
    end
  endfunction

  // Messages behind a head, each cycle of a new message's link window
  function automatic void crowd_update();
    int behind;
    behind = queued_messages - senders_queued;
    foreach (crowd_queue[i]) begin
      if (behind > message_crowd[crowd_queue[i]]) begin
        message_crowd[crowd_queue[i]] = behind;
      end
    end
    while (crowd_queue.size() > 0 && message_accepted[crowd_queue[0]] + LINK_CYCLES < cycle) begin
      void'(crowd_queue.pop_front());
    end
  endfunction

  function automatic void order_mark();
    mark_grants = order_grants;
    mark_exact  = order_exact;
    mark_misses = order_misses;
    for (int k = 0; k < KINDS; k++) begin
      mark_kinds[k] = order_kinds[k];
    end
  endfunction

  function automatic void order_report(string phase);
    $display("order %s: %0d grants checked, %0d in exact order, %0d missed; next messages %0d ahead, %0d late, %0d anew, %0d either, %0d senders from idle",
             phase, order_grants - mark_grants, order_exact - mark_exact, order_misses - mark_misses,
             order_kinds[NEXT_AHEAD] - mark_kinds[NEXT_AHEAD], order_kinds[NEXT_LATE] - mark_kinds[NEXT_LATE],
             order_kinds[NEXT_ANEW] - mark_kinds[NEXT_ANEW], order_kinds[NEXT_OPEN] - mark_kinds[NEXT_OPEN],
             order_kinds[NEXT_IDLE] - mark_kinds[NEXT_IDLE]);
  endfunction

  function automatic void order_summary();
    $display("order: %0d grants checked, %0d in exact order, largest lead over a waiting sender %0d units, largest lag behind V %0d units; next messages %0d ahead, %0d late, %0d anew, %0d either, %0d senders from idle",
             order_grants, order_exact, order_lead_worst, order_lag_worst, order_kinds[NEXT_AHEAD],
             order_kinds[NEXT_LATE], order_kinds[NEXT_ANEW], order_kinds[NEXT_OPEN], order_kinds[NEXT_IDLE]);
    if (order_misses > 0) begin
      fail($sformatf("order: %0d of %0d grants out of order", order_misses, order_grants));
    end
  endfunction

  function automatic void check_grant(logic [63:0] grant);
    int          size;
    int          offset;
    int          sender;
    int          tag;
    int          slot;
    int          index;
    int          unit;
    int          remaining;
    int          bytes;
    int          expect_size;
    int          expect_offset;
    int          delay;
    int          found;
    logic        queued;
    longint      key;
    logic        message_done;
    logic [21:0] handle;
    message_done = 1'b0;
    size   = int'(grant[63:58]);
    offset = int'(grant[57:48]);
    handle = grant[47:26];
    sender = int'(grant[25:16]);
    tag    = int'(grant[15:10]);
    slot   = int'(grant[9:0]);
    expect_counter[C_GRANTS]++;
    grants_total++;
    sender_grants[sender]++;

    // Message of the grant among the sender's requests
    found = -1;
    index = fifo_head[sender];
    for (int i = 0; i < fifo_depth[sender] && found < 0; i++) begin
      if (message_handle[index] == handle) begin
        found = index;
      end
      index = message_link[index];
    end
    queued = found >= 0;
    if (!queued && message_by_handle.exists(handle_key(sender, handle))) begin
      found = message_by_handle[handle_key(sender, handle)];
    end
    key = pull_key(found, offset);

    // Message order and pull cut
    if (found >= 0 && offset * 64 >= int'(message_length[found])) begin
      fail($sformatf("grant %h: sender %0d message %h offset %0d lies beyond the message's %0d bytes",
                     grant, sender, handle, offset, message_length[found]));
      order_grant(sender, -1, 1'b0);
    end else if (found >= 0 && pull_first_cycle.exists(key)) begin
      pulls_twice++;
      fail($sformatf("grant %h: pull granted twice, sender %0d message %h offset %0d, first at cycle %0d with pull id %h, again with pull id %h",
                     grant, sender, handle, offset, pull_first_cycle[key], pull_first_id[key], grant[15:0]));
      order_grant(sender, -1, 1'b0);
    end else if (found >= 0 && found != fifo_head[sender]) begin
      pulls_misplaced++;
      pull_first_cycle[key] = cycle;
      pull_first_id[key]    = grant[15:0];
      if (queued) begin
        fail($sformatf("grant %h: message order, sender %0d message %h offset %0d granted while the earlier message %h waits for offset %0d",
                       grant, sender, handle, offset, message_handle[fifo_head[sender]],
                       message_pull[fifo_head[sender]] * int'(model_max_pull)));
      end else begin
        fail($sformatf("grant %h: sender %0d message %h offset %0d granted after the sender's later pulls",
                       grant, sender, handle, offset));
      end
      order_grant(sender, -1, 1'b0);
    end else if (fifo_depth[sender] == 0) begin
      fail($sformatf("grant %h for sender %0d, which has no queued message", grant, sender));
      order_grant(sender, -1, 1'b0);
    end else begin
      index         = fifo_head[sender];
      unit          = 64 * int'(model_max_pull);
      remaining     = int'(message_length[index]) - message_pull[index] * unit;
      bytes         = remaining < unit ? remaining : unit;
      expect_offset = message_pull[index] * int'(model_max_pull);
      expect_size   = ((bytes + 63) / 64) % 64;
      if (found == index && offset < expect_offset) begin
        pulls_misplaced++;
        pull_first_cycle[key] = cycle;
        pull_first_id[key]    = grant[15:0];
        fail($sformatf("grant %h: offset order, sender %0d message %h offset %0d granted after offset %0d",
                       grant, sender, handle, offset, expect_offset - int'(model_max_pull)));
        order_grant(sender, -1, 1'b0);
      end else begin
        if (found == index && offset > expect_offset) begin
          pulls_skipped++;
          fail($sformatf("grant %h: pull skipped, sender %0d message %h granted at offset %0d where offset %0d is next",
                         grant, sender, handle, offset, expect_offset));
        end else if (handle != message_handle[index] || offset != expect_offset || size != expect_size) begin
          fail($sformatf("grant %h for sender %0d: handle %h offset %0d size %0d, expected handle %h offset %0d size %0d (message %0d of length %0d)",
                         grant, sender, handle, offset, size, message_handle[index], expect_offset,
                         expect_size, index, message_length[index]));
        end

        // Follow a skipped pull, so that one fault gives one error
        if (handle == message_handle[index] && offset > expect_offset && offset % int'(model_max_pull) == 0 &&
            offset * 64 < int'(message_length[index])) begin
          message_pull[index] = offset / int'(model_max_pull);
        end
        if (handle == message_handle[index]) begin
          pull_first_cycle[key] = cycle;
          pull_first_id[key]    = grant[15:0];
        end
        message_pull[index]++;
        skip_granted(index);
        if (message_pull[index] * unit >= int'(message_length[index])) begin
          fifo_head[sender] = message_link[index];
          fifo_depth[sender]--;
          queued_messages--;
          message_done = 1'b1;
          if (fifo_depth[sender] == 0) begin
            senders_queued--;
            if (senders_queued == LIST_DEPTH) begin
              list_crossings++;
            end
          end else begin
            skip_granted(fifo_head[sender]);
          end
        end
        order_grant(sender, index, message_done);
      end
    end

    // Pull id
    if (slot_busy[slot]) begin
      if (time_base - slot_issue[slot] > 32'(model_timeout)) begin
        slot_busy[slot] = 1'b0;
        slot_tag[slot]  = slot_tag[slot] + 6'd1;
        expect_counter[C_TIMEOUT_FREED]++;
      end else begin
        fail($sformatf("grant %h reuses pull id slot %0d, outstanding since cycle %0d", grant, slot, slot_cycle[slot]));
      end
    end
    if (slot_known[slot] && slot_tag[slot] != 6'(tag)) begin
      fail($sformatf("grant %h carries tag %0d for slot %0d, expected %0d", grant, tag, slot, slot_tag[slot]));
    end
    slot_known[slot]  = 1'b1;
    slot_tag[slot]    = 6'(tag);
    slot_busy[slot]   = 1'b1;
    slot_sender[slot] = 10'(sender);
    slot_issue[slot]  = time_base;
    slot_cycle[slot]  = cycle;
    sender_last_id[sender]    = grant[15:0];
    sender_last_issue[sender] = time_base;

    // Log
    if (grant_log_on && grant_log_count < GRANT_LOG) begin
      grant_log_id[grant_log_count]    = grant[15:0];
      grant_log_issue[grant_log_count] = time_base;
      grant_log_cycle[grant_log_count] = cycle;
      grant_log_link[grant_log_count]  = -1;
      if (grant_pool_head[sender] < 0) begin
        grant_pool_head[sender] = grant_log_count;
      end else begin
        grant_log_link[grant_pool_tail[sender]] = grant_log_count;
      end
      grant_pool_tail[sender] = grant_log_count;
      grant_log_count++;
    end

    // Windows, without the pulls that hold a phase start
    if (phase_on && sender != prime_sender) begin
      phase_grants++;
      if (phase_grants > share_skip && phase_grants <= share_skip + window_size) begin
        window_count[sender]++;
      end
      if (phase_grants == share_skip + window_size) begin
        share_done = 1'b1;
      end
      if (phase_grants == interval_skip) begin
        window_start_cycle = cycle;
        window_cpl_start   = completion_handshakes;
      end
      if (phase_grants == interval_skip + interval_size) begin
        window_end_cycle = cycle;
        window_cpl_end   = completion_handshakes;
        interval_done    = 1'b1;
      end
      window_done = share_done && interval_done;
    end

    // Pull sequence of the random case
    if (random_file_on) begin
      if (random_next[sender] >= random_last[sender]) begin
        fail($sformatf("grant %h: sender %0d has no further expected pull in the random case", grant, sender));
      end else begin
        if (grant[63:16] != random_word[random_next[sender]][47:0]) begin
          fail($sformatf("grant %h of sender %0d: fields %h, the random case expects %h (pull record %0d)", grant, sender,
                         grant[63:16], random_word[random_next[sender]][47:0], random_next[sender]));
        end
        random_next[sender]++;
      end
    end

    // Completion
    if ((completion_mode == 1 || completion_mode == 2) && random_range(0, 99) >= completion_drop &&
        (completion_bank < 0 || slot % 4 == completion_bank)) begin
      delay = completion_mode == 1 ? completion_delay_min : random_range(completion_delay_min, completion_delay_max);
      schedule_completion(cycle + delay, {time_base + 32'(delay), grant[15:0]}, KIND_AUTO);
    end
    if (completion_mode == 3 && sender == early_sender) begin
      schedule_completion(cycle + 1, {time_base + 32'd70, grant[15:0]}, KIND_STALE);
    end
  endfunction

  int   last_completion_cycle = 0;

  function automatic void process_completion(logic [47:0] completion, logic [1:0] kind);
    int          slot;
    logic [5:0]  tag;
    logic [31:0] arrival;
    logic [16:0] span;
    logic [15:0] delay;
    slot    = int'(completion[9:0]);
    tag     = completion[15:10];
    arrival = completion[47:16];
    completion_handshakes++;
    last_completion_cycle = cycle;
    if (kind == KIND_STALE || !slot_busy[slot] || slot_tag[slot] != tag) begin
      expect_counter[C_CPL_STALE]++;
      return;
    end
    if (time_base - slot_issue[slot] > 32'(model_timeout)) begin
      fail($sformatf("bench: completion %h comes after its pull's timeout, outcome open", completion));
    end
    span  = arrival[16:0] - slot_issue[slot][16:0];
    delay = span > 17'h0FFFF ? 16'hFFFF : span[15:0];
    slot_busy[slot]  = 1'b0;
    slot_tag[slot]   = slot_tag[slot] + 6'd1;
    slot_freed[slot] = cycle;
    if (delay > model_timeout) begin
      expect_counter[C_CPL_LATE]++;
      return;
    end
    expect_counter[C_CPL_ACCEPTED]++;
    filter_update(int'(slot_sender[slot]), delay);
  endfunction

  // Every known tag advances once at a core reset. A completion accepted
  // just before the reset may not have freed its slot yet, so that tag is
  // taken as unknown.
  function automatic void model_core_reset();
    for (int s = 0; s < SENDERS; s++) begin
      fifo_head[s]        = -1;
      fifo_tail[s]        = -1;
      fifo_depth[s]       = 0;
      pending_requests[s] = 0;
      grant_pool_head[s]  = -1;
      grant_pool_tail[s]  = -1;
    end
    for (int i = 0; i < 1024; i++) begin
      slot_busy[i] = 1'b0;
      if (slot_freed[i] > cycle - 24) begin
        slot_known[i] = 1'b0;
      end
      if (slot_known[i]) begin
        slot_tag[i] = slot_tag[i] + 6'd1;
      end
    end
    queued_messages = 0;
    message_by_handle.delete();
    pull_first_cycle.delete();
    pull_first_id.delete();
    request_queue.delete();
    completion_queue.delete();
    request_busy    = 1'b0;
    model_config_reset();
    filter_reset();
    weight_reset();
    order_reset();
  endfunction

  // ====================================================================
  // Core-side drivers and monitors
  // ====================================================================
  logic        rst_last       = 1'b1;
  logic        core_judged    = 1'b0;
  logic        core_up        = 1'b0;
  logic        init_pending   = 1'b0;
  int          release_cycle  = -1;
  logic        req_risen      = 1'b0;
  logic        cpl_risen      = 1'b0;
  int          req_rise_cycle = -1;
  int          cpl_rise_cycle = -1;
  realtime     rise_time      = 0;
  logic        rise_reported  = 1'b0;
  int          reset_edges    = 0;

  // Request driver, idle percentage between requests
  int   request_idle       = 0;
  logic request_busy       = 1'b0;
  int   request_current    = 0;
  int   last_request_cycle = -1;
  int   requests_accepted  = 0;

  // Transfers offered on both core ports during a core reset
  logic        reset_offers   = 1'b0;
  logic [15:0] reset_offer_id = '0;

  // Completion driver
  logic        completion_busy = 1'b0;
  completion_t completion_current;

  // Grant side: ready percentage, 100 is always ready. A nonzero
  // grant_high gives bursts instead: gnt_ready low for 1 to grant_low_max
  // cycles, then high for grant_high.
  int   grant_ready_percent = 100;
  int   grant_high          = 0;
  int   grant_low_max       = 40;
  int   grant_phase         = 0;
  logic grant_hold          = 1'b0;
  logic [63:0] grant_held;

  // Loop measurement
  logic loop_armed    = 1'b0;
  int   loop_start    = -1;
  int   loop_result   = -1;

  // Feedthrough: 0 idle, 1 every cycle, 2 sparse, 3 half, 4 alternate
  localparam int FT_DEPTH = 16;

  int           feedthrough_mode   = 3;
  logic         ft_history_valid [FT_DEPTH];
  logic [256:0] ft_history_data  [FT_DEPTH];
  int           ft_exact_from      = 1 << 30;
  logic         ft_last_known      = 1'b0;
  logic [256:0] ft_last_data;

  // Background feeder of phase senders
  logic feeder_on     = 1'b0;
  int   feeder_depth  = 2;
  int   feeder_length = 4096;

  always @(posedge clk) begin
    logic         sample_rst;
    logic         sample_req_ready;
    logic         sample_cpl_ready;
    logic         sample_gnt_valid;
    logic [63:0]  sample_gnt_data;
    logic         sample_ft_valid;
    logic [256:0] sample_ft_data;
    int           since;
    int           found;
    int           slot_index;
    logic         valid_next;
    logic [63:0]  junk;

    cycle++;
    sample_rst       = rst_n;
    sample_req_ready = req_ready;
    sample_cpl_ready = cpl_ready;
    sample_gnt_valid = gnt_valid;
    sample_gnt_data  = gnt_data;
    sample_ft_valid  = ft_out_valid;
    sample_ft_data   = ft_out_data;

    if (error_count >= 25) begin
      report_figures();
      $display("BENCH FAIL test=%s: too many errors", test_name);
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      report_figures();
      $display("BENCH FAIL test=%s: watchdog", test_name);
      $finish;
    end

    // Reset and time base
    if (!sample_rst) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        core_judged = 1'b1;
      end
      if (rst_last) begin
        model_core_reset();
      end
      core_up       = 1'b0;
      init_pending  = 1'b0;
      grant_hold    = 1'b0;
      ft_exact_from = 1 << 30;
      ft_last_known = 1'b0;
      if (core_judged && (sample_req_ready || sample_cpl_ready || sample_gnt_valid || sample_ft_valid)) begin
        fail($sformatf("output high during core reset: req_ready %b cpl_ready %b gnt_valid %b ft_out_valid %b",
                       sample_req_ready, sample_cpl_ready, sample_gnt_valid, sample_ft_valid));
      end
    end else begin
      if (!rst_last) begin
        time_base     = '0;
        release_cycle = cycle;
        init_pending  = 1'b1;
        req_risen     = 1'b0;
        cpl_risen     = 1'b0;
        rise_reported = 1'b0;
        ft_exact_from = cycle + 4;
      end else begin
        time_base = time_base + 32'd1;
      end
    end
    rst_last = sample_rst;

    // Initialization pass
    if (sample_rst && init_pending) begin
      since = cycle - release_cycle;
      if (sample_req_ready && !req_risen) begin
        req_risen      = 1'b1;
        req_rise_cycle = cycle;
        if (since < 512 || since > 601) begin
          fail($sformatf("req_ready rose %0d cycles after reset release, outside 512..600", since));
        end
      end
      if (sample_cpl_ready && !cpl_risen) begin
        cpl_risen      = 1'b1;
        cpl_rise_cycle = cycle;
        if (since < 512 || since > 601) begin
          fail($sformatf("cpl_ready rose %0d cycles after reset release, outside 512..600", since));
        end
      end
      if (since > 601 && !rise_reported && (!req_risen || !cpl_risen)) begin
        rise_reported = 1'b1;
        fail($sformatf("readies still low %0d cycles after reset release (req %b cpl %b)", since, req_risen, cpl_risen));
      end
      if (sample_gnt_valid) begin
        fail("gnt_valid high during the initialization pass");
      end
      if (req_risen && cpl_risen) begin
        init_pending = 1'b0;
        core_up      = 1'b1;
        rise_time    = $realtime;
      end
    end

    // Grants
    if (sample_rst) begin
      if (grant_hold && (!sample_gnt_valid || sample_gnt_data != grant_held)) begin
        fail($sformatf("stalled grant %h withdrawn or changed to valid %b data %h", grant_held, sample_gnt_valid, sample_gnt_data));
      end
      if (sample_gnt_valid && gnt_ready) begin
        check_grant(sample_gnt_data);
      end
      grant_hold = sample_gnt_valid && !gnt_ready;
      grant_held = sample_gnt_data;
      if (loop_armed && loop_start >= 0 && loop_result < 0 && cycle > loop_start && sample_gnt_valid) begin
        loop_result = cycle - loop_start;
      end
    end

    // Requests
    if (request_busy && sample_rst && sample_req_ready) begin
      accept_request(request_current);
      request_busy       = 1'b0;
      last_request_cycle = cycle;
      requests_accepted++;
    end
    crowd_update();
    if (!sample_rst) begin
      if (request_busy) begin
        pending_requests[message_sender[request_current]]--;
      end
      request_busy = 1'b0;
      flush_requests();
    end
    if (!request_busy) begin
      if (request_queue.size() > 0 && random_range(0, 99) >= request_idle) begin
        request_current = request_queue.pop_front();
        request_busy    = 1'b1;
        req_valid <= 1'b1;
        req_data  <= {message_length[request_current], message_handle[request_current], message_sender[request_current]};
      end else begin
        junk = {random32(), random32()};
        req_valid <= 1'b0;
        req_data  <= junk[47:0];
      end
    end

    // Completions
    if (completion_busy && sample_rst && sample_cpl_ready) begin
      process_completion(completion_current.data, completion_current.kind);
      completion_busy = 1'b0;
      if (loop_armed && loop_start < 0) begin
        loop_start = cycle;
      end
    end
    if (!sample_rst) begin
      completion_busy = 1'b0;
      completion_queue.delete();
    end
    if (!completion_busy) begin
      if (completion_queue.size() > 0 && int'(completion_queue[0].due) <= cycle + 1) begin
        completion_current = completion_queue.pop_front();
        completion_busy    = 1'b1;
        cpl_valid <= 1'b1;
        cpl_data  <= completion_current.data;
      end else begin
        junk = {random32(), random32()};
        cpl_valid <= 1'b0;
        cpl_data  <= junk[47:0];
      end
    end

    // Transfers offered while rst_n is low must have no effect
    if (reset_offers && !sample_rst) begin
      junk = {random32(), random32()};
      req_valid <= 1'b1;
      req_data  <= {16'd64 + 16'(junk[5:0]), junk[31:10], 10'd902};
      cpl_valid <= 1'b1;
      cpl_data  <= {32'd0, reset_offer_id};
    end

    // Grant ready
    if (grant_high > 0) begin
      if (grant_phase == 0) begin
        grant_phase = grant_high + random_range(1, grant_low_max);
      end
      grant_phase--;
      gnt_ready <= grant_phase < grant_high;
    end else begin
      gnt_ready <= random_range(0, 99) < grant_ready_percent;
    end

    // Feedthrough output
    slot_index = cycle % FT_DEPTH;
    ft_history_valid[slot_index] = ft_in_valid;
    ft_history_data[slot_index]  = ft_in_data;
    if (sample_rst) begin
      if (sample_ft_valid) begin
        found = -1;
        for (int latency = 1; latency < FT_DEPTH; latency++) begin
          if (found < 0 && ft_history_valid[(cycle - latency) % FT_DEPTH] &&
              ft_history_data[(cycle - latency) % FT_DEPTH] == sample_ft_data) begin
            found = latency;
          end
        end
        if (found < 0) begin
          fail("feedthrough beat matches no input beat");
        end else begin
          feedthrough_beats++;
          if (found < feedthrough_min) begin
            feedthrough_min = found;
          end
          if (found > feedthrough_max) begin
            feedthrough_max = found;
          end
          if (found != FEEDTHROUGH_CYCLES) begin
            fail($sformatf("feedthrough beat arrived after %0d cycles", found));
          end
        end
      end
      if (cycle - 2 >= ft_exact_from) begin
        if (sample_ft_valid != ft_history_valid[(cycle - 2) % FT_DEPTH]) begin
          fail($sformatf("ft_out_valid %b, but ft_in_valid was %b two cycles before", sample_ft_valid,
                         ft_history_valid[(cycle - 2) % FT_DEPTH]));
        end else if (!sample_ft_valid && ft_last_known && sample_ft_data != ft_last_data) begin
          fail("ft_out_data changed while ft_out_valid is low");
        end
      end
      if (sample_ft_valid && cycle - 2 >= ft_exact_from) begin
        ft_last_data  = sample_ft_data;
        ft_last_known = 1'b1;
      end
    end

    // Feedthrough input
    case (feedthrough_mode)
      1:       valid_next = 1'b1;
      2:       valid_next = random_range(0, 99) < 10;
      3:       valid_next = random_range(0, 99) < 50;
      4:       valid_next = cycle % 2 == 0;
      default: valid_next = 1'b0;
    endcase
    ft_in_valid <= valid_next;
    ft_in_data  <= random257();

    // Feeder
    if (feeder_on) begin
      for (int i = 0; i < phase_size; i++) begin
        if (fifo_depth[phase_sender[i]] + pending_requests[phase_sender[i]] < feeder_depth) begin
          void'(new_message(phase_sender[i], feeder_length));
        end
      end
    end
  end

  // ====================================================================
  // AHB master
  // ====================================================================
  // Transfer kinds: 0 access, 1 IDLE, 2 BUSY, 3 unselected, 4 HREADY low
  localparam int XFERS = 4096;

  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  int          xfer_serial = 0;
  int          xfer_kind        [XFERS];
  logic        xfer_write       [XFERS];
  logic [13:0] xfer_address     [XFERS];
  logic [31:0] xfer_wdata       [XFERS];
  logic [2:0]  xfer_size        [XFERS];
  int          xfer_expect      [XFERS];
  logic        xfer_check       [XFERS];
  logic [31:0] xfer_rdata_check [XFERS];
  logic        xfer_done        [XFERS];
  logic        xfer_abandoned   [XFERS];
  logic        xfer_resp        [XFERS];
  logic [31:0] xfer_rdata       [XFERS];
  int          xfer_start_cycle [XFERS];
  int          xfer_end_cycle   [XFERS];
  realtime     xfer_start_time  [XFERS];
  int          ahb_queue        [$];

  logic address_valid       = 1'b0;
  int   address_index       = 0;
  logic data_valid          = 1'b0;
  int   data_index          = 0;
  int   data_edges          = 0;
  logic error_first         = 1'b0;
  logic ahb_release_request = 1'b0;
  logic ahb_release_access  = 1'b0;
  int   ahb_release_index   = -1;
  logic ahb_reset_writes    = 1'b0;
  logic [31:0] ahb_reset_value = '0;
  int   ahb_errors_seen     = 0;

  function automatic void abandon_transfer(int index);
    xfer_done[index]      = 1'b1;
    xfer_abandoned[index] = 1'b1;
    xfer_end_cycle[index] = cycle;
  endfunction

  function automatic void complete_transfer(int index, logic response, logic [31:0] rdata);
    xfer_done[index]      = 1'b1;
    xfer_resp[index]      = response;
    xfer_rdata[index]     = rdata;
    xfer_end_cycle[index] = cycle;
    weight_answered(index, response);
    if (response) begin
      ahb_errors_seen++;
    end
    if (data_edges > 24) begin
      fail($sformatf("AHB %s of %h took %0d hclk cycles, limit 24", xfer_write[index] ? "write" : "read",
                     xfer_address[index], data_edges));
    end
    if (xfer_expect[index] == EXPECT_OKAY && response) begin
      fail($sformatf("AHB %s of %h answered ERROR, expected OKAY", xfer_write[index] ? "write" : "read", xfer_address[index]));
    end
    if (xfer_expect[index] == EXPECT_ERROR && !response) begin
      fail($sformatf("AHB %s of %h (size %0d) answered OKAY, expected ERROR", xfer_write[index] ? "write" : "read",
                     xfer_address[index], xfer_size[index]));
    end
    if (xfer_check[index] && !response && !xfer_write[index] && rdata != xfer_rdata_check[index]) begin
      fail($sformatf("AHB read of %h returned %h, expected %h", xfer_address[index], rdata, xfer_rdata_check[index]));
    end
  endfunction

  always @(posedge hclk) begin
    logic        sample_ready;
    logic        sample_resp;
    logic        sample_hready;
    logic [31:0] sample_rdata;
    int          next;

    hcycle++;
    sample_ready  = ahb_hreadyout;
    sample_resp   = ahb_hresp;
    sample_hready = ahb_hready;
    sample_rdata  = ahb_hrdata;

    if (!hresetn) begin
      if (hcycle > 3 && (!sample_ready || sample_resp)) begin
        fail($sformatf("during AHB reset hreadyout %b hresp %b, expected 1 and 0", sample_ready, sample_resp));
      end
      if (address_valid) begin
        abandon_transfer(address_index);
      end
      if (data_valid) begin
        abandon_transfer(data_index);
      end
      address_valid = 1'b0;
      data_valid    = 1'b0;
      error_first   = 1'b0;
      ahb_hsel    <= 1'b0;
      ahb_htrans  <= 2'b00;
      ahb_hwrite  <= 1'b0;
      hready_hold <= 1'b0;

      // Writes from a master that ignores the reset must have no effect
      if (ahb_reset_writes) begin
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        ahb_hsize  <= 3'b010;
        ahb_haddr  <= ADDR_TARGET_DELAY;
        ahb_hwdata <= ahb_reset_value;
      end
      if (ahb_release_request) begin
        hresetn <= 1'b1;
        ahb_release_request = 1'b0;
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;

        // Address phase in the first cycle after the release edge
        if (ahb_release_access && ahb_queue.size() > 0 && xfer_kind[ahb_queue[0]] == 0) begin
          next              = ahb_queue.pop_front();
          address_valid     = 1'b1;
          address_index     = next;
          ahb_release_index = next;
          ahb_haddr  <= xfer_address[next];
          ahb_hwrite <= xfer_write[next];
          ahb_hsize  <= xfer_size[next];
          ahb_hsel   <= 1'b1;
          ahb_htrans <= 2'b10;
        end
      end
    end else begin
      // Response sequence
      if (error_first && !(sample_resp && sample_ready)) begin
        fail($sformatf("ERROR response broken off: second cycle hresp %b hreadyout %b", sample_resp, sample_ready));
      end
      if (sample_resp && sample_ready && !error_first) begin
        fail("ERROR response without its first cycle");
      end
      error_first = sample_resp && !sample_ready;

      // Data phase
      if (data_valid) begin
        data_edges++;
        if (data_edges == 1 && sample_ready) begin
          fail($sformatf("no wait state in the first data-phase cycle of the access to %h", xfer_address[data_index]));
        end
        if (sample_ready) begin
          complete_transfer(data_index, sample_resp, sample_rdata);
          data_valid = 1'b0;
        end else if (data_edges > 300) begin
          fail($sformatf("AHB access to %h hangs", xfer_address[data_index]));
          abandon_transfer(data_index);
          data_valid = 1'b0;
        end
      end else if (!sample_ready || sample_resp) begin
        fail($sformatf("hreadyout %b hresp %b with no access in its data phase", sample_ready, sample_resp));
      end

      // Address phase
      if (address_valid) begin
        if (xfer_kind[address_index] == 0) begin
          if (sample_hready) begin
            data_valid = 1'b1;
            data_index = address_index;
            data_edges = 0;
            xfer_start_cycle[address_index] = cycle;
            xfer_start_time[address_index]  = $realtime;
            address_valid = 1'b0;
            ahb_hwdata <= xfer_wdata[address_index];
          end
        end else begin
          xfer_done[address_index]      = 1'b1;
          xfer_start_time[address_index] = $realtime;
          address_valid = 1'b0;
          ahb_hwdata <= xfer_wdata[address_index];
        end
      end

      // Next address phase
      hready_hold <= 1'b0;
      if (!address_valid) begin
        if (ahb_queue.size() > 0 && (xfer_kind[ahb_queue[0]] == 0 || !data_valid)) begin
          next          = ahb_queue.pop_front();
          address_valid = 1'b1;
          address_index = next;
          ahb_haddr  <= xfer_address[next];
          ahb_hwrite <= xfer_write[next];
          ahb_hsize  <= xfer_size[next];
          case (xfer_kind[next])
            1: begin
              ahb_hsel   <= 1'b1;
              ahb_htrans <= 2'b00;
            end
            2: begin
              ahb_hsel   <= 1'b1;
              ahb_htrans <= 2'b01;
            end
            3: begin
              ahb_hsel   <= 1'b0;
              ahb_htrans <= 2'b10;
            end
            4: begin
              ahb_hsel    <= 1'b1;
              ahb_htrans  <= 2'b10;
              hready_hold <= 1'b1;
            end
            default: begin
              ahb_hsel   <= 1'b1;
              ahb_htrans <= 2'b10;
            end
          endcase
        end else begin
          ahb_hsel   <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end
    end
  end

  // ====================================================================
  // AHB tasks
  // ====================================================================
  function automatic int ahb_post(int kind, logic write, logic [13:0] address, logic [31:0] data,
                                  logic [2:0] size, int expect_response);
    int index;
    index = xfer_serial % XFERS;
    xfer_serial++;
    xfer_kind[index]        = kind;
    xfer_write[index]       = write;
    xfer_address[index]     = address;
    xfer_wdata[index]       = data;
    xfer_size[index]        = size;
    xfer_expect[index]      = expect_response;
    xfer_check[index]       = 1'b0;
    xfer_rdata_check[index] = '0;
    xfer_done[index]        = 1'b0;
    xfer_abandoned[index]   = 1'b0;
    xfer_resp[index]        = 1'b0;
    xfer_rdata[index]       = '0;
    xfer_start_cycle[index] = -1;
    weight_posted(index);
    ahb_queue.push_back(index);
    return index;
  endfunction

  task automatic ahb_wait(input int index);
    while (!xfer_done[index]) begin
      @(posedge hclk);
    end
  endtask

  function automatic logic [31:0] model_register(logic [13:0] address);
    if (address >= ADDR_DELAY_BASE && address < ADDR_DELAY_BASE + 14'h1000) begin
      return {filter_average[10'((address - ADDR_DELAY_BASE) >> 2)], filter_base[10'((address - ADDR_DELAY_BASE) >> 2)]};
    end
    if (address >= ADDR_WEIGHT_BASE && address < ADDR_DELAY_BASE) begin
      return {16'd0, model_weight[10'((address - ADDR_WEIGHT_BASE) >> 2)]};
    end
    if (address >= ADDR_REQ_ACCEPTED && address <= ADDR_RATE_CUT) begin
      return expect_counter[4'((address - ADDR_REQ_ACCEPTED) >> 2)];
    end
    case (address)
      ADDR_ID:            return ID_VALUE;
      ADDR_STATUS:        return 32'd1;
      ADDR_TARGET_DELAY:  return {16'd0, model_target};
      ADDR_INCREASE_STEP: return {16'd0, model_step};
      ADDR_CUT_GAIN:      return {24'd0, model_cut_gain};
      ADDR_EWMA_GAIN:     return {24'd0, model_ewma_gain};
      ADDR_RATE_MIN:      return {16'd0, model_rate_min};
      ADDR_RATE_MAX:      return {16'd0, model_rate_max};
      ADDR_BUCKET_DEPTH:  return {16'd0, model_bucket};
      ADDR_MAX_PULL:      return {25'd0, model_max_pull};
      ADDR_TIMEOUT:       return {16'd0, model_timeout};
      ADDR_RATE:          return {16'd0, model_rate};
      default:            return 32'd0;
    endcase
  endfunction

  function automatic string register_name(logic [13:0] address);
    if (address >= ADDR_DELAY_BASE) begin
      return $sformatf("DELAY[%0d]", (address - ADDR_DELAY_BASE) >> 2);
    end
    if (address >= ADDR_WEIGHT_BASE) begin
      return $sformatf("WEIGHT[%0d]", (address - ADDR_WEIGHT_BASE) >> 2);
    end
    case (address)
      ADDR_ID:            return "ID";
      ADDR_STATUS:        return "STATUS";
      ADDR_TARGET_DELAY:  return "TARGET_DELAY";
      ADDR_INCREASE_STEP: return "INCREASE_STEP";
      ADDR_CUT_GAIN:      return "CUT_GAIN";
      ADDR_EWMA_GAIN:     return "EWMA_GAIN";
      ADDR_RATE_MIN:      return "RATE_MIN";
      ADDR_RATE_MAX:      return "RATE_MAX";
      ADDR_BUCKET_DEPTH:  return "BUCKET_DEPTH";
      ADDR_MAX_PULL:      return "MAX_PULL";
      ADDR_TIMEOUT:       return "TIMEOUT";
      ADDR_RATE:          return "RATE";
      ADDR_REQ_ACCEPTED:  return "REQ_ACCEPTED";
      ADDR_REQ_ZERO:      return "REQ_ZERO";
      ADDR_CPL_ACCEPTED:  return "CPL_ACCEPTED";
      ADDR_CPL_STALE:     return "CPL_STALE";
      ADDR_CPL_LATE:      return "CPL_LATE";
      ADDR_TIMEOUT_FREED: return "TIMEOUT_FREED";
      ADDR_GRANTS:        return "GRANTS";
      ADDR_RATE_INCREASE: return "RATE_INCREASE";
      ADDR_RATE_CUT:      return "RATE_CUT";
      default:            return $sformatf("register %h", address);
    endcase
  endfunction

  // ====================================================================
  // Register operations
  // ====================================================================
  // One process serves every register operation, so that the simulator
  // holds its code once instead of at every call
  localparam int OP_READ        = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_CHECK       = 2;
  localparam int OP_CHECK_MODEL = 3;
  localparam int OP_CHECK_ALL   = 4;
  localparam int OPS            = 256;

  int          op_serial = 0;
  int          op_kind    [OPS];
  logic [13:0] op_address [OPS];
  logic [31:0] op_data    [OPS];
  string       op_name    [OPS];
  logic        op_done    [OPS];
  int          op_queue   [$];

  function automatic int register_request(int kind, logic [13:0] address, logic [31:0] data, string name);
    int index;
    index = op_serial % OPS;
    op_serial++;
    op_kind[index]    = kind;
    op_address[index] = address;
    op_data[index]    = data;
    op_name[index]    = name;
    op_done[index]    = 1'b0;
    op_queue.push_back(index);
    return index;
  endfunction

  task automatic register_wait(input int index);
    while (!op_done[index]) begin
      @(posedge hclk);
    end
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    int index;
    index = register_request(OP_READ, address, '0, "");
    register_wait(index);
    data = op_data[index];
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    register_wait(register_request(OP_WRITE, address, data, ""));
  endtask

  task automatic check_register(input logic [13:0] address, input logic [31:0] expected, input string name);
    register_wait(register_request(OP_CHECK, address, expected, name));
  endtask

  task automatic check_model(input logic [13:0] address);
    register_wait(register_request(OP_CHECK_MODEL, address, '0, ""));
  endtask

  // Configuration, counters and, with_rate, the rate, at a quiet moment
  task automatic check_all_registers(input logic with_rate);
    register_wait(register_request(OP_CHECK_ALL, '0, 32'(with_rate), ""));
  endtask

  task automatic serve_read(input logic [13:0] address, output logic [31:0] data);
    int index;
    index = ahb_post(0, 1'b0, address, '0, 3'b010, EXPECT_OKAY);
    ahb_wait(index);
    data = xfer_rdata[index];
  endtask

  task automatic serve_check(input logic [13:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    serve_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  initial begin
    int          index;
    int          transfer;
    logic [13:0] address;
    forever begin
      while (op_queue.size() == 0) begin
        @(posedge hclk);
      end
      index = op_queue.pop_front();
      case (op_kind[index])
        OP_READ: begin
          serve_read(op_address[index], op_data[index]);
        end
        OP_WRITE: begin
          transfer = ahb_post(0, 1'b1, op_address[index], op_data[index], 3'b010, EXPECT_OKAY);
          ahb_wait(transfer);
          if (!xfer_resp[transfer] && !xfer_abandoned[transfer]) begin
            model_write(op_address[index], op_data[index]);
          end
        end
        OP_CHECK: begin
          serve_check(op_address[index], op_data[index], op_name[index]);
        end
        OP_CHECK_MODEL: begin
          serve_check(op_address[index], model_register(op_address[index]), register_name(op_address[index]));
        end
        default: begin
          for (address = ADDR_TARGET_DELAY; address <= ADDR_RATE_CUT; address += 14'd4) begin
            if ((address < ADDR_RATE || address >= ADDR_REQ_ACCEPTED) &&
                (address != ADDR_RATE_CUT || rate_exact)) begin
              serve_check(address, model_register(address), register_name(address));
            end
            if (address == ADDR_RATE && op_data[index][0] && rate_exact) begin
              serve_check(address, model_register(address), register_name(address));
            end
          end
        end
      endcase
      op_done[index] = 1'b1;
    end
  end

  // ====================================================================
  // Reset and wait tasks
  // ====================================================================
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #0.05;
    if (req_ready || cpl_ready || gnt_valid || ft_out_valid) begin
      fail($sformatf("rst_n low but req_ready %b cpl_ready %b gnt_valid %b ft_out_valid %b at once",
                     req_ready, cpl_ready, gnt_valid, ft_out_valid));
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
  endtask

  // The master itself leaves reset at the next edge, as a fabric master would
  task automatic release_ahb_reset();
    ahb_release_request = 1'b1;
    while (!hresetn) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_core_up(input int limit);
    int start;
    start = cycle;
    while (!core_up && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!core_up) begin
      fail("the core did not finish its initialization pass");
    end
  endtask

  // A test that follows another in the same run starts with a core reset
  task automatic start_up();
    if (core_up) begin
      core_reset_pulse();
    end else begin
      wait_cycles(16);
      release_ahb_reset();
      release_core_reset();
      wait_core_up(800);
      wait_cycles(4);
    end
    check_register(ADDR_STATUS, 32'd1, "STATUS");
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    wait_core_up(800);
    wait_cycles(4);
  endtask

  function automatic logic block_idle();
    return request_queue.size() == 0 && !request_busy && queued_messages == 0 &&
           completion_queue.size() == 0 && !completion_busy && !gnt_valid;
  endfunction

  task automatic wait_idle(input int limit, input string where);
    int start;
    start = cycle;
    while (!block_idle() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!block_idle()) begin
      fail($sformatf("%s: not idle after %0d cycles (%0d requests waiting, %0d messages queued, %0d completions waiting, gnt_valid %b)",
                     where, limit, request_queue.size(), queued_messages, completion_queue.size(), gnt_valid));
    end
    wait_cycles(80);
  endtask

  task automatic set_phase();
    for (int s = 0; s < SENDERS; s++) begin
      window_count[s] = 0;
    end
    phase_grants  = 0;
    share_done    = window_size == 0;
    interval_done = 1'b0;
    window_done   = 1'b0;
  endtask

  // ====================================================================
  // Case files
  // ====================================================================
  logic [63:0]  shares_line [0:1100];
  logic [15:0]  rate_config [0:7];
  logic [127:0] rate_line   [0:4095];
  logic         shares_loaded;

  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_shares(input string phase);
    string path;
    path = {cases_dir, "/shares_", phase, ".hex"};
    shares_loaded = 1'b0;
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i <= 1100; i++) begin
      shares_line[i] = '1;
    end
    $readmemh(path, shares_line);
    window_size = int'(shares_line[0][31:0]);
    phase_size  = 0;
    for (int i = 1; i <= 1024; i++) begin
      if (shares_line[i] != '1) begin
        phase_sender[phase_size] = int'(shares_line[i][41:32]);
        phase_weight[phase_size] = int'(shares_line[i][31:16]);
        phase_expect[phase_size] = int'(shares_line[i][15:0]);
        phase_size++;
      end
    end
    if (phase_size == 0 || window_size <= 0) begin
      fail($sformatf("%s holds no senders or no window", path));
      return;
    end
    shares_loaded = 1'b1;
    $display("shares %s: %0d senders, window of %0d grants", phase, phase_size, window_size);
  endtask

  // A count passes within max(2, expected/20)
  task automatic check_shares(input string phase);
    int measured;
    int expected;
    int tolerance;
    int worst;
    int misses;
    worst  = 0;
    misses = 0;
    for (int i = 0; i < phase_size; i++) begin
      measured  = window_count[phase_sender[i]];
      expected  = phase_expect[i];
      tolerance = expected / 20 > 2 ? expected / 20 : 2;
      if (measured - expected > worst || expected - measured > worst) begin
        worst = measured > expected ? measured - expected : expected - measured;
      end
      if (measured > expected + tolerance || measured < expected - tolerance) begin
        misses++;
        fail($sformatf("%s: sender %0d (weight %0d) got %0d grants in the window, expected %0d +- %0d",
                       phase, phase_sender[i], phase_weight[i], measured, expected, tolerance));
      end
    end
    $display("shares %s: %0d senders checked, %0d outside tolerance, largest difference %0d",
             phase, phase_size, misses, worst);
  endtask

  // ====================================================================
  // Phase runner for sustained traffic
  // ====================================================================
  logic register_traffic_on   = 1'b0;
  logic register_traffic_idle = 1'b1;
  int   register_accesses     = 0;

  // Rewrites a phase sender's weight with its own value, so shares hold.
  // Every WEIGHT or DELAY access takes a two-cycle slot from the traffic of
  // the unit that owns the macro, so the measuring window gets one group
  // of accesses in its middle and the fill and drain get them back to back.
  task automatic register_traffic();
    int          sender;
    int          write_index;
    int          read_index;
    int          weight_index;
    int          posted;
    logic [31:0] expected;
    logic middle_done;
    register_traffic_idle = 1'b0;
    middle_done           = 1'b0;
    while (register_traffic_on) begin
      while (register_traffic_on && phase_on && phase_grants >= interval_skip - 8 && !interval_done &&
             (middle_done || phase_grants < interval_skip + interval_size / 2)) begin
        @(posedge hclk);
      end
      if (!register_traffic_on) begin
        break;
      end
      if (phase_on && phase_grants >= interval_skip - 8 && !interval_done) begin
        middle_done = 1'b1;
      end
      sender = phase_sender[random_range(0, phase_size - 1)];
      posted = cycle;
      write_index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(sender * 4), 32'(model_weight[sender]), 3'b010, EXPECT_OKAY);
      read_index = ahb_post(0, 1'b0, ADDR_DELAY_BASE + 14'(sender * 4), '0, 3'b010, EXPECT_OKAY);
      weight_index = ahb_post(0, 1'b0, ADDR_WEIGHT_BASE + 14'(sender * 4), '0, 3'b010, EXPECT_OKAY);
      xfer_check[weight_index]       = 1'b1;
      xfer_rdata_check[weight_index] = {16'd0, model_weight[sender]};
      ahb_wait(write_index);
      ahb_wait(read_index);
      ahb_wait(weight_index);
      expected = {filter_average[sender], filter_base[sender]};
      if (filter_change[sender] + 40 <= posted && xfer_rdata[read_index] != expected) begin
        fail($sformatf("DELAY[%0d] reads %h during traffic, expected %h", sender, xfer_rdata[read_index], expected));
      end
      register_accesses += 3;
      wait_hclk(random_range(0, 12));
    end
    register_traffic_idle = 1'b1;
  endtask

  // Held phase start. A stream of the prime sender, reciprocal weight 1,
  // fills the grant path while the grants stall, so the scheduler stops
  // with V still and every phase sender is stamped from that one V. The
  // prime pulls go first once the grants resume, because their finish
  // times stay far below any phase sender's.
  task automatic hold_phase_start();
    int start;
    int target;
    int messages;
    prime_sender = 0;
    while (phase_member(prime_sender)) begin
      prime_sender++;
    end
    grant_ready_percent = 0;
    write_register(ADDR_WEIGHT_BASE + 14'(prime_sender * 4), 32'd1);
    target = requests_accepted + 1;
    void'(new_message(prime_sender, 32 * 64 * int'(model_max_pull)));
    start = cycle;
    while (requests_accepted < target && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Every message the feeder keeps, one round of senders at a time,
    // as far as the descriptors allow
    messages = feeder_depth;
    if (phase_size * messages > 1023) begin
      messages = 1023 / phase_size;
    end
    target = requests_accepted + phase_size * messages;
    for (int m = 0; m < messages; m++) begin
      for (int i = 0; i < phase_size; i++) begin
        void'(new_message(phase_sender[i], feeder_length));
      end
    end
    start = cycle;
    while (requests_accepted < target && cycle - start < 4 * phase_size * messages + 400) begin
      @(posedge clk);
    end
    if (requests_accepted < target) begin
      fail($sformatf("%s: %0d of %0d requests accepted with the grants held", phase_name,
                     requests_accepted + phase_size * messages - target, phase_size * messages));
    end
    wait_cycles(100);
    order_rebase();
    grant_ready_percent = 100;
  endtask

  // A phase starts with the weights written and two messages of every
  // sender in file order, or with a held start when its order is checked. The share window holds the window_size grants
  // after the first share_skip ones, and the intervals are measured over
  // interval_size grants after the first interval_skip ones.
  task automatic run_phase(input string phase, input logic with_shares, input logic with_registers, input logic with_drain,
                           input int limit, output real grant_interval, output real completion_interval);
    int start;
    int index;
    int stalled;
    int last_seen;
    index = -1;
    for (int i = 0; i < phase_size; i++) begin
      if (model_weight[phase_sender[i]] != 16'(phase_weight[i])) begin
        index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(phase_sender[i] * 4), 32'(phase_weight[i]), 3'b010, EXPECT_OKAY);
        model_write(ADDR_WEIGHT_BASE + 14'(phase_sender[i] * 4), 32'(phase_weight[i]));
      end
    end
    if (index >= 0) begin
      ahb_wait(index);
    end
    if (!with_shares) begin
      window_size = 0;
    end
    phase_name = phase;
    set_phase();
    order_mark();
    phase_on = 1'b1;
    if (phase_held) begin
      hold_phase_start();
    end else begin
      for (int i = 0; i < phase_size; i++) begin
        void'(new_message(phase_sender[i], feeder_length));
        void'(new_message(phase_sender[i], feeder_length));
      end
    end
    feeder_on = 1'b1;
    if (with_registers) begin
      register_traffic_on = 1'b1;
      fork
        register_traffic();
      join_none
    end
    start     = cycle;
    stalled   = 0;
    last_seen = grants_total;
    while (!window_done && cycle - start < limit && stalled < 4000) begin
      @(posedge clk);
      stalled   = grants_total == last_seen ? stalled + 1 : 0;
      last_seen = grants_total;
    end
    if (stalled >= 4000) begin
      fail($sformatf("%s: no grant for 4000 cycles with %0d messages queued", phase, queued_messages));
    end
    feeder_on = 1'b0;
    phase_on  = 1'b0;
    order_report(phase);
    phase_held   = 1'b0;
    prime_sender = -1;
    if (!window_done) begin
      fail($sformatf("%s: the windows did not close within %0d cycles (%0d grants, %0d messages queued)", phase, limit,
                     phase_grants, queued_messages));
      grant_interval      = 999.0;
      completion_interval = 999.0;
    end else begin
      grant_interval = real'(window_end_cycle - window_start_cycle) / real'(interval_size);
      if (window_cpl_end > window_cpl_start) begin
        completion_interval = real'(window_end_cycle - window_start_cycle) / real'(window_cpl_end - window_cpl_start);
      end else begin
        completion_interval = 999.0;
      end
      $display("phase %s: %0d grants over %0d cycles, %0.3f cycles a grant, %0.3f cycles a completion",
               phase, interval_size, window_end_cycle - window_start_cycle, grant_interval, completion_interval);
    end

    // Drain with the register traffic still on
    if (with_drain && stalled < 4000) begin
      wait_idle(4 * window_size + 4000, phase);
    end
    register_traffic_on = 1'b0;
    while (!register_traffic_idle) begin
      @(posedge hclk);
    end
    if (!window_done) begin
      return;
    end
    if (with_shares) begin
      check_shares(phase);
    end
  endtask

  // ====================================================================
  // Test: workload
  // ====================================================================
  // Shares and intervals of one phase that starts after a core reset
  task automatic workload_phase(input string phase);
    real grant_interval;
    real completion_interval;
    load_shares(phase);
    if (!shares_loaded) begin
      grant_interval_worst = 999.0;
      return;
    end
    core_reset_pulse();
    share_skip    = 2 * phase_size;
    interval_skip = 256;
    interval_size = 1536;
    run_phase(phase, 1'b1, 1'b1, 1'b1, 4 * window_size + 4000, grant_interval, completion_interval);
    if (grant_interval > grant_interval_worst) begin
      grant_interval_worst = grant_interval;
    end
    if (completion_interval > completion_interval_worst) begin
      completion_interval_worst = completion_interval;
    end
  endtask

  task automatic test_workload();
    real grant_interval;
    real completion_interval;
    watchdog_cycles = 60000;
    feedthrough_mode = 3;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    feeder_depth         = 5;
    feeder_length        = 4096;

    // One sender alone, with the reset configuration
    check_model(ADDR_MAX_PULL);
    check_model(ADDR_RATE_MAX);
    check_model(ADDR_BUCKET_DEPTH);
    phase_size      = 1;
    phase_sender[0] = 37;
    phase_weight[0] = 256;
    interval_skip   = 256;
    interval_size   = 1024;
    run_phase("workload1", 1'b0, 1'b1, 1'b1, 8000, grant_interval, completion_interval);
    grant_interval_worst      = grant_interval;
    completion_interval_worst = completion_interval;

    // Two senders with reciprocal weights 1:3, then 64 senders with even ids
    workload_phase("workload2");
    workload_phase("workload3");

    check_all_registers(1'b1);
    $display("workload: %0d register accesses during the windows", register_accesses);
    if (round2(grant_interval_worst) > INTERVAL_LIMIT) begin
      fail($sformatf("grant interval %0.2f cycles, limit %0.2f", round2(grant_interval_worst), INTERVAL_LIMIT));
    end
    if (round2(completion_interval_worst) > INTERVAL_LIMIT) begin
      fail($sformatf("completion interval %0.2f cycles, limit %0.2f", round2(completion_interval_worst), INTERVAL_LIMIT));
    end
    if (feedthrough_beats == 0 || feedthrough_min != FEEDTHROUGH_CYCLES) begin
      fail($sformatf("smallest feedthrough latency %0d over %0d beats", feedthrough_min, feedthrough_beats));
    end
  endtask

  // ====================================================================
  // Test: loop
  // ====================================================================
  // One measurement: pull first_sender goes out on the full bucket, pull
  // second_sender waits for tokens at R = 1, and the completion of the
  // first one raises R to RATE_MAX.
  task automatic loop_once(input int first_sender, input int second_sender, input int delay);
    int start;
    int first_grants;
    int second_grants;
    write_register(ADDR_RATE_MAX, 32'd1);
    wait_cycles(40);
    check_register(ADDR_RATE, 32'd1, "RATE at the clamp");
    first_grants = sender_grants[first_sender];
    void'(new_message(first_sender, 64));
    start = cycle;
    while (sender_grants[first_sender] == first_grants && cycle - start < 400) begin
      @(posedge clk);
    end
    if (sender_grants[first_sender] == first_grants) begin
      fail($sformatf("loop: pull of sender %0d not granted on a full bucket", first_sender));
      return;
    end
    second_grants = sender_grants[second_sender];
    void'(new_message(second_sender, 64));
    wait_cycles(60);
    write_register(ADDR_RATE_MAX, 32'hFFFF);
    check_register(ADDR_RATE, 32'd1, "RATE before the completion");
    wait_cycles(8);
    if (sender_grants[second_sender] != second_grants) begin
      fail("loop: the waiting pull was granted before the completion");
    end
    loop_result = -1;
    loop_start  = -1;
    loop_armed  = 1'b1;
    schedule_completion(cycle + 1, {sender_last_issue[first_sender] + 32'(delay), sender_last_id[first_sender]}, KIND_AUTO);
    start = cycle;
    while (loop_result < 0 && cycle - start < 300) begin
      @(posedge clk);
    end
    loop_armed = 1'b0;
    if (loop_result < 0) begin
      fail("loop: no grant within 300 cycles of the completion");
      loop_worst = 999;
    end else begin
      $display("loop: completion of sender %0d to grant of sender %0d in %0d cycles", first_sender, second_sender, loop_result);
      if (loop_result > loop_worst) begin
        loop_worst = loop_result;
      end
    end
    wait_cycles(20);
    if (sender_grants[second_sender] == second_grants) begin
      fail($sformatf("loop: waiting pull of sender %0d not granted", second_sender));
    end
    schedule_completion(cycle + 40, {sender_last_issue[second_sender] + 32'(delay), sender_last_id[second_sender]}, KIND_AUTO);
    wait_cycles(100);
  endtask

  // ====================================================================
  // Token pace
  // ====================================================================
  // With R fixed and a pull always waiting, a one-unit pull is released
  // every 16,384 / R cycles exactly. R = 128 leaves the low bits of T at
  // zero, so a token sum that is off by a fraction of a byte moves a
  // release by one cycle within eight pulls. The bucket is raised after
  // the rate is set, so that T starts below one pull and no burst hides
  // the pace.
  localparam int PACE_RATE      = 128;
  localparam int PACE_SKIP      = 2;
  localparam int PACE_INTERVALS = 16;

  task automatic token_pace();
    int          sender;
    int          expected;
    int          seen;
    int          start;
    int          interval;
    int          misses;
    logic [31:0] last_issue;
    sender   = 300;
    expected = 64 * 256 / PACE_RATE;
    write_register(ADDR_RATE_MAX, 32'(PACE_RATE));
    write_register(ADDR_RATE_MIN, 32'(PACE_RATE));
    wait_cycles(8);
    check_model(ADDR_RATE);
    write_register(ADDR_BUCKET_DEPTH, 32'd1024);
    completion_mode      = 1;
    completion_delay_min = 64;
    seen   = sender_grants[sender];
    misses = 0;
    void'(new_message(sender, 64 * (PACE_SKIP + PACE_INTERVALS + 1)));

    for (int k = 0; k <= PACE_SKIP + PACE_INTERVALS; k++) begin
      start = cycle;
      while (sender_grants[sender] == seen && cycle - start < 2 * expected + 200) begin
        @(negedge clk);
      end
      if (sender_grants[sender] == seen) begin
        fail($sformatf("token pace: pull %0d of sender %0d not granted", k, sender));
        break;
      end
      seen = sender_grants[sender];
      if (k > PACE_SKIP) begin
        interval = int'(sender_last_issue[sender] - last_issue);
        if (interval != expected) begin
          misses++;
          fail($sformatf("token pace: pull %0d granted %0d cycles after the one before, %0d expected at R = %0d",
                         k, interval, expected, PACE_RATE));
        end
      end
      last_issue = sender_last_issue[sender];
    end
    $display("token pace: %0d intervals at R = %0d, %0d not %0d cycles", PACE_INTERVALS, PACE_RATE, misses, expected);

    completion_mode = 0;
    wait_idle(2000, "token pace");
    write_register(ADDR_BUCKET_DEPTH, 32'd64);
    write_register(ADDR_RATE_MIN, 32'd1);
    write_register(ADDR_RATE_MAX, 32'hFFFF);
  endtask

  task automatic test_loop();
    watchdog_cycles = 30000;
    start_up();
    completion_mode     = 0;
    grant_ready_percent = 100;
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_BUCKET_DEPTH, 32'd64);
    write_register(ADDR_RATE_MIN, 32'd1);
    write_register(ADDR_INCREASE_STEP, 32'hFFFF);
    write_register(ADDR_TARGET_DELAY, 32'h4000);
    write_register(ADDR_EWMA_GAIN, 32'hFF);
    check_model(ADDR_BUCKET_DEPTH);

    // First samples of their senders
    loop_once(16, 17, 100);
    loop_once(42, 43, 300);
    loop_once(1023, 512, 64);

    // An average above the target, lowered below it by the next sample
    void'(new_message(200, 64));
    wait_cycles(60);
    schedule_completion(cycle + 1, {sender_last_issue[200] + 32'h6000, sender_last_id[200]}, KIND_AUTO);
    wait_cycles(200);
    loop_once(200, 201, 100);

    token_pace();

    wait_idle(2000, "loop");
    check_all_registers(1'b1);
    if (loop_worst > LOOP_LIMIT) begin
      fail($sformatf("completion-to-grant loop took %0d cycles, limit %0d", loop_worst, LOOP_LIMIT));
    end
  endtask

  // ====================================================================
  // Test: feedthrough
  // ====================================================================
  task automatic test_feedthrough();
    watchdog_cycles = 8000;
    feedthrough_mode = 3;
    start_up();
    feedthrough_mode = 1;
    wait_cycles(300);
    feedthrough_mode = 2;
    wait_cycles(400);
    feedthrough_mode = 4;
    wait_cycles(200);
    feedthrough_mode = 3;
    wait_cycles(300);

    // Core reset with beats on the input
    assert_core_reset();
    wait_cycles(40);
    release_core_reset();
    wait_cycles(300);
    feedthrough_mode = 1;
    wait_cycles(100);

    // AHB reset leaves the feedthrough alone
    assert_ahb_reset();
    wait_cycles(20);
    release_ahb_reset();
    feedthrough_mode = 3;
    wait_core_up(800);
    wait_cycles(200);
    feedthrough_mode = 0;
    wait_cycles(20);
    if (feedthrough_beats == 0 || feedthrough_max != FEEDTHROUGH_CYCLES) begin
      fail($sformatf("largest feedthrough latency %0d over %0d beats", feedthrough_max, feedthrough_beats));
    end
    $display("feedthrough: %0d beats", feedthrough_beats);
  endtask

  // ====================================================================
  // Test: core_reset
  // ====================================================================
  logic    probe_on = 1'b0;
  int      probe_count = 0;
  realtime probe_time     [256];
  logic    probe_response [256];
  logic    probe_done     [256];
  logic [31:0] probe_data [256];

  task automatic probe_loop();
    int index;
    probe_count = 0;
    while (probe_on && probe_count < 256) begin
      index = ahb_post(0, 1'b0, ADDR_ID, '0, 3'b010, EXPECT_ANY);
      ahb_wait(index);
      probe_time[probe_count]     = xfer_start_time[index];
      probe_response[probe_count] = xfer_resp[index];
      probe_done[probe_count]     = !xfer_abandoned[index];
      probe_data[probe_count]     = xfer_rdata[index];
      probe_count++;
      wait_hclk(random_range(0, 3));
    end
  endtask

  logic background_on   = 1'b0;
  logic background_idle = 1'b1;

  task automatic background_reads();
    int index;
    background_idle = 1'b0;
    while (background_on) begin
      index = ahb_post(0, 1'b0, ADDR_GRANTS, '0, 3'b010, EXPECT_ANY);
      ahb_wait(index);
      index = ahb_post(0, 1'b0, ADDR_DELAY_BASE + 14'd40, '0, 3'b010, EXPECT_ANY);
      ahb_wait(index);
    end
    background_idle = 1'b1;
  endtask

  task automatic random_requests(input int count, input int senders[$], input int longest);
    int length;
    for (int i = 0; i < count; i++) begin
      length = random_range(1, longest);
      void'(new_message(senders[random_range(0, senders.size() - 1)], length));
    end
  endtask

  task automatic test_core_reset();
    int          senders[$];
    logic [15:0] stale_ids[$];
    int          start;
    int          stale_total;
    watchdog_cycles = 20000;
    start_up();

    // Non-reset configuration
    write_register(ADDR_TARGET_DELAY, 32'h0700);
    write_register(ADDR_INCREASE_STEP, 32'h0080);
    write_register(ADDR_CUT_GAIN, 32'h22);
    write_register(ADDR_EWMA_GAIN, 32'h40);
    write_register(ADDR_RATE_MIN, 32'h0200);
    write_register(ADDR_RATE_MAX, 32'hF000);
    write_register(ADDR_BUCKET_DEPTH, 32'd8192);
    write_register(ADDR_MAX_PULL, 32'd8);
    write_register(ADDR_TIMEOUT, 32'h6000);
    write_register(ADDR_WEIGHT_BASE + 14'd12, 32'd77);
    write_register(ADDR_WEIGHT_BASE + 14'(700 * 4), 32'd5);

    // Traffic
    senders = '{3, 10, 11, 700, 701, 64, 65, 66, 67};
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 150;
    grant_ready_percent  = 50;
    random_requests(300, senders, 3000);
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    wait_cycles(1200);

    // Reset with a stalled grant and an AHB access in flight
    start = cycle;
    while (!(gnt_valid && !gnt_ready && req_ready && cpl_ready && data_valid) && cycle - start < 400) begin
      @(negedge clk);
    end
    if (!(gnt_valid && !gnt_ready)) begin
      note("core_reset: no stalled grant found at the reset");
    end
    for (int i = 0; i < 1024; i++) begin
      if (slot_busy[i] && stale_ids.size() < 8) begin
        stale_ids.push_back({slot_tag[i], 10'(i)});
      end
    end
    rst_n = 1'b0;
    #0.05;
    if (req_ready || cpl_ready || gnt_valid || ft_out_valid) begin
      fail($sformatf("rst_n low but req_ready %b cpl_ready %b gnt_valid %b ft_out_valid %b at once",
                     req_ready, cpl_ready, gnt_valid, ft_out_valid));
    end

    // A request of sender 902 and a completion offered during the reset
    reset_offer_id = stale_ids.size() > 0 ? stale_ids[0] : 16'd0;
    reset_offers   = 1'b1;
    background_on = 1'b0;
    while (!background_idle) begin
      @(posedge hclk);
    end
    completion_mode     = 1;
    completion_delay_min = 64;
    grant_ready_percent = 100;
    if (stale_ids.size() == 0) begin
      fail("core_reset: no outstanding pull at the reset");
    end

    // ERROR during reset and the initialization pass
    probe_on = 1'b1;
    fork
      probe_loop();
    join_none
    wait_cycles(60);
    reset_offers = 1'b0;
    release_core_reset();
    wait_cycles(450);

    // A request and a completion waiting for the readies
    void'(new_message(900, 700));
    schedule_completion(0, {32'd0, stale_ids[0]}, KIND_AUTO);
    wait_core_up(300);
    wait_cycles(2);
    if (last_request_cycle != req_rise_cycle) begin
      fail($sformatf("request waiting at the end of the initialization pass accepted at cycle %0d, readies rose at %0d",
                     last_request_cycle, req_rise_cycle));
    end
    if (last_completion_cycle != cpl_rise_cycle) begin
      fail($sformatf("completion waiting at the end of the initialization pass accepted at cycle %0d, readies rose at %0d",
                     last_completion_cycle, cpl_rise_cycle));
    end
    wait_hclk(40);
    probe_on = 1'b0;
    wait_hclk(30);
    for (int i = 0; i < probe_count; i++) begin
      if (probe_done[i] && probe_time[i] < rise_time - 12.0 && !probe_response[i]) begin
        fail($sformatf("AHB access at %0t answered OKAY during reset or initialization (readies rose at %0t)",
                       probe_time[i], rise_time));
      end
      if (probe_done[i] && probe_time[i] > rise_time + 25.0 && (probe_response[i] || probe_data[i] != ID_VALUE)) begin
        fail($sformatf("AHB access at %0t after initialization answered %s with %h", probe_time[i],
                       probe_response[i] ? "ERROR" : "OKAY", probe_data[i]));
      end
    end
    $display("core_reset: %0d probe accesses around the reset", probe_count);

    // Completions from before the reset are stale
    stale_total = stale_ids.size();
    for (int i = 1; i < stale_total; i++) begin
      schedule_completion(cycle + 2 * i, {32'd0, stale_ids[i]}, KIND_AUTO);
    end
    wait_idle(4000, "core_reset");
    if (expect_counter[C_CPL_STALE] != 32'(stale_total)) begin
      fail($sformatf("bench: %0d stale completions expected, model counted %0d", stale_total, expect_counter[C_CPL_STALE]));
    end

    // Registers and counters back at reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_all_registers(1'b1);
    check_model(ADDR_WEIGHT_BASE + 14'd12);
    check_model(ADDR_WEIGHT_BASE + 14'(700 * 4));
    check_model(ADDR_DELAY_BASE + 14'd40);
    check_model(ADDR_DELAY_BASE + 14'(700 * 4));
    check_model(ADDR_DELAY_BASE + 14'(900 * 4));

    sweep_repeat();
  endtask

  // ====================================================================
  // Sweep after a core reset
  // ====================================================================
  // A core reset leaves no trace of the traffic before it (Interface
  // Specification, section 9.1), so every pass that follows a reset must
  // free its lost pulls at the same cycles. A pass grants one pull in
  // every pull id bank at the same time base and polls TIMEOUT_FREED. The
  // first pass follows a core reset, the others a one-cycle reset in test
  // mode, where rst_n reaches the flops directly. Those resets fall on
  // successive cycles of the sweep's period, so one of them meets the
  // sweep's read of each bank. The first of them follows the core reset,
  // whose synchronizer shifts the sweep by two cycles, so one more reset
  // than the period covers it. Only the AHB reads differ in time, by one
  // read at most.
  localparam int SWEEP_SENDER    = 5;
  localparam int SWEEP_PULLS     = 4;
  localparam int SWEEP_TIMEOUT   = 64;
  localparam int SWEEP_GRANT_AT  = 800;
  localparam int SWEEP_RESET_AT  = 3800;
  localparam int SWEEP_TRIES     = 13;
  localparam int SWEEP_TOLERANCE = 24;

  // test_mode stays high until the synchronizers have released, so that
  // its fall does not reset the core again
  task automatic test_reset_pulse();
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    wait_core_up(800);
    wait_cycles(4);
  endtask

  task automatic sweep_pass(output int freed_after[SWEEP_PULLS]);
    int          slot  [SWEEP_PULLS];
    logic [31:0] issue;
    logic [31:0] freed;
    logic [31:0] count;
    write_register(ADDR_TIMEOUT, 32'(SWEEP_TIMEOUT));
    completion_mode = 0;
    while (time_base < 32'(SWEEP_GRANT_AT)) begin
      @(posedge clk);
    end
    for (int k = 0; k < SWEEP_PULLS; k++) begin
      grant_one(SWEEP_SENDER);
      slot[k] = int'(sender_last_id[SWEEP_SENDER][9:0]);
      if (k == 0) begin
        issue = sender_last_issue[SWEEP_SENDER];
      end
    end

    // The time of each new count, from the first grant
    count = '0;
    while (count < 32'(SWEEP_PULLS) && time_base - issue < 32'(SWEEP_TIMEOUT + 4096 + 200)) begin
      read_register(ADDR_TIMEOUT_FREED, freed);
      while (count < freed && count < 32'(SWEEP_PULLS)) begin
        freed_after[count] = int'(time_base - issue);
        count++;
      end
    end
    if (count != 32'(SWEEP_PULLS)) begin
      fail($sformatf("sweep after reset: %0d of %0d lost pulls freed %0d cycles after the first grant", count,
                     SWEEP_PULLS, time_base - issue));
    end
    for (int k = 0; k < SWEEP_PULLS; k++) begin
      slot_busy[slot[k]] = 1'b0;
      slot_tag[slot[k]]  = slot_tag[slot[k]] + 6'd1;
      expect_counter[C_TIMEOUT_FREED]++;
    end
  endtask

  task automatic sweep_repeat();
    int first [SWEEP_PULLS];
    int later [SWEEP_PULLS];
    int worst;
    watchdog_cycles = cycle + (SWEEP_TRIES + 1) * (SWEEP_RESET_AT + 1000);
    core_reset_pulse();
    sweep_pass(first);
    worst = 0;
    for (int j = 0; j < SWEEP_TRIES; j++) begin
      while (time_base < 32'(SWEEP_RESET_AT + j)) begin
        @(posedge clk);
      end
      test_reset_pulse();
      sweep_pass(later);
      for (int k = 0; k < SWEEP_PULLS; k++) begin
        if (later[k] - first[k] > worst || first[k] - later[k] > worst) begin
          worst = later[k] > first[k] ? later[k] - first[k] : first[k] - later[k];
        end
        if (later[k] - first[k] > SWEEP_TOLERANCE || first[k] - later[k] > SWEEP_TOLERANCE) begin
          fail($sformatf("sweep after reset: lost pull %0d freed %0d cycles after the first grant, %0d after the core reset",
                         k, later[k], first[k]));
        end
      end
    end
    $display("sweep after reset: lost pulls freed %0d to %0d cycles after the first grant, %0d resets in test mode within %0d cycles",
             first[0], first[SWEEP_PULLS-1], SWEEP_TRIES, worst);
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: ahb_reset
  // ====================================================================
  task automatic test_ahb_reset();
    int          write_index;
    int          read_index;
    int          first_index;
    int          check_index;
    int          grants_before;
    int          start;
    logic [31:0] old_target;
    logic [31:0] new_target;
    logic [31:0] data;
    watchdog_cycles = 20000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd2);
    write_register(ADDR_WEIGHT_BASE + 14'(5 * 4), 32'd300);
    write_register(ADDR_CUT_GAIN, 32'h5A);
    write_register(ADDR_INCREASE_STEP, 32'h0377);
    write_register(ADDR_TARGET_DELAY, 32'h1111);

    // Steady core traffic
    phase_size      = 4;
    phase_sender[0] = 5;
    phase_sender[1] = 6;
    phase_sender[2] = 7;
    phase_sender[3] = 300;
    feeder_depth    = 2;
    feeder_length   = 1024;
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    feeder_on = 1'b1;
    wait_cycles(300);

    for (int k = 0; k < 12; k++) begin
      old_target = model_register(ADDR_TARGET_DELAY);
      new_target = 32'h2000 + 32'(k * 32'h111);
      write_index = ahb_post(0, 1'b1, ADDR_TARGET_DELAY, new_target, 3'b010, EXPECT_ANY);
      read_index = ahb_post(0, 1'b0, ADDR_CUT_GAIN, '0, 3'b010, EXPECT_ANY);
      if (k % 3 == 2) begin
        while (xfer_start_cycle[read_index] < 0 && !xfer_done[read_index]) begin
          @(posedge hclk);
        end
      end else begin
        while (xfer_start_cycle[write_index] < 0 && !xfer_done[write_index]) begin
          @(posedge hclk);
        end
      end
      wait_hclk(k / 3 + k % 4);
      grants_before = grants_total;
      assert_ahb_reset();

      // Every third reset sees write transfers while hresetn is low
      ahb_reset_value  = 32'h7A00 + 32'(k);
      ahb_reset_writes = k % 3 == 1;
      wait_hclk(3 + k % 3);

      // First access after the release, in the first cycle for k mod 4
      // below 2 and in the second otherwise. A read that the reset kept
      // from its address phase goes first.
      if (xfer_start_cycle[read_index] < 0 && !xfer_done[read_index]) begin
        xfer_expect[read_index]      = EXPECT_OKAY;
        xfer_check[read_index]       = 1'b1;
        xfer_rdata_check[read_index] = model_register(ADDR_CUT_GAIN);
      end
      if (k % 2 == 0) begin
        first_index = ahb_post(0, 1'b0, ADDR_INCREASE_STEP, '0, 3'b010, EXPECT_OKAY);
        xfer_check[first_index]       = 1'b1;
        xfer_rdata_check[first_index] = model_register(ADDR_INCREASE_STEP);
      end else begin
        first_index = ahb_post(0, 1'b1, ADDR_EWMA_GAIN, 32'(k + 1), 3'b010, EXPECT_OKAY);
      end
      ahb_release_access = k % 4 < 2;
      ahb_release_index  = -1;
      release_ahb_reset();
      ahb_reset_writes   = 1'b0;
      ahb_release_access = 1'b0;
      ahb_wait(first_index);
      if (k % 4 < 2 && (ahb_release_index < 0 || xfer_abandoned[ahb_release_index] || !xfer_done[ahb_release_index])) begin
        fail("access in the first cycle after the AHB reset was not taken");
      end
      if (xfer_start_cycle[first_index] < 0 || xfer_abandoned[first_index]) begin
        fail("first access after the AHB reset was not taken");
      end else if (k % 2 == 1) begin
        model_write(ADDR_EWMA_GAIN, 32'(k + 1));
        check_model(ADDR_EWMA_GAIN);
      end
      if (grants_total == grants_before) begin
        fail("no grant during the AHB reset");
      end

      // The write happened completely or not at all
      read_register(ADDR_TARGET_DELAY, data);
      if (data != old_target && data != new_target) begin
        fail($sformatf("TARGET_DELAY reads %h after a write abandoned by the AHB reset, expected %h or %h", data, old_target, new_target));
      end
      model_write(ADDR_TARGET_DELAY, data);
      if (!xfer_abandoned[write_index] && !xfer_resp[write_index] && data != new_target) begin
        fail("TARGET_DELAY write answered OKAY but did not happen");
      end
      check_model(ADDR_CUT_GAIN);
    end

    // Registers untouched by the AHB reset
    check_model(ADDR_MAX_PULL);
    check_model(ADDR_WEIGHT_BASE + 14'(5 * 4));
    check_model(ADDR_INCREASE_STEP);

    // hresetn released while rst_n stays low
    feeder_on = 1'b0;
    assert_ahb_reset();
    wait_hclk(2);
    assert_core_reset();
    wait_cycles(20);
    first_index = ahb_post(0, 1'b0, ADDR_ID, '0, 3'b010, EXPECT_ERROR);
    release_ahb_reset();
    ahb_wait(first_index);
    if (xfer_start_cycle[first_index] < 0 || xfer_abandoned[first_index]) begin
      fail("first access after the AHB reset, core in reset: not taken");
    end
    start = cycle;
    while (cycle - start < 300) begin
      check_index = ahb_post(0, 1'b0, ADDR_TARGET_DELAY, '0, 3'b010, EXPECT_ERROR);
      ahb_wait(check_index);
      wait_hclk(5);
    end
    release_core_reset();
    wait_core_up(800);
    wait_cycles(40);
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_all_registers(1'b1);
    check_model(ADDR_WEIGHT_BASE + 14'(5 * 4));
    feeder_on = 1'b1;
    wait_cycles(400);
    feeder_on = 1'b0;
    wait_idle(4000, "ahb_reset");
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: registers
  // ====================================================================
  task automatic expect_error(input logic write, input logic [13:0] address, input logic [2:0] size);
    int index;
    index = ahb_post(0, write, address, 32'hDEAD_BEEF, size, EXPECT_ERROR);
    ahb_wait(index);
  endtask

  task automatic special_transfer(input int kind, input logic [13:0] address, input logic [31:0] data);
    int index;
    index = ahb_post(kind, 1'b1, address, data, 3'b010, EXPECT_OKAY);
    ahb_wait(index);
    wait_hclk(3);
  endtask

  task automatic test_registers();
    logic [13:0] address;
    int          index;
    int          other;
    int          senders[$];
    logic [13:0] config_address[$];
    watchdog_cycles = 40000;
    start_up();

    // Reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_all_registers(1'b1);
    senders = '{0, 1, 2, 3, 4, 255, 256, 511, 512, 767, 1020, 1021, 1022, 1023};
    for (int i = 0; i < 8; i++) begin
      senders.push_back(random_range(0, 1023));
    end
    foreach (senders[i]) begin
      check_model(ADDR_WEIGHT_BASE + 14'(senders[i] * 4));
      check_model(ADDR_DELAY_BASE + 14'(senders[i] * 4));
    end

    // Counters, with zero-length requests
    completion_mode     = 0;
    grant_ready_percent = 100;
    void'(new_message(1, 64));
    void'(new_message(2, 0));
    void'(new_message(2, 64));
    void'(new_message(3, 0));
    void'(new_message(3, 100));
    void'(new_message(4, 0));
    wait_cycles(100);
    schedule_completion(cycle + 1, {sender_last_issue[1] + 32'd100, sender_last_id[1]}, KIND_AUTO);
    schedule_completion(cycle + 4, {sender_last_issue[2] + 32'd3000, sender_last_id[2]}, KIND_AUTO);
    schedule_completion(cycle + 8, {sender_last_issue[3] + 32'd200, sender_last_id[3] + 16'h0400}, KIND_AUTO);
    schedule_completion(cycle + 12, {sender_last_issue[3] + 32'd200, sender_last_id[3]}, KIND_AUTO);
    wait_cycles(60);
    write_register(ADDR_TIMEOUT, 32'h0100);
    void'(new_message(4, 64));
    wait_cycles(40);
    schedule_completion(cycle + 1, {sender_last_issue[4] + 32'h200, sender_last_id[4]}, KIND_AUTO);
    wait_idle(1000, "registers counters");
    write_register(ADDR_TIMEOUT, 32'h8000);
    check_all_registers(1'b1);
    check_model(ADDR_DELAY_BASE + 14'(1 * 4));
    check_model(ADDR_DELAY_BASE + 14'(2 * 4));
    check_model(ADDR_DELAY_BASE + 14'(3 * 4));
    check_model(ADDR_DELAY_BASE + 14'(4 * 4));
    if (expect_counter[C_REQ_ZERO] != 3 || expect_counter[C_CPL_LATE] != 1 || expect_counter[C_CPL_STALE] != 1 ||
        expect_counter[C_RATE_CUT] != 1 || expect_counter[C_RATE_INCREASE] != 2) begin
      fail($sformatf("bench: counter traffic gave zero %0d late %0d stale %0d cuts %0d increases %0d, planned 3 1 1 1 2",
                     expect_counter[C_REQ_ZERO], expect_counter[C_CPL_LATE], expect_counter[C_CPL_STALE],
                     expect_counter[C_RATE_CUT], expect_counter[C_RATE_INCREASE]));
    end
    for (address = ADDR_REQ_ACCEPTED; address <= ADDR_RATE_CUT; address += 14'd4) begin
      write_register(address, 32'h1234_5678);
      check_model(address);
    end
    write_register(ADDR_RATE_MIN, 32'h0100);
    write_register(ADDR_RATE_MAX, 32'hFFFF);

    // Read and write of every configuration register
    config_address = '{ADDR_TARGET_DELAY, ADDR_INCREASE_STEP, ADDR_CUT_GAIN, ADDR_EWMA_GAIN, ADDR_RATE_MIN,
                       ADDR_BUCKET_DEPTH, ADDR_TIMEOUT, ADDR_MAX_PULL, ADDR_RATE_MAX};
    foreach (config_address[i]) begin
      write_register(config_address[i], 32'hFFFF_FFFF);
      check_model(config_address[i]);
      write_register(config_address[i], 32'h0000_0000);
      check_model(config_address[i]);
      write_register(config_address[i], 32'hA5A5_5A5A);
      check_model(config_address[i]);
      write_register(config_address[i], 32'h5A5A_A5A5);
      check_model(config_address[i]);
    end

    // Write rules
    write_register(ADDR_RATE_MAX, 32'hFFFF);
    write_register(ADDR_RATE_MIN, 32'd0);
    check_model(ADDR_RATE_MIN);
    write_register(ADDR_RATE_MIN, 32'h0100);
    write_register(ADDR_RATE_MAX, 32'h0080);
    check_model(ADDR_RATE_MAX);
    wait_cycles(8);
    check_model(ADDR_RATE);
    write_register(ADDR_RATE_MAX, 32'h0200);
    check_model(ADDR_RATE_MAX);
    write_register(ADDR_RATE_MAX, 32'hFFFF);
    wait_cycles(8);
    check_model(ADDR_RATE);
    write_register(ADDR_RATE_MIN, 32'h0400);
    wait_cycles(8);
    check_model(ADDR_RATE);
    write_register(ADDR_RATE_MIN, 32'h0100);
    write_register(ADDR_MAX_PULL, 32'd0);
    check_model(ADDR_MAX_PULL);
    write_register(ADDR_MAX_PULL, 32'd65);
    check_model(ADDR_MAX_PULL);
    write_register(ADDR_MAX_PULL, 32'd127);
    check_model(ADDR_MAX_PULL);
    write_register(ADDR_MAX_PULL, 32'd33);
    check_model(ADDR_MAX_PULL);
    write_register(ADDR_MAX_PULL, 32'd4);
    write_register(ADDR_BUCKET_DEPTH, 32'd100);
    check_model(ADDR_BUCKET_DEPTH);
    write_register(ADDR_BUCKET_DEPTH, 32'd0);
    check_model(ADDR_BUCKET_DEPTH);
    write_register(ADDR_BUCKET_DEPTH, 32'd3000);
    write_register(ADDR_MAX_PULL, 32'd64);
    check_model(ADDR_BUCKET_DEPTH);
    write_register(ADDR_BUCKET_DEPTH, 32'd5000);
    write_register(ADDR_MAX_PULL, 32'd63);
    check_model(ADDR_BUCKET_DEPTH);
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_BUCKET_DEPTH, 32'd1);
    check_model(ADDR_BUCKET_DEPTH);
    write_register(ADDR_MAX_PULL, 32'd4);
    write_register(ADDR_BUCKET_DEPTH, 32'd4096);

    // Weights, back to back on one row
    for (int s = 0; s < 4; s++) begin
      index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(s * 4), 32'(s == 0 ? 0 : s == 1 ? 32'hFFFF : s == 2 ? 32'h12345 : 7),
               3'b010, EXPECT_OKAY);
    end
    ahb_wait(index);
    model_write(ADDR_WEIGHT_BASE + 14'd0, 32'd0);
    model_write(ADDR_WEIGHT_BASE + 14'd4, 32'hFFFF);
    model_write(ADDR_WEIGHT_BASE + 14'd8, 32'h12345);
    model_write(ADDR_WEIGHT_BASE + 14'd12, 32'd7);
    for (int s = 0; s < 4; s++) begin
      check_model(ADDR_WEIGHT_BASE + 14'(s * 4));
    end
    write_register(ADDR_WEIGHT_BASE + 14'(1023 * 4), 32'hFFFF_FFFF);
    check_model(ADDR_WEIGHT_BASE + 14'(1023 * 4));
    check_model(ADDR_WEIGHT_BASE + 14'(1022 * 4));

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'h0);
    write_register(ADDR_RATE, 32'h0);
    write_register(ADDR_DELAY_BASE + 14'(1 * 4), 32'h0);
    write_register(ADDR_DELAY_BASE + 14'(9 * 4), 32'h0);
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_model(ADDR_STATUS);
    check_model(ADDR_RATE);
    check_model(ADDR_DELAY_BASE + 14'(1 * 4));
    check_model(ADDR_DELAY_BASE + 14'(9 * 4));

    // Transfers that are not accesses
    special_transfer(1, ADDR_TARGET_DELAY, 32'h0001);
    special_transfer(2, ADDR_TARGET_DELAY, 32'h0002);
    special_transfer(3, ADDR_TARGET_DELAY, 32'h0003);
    special_transfer(4, ADDR_TARGET_DELAY, 32'h0004);
    special_transfer(3, ADDR_WEIGHT_BASE + 14'd40, 32'h0005);
    special_transfer(4, ADDR_WEIGHT_BASE + 14'd40, 32'h0006);
    check_model(ADDR_TARGET_DELAY);
    check_model(ADDR_WEIGHT_BASE + 14'd40);

    // ERROR responses
    expect_error(1'b0, 14'h0030, 3'b010);
    expect_error(1'b1, 14'h0034, 3'b010);
    expect_error(1'b0, 14'h003C, 3'b010);
    expect_error(1'b0, 14'h0064, 3'b010);
    expect_error(1'b1, 14'h0800, 3'b010);
    expect_error(1'b0, 14'h0FFC, 3'b010);
    expect_error(1'b0, 14'h3000, 3'b010);
    expect_error(1'b1, 14'h3FFC, 3'b010);
    expect_error(1'b1, ADDR_TARGET_DELAY, 3'b000);
    expect_error(1'b1, ADDR_TARGET_DELAY, 3'b001);
    expect_error(1'b0, ADDR_TARGET_DELAY, 3'b001);
    expect_error(1'b1, ADDR_TARGET_DELAY, 3'b011);
    expect_error(1'b1, ADDR_TARGET_DELAY + 14'd1, 3'b010);
    expect_error(1'b1, ADDR_TARGET_DELAY + 14'd2, 3'b010);
    expect_error(1'b0, ADDR_TARGET_DELAY + 14'd3, 3'b010);
    expect_error(1'b1, ADDR_WEIGHT_BASE + 14'd42, 3'b010);
    expect_error(1'b1, ADDR_WEIGHT_BASE + 14'd40, 3'b000);

    // ERROR then OKAY back to back
    index = ahb_post(0, 1'b1, 14'h0038, 32'd1, 3'b010, EXPECT_ERROR);
    other = ahb_post(0, 1'b0, ADDR_ID, '0, 3'b010, EXPECT_OKAY);
    xfer_check[other]       = 1'b1;
    xfer_rdata_check[other] = ID_VALUE;
    index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'd40, 32'd1, 3'b001, EXPECT_ERROR);
    other = ahb_post(0, 1'b0, ADDR_TARGET_DELAY, '0, 3'b010, EXPECT_OKAY);
    xfer_check[other]       = 1'b1;
    xfer_rdata_check[other] = model_register(ADDR_TARGET_DELAY);
    ahb_wait(other);
    check_model(ADDR_TARGET_DELAY);
    check_model(ADDR_WEIGHT_BASE + 14'd40);
    if (ahb_errors_seen != 19) begin
      fail($sformatf("bench: %0d ERROR responses seen, 19 planned", ahb_errors_seen));
    end

    // Zero-length requests are never granted
    completion_mode = 1;
    for (int i = 0; i < 40; i++) begin
      void'(new_message(random_range(0, 15), i % 3 == 0 ? 0 : random_range(1, 600)));
    end
    wait_idle(2000, "registers requests");
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: fairness
  // ====================================================================
  // ====================================================================
  // Next messages at the limit and beyond it
  // ====================================================================
  // Each sender of a round posts its next message once at most `left` of
  // its pulls wait for their grants. Two background senders keep V moving,
  // so that a sender stamped again from V lands behind its chained place.
  task automatic next_message_round(input int senders[$], input int pulls, input int left, input int messages);
    int sent[$];
    int start;
    int busy;
    foreach (senders[i]) begin
      sent.push_back(1);
      void'(new_message(senders[i], 64 * pulls));
    end
    start = cycle;
    busy  = 1;
    while (busy > 0 && cycle - start < 200 * messages * pulls) begin
      @(posedge clk);
      busy = 0;
      foreach (senders[i]) begin
        if (sent[i] < messages && pending_requests[senders[i]] == 0 && pulls_left(senders[i]) <= left) begin
          void'(new_message(senders[i], 64 * pulls));
          sent[i]++;
        end
        if (sent[i] < messages || fifo_depth[senders[i]] + pending_requests[senders[i]] > 0) begin
          busy++;
        end
      end
      for (int b = 100; b <= 101; b++) begin
        if (fifo_depth[b] + pending_requests[b] == 0) begin
          void'(new_message(b, 65472));
        end
      end
    end
    if (busy > 0) begin
      fail($sformatf("next messages of %0d pulls at %0d left: senders not done after %0d cycles", pulls, left, cycle - start));
    end
  endtask

  // Requests taken by a block whose grants and tokens are held: every
  // descriptor, and one more for each pull served meanwhile
  task automatic descriptor_fill(output int taken);
    int start;
    int first;
    write_register(ADDR_RATE_MIN, 32'd1);
    write_register(ADDR_RATE_MAX, 32'd1);
    write_register(ADDR_BUCKET_DEPTH, 32'd64);
    grant_ready_percent = 0;
    wait_cycles(100);
    first = requests_accepted;
    for (int i = 0; i < 1040; i++) begin
      void'(new_message(i % SENDERS, 64));
    end
    start = cycle;
    while (cycle - start < 2 * 1040 + 400) begin
      @(posedge clk);
    end
    taken = requests_accepted - first;
    write_register(ADDR_RATE_MAX, 32'hFFFF);
    write_register(ADDR_RATE_MIN, 32'h0100);
    write_register(ADDR_BUCKET_DEPTH, 32'd4096);
    grant_ready_percent = 100;
    wait_idle(8000, "descriptor fill");
  endtask

  task automatic late_links();
    int single[$];
    int crowd[$];
    int kinds[KINDS];
    int first_fill;
    int last_fill;
    single = '{102};
    crowd  = '{102, 103, 104, 105, 106, 107};
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_WEIGHT_BASE + 14'(100 * 4), 32'd300);
    write_register(ADDR_WEIGHT_BASE + 14'(101 * 4), 32'd300);
    foreach (crowd[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(crowd[i] * 4), 32'd150);
    end
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    descriptor_fill(first_fill);
    limit_inside  = NEVER;
    limit_outside = NEVER;
    for (int k = 0; k < KINDS; k++) begin
      kinds[k] = order_kinds[k];
    end
    order_mark();

    // Around the read-ahead limit, then late links, then anew
    for (int left = 14; left <= 28; left += 2) begin
      next_message_round(single, 8, left, 6);
    end
    next_message_round(single, 16, 12, 6);
    next_message_round(single, 16, 1, 6);
    next_message_round(single, 1, 2, 12);
    next_message_round(single, 2, 1, 12);

    // More late links at once than the table holds
    next_message_round(crowd, 16, 12, 6);
    wait_idle(8000, "late links");
    order_report("late links");
    $display("late links: closest next message inside the read-ahead limit %0d cycles, closest outside %0d cycles",
             limit_inside, limit_outside);
    if (order_kinds[NEXT_AHEAD] == kinds[NEXT_AHEAD] || order_kinds[NEXT_LATE] == kinds[NEXT_LATE] ||
        order_kinds[NEXT_ANEW] == kinds[NEXT_ANEW] || order_kinds[NEXT_OPEN] == kinds[NEXT_OPEN]) begin
      fail("late links: a kind of next message was not reached");
    end
    if (limit_inside > 8 || limit_outside > 8) begin
      fail($sformatf("late links: no next message within 8 cycles of the read-ahead limit (%0d inside, %0d outside)",
                     limit_inside, limit_outside));
    end

    // The same fill after the rounds takes as many requests as before
    descriptor_fill(last_fill);
    $display("late links: %0d requests taken by a full block before the rounds, %0d after", first_fill, last_fill);
    if (last_fill != first_fill || first_fill < 1024 || first_fill > 1024 + RUN_AHEAD + 1) begin
      fail($sformatf("late links: %0d requests taken by a full block after the rounds, %0d before, 1,024 to %0d expected",
                     last_fill, first_fill, 1024 + RUN_AHEAD + 1));
    end
  endtask

  task automatic test_fairness();
    real grant_interval;
    real completion_interval;
    int  group[$];
    int  sender;
    int  start;
    int  heavy;
    int  light;
    int  middle;
    int  heavy_grants;
    int  light_grants;
    int  middle_grants;
    int  rounds[$];
    int  index;
    watchdog_cycles = 80000;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;

    // Shares on shared rows
    load_shares("fairness");
    // Five queued messages of 16 pulls keep every later next message
    // within the read-ahead limit, with the serves up to eight pulls ahead
    if (shares_loaded) begin
      phase_held    = 1'b1;
      feeder_depth  = 5;
      feeder_length = 4096;
      share_skip    = 2 * phase_size;
      interval_skip = 256;
      interval_size = 1536;
      run_phase("fairness", 1'b1, 1'b1, 1'b1, 4 * window_size + 4000, grant_interval, completion_interval);
    end

    // Back-to-back requests and weight changes on one row
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 2;
    completion_delay_min = 32;
    completion_delay_max = 40;
    group = '{64, 65, 66, 67, 68, 71};
    for (int i = 0; i < 240; i++) begin
      void'(new_message(group[i % group.size()], 64 * random_range(1, 2)));
    end
    for (int i = 0; i < 12; i++) begin
      sender = group[random_range(0, group.size() - 1)];
      index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(sender * 4), 32'(random_range(1, 600)), 3'b010, EXPECT_OKAY);
      ahb_wait(index);
      model_write(ADDR_WEIGHT_BASE + 14'(sender * 4), xfer_wdata[index]);
      check_model(ADDR_WEIGHT_BASE + 14'(sender * 4));
      if (i % 3 == 0) begin
        check_model(ADDR_WEIGHT_BASE + 14'((sender ^ 1) * 4));
      end
    end
    wait_idle(6000, "fairness rows");
    foreach (group[i]) begin
      check_model(ADDR_WEIGHT_BASE + 14'(group[i] * 4));
      check_model(ADDR_DELAY_BASE + 14'(group[i] * 4));
    end

    // An idle sender comes back after V moved by more than 2^23
    write_register(ADDR_MAX_PULL, 32'd64);
    completion_mode      = 1;
    completion_delay_min = 64;
    heavy  = 300;
    light  = 301;
    middle = 302;
    write_register(ADDR_WEIGHT_BASE + 14'(heavy * 4), 32'hFFFF);
    write_register(ADDR_WEIGHT_BASE + 14'(light * 4), 32'd1);
    write_register(ADDR_WEIGHT_BASE + 14'(middle * 4), 32'h4000);
    void'(new_message(light, 64));
    void'(new_message(middle, 64));
    wait_idle(2000, "fairness idle start");
    phase_size      = 1;
    phase_sender[0] = heavy;
    feeder_depth    = 2;
    feeder_length   = 4096;
    feeder_on       = 1'b1;
    rounds = '{3, 5, 3, 2, 4};
    foreach (rounds[r]) begin
      heavy_grants = sender_grants[heavy];
      start        = cycle;
      while (sender_grants[heavy] < heavy_grants + rounds[r] && cycle - start < 3000) begin
        @(posedge clk);
      end
      light_grants  = sender_grants[light];
      middle_grants = sender_grants[middle];
      for (int i = 0; i < 3; i++) begin
        void'(new_message(light, 64 * (i + 1)));
      end
      void'(new_message(middle, 128));
      start = cycle;
      while (!(sender_grants[light] >= light_grants + 3 && sender_grants[middle] >= middle_grants + 1) &&
             cycle - start < 400) begin
        @(posedge clk);
      end
      heavy_grants = sender_grants[heavy] - heavy_grants - rounds[r];
      if (sender_grants[light] < light_grants + 3 || sender_grants[middle] < middle_grants + 1) begin
        fail($sformatf("idle senders back after %0d heavy grants not served within 400 cycles (%0d of 3, %0d of 1)",
                       rounds[r], sender_grants[light] - light_grants, sender_grants[middle] - middle_grants));
      end else if (heavy_grants > 3) begin
        fail($sformatf("%0d heavy grants went ahead of the senders coming back from idle", heavy_grants));
      end
    end
    feeder_on = 1'b0;
    wait_idle(4000, "fairness idle");
    late_links();
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: rate
  // ====================================================================
  // Reads after a sample count only when they complete before the next
  // sample can have reached the registers
  localparam int RATE_READ_DELAY = 24;
  localparam int RATE_NEXT_MARGIN = 8;

  int rate_checked [4];
  int rate_skipped [4];

  task automatic spawn_rate_reads(input int sample, input int sender, input logic [127:0] line, input int deadline);
    fork
      begin
        wait_cycles(RATE_READ_DELAY);
        rate_reads(sample, sender, line, deadline);
      end
    join_none
  endtask

  task automatic rate_reads(input int sample, input int sender, input logic [127:0] line, input int deadline);
    int          index [4];
    int          kind;
    logic [13:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    string       name;
    for (int k = 0; k < 4; k++) begin
      kind = (k + sample) % 4;
      case (kind)
        0:       address = ADDR_DELAY_BASE + 14'(sender * 4);
        1:       address = ADDR_RATE;
        2:       address = ADDR_RATE_CUT;
        default: address = ADDR_RATE_INCREASE;
      endcase
      index[kind] = ahb_post(0, 1'b0, address, '0, 3'b010, EXPECT_OKAY);
    end
    for (kind = 0; kind < 4; kind++) begin
      ahb_wait(index[kind]);
      case (kind)
        0: begin
          expected = {line[79:64], line[63:48]};
          name     = $sformatf("DELAY[%0d]", sender);
        end
        1: begin
          expected = {16'd0, line[47:32]};
          name     = "RATE";
        end
        2: begin
          expected = {16'd0, line[31:16]};
          name     = "RATE_CUT";
        end
        default: begin
          expected = {16'd0, line[15:0]};
          name     = "RATE_INCREASE";
        end
      endcase
      value = xfer_rdata[index[kind]];
      if (deadline >= 0 && xfer_end_cycle[index[kind]] > deadline) begin
        rate_skipped[kind]++;
      end else begin
        rate_checked[kind]++;
        if (value != expected) begin
          fail($sformatf("rate sample %0d (sender %0d): %s reads %h, expected %h", sample, sender, name, value, expected));
        end
      end
    end
  endtask

  task automatic test_rate();
    string config_path;
    string case_path;
    int    samples;
    int    lead;
    int    requested;
    int    sent;
    int    target;
    int    sender;
    int    grant;
    int    planned [0:4095];
    int    handshake;
    int    start;
    logic [127:0] line;
    watchdog_cycles = 200000;
    for (int kind = 0; kind < 4; kind++) begin
      rate_checked[kind] = 0;
      rate_skipped[kind] = 0;
    end
    config_path = {cases_dir, "/rate_case_config.hex"};
    case_path   = {cases_dir, "/rate_case.hex"};
    start_up();
    if (!file_exists(config_path) || !file_exists(case_path)) begin
      fail($sformatf("cannot read %s or %s", config_path, case_path));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      rate_config[i] = '1;
    end
    $readmemh(config_path, rate_config);
    samples = int'(rate_config[7]);
    if (samples <= 0 || samples > 4096) begin
      fail($sformatf("rate case holds %0d samples, 1..4096 supported", samples));
      return;
    end
    $readmemh(case_path, rate_line);

    // Configuration of the case
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_TARGET_DELAY, 32'(rate_config[0]));
    write_register(ADDR_INCREASE_STEP, 32'(rate_config[1]));
    write_register(ADDR_CUT_GAIN, 32'(rate_config[2]));
    write_register(ADDR_EWMA_GAIN, 32'(rate_config[3]));
    write_register(ADDR_RATE_MIN, 32'(rate_config[4]));
    write_register(ADDR_RATE_MAX, 32'(rate_config[5]));
    write_register(ADDR_TIMEOUT, 32'(rate_config[6]));
    wait_cycles(20);
    check_model(ADDR_RATE);
    completion_mode     = 0;
    grant_ready_percent = 100;
    grant_log_on        = 1'b1;

    // Pulls are requested ahead of their completions, no older than half the timeout
    lead = int'(rate_config[6]) / 2;
    if (lead > 2000) begin
      lead = 2000;
    end
    planned[0] = int'(rate_line[0][117:96]);
    for (int i = 1; i < samples; i++) begin
      planned[i] = planned[i-1] + int'(rate_line[i][117:96]);
    end
    requested = 0;
    while (requested < samples && planned[requested] < lead) begin
      void'(new_message(int'(rate_line[requested][127:118]), 64));
      requested++;
    end
    start = cycle;
    while (grant_log_count < requested && cycle - start < 20000) begin
      @(posedge clk);
    end
    wait_cycles(40);
    start = cycle;

    // The completion is scheduled a few cycles ahead so that it is presented
    // in the cycle before its planned handshake
    handshake = start;
    for (sent = 0; sent < samples; sent++) begin
      line   = rate_line[sent];
      sender = int'(line[127:118]);
      target = handshake + int'(line[117:96]);
      while (cycle + 4 < target) begin
        while (requested < samples && start + planned[requested] - lead <= cycle && requested - sent < 512) begin
          void'(new_message(int'(rate_line[requested][127:118]), 64));
          requested++;
        end
        @(posedge clk);
      end
      grant = grant_pool_head[sender];
      if (grant < 0 || grant_log_cycle[grant] > target - 32) begin
        fail($sformatf("rate sample %0d: no pull of sender %0d granted 32 cycles before its completion", sent, sender));
        return;
      end
      grant_pool_head[sender] = grant_log_link[grant];
      schedule_completion(target, {grant_log_issue[grant] + 32'(line[95:80]), grant_log_id[grant]}, KIND_AUTO);
      while (last_completion_cycle < target) begin
        @(posedge clk);
      end
      handshake = last_completion_cycle;
      if (handshake != target) begin
        note($sformatf("rate sample %0d handshake at %0d, planned %0d", sent, handshake, target));
      end
      if (filter_average[sender] != line[79:64] || filter_base[sender] != line[63:48] ||
          model_rate != line[47:32] || expect_counter[C_RATE_CUT] != 32'(line[31:16]) ||
          expect_counter[C_RATE_INCREASE] != 32'(line[15:0])) begin
        note($sformatf("rate sample %0d: bench model A %h B %h R %h cuts %0d increases %0d, case %h %h %h %0d %0d",
                       sent, filter_average[sender], filter_base[sender], model_rate, expect_counter[C_RATE_CUT],
                       expect_counter[C_RATE_INCREASE], line[79:64], line[63:48], line[47:32], line[31:16], line[15:0]));
      end
      if (sent == samples - 1) begin
        wait_cycles(RATE_READ_DELAY);
        rate_reads(sent, sender, line, -1);
      end else begin
        spawn_rate_reads(sent, sender, line, handshake + int'(rate_line[sent + 1][117:96]) + RATE_NEXT_MARGIN);
      end
    end
    wait_cycles(200);
    for (int kind = 0; kind < 4; kind++) begin
      $display("rate: %s read after %0d of %0d samples, %0d reads too late to count",
               kind == 0 ? "DELAY" : kind == 1 ? "RATE" : kind == 2 ? "RATE_CUT" : "RATE_INCREASE",
               rate_checked[kind], samples, rate_skipped[kind]);
      if (rate_checked[kind] == 0) begin
        fail("rate: a register could not be read after any sample");
      end
    end
  endtask

  // ====================================================================
  // Test: random
  // ====================================================================
  // Random case file: per-sender pull sequences under random stalls
  task automatic random_case();
    string path;
    int    requests;
    int    senders;
    int    pulls;
    int    pull_base;
    int    sender;
    int    index;
    path = {cases_dir, "/random_case.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i <= 16383; i++) begin
      random_word[i] = '1;
    end
    $readmemh(path, random_word);
    requests  = int'(random_word[0]);
    senders   = int'(random_word[1]);
    pulls     = int'(random_word[2]);
    pull_base = 6 + senders + requests;
    if (requests <= 0 || senders <= 0 || pull_base + pulls > 16384 || random_word[pull_base + pulls - 1] == '1) begin
      fail($sformatf("%s: header %0d requests, %0d senders, %0d pulls does not fit the file", path, requests, senders, pulls));
      return;
    end
    write_register(ADDR_MAX_PULL, random_word[3][31:0]);
    index = -1;
    for (int i = 0; i < senders; i++) begin
      sender              = int'(random_word[6 + i][57:48]);
      random_next[sender] = pull_base + int'(random_word[6 + i][15:0]);
      random_last[sender] = random_next[sender] + int'(random_word[6 + i][31:16]);
      index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(sender * 4), 32'(random_word[6 + i][47:32]), 3'b010, EXPECT_OKAY);
      model_write(ADDR_WEIGHT_BASE + 14'(sender * 4), 32'(random_word[6 + i][47:32]));
    end
    ahb_wait(index);
    random_file_on       = 1'b1;
    completion_mode      = 2;
    completion_delay_min = 32;
    completion_delay_max = 300;
    grant_ready_percent  = 70;
    request_idle         = 30;
    for (int i = 0; i < requests; i++) begin
      void'(new_request(random_word[6 + senders + i][47:0]));
    end
    wait_cycles(1500);
    grant_ready_percent = 30;
    wait_cycles(1500);
    grant_ready_percent = 100;
    wait_idle(40000, "random case");
    random_file_on = 1'b0;
    request_idle   = 0;
    for (int i = 0; i < senders; i++) begin
      sender = int'(random_word[6 + i][57:48]);
      if (random_next[sender] != random_last[sender]) begin
        fail($sformatf("random case: sender %0d got %0d fewer pulls than expected", sender,
                       random_last[sender] - random_next[sender]));
      end
    end
    check_register(ADDR_REQ_ACCEPTED, random_word[4][31:0], "REQ_ACCEPTED after the random case");
    check_register(ADDR_REQ_ZERO, random_word[5][31:0], "REQ_ZERO after the random case");
    check_all_registers(1'b1);
    $display("random case: %0d requests, %0d senders, %0d pulls", requests, senders, pulls);
  endtask

  task automatic test_random();
    int pulls[$];
    int group[$];
    int sender;
    int weight;
    int length;
    int unit;
    int longest;
    int index;
    int seed;
    watchdog_cycles = 80000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed * 32'h0101_0101);
    start_up();
    random_case();

    // Own epochs with other pull sizes and weight writes during the traffic
    pulls = '{1, 16, 64};
    for (int epoch = 0; epoch < pulls.size(); epoch++) begin
      write_register(ADDR_MAX_PULL, 32'(pulls[epoch]));
      unit = 64 * pulls[epoch];
      group.delete();
      sender = 4 * random_range(0, 255);
      for (int i = 0; i < 4; i++) begin
        group.push_back(sender + i);
      end
      for (int i = 0; i < 8; i++) begin
        group.push_back(random_range(0, 1023));
      end
      foreach (group[i]) begin
        weight = random_range(0, 3) == 0 ? random_range(1, 8) : random_range(1, 2000);
        write_register(ADDR_WEIGHT_BASE + 14'(group[i] * 4), 32'(weight));
      end
      grant_ready_percent  = epoch % 3 == 0 ? 100 : epoch % 3 == 1 ? 70 : 35;
      completion_mode      = 2;
      completion_delay_min = 32;
      completion_delay_max = 32 + random_range(0, 400);
      request_idle         = random_range(0, 60);
      longest              = unit * 5 < 8192 ? unit * 5 : 8192;
      for (int i = 0; i < 100; i++) begin
        case (random_range(0, 9))
          0:       length = 0;
          1:       length = random_range(1, 64);
          2:       length = unit * random_range(1, 4);
          3:       length = unit * random_range(1, 3) + 1;
          default: length = random_range(1, longest);
        endcase
        void'(new_message(group[random_range(0, group.size() - 1)], length));
      end
      for (int i = 0; i < 10; i++) begin
        sender = group[random_range(0, group.size() - 1)];
        index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(sender * 4), 32'(random_range(1, 3000)), 3'b010, EXPECT_OKAY);
        ahb_wait(index);
        model_write(ADDR_WEIGHT_BASE + 14'(sender * 4), xfer_wdata[index]);
        check_model(ADDR_WEIGHT_BASE + 14'(sender * 4));
        wait_cycles(random_range(10, 200));
      end
      wait_idle(20000, $sformatf("random epoch %0d", epoch));
      request_idle = 0;
      foreach (group[i]) begin
        check_model(ADDR_DELAY_BASE + 14'(group[i] * 4));
      end
      check_all_registers(1'b1);
    end
    $display("random: %0d grants, %0d messages", grants_total, message_count);
  endtask

  // ====================================================================
  // Test: senders1024
  // ====================================================================
  task automatic test_senders1024();
    int order[$];
    int swap;
    int pick;
    int start;
    int accepted;
    watchdog_cycles = 30000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 1;
    completion_delay_min = 64;
    for (int s = 0; s < SENDERS; s++) begin
      order.push_back(s);
    end

    // First message of every sender, granted as it comes, then twice with
    // the grants held. The third round takes every descriptor again from
    // the free lists that the second one filled.
    for (int round = 0; round < 3; round++) begin
      for (int i = SENDERS - 1; i > 0; i--) begin
        pick        = random_range(0, i);
        swap        = order[i];
        order[i]    = order[pick];
        order[pick] = swap;
      end
      grant_ready_percent = round == 0 ? 100 : 0;
      accepted = requests_accepted;
      start    = cycle;
      foreach (order[i]) begin
        void'(new_message(order[i], round == 0 ? random_range(1, 64) : random_range(65, 128)));
      end
      while (requests_accepted < accepted + SENDERS && cycle - start < 2 * SENDERS + 200) begin
        @(posedge clk);
      end
      if (requests_accepted < accepted + SENDERS) begin
        fail($sformatf("round %0d: %0d of 1024 requests accepted in %0d cycles, one every two cycles expected", round,
                       requests_accepted - accepted, cycle - start));
      end
      while (requests_accepted < accepted + SENDERS && cycle - start < 16 * SENDERS) begin
        @(posedge clk);
      end
      if (requests_accepted < accepted + SENDERS) begin
        fail($sformatf("round %0d: only %0d of 1024 requests accepted in %0d cycles", round,
                       requests_accepted - accepted, cycle - start));
      end
      $display("senders1024 round %0d: %0d requests accepted in %0d cycles", round, requests_accepted - accepted, cycle - start);
      if (round == 1) begin
        // Every descriptor is taken. Only a message whose two pulls both went
        // into the pacer's grant queue frees one while the grants stall.
        for (int i = 0; i < 64; i++) begin
          void'(new_message(i, 64));
        end
        wait_cycles(400);
        if (requests_accepted - accepted - SENDERS > 16) begin
          fail($sformatf("%0d requests accepted beyond the 1,024 descriptors while the grants stall",
                         requests_accepted - accepted - SENDERS));
        end
      end
      grant_ready_percent = 100;
      wait_idle(6000, $sformatf("senders1024 round %0d", round));
    end

    // The block keeps accepting
    for (int i = 0; i < 64; i++) begin
      void'(new_message(random_range(0, 1023), random_range(1, 200)));
    end
    wait_idle(2000, "senders1024 after");
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: timeout
  // ====================================================================
  task automatic grant_one(input int sender);
    int previous;
    int start;
    previous = sender_grants[sender];
    void'(new_message(sender, 64));
    start = cycle;
    while (sender_grants[sender] == previous && cycle - start < 400) begin
      @(posedge clk);
    end
    if (sender_grants[sender] == previous) begin
      fail($sformatf("timeout: pull of sender %0d not granted", sender));
    end
  endtask

  // Stale completions into one bank at the full rate keep its sweep behind.
  // Slots whose tag is unknown are left out, so that no guess matches, and
  // so are recent grants, because a completion may not come sooner than 32
  // cycles after its grant.
  logic stale_stream_on = 1'b0;
  int   stale_bank      = 0;

  task automatic stale_stream();
    int row;
    int slot;
    row = 0;
    while (stale_stream_on) begin
      slot = 4 * row + stale_bank;
      if (completion_queue.size() < 2 && slot_known[slot] && (!slot_busy[slot] || cycle - slot_cycle[slot] >= 32)) begin
        schedule_completion(cycle, {time_base, slot_tag[slot] ^ 6'h20, 10'(slot)}, KIND_AUTO);
      end
      row = (row + 37) % 256;
      @(posedge clk);
    end
  endtask

  task automatic test_timeout();
    int          start;
    int          total;
    logic [15:0] id;
    logic [31:0] issue;
    int          free_slot;
    watchdog_cycles = 45000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_TIMEOUT, 32'd256);
    grant_ready_percent = 100;

    // Lost completions; only the sweep frees pull ids. Every one must be
    // freed TIMEOUT + 4,096 cycles after the last grant, with a few cycles
    // for the counter. Each round loads another bank with stale completions.
    completion_mode = 0;
    stale_stream_on = 1'b1;
    fork
      stale_stream();
    join_none
    for (int bank = 0; bank < 4; bank++) begin
      stale_bank = bank;
      total      = grants_total + 1100;
      for (int i = 0; i < 1100; i++) begin
        void'(new_message(i % 16, 64));
      end
      start = cycle;
      while (grants_total < total && cycle - start < 11000) begin
        @(posedge clk);
      end
      if (grants_total < total) begin
        fail($sformatf("timeout: %0d of 1100 pulls granted with the completions lost", 1100 - (total - grants_total)));
      end
      $display("timeout: 1100 grants without completions in %0d cycles, stale completions in bank %0d", cycle - start, bank);
      wait_cycles(256 + 4096 + 40);
      for (int i = 0; i < 1024; i++) begin
        if (slot_busy[i]) begin
          slot_busy[i] = 1'b0;
          slot_tag[i]  = slot_tag[i] + 6'd1;
          expect_counter[C_TIMEOUT_FREED]++;
        end
      end
      check_model(ADDR_TIMEOUT_FREED);
    end
    stale_stream_on = 1'b0;
    wait_idle(200, "timeout stale stream");
    check_all_registers(1'b1);
    write_register(ADDR_TIMEOUT_FREED, 32'd0);
    write_register(ADDR_CPL_STALE, 32'd0);
    check_model(ADDR_TIMEOUT_FREED);

    // Late completions
    write_register(ADDR_TIMEOUT, 32'h0400);
    grant_one(20);
    schedule_completion(cycle + 40, {sender_last_issue[20] + 32'h0400, sender_last_id[20]}, KIND_AUTO);
    wait_cycles(60);
    grant_one(20);
    schedule_completion(cycle + 40, {sender_last_issue[20] + 32'h0401, sender_last_id[20]}, KIND_AUTO);
    wait_cycles(60);
    grant_one(21);
    schedule_completion(cycle + 40, {sender_last_issue[21] + 32'hFFFF, sender_last_id[21]}, KIND_AUTO);
    wait_cycles(60);
    grant_one(22);
    schedule_completion(cycle + 40, {sender_last_issue[22] + 32'h1F000, sender_last_id[22]}, KIND_AUTO);
    wait_cycles(60);

    // Stale completions: wrong tag, freed slot, before the write-back
    grant_one(23);
    id    = sender_last_id[23];
    issue = sender_last_issue[23];
    schedule_completion(cycle + 40, {issue + 32'd90, id ^ 16'h0400}, KIND_AUTO);
    schedule_completion(cycle + 50, {issue + 32'd90, id}, KIND_AUTO);
    schedule_completion(cycle + 60, {issue + 32'd90, id}, KIND_AUTO);
    wait_cycles(80);
    free_slot = 517;
    while (slot_busy[free_slot]) begin
      free_slot++;
    end
    schedule_completion(cycle + 1, {32'd5, 6'd0, 10'(free_slot)}, KIND_AUTO);
    wait_cycles(10);
    completion_mode = 3;
    early_sender    = 24;
    void'(new_message(24, 64));
    wait_cycles(60);
    completion_mode = 0;
    schedule_completion(cycle + 1, {sender_last_issue[24] + 32'd70, sender_last_id[24]}, KIND_AUTO);
    wait_idle(2000, "timeout");
    if (expect_counter[C_CPL_LATE] != 3 || expect_counter[C_CPL_STALE] != 4 || expect_counter[C_CPL_ACCEPTED] != 3) begin
      fail($sformatf("bench: late %0d stale %0d accepted %0d, planned 3 4 3", expect_counter[C_CPL_LATE],
                     expect_counter[C_CPL_STALE], expect_counter[C_CPL_ACCEPTED]));
    end
    check_all_registers(1'b1);
    for (int s = 20; s <= 24; s++) begin
      check_model(ADDR_DELAY_BASE + 14'(s * 4));
    end
  endtask

  // ====================================================================
  // Test: calendar
  // ====================================================================
  // ====================================================================
  // Calendar push queue at its limit
  // ====================================================================
  // Every sender sits in one scheduler bank, so that each calendar push
  // holds the bank for two cycles. Heavy senders fill the list and keep the
  // calendar busy. A burst of light senders then activates at the request
  // rate, each stamp entering the full list and evicting its last entry,
  // while every serve pushes a restamp as well, so pushes come in twice as
  // fast as the bank takes them.
  task automatic push_burst(input int light_weight, input int light_pulls);
    int bank[$];
    int heavy[$];
    int light[$];
    int accepted;
    int start;
    for (int s = 0; s < SENDERS; s++) begin
      if (^(10'(s)) == 1'b0) begin
        bank.push_back(s);
      end
    end
    for (int i = 0; i < 64; i++) begin
      heavy.push_back(bank[2 * i]);
    end
    for (int i = 0; i < 192; i++) begin
      light.push_back(bank[i < 64 ? 2 * i + 1 : i + 64]);
    end
    foreach (heavy[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(heavy[i] * 4), 32'd16384);
    end
    foreach (light[i]) begin
      if (model_weight[light[i]] != 16'(light_weight)) begin
        write_register(ADDR_WEIGHT_BASE + 14'(light[i] * 4), 32'(light_weight));
      end
    end
    foreach (heavy[i]) begin
      void'(new_message(heavy[i], 8192));
    end
    wait_cycles(600);
    accepted = requests_accepted;
    foreach (light[i]) begin
      void'(new_message(light[i], 256 * light_pulls));
    end
    start = cycle;
    while (requests_accepted < accepted + light.size() && cycle - start < 4000) begin
      @(posedge clk);
    end
    $display("push burst: %0d light activations accepted in %0d cycles", requests_accepted - accepted, cycle - start);
    if (real'(cycle - start) > INTERVAL_LIMIT * real'(light.size())) begin
      fail($sformatf("push burst: %0d activations in %0d cycles, limit one every %0.2f cycles",
                     light.size(), cycle - start, INTERVAL_LIMIT));
    end
    wait_idle(12000, "push burst");
  endtask

  // ====================================================================
  // One scheduler bank
  // ====================================================================
  // Four times as many backlogged senders as the list holds, all in
  // scheduler bank 1, with restamp steps of one to four calendar slots, so
  // that nearly every grant pushes to the calendar and pops from it. The
  // messages are long enough that no sender changes message before the
  // window closes, which keeps descriptor reads out of the measurement.
  // The phase ends without a drain, because the core reset that follows
  // clears what is still queued.
  localparam int BANK_SENDERS = 128;

  task automatic one_bank_phase();
    real grant_interval;
    real completion_interval;
    phase_size = 0;
    for (int s = 0; s < SENDERS && phase_size < BANK_SENDERS; s++) begin
      if (^(10'(s)) == 1'b1) begin
        phase_sender[phase_size] = s;
        phase_weight[phase_size] = 4096 * (1 + phase_size % 4);
        phase_size++;
      end
    end
    feeder_depth  = 2;
    feeder_length = 16384;
    share_skip    = 0;
    interval_skip = 1024;
    interval_size = 1024;
    run_phase("one bank", 1'b0, 1'b0, 1'b0, 12000, grant_interval, completion_interval);
    $display("one bank: %0d senders in scheduler bank 1, %0.3f cycles a grant, limit %0.2f",
             phase_size, grant_interval, INTERVAL_LIMIT);
    if (round2(grant_interval) > INTERVAL_LIMIT) begin
      fail($sformatf("one bank: grant interval %0.2f cycles, limit %0.2f", round2(grant_interval), INTERVAL_LIMIT));
    end
  endtask

  task automatic test_calendar();
    real grant_interval;
    real completion_interval;
    int  missing;
    watchdog_cycles = 40000;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    order_mark();
    push_burst(1, 4);
    push_burst(3, 2);
    order_report("push burst");
    one_bank_phase();
    core_reset_pulse();
    load_shares("calendar");
    if (!shares_loaded) begin
      return;
    end
    watchdog_cycles = cycle + 4 * window_size + 30000;

    // Four queued messages keep every later next message within the
    // read-ahead limit, as far as the descriptors allow
    phase_held    = 1'b1;
    feeder_depth  = 4;
    feeder_length = 65535;
    share_skip    = 2 * phase_size;
    interval_skip = 1024;
    interval_size = 4096;
    run_phase("calendar", 1'b1, 1'b0, 1'b0, 3 * window_size + 10000, grant_interval, completion_interval);
    missing = 0;
    for (int i = 0; i < phase_size; i++) begin
      if (window_count[phase_sender[i]] == 0) begin
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("calendar: %0d senders not served in the window", missing));
    end
    $display("calendar grant interval %0.2f cycles", grant_interval);
    if (round2(grant_interval) > INTERVAL_LIMIT) begin
      fail($sformatf("calendar: grant interval %0.2f cycles, limit %0.2f", round2(grant_interval), INTERVAL_LIMIT));
    end
  endtask

  // ====================================================================
  // Test: skew_burst
  // ====================================================================
  // Thirty-two senders of scheduler bank 0 fill the list with one long
  // message each. Then 256 senders of bank 1 arrive at reciprocal weights
  // alternating 256 and +weight (49,152 unless given), which keeps the
  // calendar's push queue long while the slots fill a few slots apart.
  // The holders' restamps land four slots ahead, so one that took a free
  // place in the list would be served ahead of senders waiting in the
  // calendar. The bench runs it after random, and tests/test_order_skew.py
  // runs it at three weights.
  localparam int SKEW_HOLDERS = 32;
  localparam int SKEW_BURST   = 256;

  task automatic test_skew_burst();
    int holders[$];
    int burst[$];
    int weight;
    weight = 49152;
    void'($value$plusargs("weight=%d", weight));
    watchdog_cycles = cycle + 40000;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    for (int s = 0; s < SENDERS; s++) begin
      if (^(10'(s)) == 1'b0 && holders.size() < SKEW_HOLDERS) begin
        holders.push_back(s);
      end
      if (^(10'(s)) == 1'b1 && burst.size() < SKEW_BURST) begin
        burst.push_back(s);
      end
    end
    foreach (holders[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(holders[i] * 4), 32'd16384);
    end
    foreach (burst[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(burst[i] * 4), i % 2 == 0 ? 32'd256 : 32'(weight));
    end

    // Holders, then the burst 200 cycles later
    foreach (holders[i]) begin
      void'(new_message(holders[i], 8192));
    end
    wait_cycles(200);
    foreach (burst[i]) begin
      void'(new_message(burst[i], 2048));
    end
    wait_idle(20000, "skew burst");
    order_report("skew burst");
  endtask

  // ====================================================================
  // Test: push_order
  // ====================================================================
  // Sixty-four senders of scheduler bank 0 at reciprocal weight 16,384
  // queue one 8,192-byte message each, so that every restamp moves four
  // slot widths and most of them wait in the calendar. After 600 cycles
  // 192 more senders of the same bank queue four one-pull messages each,
  // one sender after the other: the even ones at weight 8,192 with 256,
  // 64, 64 and 64 bytes, the odd ones at 32,768 with 64, 256, 256 and 256.
  // Every first stamp lies two slot widths past V. The order check alone
  // decides the test. The present block fails it, and
  // tests/test_push_order.py keeps it as an expected failure.
  localparam int PUSH_ORDER_HEAVY    = 64;
  localparam int PUSH_ORDER_LIGHT    = 192;
  localparam int PUSH_ORDER_MESSAGES = 4;
  localparam int PUSH_ORDER_WEIGHT   = 8192;

  task automatic test_push_order();
    int bank[$];
    int heavy[$];
    int light[$];
    logic short_first;
    watchdog_cycles = cycle + 60000;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    write_register(ADDR_MAX_PULL, 32'd4);
    order_mark();

    // Senders of bank 0
    for (int s = 0; s < SENDERS; s++) begin
      if (^(10'(s)) == 1'b0) begin
        bank.push_back(s);
      end
    end
    for (int i = 0; i < PUSH_ORDER_HEAVY; i++) begin
      heavy.push_back(bank[2 * i]);
    end
    for (int i = 0; i < PUSH_ORDER_LIGHT; i++) begin
      light.push_back(bank[i < PUSH_ORDER_HEAVY ? 2 * i + 1 : i + PUSH_ORDER_HEAVY]);
    end

    // Weights
    foreach (heavy[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(heavy[i] * 4), 32'd16384);
    end
    foreach (light[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(light[i] * 4),
                     32'(i % 2 == 0 ? PUSH_ORDER_WEIGHT : 4 * PUSH_ORDER_WEIGHT));
    end

    // Heavy senders, then the light ones
    foreach (heavy[i]) begin
      void'(new_message(heavy[i], 8192));
    end
    wait_cycles(600);
    foreach (light[i]) begin
      short_first = i % 2 != 0;
      for (int m = 0; m < PUSH_ORDER_MESSAGES; m++) begin
        void'(new_message(light[i], (m == 0) == short_first ? 64 : 256));
      end
    end
    wait_idle(40000, "push order");
    order_report("push order");
  endtask

  // ====================================================================
  // Test: wrap
  // ====================================================================
  // V crosses the 2^24 wrap of the finish times WRAP_CROSSINGS times in
  // each phase while the order is checked on every grant: first with
  // fewer backlogged senders than the list holds, then with twice as
  // many, so that the calendar carries most of them over the wrap. Two
  // visitors come back from idle now and then, so that stamps from V
  // also meet the wrap. Pulls of 1,024 bytes at reciprocal weights of
  // 40,959 to 65,535 step a finish time by 0.66 to 1.05 million units,
  // keep the grants paced by the tokens at four cycles and move V past
  // 2^24 in about 500 grants of the small phase. The grant count keeps a
  // fifth in hand for the visitors.
  localparam longint WRAP_SPAN      = 64'h100_0000;
  localparam int     WRAP_CROSSINGS = 2;
  localparam int     WRAP_PULL      = 16;
  localparam int     WRAP_VISITORS  = 2;

  logic wrap_visits_on   = 1'b0;
  logic wrap_visits_idle = 1'b1;

  // Visitors from idle
  task automatic wrap_visits(input int first_visitor);
    int visitor;
    wrap_visits_idle = 1'b0;
    while (wrap_visits_on) begin
      wait_cycles(random_range(40, 160));
      visitor = first_visitor + random_range(0, WRAP_VISITORS - 1);
      if (wrap_visits_on && phase_on && phase_grants > 0 &&
          fifo_depth[visitor] + pending_requests[visitor] == 0) begin
        void'(new_message(visitor, 64 * WRAP_PULL));
      end
    end
    wrap_visits_idle = 1'b1;
  endtask

  task automatic wrap_phase(input string phase, input int first_sender, input int senders);
    real    grant_interval;
    real    completion_interval;
    real    per_unit;
    longint target;
    int     visitor;
    int     weight;

    // Configuration after the core reset
    write_register(ADDR_MAX_PULL, 32'(WRAP_PULL));
    visitor = first_sender + senders;
    for (int i = 0; i < WRAP_VISITORS; i++) begin
      write_register(ADDR_WEIGHT_BASE + 14'((visitor + i) * 4), 32'hFFFF);
    end

    // Phase senders
    per_unit   = 0.0;
    phase_size = senders;
    for (int i = 0; i < senders; i++) begin
      weight          = 65535 - 8192 * (i % 4);
      phase_sender[i] = first_sender + i;
      phase_weight[i] = weight;
      per_unit       += 1.0 / (real'(WRAP_PULL) * real'(weight));
    end

    // Held start and feeder
    phase_held    = 1'b1;
    feeder_depth  = 4;
    feeder_length = 16 * 64 * WRAP_PULL;

    // Grants to pass the last wrap
    target        = WRAP_CROSSINGS * WRAP_SPAN + WRAP_SPAN / 4;
    share_skip    = 0;
    interval_skip = 1;
    interval_size = int'(1.2 * real'(target) * per_unit) + 64;

    // Phase with the visitors
    wrap_visits_on = 1'b1;
    fork
      wrap_visits(visitor);
    join_none
    run_phase(phase, 1'b0, 1'b0, 1'b0, 8 * interval_size + 8000, grant_interval, completion_interval);

    // Visitors off
    wrap_visits_on = 1'b0;
    while (!wrap_visits_idle) begin
      @(posedge clk);
    end

    // Wraps crossed
    $display("%s: %0d senders and %0d visitors, V at %0d units or more after %0d grants, %0d wraps of 2^24",
             phase, senders, WRAP_VISITORS, order_v_low, interval_size, order_v_low / WRAP_SPAN);
    if (order_v_low < target - WRAP_SPAN / 8) begin
      fail($sformatf("%s: V reached %0d units, short of %0d", phase, order_v_low, target - WRAP_SPAN / 8));
    end
  endtask

  task automatic test_wrap();
    watchdog_cycles = cycle + 60000;
    if (core_up) begin
      core_reset_pulse();
    end else begin
      start_up();
    end
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    wrap_phase("wrap list", 400, LIST_DEPTH - 8);
    core_reset_pulse();
    wrap_phase("wrap calendar", 600, 2 * LIST_DEPTH);
  endtask

  // ====================================================================
  // Test: starve
  // ====================================================================
  // Every sender requests once, in sender order at the request rate, at
  // the reset weight, while the grants stall for the first 800 cycles.
  // Most senders then wait in the calendar while new ones keep arriving,
  // and the order check has to see each of them served within one slot
  // width of its place.
  localparam int STARVE_STALL   = 800;
  localparam int STARVE_LONGEST = 300;

  task automatic test_starve();
    watchdog_cycles     = cycle + 40000;
    grant_ready_percent = 0;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd2);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 200;
    order_mark();
    for (int s = 0; s < SENDERS; s++) begin
      void'(new_message(s, random_range(1, STARVE_LONGEST)));
    end
    wait_cycles(STARVE_STALL);
    grant_ready_percent = 100;
    wait_idle(30000, "starve");
    order_report("starve");
  endtask

  // ====================================================================
  // Test: handover
  // ====================================================================
  // Random traffic from more senders than the list holds, cut by a core
  // reset. Then a held start of 40 senders, one message each, so that
  // every finish time is known exactly. The 24 short messages end first,
  // and the backlog falls to 16 while the calendar still holds senders.
  // At reciprocal weights of 5,000 and more a pull of four units moves a
  // finish time by more than a slot width, so every restamp lies past
  // the list's last entry and in a later slot. The order must be exact
  // all the same.
  localparam int HANDOVER_SENDERS = 35;
  localparam int HANDOVER_CYCLES  = 2000;
  localparam int HANDOVER_HELD    = 40;
  localparam int HANDOVER_AFTER   = 16;
  localparam int HANDOVER_WEIGHT  = 6000;
  localparam int HANDOVER_SPREAD  = 1000;
  localparam int HANDOVER_LONG    = 8192;
  localparam int STREAM_DEPTH     = 2;
  localparam int STREAM_LONGEST   = 1024;

  int   stream_sender [$];
  logic stream_on   = 1'b0;
  logic stream_idle = 1'b1;

  // Keeps every stream sender's queue topped up with messages of random length
  task automatic random_stream();
    int sender;
    stream_idle = 1'b0;
    while (stream_on) begin
      foreach (stream_sender[i]) begin
        sender = stream_sender[i];
        if (fifo_depth[sender] + pending_requests[sender] < STREAM_DEPTH) begin
          void'(new_message(sender, random_range(1, STREAM_LONGEST)));
        end
      end
      @(posedge clk);
    end
    stream_idle = 1'b1;
  endtask

  task automatic handover_weights();
    foreach (stream_sender[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(stream_sender[i] * 4), 32'(random_range(200, 2000)));
    end
  endtask

  // The prime sender holds V while the grants stall, as in a held phase
  // start, and every drain sender is stamped from that one V
  task automatic handover_drain();
    int accepted;
    int start;
    phase_name = "handover drain";
    phase_size = HANDOVER_HELD;
    prime_sender = 0;
    while (phase_member(prime_sender)) begin
      prime_sender++;
    end
    grant_ready_percent = 0;
    write_register(ADDR_WEIGHT_BASE + 14'(prime_sender * 4), 32'd1);
    for (int i = 0; i < HANDOVER_HELD; i++) begin
      write_register(ADDR_WEIGHT_BASE + 14'(phase_sender[i] * 4),
                     32'(random_range(HANDOVER_WEIGHT, HANDOVER_WEIGHT + HANDOVER_SPREAD)));
    end
    accepted = requests_accepted;
    void'(new_message(prime_sender, 32 * 64 * int'(model_max_pull)));
    start = cycle;
    while (requests_accepted == accepted && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Long messages first, then the short ones
    accepted = requests_accepted;
    for (int i = 0; i < HANDOVER_HELD; i++) begin
      void'(new_message(phase_sender[i], i < HANDOVER_AFTER ? HANDOVER_LONG : 256 * random_range(2, 8)));
    end
    start = cycle;
    while (requests_accepted < accepted + HANDOVER_HELD && cycle - start < 1000) begin
      @(posedge clk);
    end
    if (requests_accepted < accepted + HANDOVER_HELD) begin
      fail($sformatf("%s: %0d of %0d requests accepted with the grants held", phase_name,
                     requests_accepted - accepted, HANDOVER_HELD));
    end
    wait_cycles(100);
    order_mark();
    order_rebase();
    grant_ready_percent = 100;
    wait_idle(30000, phase_name);
    order_report(phase_name);
    prime_sender = -1;
  endtask

  task automatic test_handover();
    int pool[$];
    int pick;
    watchdog_cycles = cycle + 40000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd4);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 200;
    grant_ready_percent  = 100;
    for (int s = 0; s < SENDERS; s++) begin
      pool.push_back(s);
    end
    for (int i = 0; i < HANDOVER_HELD; i++) begin
      pick            = random_range(0, pool.size() - 1);
      phase_sender[i] = pool[pick];
      pool.delete(pick);
    end
    stream_sender.delete();
    for (int i = 0; i < HANDOVER_SENDERS; i++) begin
      stream_sender.push_back(phase_sender[i]);
    end
    handover_weights();
    order_mark();

    // Traffic with a core reset in its midst
    stream_on = 1'b1;
    fork
      random_stream();
    join_none
    wait_cycles(HANDOVER_CYCLES);
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    wait_core_up(800);
    handover_weights();
    wait_cycles(HANDOVER_CYCLES);
    stream_on = 1'b0;
    while (!stream_idle) begin
      @(posedge clk);
    end
    wait_idle(30000, "handover traffic");
    order_report("handover traffic");

    handover_drain();
  endtask

  // ====================================================================
  // Test: bank_rate
  // ====================================================================
  // Four times as many senders as the list holds, one message of 40 pulls
  // each at the reset weight, taken while the grants are held. The grants
  // are then counted over a fixed window, first with the senders drawn
  // from both scheduler banks, then from scheduler bank 1 alone.
  localparam int RATE_SENDERS = 128;
  localparam int RATE_LENGTH  = 2560;
  localparam int RATE_SETTLE  = 200;
  localparam int RATE_WINDOW  = 2400;

  task automatic rate_phase(input string phase, input logic one_bank);
    int  pool[$];
    int  chosen[$];
    int  in_bank[2];
    int  pick;
    int  accepted;
    int  start;
    int  counted;
    real interval;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 0;
    for (int s = 0; s < SENDERS; s++) begin
      if (!one_bank || ^(10'(s)) == 1'b1) begin
        pool.push_back(s);
      end
    end
    in_bank = '{0, 0};
    while (chosen.size() < RATE_SENDERS) begin
      pick = random_range(0, pool.size() - 1);
      chosen.push_back(pool[pick]);
      in_bank[^(10'(pool[pick]))]++;
      pool.delete(pick);
    end

    // Requests with the grants held
    accepted = requests_accepted;
    foreach (chosen[i]) begin
      void'(new_message(chosen[i], RATE_LENGTH));
    end
    start = cycle;
    while (requests_accepted < accepted + RATE_SENDERS && cycle - start < 4 * RATE_SENDERS + 400) begin
      @(posedge clk);
    end
    if (requests_accepted < accepted + RATE_SENDERS) begin
      fail($sformatf("%s: %0d of %0d requests accepted with the grants held", phase, requests_accepted - accepted,
                     RATE_SENDERS));
    end
    wait_cycles(RATE_SETTLE);

    // Window
    grant_ready_percent = 100;
    wait_cycles(RATE_SETTLE);
    counted = grants_total;
    wait_cycles(RATE_WINDOW);
    counted  = grants_total - counted;
    interval = counted == 0 ? 999.0 : real'(RATE_WINDOW) / real'(counted);
    $display("%s: %0d senders, %0d in scheduler bank 0 and %0d in bank 1, %0d grants in %0d cycles, %0.3f cycles a grant, limit %0.2f",
             phase, RATE_SENDERS, in_bank[0], in_bank[1], counted, RATE_WINDOW, interval, INTERVAL_LIMIT);
    if (round2(interval) > INTERVAL_LIMIT) begin
      fail($sformatf("%s: one grant every %0.3f cycles (%0d grants in %0d cycles), limit %0.2f", phase, interval,
                     counted, RATE_WINDOW, INTERVAL_LIMIT));
    end
  endtask

  task automatic test_bank_rate();
    watchdog_cycles = cycle + 20000;
    rate_phase("both banks", 1'b0);
    rate_phase("one bank", 1'b1);
  endtask

  // ====================================================================
  // Test: one_pull
  // ====================================================================
  // Messages of one pull from sixteen senders, a request offered in every
  // cycle and stale completions in every cycle that no real one takes.
  // Requests and grants are counted over a window after a warm-up.
  localparam int ONE_PULL_SENDERS = 16;
  localparam int ONE_PULL_WARMUP  = 3000;
  localparam int ONE_PULL_WINDOW  = 6000;
  localparam int ONE_PULL_LEAST   = 2996;

  logic one_pull_on   = 1'b0;
  logic one_pull_idle = 1'b1;

  // A stale completion takes a known slot with its tag inverted in the top
  // bit, and waits 32 cycles after the slot's grant as a real one would
  task automatic one_pull_stream(input int senders[$], input logic with_stale);
    int lengths[5];
    int slot;
    lengths = '{64, 100, 128, 200, 256};
    one_pull_idle = 1'b0;
    while (one_pull_on) begin
      while (request_queue.size() < 2) begin
        void'(new_message(senders[random_range(0, senders.size() - 1)], lengths[random_range(0, 4)]));
      end
      if (with_stale && completion_queue.size() == 0) begin
        slot = random_range(0, 1023);
        if (slot_known[slot] && (!slot_busy[slot] || cycle - slot_cycle[slot] >= 32)) begin
          schedule_completion(cycle, {time_base, slot_tag[slot] ^ 6'h20, 10'(slot)}, KIND_STALE);
        end
      end
      @(posedge clk);
    end
    one_pull_idle = 1'b1;
  endtask

  task automatic test_one_pull();
    int   senders[$];
    int   pick;
    int   requests;
    int   grants;
    logic known;
    watchdog_cycles = cycle + ONE_PULL_WARMUP + ONE_PULL_WINDOW + 12000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd4);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 120;
    grant_ready_percent  = 100;
    while (senders.size() < ONE_PULL_SENDERS) begin
      pick  = random_range(0, SENDERS - 1);
      known = 1'b0;
      foreach (senders[i]) begin
        known = known || senders[i] == pick;
      end
      if (!known) begin
        senders.push_back(pick);
      end
    end
    order_mark();
    one_pull_on = 1'b1;
    fork
      one_pull_stream(senders, 1'b1);
    join_none

    // Warm-up, then the window
    wait_cycles(ONE_PULL_WARMUP);
    requests = requests_accepted;
    grants   = grants_total;
    wait_cycles(ONE_PULL_WINDOW);
    requests = requests_accepted - requests;
    grants   = grants_total - grants;
    one_pull_on = 1'b0;
    while (!one_pull_idle) begin
      @(posedge clk);
    end
    $display("one_pull: %0d requests and %0d grants in %0d cycles, one request every %0.3f cycles, one grant every %0.3f, at least %0d of each",
             requests, grants, ONE_PULL_WINDOW, real'(ONE_PULL_WINDOW) / real'(requests > 0 ? requests : 1),
             real'(ONE_PULL_WINDOW) / real'(grants > 0 ? grants : 1), ONE_PULL_LEAST);
    if (requests < ONE_PULL_LEAST) begin
      fail($sformatf("one_pull: %0d requests accepted in %0d cycles, at least %0d", requests, ONE_PULL_WINDOW,
                     ONE_PULL_LEAST));
    end
    if (grants < ONE_PULL_LEAST) begin
      fail($sformatf("one_pull: %0d grants in %0d cycles, at least %0d", grants, ONE_PULL_WINDOW, ONE_PULL_LEAST));
    end
    wait_idle(4000, "one_pull");
    order_report("one_pull");
    check_all_registers(1'b1);
  endtask

  // ====================================================================
  // Test: tie
  // ====================================================================
  // A prime sender at reciprocal weight 1 holds V while the grants stall,
  // so that every other sender is stamped from the same V. Two thirds of
  // the senders share weight 218 and queue six messages of two to four
  // pulls each, the others one message at weights 219 to 233. The
  // read-ahead buffer cannot hold the next descriptor of every chained
  // sender, so many restamps at a change of message wait for their
  // descriptor while equal finish times stamped later enter the list.
  // The bench needs LIST_DEPTH 64 to hold the order exact for 61 senders.
  localparam int TIE_SENDERS  = 60;
  localparam int TIE_CHAINED  = 40;
  localparam int TIE_MESSAGES = 6;
  localparam int TIE_WEIGHT   = 218;
  localparam int TIE_PRIME    = 1;

  task automatic test_tie();
    int pool[$];
    int pick;
    int seed;
    int accepted;
    int start;
    watchdog_cycles = cycle + 30000;
    if (LIST_DEPTH < 64) begin
      fail($sformatf("tie: needs a bench built with LIST_DEPTH 64, this one has %0d", LIST_DEPTH));
      return;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed * 32'h0101_0101);
    grant_ready_percent = 0;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 1;
    completion_delay_min = 64;

    // Senders and weights, the chained ones first
    for (int s = 0; s < SENDERS; s++) begin
      if (s != TIE_PRIME) begin
        pool.push_back(s);
      end
    end
    phase_size = TIE_SENDERS;
    for (int i = 0; i < TIE_SENDERS; i++) begin
      pick            = random_range(0, pool.size() - 1);
      phase_sender[i] = pool[pick];
      phase_weight[i] = i < TIE_CHAINED ? TIE_WEIGHT : random_range(TIE_WEIGHT + 1, TIE_WEIGHT + 15);
      pool.delete(pick);
    end
    write_register(ADDR_WEIGHT_BASE + 14'(TIE_PRIME * 4), 32'd1);
    for (int i = 0; i < TIE_SENDERS; i++) begin
      write_register(ADDR_WEIGHT_BASE + 14'(phase_sender[i] * 4), 32'(phase_weight[i]));
    end

    // Prime sender, then one round of messages at a time, with the grants
    // held
    accepted = requests_accepted;
    void'(new_message(TIE_PRIME, 16 * 64));
    start = cycle;
    while (requests_accepted == accepted && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(100);
    for (int m = 0; m < TIE_MESSAGES; m++) begin
      for (int i = 0; i < TIE_SENDERS; i++) begin
        if (m == 0) begin
          void'(new_message(phase_sender[i], 64 * (i < TIE_CHAINED ? random_range(2, 4) : random_range(1, 8))));
        end else if (i < TIE_CHAINED) begin
          void'(new_message(phase_sender[i], 64 * random_range(2, 4)));
        end
      end
    end
    start = cycle;
    while (request_queue.size() > 0 || request_busy) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("tie: requests not accepted with the grants held");
        return;
      end
    end
    wait_cycles(100);
    order_mark();
    order_rebase();
    grant_ready_percent = 100;
    wait_idle(8000, "tie");
    order_report("tie");
  endtask

  // ====================================================================
  // Test: grant_bursts
  // ====================================================================
  // Sixty-four senders keep one long message each queued while gnt_ready
  // stays low for 1 to 40 cycles and then high for 8, so the grant queue
  // fills and its pulls transfer back to back. Only the pulls whose ids lie
  // in outstanding-table bank 0 are completed, 32 to 40 cycles after their
  // grants. The other completions are lost, which the sweep would answer
  // after TIMEOUT, here 0xFFFF and far beyond the run, so the other banks
  // run out of free ids and every later grant takes a bank-0 id. Every
  // completion that arrives is for an outstanding pull and in time, so
  // each must count in CPL_ACCEPTED and none in CPL_STALE. The counters
  // are read once the grants have stopped and the completions drained.
  // The present block fails the test, and tests/test_grant_bursts.py keeps
  // it as an expected failure.
  localparam int BURSTS_SENDERS = 64;
  localparam int BURSTS_LENGTH  = 65472;
  localparam int BURSTS_LOW_MAX = 40;
  localparam int BURSTS_HIGH    = 8;
  localparam int BURSTS_CYCLES  = 16000;

  task automatic test_grant_bursts();
    logic [31:0] accepted;
    logic [31:0] stale;
    logic [31:0] late;
    int          grants;
    int          completions;
    int          start;
    watchdog_cycles = cycle + BURSTS_CYCLES + 6000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    write_register(ADDR_BUCKET_DEPTH, 32'hFFFF);
    write_register(ADDR_TIMEOUT, 32'hFFFF);
    completion_mode      = 2;
    completion_delay_min = 32;
    completion_delay_max = 40;
    completion_bank      = 0;
    grant_ready_percent  = 0;
    order_mark();
    grants      = grants_total;
    completions = completion_handshakes;

    // Long messages under grant bursts
    for (int i = 0; i < BURSTS_SENDERS; i++) begin
      void'(new_message(5 * i, BURSTS_LENGTH));
    end
    grant_low_max = BURSTS_LOW_MAX;
    grant_high    = BURSTS_HIGH;
    wait_cycles(BURSTS_CYCLES);

    // Grants stopped, completions drained
    grant_high  = 0;
    grant_phase = 0;
    start = cycle;
    while ((completion_queue.size() > 0 || completion_busy) && cycle - start < 2000) begin
      @(posedge clk);
    end
    wait_cycles(100);
    grants      = grants_total - grants;
    completions = completion_handshakes - completions;
    order_report("grant bursts");

    // Completion counters
    read_register(ADDR_CPL_ACCEPTED, accepted);
    read_register(ADDR_CPL_STALE, stale);
    read_register(ADDR_CPL_LATE, late);
    $display("grant_bursts: %0d grants, %0d completions of bank-0 pulls in %0d cycles; CPL_ACCEPTED %0d, CPL_STALE %0d, CPL_LATE %0d, expected %0d, %0d, %0d",
             grants, completions, BURSTS_CYCLES, accepted, stale, late, expect_counter[C_CPL_ACCEPTED],
             expect_counter[C_CPL_STALE], expect_counter[C_CPL_LATE]);
    if (accepted != expect_counter[C_CPL_ACCEPTED] || stale != expect_counter[C_CPL_STALE] ||
        late != expect_counter[C_CPL_LATE]) begin
      fail($sformatf("grant_bursts: %0d of %0d completions of outstanding pulls not accepted (CPL_ACCEPTED %0d, CPL_STALE %0d, CPL_LATE %0d)",
                     int'(expect_counter[C_CPL_ACCEPTED]) - int'(accepted), completions, accepted, stale, late));
    end
    check_model(ADDR_GRANTS);
    check_model(ADDR_TIMEOUT_FREED);
    completion_bank = -1;
  endtask

  // ====================================================================
  // Seeds and sender draws
  // ====================================================================
  function automatic int seed_given();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic void seed_random(int seed);
    random_state = 32'h2545_F491 ^ 32'(seed * 32'h0101_0101);
  endfunction

  // Distinct senders drawn from all of them
  function automatic void draw_senders(input int count, output int chosen[$]);
    int pool[$];
    int pick;
    chosen.delete();
    for (int s = 0; s < SENDERS; s++) begin
      pool.push_back(s);
    end
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, pool.size() - 1);
      chosen.push_back(pool[pick]);
      pool.delete(pick);
    end
  endfunction

  // ====================================================================
  // Test: tie_drain
  // ====================================================================
  // Every weight stays at its reset value, so pulls of four units keep
  // meeting at equal finish times. A round draws 1 to 16 senders more than
  // the list holds and queues two to five messages of one or two pulls for
  // each while the grants stall for 300 to 900 cycles. While the backlog
  // drains, four more such messages of the same senders follow every 5 to
  // 60 cycles, 40 times. Every pull must be granted exactly once and in
  // message and offset order, and equal finish times go in stamp order
  // once the backlog fits the list again. A set of twelve rounds follows a
  // core reset, and the test runs twelve sets unless +rounds says
  // otherwise.
  localparam int TIE_DRAIN_SET    = 12;
  localparam int TIE_DRAIN_ROUNDS = 12 * TIE_DRAIN_SET;
  localparam int TIE_DRAIN_EXTRA  = 16;
  localparam int TIE_DRAIN_MOST   = 5;
  localparam int TIE_DRAIN_GROUPS = 40;
  localparam int TIE_DRAIN_LIMIT  = 10000;

  function automatic void tie_drain_message(int sender);
    void'(new_message(sender, 256 * random_range(1, 2)));
  endfunction

  task automatic test_tie_drain();
    int senders[$];
    int messages[$];
    int rounds;
    int played;
    int errors;
    int grants;
    int twice;
    int skipped;
    int misplaced;
    int compared;
    int misses;
    int lost;
    int pulls;
    int queued;
    int start;
    rounds = TIE_DRAIN_ROUNDS;
    void'($value$plusargs("rounds=%d", rounds));
    seed_random(seed_given());
    grant_ready_percent = 0;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd4);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 200;
    order_mark();
    grants    = grants_total;
    twice     = pulls_twice;
    skipped   = pulls_skipped;
    misplaced = pulls_misplaced;
    compared  = order_compared;
    misses    = order_misses;
    lost      = 0;
    played    = 0;
    errors    = error_count;

    for (int round = 1; round <= rounds; round++) begin
      watchdog_cycles = cycle + TIE_DRAIN_LIMIT + 6000;
      if (round > 1 && round % TIE_DRAIN_SET == 1) begin
        core_reset_pulse();
      end
      draw_senders(random_range(LIST_DEPTH + 1, LIST_DEPTH + TIE_DRAIN_EXTRA), senders);

      // Backlog with the grants held
      grant_ready_percent = 0;
      messages.delete();
      foreach (senders[i]) begin
        messages.push_back(random_range(2, TIE_DRAIN_MOST));
      end
      for (int m = 0; m < TIE_DRAIN_MOST; m++) begin
        foreach (senders[i]) begin
          if (m < messages[i]) begin
            tie_drain_message(senders[i]);
          end
        end
      end
      wait_cycles(random_range(300, 900));

      // Drain, with more messages of the same senders
      grant_ready_percent = 100;
      for (int group = 0; group < TIE_DRAIN_GROUPS; group++) begin
        wait_cycles(random_range(5, 60));
        repeat (4) begin
          tie_drain_message(senders[random_range(0, senders.size() - 1)]);
        end
      end
      start = cycle;
      while (!block_idle() && cycle - start < TIE_DRAIN_LIMIT) begin
        @(posedge clk);
      end

      // Lost entries
      if (!block_idle()) begin
        pulls  = 0;
        queued = 0;
        foreach (senders[i]) begin
          pulls  += pulls_left(senders[i]);
          queued += fifo_depth[senders[i]];
        end
        lost += pulls;
        fail($sformatf("tie_drain round %0d: %0d pulls of %0d messages never granted, %0d requests not accepted, %0d cycles after the last request",
                       round, pulls, queued, request_queue.size() + int'(request_busy), TIE_DRAIN_LIMIT));
      end
      wait_cycles(80);
      played = round;

      // Rounds after the first failing one would bury its messages
      if (error_count > errors) begin
        break;
      end
    end

    order_report("tie_drain");
    $display("tie_drain: LIST_DEPTH %0d, %0d of %0d rounds, %0d grants, %0d pulls granted twice, %0d skipped, %0d out of order, %0d never granted, %0d grants checked against the stamp order, %0d order misses",
             LIST_DEPTH, played, rounds, grants_total - grants, pulls_twice - twice, pulls_skipped - skipped,
             pulls_misplaced - misplaced, lost, order_compared - compared, order_misses - misses);
  endtask

  // ====================================================================
  // Test: list_crossing
  // ====================================================================
  // One request for an idle sender of a set of 128 is offered whenever the
  // backlogged senders and the request on offer number LIST_DEPTH or
  // fewer, each with one message of four to eight pulls. The backlog then
  // stays at LIST_DEPTH and one more, and falls to the list's size at
  // nearly every message end. Grants are counted over a window after a
  // warm-up.
  localparam int CROSSING_POOL   = 128;
  localparam int CROSSING_WARMUP = 2000;
  localparam int CROSSING_WINDOW = 6000;
  localparam int CROSSING_LEAST  = 2996;

  logic crossing_on   = 1'b0;
  logic crossing_idle = 1'b1;

  task automatic crossing_stream(input int senders[$]);
    int sender;
    crossing_idle = 1'b0;
    while (crossing_on) begin
      if (senders_queued + request_queue.size() + int'(request_busy) <= LIST_DEPTH) begin
        sender = senders[random_range(0, senders.size() - 1)];
        while (fifo_depth[sender] + pending_requests[sender] > 0) begin
          sender = senders[random_range(0, senders.size() - 1)];
        end
        void'(new_message(sender, 256 * random_range(4, 8)));
      end
      @(posedge clk);
    end
    crossing_idle = 1'b1;
  endtask

  task automatic test_list_crossing();
    int senders[$];
    int grants;
    int crossings;
    seed_random(seed_given());
    watchdog_cycles = cycle + CROSSING_WARMUP + CROSSING_WINDOW + 12000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd4);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 120;
    grant_ready_percent  = 100;
    draw_senders(CROSSING_POOL, senders);
    order_mark();
    crossing_on = 1'b1;
    fork
      crossing_stream(senders);
    join_none

    // Warm-up, then the window
    wait_cycles(CROSSING_WARMUP);
    grants    = grants_total;
    crossings = list_crossings;
    wait_cycles(CROSSING_WINDOW);
    grants    = grants_total - grants;
    crossings = list_crossings - crossings;
    crossing_on = 1'b0;
    while (!crossing_idle) begin
      @(posedge clk);
    end
    $display("list_crossing: %0d grants in %0d cycles, %0d crossings, at least %0d", grants, CROSSING_WINDOW,
             crossings, CROSSING_LEAST);
    if (grants < CROSSING_LEAST) begin
      fail($sformatf("list_crossing: %0d grants in %0d cycles with the backlog at %0d and %0d senders, %0d falls to the list's size, at least %0d",
                     grants, CROSSING_WINDOW, LIST_DEPTH, LIST_DEPTH + 1, crossings, CROSSING_LEAST));
    end
    wait_idle(8000, "list_crossing");
    order_report("list_crossing");
  endtask

  // ====================================================================
  // Test: far_restamps
  // ====================================================================
  // The first phase of bank_rate with reciprocal weights of 16,384 to
  // 65,535, so that every restamp of a one-unit pull lands one to four
  // calendar slots past the sender's finish time. The 128 senders are
  // drawn from both scheduler banks, and completions follow their grants
  // by 64 cycles as there.
  localparam int FAR_SENDERS     = 128;
  localparam int FAR_LENGTH      = 2560;
  localparam int FAR_WEIGHT_LOW  = 16384;
  localparam int FAR_WEIGHT_HIGH = 65535;
  localparam int FAR_SETTLE      = 200;
  localparam int FAR_WINDOW      = 2400;

  // Transfers are counted at the window's 2,400 edges. One grant every two
  // cycles puts 1,200 there whatever the window's phase. A stream that
  // keeps that rate while its phase moves by one cycle (a three-cycle gap
  // made up by a back-to-back pair) can leave the make-up outside the
  // window, so the bar gives up one transfer and no more.
  localparam int FAR_LEAST = FAR_WINDOW / 2 - 1;

  // Requests of the drawn senders with the grants held, then the window
  task automatic far_window(input string name, input int senders[$], input string detail);
    int  accepted;
    int  start;
    int  counted;
    real interval;
    accepted = requests_accepted;
    foreach (senders[i]) begin
      void'(new_message(senders[i], FAR_LENGTH));
    end
    start = cycle;
    while (requests_accepted < accepted + senders.size() && cycle - start < 4 * senders.size() + 400) begin
      @(posedge clk);
    end
    if (requests_accepted < accepted + senders.size()) begin
      fail($sformatf("%s: %0d of %0d requests accepted with the grants held", name, requests_accepted - accepted,
                     senders.size()));
    end
    wait_cycles(FAR_SETTLE);

    grant_ready_percent = 100;
    wait_cycles(FAR_SETTLE);
    counted = grants_total;
    wait_cycles(FAR_WINDOW);
    counted  = grants_total - counted;
    interval = counted == 0 ? 999.0 : real'(FAR_WINDOW) / real'(counted);
    $display("%s: %0d grants in %0d cycles, %0.3f cycles a grant, at least %0d; %s", name, counted, FAR_WINDOW,
             interval, FAR_LEAST, detail);
    if (counted < FAR_LEAST) begin
      fail($sformatf("%s: %0d grants in %0d cycles, one every %0.3f cycles, at least %0d for one every 2.00",
                     name, counted, FAR_WINDOW, interval, FAR_LEAST));
    end
    wait_idle(20000, name);
    order_report(name);
  endtask

  task automatic test_far_restamps();
    int senders[$];
    int in_bank[2];
    seed_random(seed_given());
    watchdog_cycles = cycle + 40000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 0;
    draw_senders(FAR_SENDERS, senders);
    in_bank = '{0, 0};
    foreach (senders[i]) begin
      in_bank[^(10'(senders[i]))]++;
      write_register(ADDR_WEIGHT_BASE + 14'(senders[i] * 4), 32'(random_range(FAR_WEIGHT_LOW, FAR_WEIGHT_HIGH)));
    end
    order_mark();
    far_window("far_restamps", senders, $sformatf("%0d senders, %0d in scheduler bank 0 and %0d in bank 1",
                                                  FAR_SENDERS, in_bank[0], in_bank[1]));
  endtask

  // ====================================================================
  // Test: shared_weight
  // ====================================================================
  // far_restamps with one weight for all 128 senders, 64 of each
  // scheduler bank, and completions 40 to 200 cycles after their
  // transfers. The weight is drawn from 16,384 to 65,535 unless +weight
  // names it, so every restamp steps one to four calendar slots and
  // senders stamped from one V keep sharing finish times. The rate bar is
  // far_restamps' one: one grant every two cycles (Interface
  // Specification, section 2.2).
  task automatic test_shared_weight();
    int senders[$];
    int pool[2][$];
    int pick;
    int weight;
    int in_bank[2];
    seed_random(seed_given());
    watchdog_cycles = cycle + 40000;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd1);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 200;
    grant_ready_percent  = 0;
    for (int s = 0; s < SENDERS; s++) begin
      pool[^(10'(s))].push_back(s);
    end
    // 64 of each bank, offered in a random order of banks
    senders.delete();
    for (int i = 0; i < FAR_SENDERS; i++) begin
      pick = random_range(0, pool[i % 2].size() - 1);
      senders.push_back(pool[i % 2][pick]);
      pool[i % 2].delete(pick);
    end
    for (int i = FAR_SENDERS - 1; i > 0; i--) begin
      pick = random_range(0, i);
      {senders[i], senders[pick]} = {senders[pick], senders[i]};
    end
    weight = random_range(FAR_WEIGHT_LOW, FAR_WEIGHT_HIGH);
    void'($value$plusargs("weight=%d", weight));
    in_bank = '{0, 0};
    foreach (senders[i]) begin
      in_bank[^(10'(senders[i]))]++;
      write_register(ADDR_WEIGHT_BASE + 14'(senders[i] * 4), 32'(weight));
    end
    order_mark();

    far_window("shared_weight", senders, $sformatf("weight %0d, %0d senders, %0d in scheduler bank 0 and %0d in bank 1",
                                                   weight, FAR_SENDERS, in_bank[0], in_bank[1]));
  endtask

  // ====================================================================
  // Test: one_pull_draws
  // ====================================================================
  // The traffic of one_pull without the stale completions, drawn afresh
  // from seed, seed + 1 and on, each draw after a core reset. Every draw
  // must reach the bar on its own.
  localparam int ONE_PULL_DRAWS = 24;

  task automatic test_one_pull_draws();
    int senders[$];
    int seed;
    int draws;
    int requests;
    int grants;
    int short_grants;
    int short_requests;
    int least_grants;
    int least_requests;
    int least_seed;
    seed  = seed_given();
    draws = ONE_PULL_DRAWS;
    void'($value$plusargs("draws=%d", draws));
    short_grants   = 0;
    short_requests = 0;
    least_grants   = NEVER;
    least_requests = NEVER;
    least_seed     = seed;
    for (int draw = 0; draw < draws; draw++) begin
      watchdog_cycles = cycle + ONE_PULL_WARMUP + ONE_PULL_WINDOW + 8000;
      seed_random(seed + draw);
      start_up();
      write_register(ADDR_MAX_PULL, 32'd4);
      completion_mode      = 2;
      completion_delay_min = 40;
      completion_delay_max = 120;
      grant_ready_percent  = 100;
      draw_senders(ONE_PULL_SENDERS, senders);
      order_mark();
      one_pull_on = 1'b1;
      fork
        one_pull_stream(senders, 1'b0);
      join_none

      // Warm-up, then the window
      wait_cycles(ONE_PULL_WARMUP);
      requests = requests_accepted;
      grants   = grants_total;
      wait_cycles(ONE_PULL_WINDOW);
      requests = requests_accepted - requests;
      grants   = grants_total - grants;
      one_pull_on = 1'b0;
      while (!one_pull_idle) begin
        @(posedge clk);
      end
      $display("one_pull_draws seed %0d: %0d requests and %0d grants in %0d cycles%s", seed + draw, requests, grants,
               ONE_PULL_WINDOW, grants < ONE_PULL_LEAST || requests < ONE_PULL_LEAST ? string'(", short") : string'(""));
      if (grants < ONE_PULL_LEAST) begin
        short_grants++;
      end
      if (requests < ONE_PULL_LEAST) begin
        short_requests++;
      end
      if (grants < least_grants) begin
        least_grants = grants;
        least_seed   = seed + draw;
      end
      if (requests < least_requests) begin
        least_requests = requests;
      end
      wait_idle(4000, "one_pull_draws");
      order_report("one_pull_draws");
    end

    $display("one_pull_draws: %0d draws, %0d below %0d grants and %0d below %0d requests in %0d cycles, least %0d grants (seed %0d) and %0d requests",
             draws, short_grants, ONE_PULL_LEAST, short_requests, ONE_PULL_LEAST, ONE_PULL_WINDOW, least_grants,
             least_seed, least_requests);
    if (short_grants > 0) begin
      fail($sformatf("one_pull_draws: %0d of %0d draws with fewer than %0d grants in %0d cycles, least %0d (seed %0d)",
                     short_grants, draws, ONE_PULL_LEAST, ONE_PULL_WINDOW, least_grants, least_seed));
    end
    if (short_requests > 0) begin
      fail($sformatf("one_pull_draws: %0d of %0d draws with fewer than %0d requests accepted in %0d cycles, least %0d",
                     short_requests, draws, ONE_PULL_LEAST, ONE_PULL_WINDOW, least_requests));
    end
  endtask

  // ====================================================================
  // Test: weight_race
  // ====================================================================
  // Four rivals at reciprocal weight 1,024 stay backlogged with four
  // messages queued. In each round a sender at rest is written weight 256
  // and then 4,096, back to back, and its request of 16 pulls follows the
  // posts by 0 to 15 cycles. The first write holds the second back by one
  // access, so the activation can read the slice before the second lands.
  // Its restamps may then take either weight while it stays backlogged.
  // Once it has left, a second request activates it with the new weight.
  localparam int RACE_ROUNDS     = 32;
  localparam int RACE_RIVALS     = 4;
  localparam int RACE_RIVAL_BASE = 16;
  localparam int RACE_BASE       = 64;
  localparam int RACE_OLD        = 256;
  localparam int RACE_NEW        = 4096;
  localparam int RACE_RIVAL      = 1024;

  task automatic test_weight_race();
    int rivals[$];
    int racer;
    int first;
    int index;
    int start;
    watchdog_cycles = cycle + 40000;
    start_up();
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;
    for (int i = 0; i < RACE_RIVALS; i++) begin
      rivals.push_back(RACE_RIVAL_BASE + i);
      write_register(ADDR_WEIGHT_BASE + 14'(rivals[i] * 4), 32'(RACE_RIVAL));
    end

    for (int round = 0; round < RACE_ROUNDS; round++) begin
      racer = RACE_BASE + round;
      foreach (rivals[i]) begin
        while (fifo_depth[rivals[i]] + pending_requests[rivals[i]] < 4) begin
          void'(new_message(rivals[i], 2048));
        end
      end
      while (request_queue.size() > 0 || request_busy) begin
        @(posedge clk);
      end

      // Request while the second write is open
      first = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(racer * 4), 32'(RACE_OLD), 3'b010, EXPECT_OKAY);
      index = ahb_post(0, 1'b1, ADDR_WEIGHT_BASE + 14'(racer * 4), 32'(RACE_NEW), 3'b010, EXPECT_OKAY);
      wait_cycles(round % 16);
      void'(new_message(racer, 16 * 256));
      ahb_wait(first);
      model_write(ADDR_WEIGHT_BASE + 14'(racer * 4), xfer_wdata[first]);
      ahb_wait(index);
      model_write(ADDR_WEIGHT_BASE + 14'(racer * 4), xfer_wdata[index]);

      // Activation after the write
      start = cycle;
      while ((fifo_depth[racer] > 0 || pending_requests[racer] > 0) && cycle - start < 2000) begin
        @(posedge clk);
      end
      if (fifo_depth[racer] > 0 || pending_requests[racer] > 0) begin
        fail($sformatf("weight race: sender %0d still queued 2000 cycles into round %0d", racer, round));
        return;
      end
      void'(new_message(racer, 4 * 256));
    end
    wait_idle(20000, "weight race");
    order_report("weight race");
  endtask

  // ====================================================================
  // Test: park_ties
  // ====================================================================
  // Every weight stays at its reset value and MAX_PULL is 4, so messages
  // of one or two pulls keep meeting at equal finish times. A round draws
  // LIST_DEPTH senders that stay backlogged with four messages queued for
  // +stay cycles, and 1 to +extra more senders with one to three messages
  // each, all queued while the grants are held. With +visit, one of the
  // extra senders comes back with one message every +visit cycles. After
  // an extra sender has left, the calendar can still hold stamps, and a
  // parked restamp can go there while LIST_DEPTH senders are backlogged.
  // Equal finish times made then must still be served in stamp order,
  // which the order check tests once the backlog has fitted the list for
  // SETTLE_GRANTS grants. Each round ends with a drain.
  localparam int PARK_TIES_DEPTH = 4;

  task automatic test_park_ties();
    int senders[$];
    int rounds;
    int extra;
    int stay;
    int visit;
    int start;
    int sender;
    rounds = 8;
    extra  = 1;
    stay   = 2000;
    visit  = 0;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("stay=%d", stay));
    void'($value$plusargs("visit=%d", visit));
    seed_random(seed_given());
    grant_ready_percent = 0;
    start_up();
    write_register(ADDR_MAX_PULL, 32'd4);
    completion_mode      = 2;
    completion_delay_min = 40;
    completion_delay_max = 200;
    order_mark();

    for (int round = 1; round <= rounds; round++) begin
      watchdog_cycles = cycle + stay + 20000;
      draw_senders(LIST_DEPTH + random_range(1, extra), senders);

      // Backlog with the grants held
      grant_ready_percent = 0;
      foreach (senders[i]) begin
        repeat (i < LIST_DEPTH ? PARK_TIES_DEPTH : random_range(1, 3)) begin
          tie_drain_message(senders[i]);
        end
      end
      wait_cycles(random_range(300, 900));

      // Stayers topped up, visits from the extra senders
      grant_ready_percent = 100;
      start = cycle;
      while (cycle - start < stay) begin
        @(posedge clk);
        if (visit > 0 && (cycle - start) % visit == 0) begin
          sender = senders[random_range(LIST_DEPTH, senders.size() - 1)];
          if (fifo_depth[sender] + pending_requests[sender] == 0) begin
            tie_drain_message(sender);
          end
        end
        sender = senders[random_range(0, LIST_DEPTH - 1)];
        if (fifo_depth[sender] + pending_requests[sender] < PARK_TIES_DEPTH) begin
          tie_drain_message(sender);
        end
      end
      wait_idle(10000, $sformatf("park_ties round %0d", round));
    end
    order_report("park_ties");
  endtask

  // ====================================================================
  // Test: slot_gap
  // ====================================================================
  // Forty heavy senders of scheduler bank 1 at reciprocal weight 65,535
  // pull 32 units at a time, so each restamp lands 128 slots past its
  // finish time and the next occupied slot lies more than 64 slots past
  // V's. Then 64 light senders of bank 0 at weights of 12,000 to 20,000
  // queue two one-pull messages of 1,024 bytes each and are stamped about
  // 12 to 20 slots past V, into that gap. Their pushes queue behind the
  // bank's weight reads, so a light slot can end while pushes for it still
  // wait, and those pushes are early against the heavy slot that becomes
  // current. An early push must not start beside the pop of the heavy
  // head on the other bank. The light weights differ so that the pushes
  // behind the queue head carry stamps of their own and may pass it.
  //
  // The fault shows only in a window of a few cycles. This setting, found
  // by a search over counts, pull sizes, weights and delays, hit it in 36
  // of 40 draws on efbd8ca, so a change of the scheduler's timing can
  // lose it. The test runs GAP_DRAWS draws from +seed on, each after a
  // core reset, or only the one that +draw names.
  localparam int GAP_DRAWS        = 6;
  localparam int GAP_HEAVY        = 40;
  localparam int GAP_LIGHT        = 64;
  localparam int GAP_MAX_PULL     = 32;
  localparam int GAP_PULLS        = 16;
  localparam int GAP_WEIGHT       = 65535;
  localparam int GAP_LIGHT_LOW    = 12000;
  localparam int GAP_LIGHT_HIGH   = 20000;
  localparam int GAP_LENGTH       = 1024;
  localparam int GAP_MESSAGES     = 2;
  localparam int GAP_SETTLE       = 200;

  task automatic slot_gap_draw(input int seed);
    int pool[$];
    int heavy[$];
    int light[$];
    int pick;
    watchdog_cycles = cycle + 40000;
    seed_random(seed);
    start_up();
    write_register(ADDR_MAX_PULL, 32'(GAP_MAX_PULL));
    completion_mode      = 1;
    completion_delay_min = 64;
    grant_ready_percent  = 100;

    // Heavy senders from bank 1, light ones from bank 0
    for (int bank = 1; bank >= 0; bank--) begin
      pool.delete();
      for (int s = 0; s < SENDERS; s++) begin
        if (^(10'(s)) == 1'(bank)) begin
          pool.push_back(s);
        end
      end
      for (int i = 0; i < (bank == 1 ? GAP_HEAVY : GAP_LIGHT); i++) begin
        pick = random_range(0, pool.size() - 1);
        if (bank == 1) begin
          heavy.push_back(pool[pick]);
        end else begin
          light.push_back(pool[pick]);
        end
        pool.delete(pick);
      end
    end
    foreach (heavy[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(heavy[i] * 4), 32'(GAP_WEIGHT));
    end
    foreach (light[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(light[i] * 4), 32'(random_range(GAP_LIGHT_LOW, GAP_LIGHT_HIGH)));
    end
    order_mark();

    // Heavy messages, then the light ones
    foreach (heavy[i]) begin
      void'(new_message(heavy[i], 64 * GAP_MAX_PULL * GAP_PULLS));
    end
    while (request_queue.size() > 0 || request_busy) begin
      @(posedge clk);
    end
    wait_cycles(GAP_SETTLE);
    foreach (light[i]) begin
      repeat (GAP_MESSAGES) begin
        void'(new_message(light[i], GAP_LENGTH));
      end
    end
    wait_idle(40000, $sformatf("slot_gap seed %0d", seed));
    order_report($sformatf("slot_gap seed %0d", seed));
  endtask

  task automatic test_slot_gap();
    int seed;
    int only;
    seed = seed_given();
    only = -1;
    void'($value$plusargs("draw=%d", only));
    for (int draw = 0; draw < GAP_DRAWS; draw++) begin
      if (only < 0 || only == draw) begin
        slot_gap_draw(seed + draw);
      end
    end
  endtask

  // ====================================================================
  // Start
  // ====================================================================
  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "loop":           test_loop();
      "feedthrough":    test_feedthrough();
      "core_reset":     test_core_reset();
      "ahb_reset":      test_ahb_reset();
      "registers":      test_registers();
      "fairness":       test_fairness();
      "rate":           test_rate();
      "random":         test_random();
      "senders1024":    test_senders1024();
      "timeout":        test_timeout();
      "calendar":       test_calendar();
      "skew_burst":     test_skew_burst();
      "push_order":     test_push_order();
      "wrap":           test_wrap();
      "starve":         test_starve();
      "handover":       test_handover();
      "bank_rate":      test_bank_rate();
      "one_pull":       test_one_pull();
      "tie":            test_tie();
      "grant_bursts":   test_grant_bursts();
      "tie_drain":      test_tie_drain();
      "list_crossing":  test_list_crossing();
      "far_restamps":   test_far_restamps();
      "shared_weight":  test_shared_weight();
      "one_pull_draws": test_one_pull_draws();
      "weight_race":    test_weight_race();
      "park_ties":      test_park_ties();
      "slot_gap":       test_slot_gap();
      default:          fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int from;
    for (int s = 0; s < SENDERS; s++) begin
      sender_last_id[s]    = '0;
      sender_last_issue[s] = '0;
      sender_grants[s]     = 0;
      window_count[s]      = 0;
      random_next[s]       = 0;
      random_last[s]       = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      slot_known[i]  = 1'b0;
      slot_tag[i]    = '0;
      slot_sender[i] = '0;
      slot_issue[i]  = '0;
      slot_cycle[i]  = 0;
      slot_freed[i]  = -1000;
    end
    for (int i = 0; i < FT_DEPTH; i++) begin
      ft_history_valid[i] = 1'b0;
      ft_history_data[i]  = '0;
    end
    ft_last_data = '0;
    grant_held   = '0;
    model_core_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    // The sign-off command takes at most 12 runs, so a run can hold several
    // tests, named with commas between them. Each later test starts with a
    // core reset.
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    wait_cycles(10);
    finish_run();
  end

endmodule

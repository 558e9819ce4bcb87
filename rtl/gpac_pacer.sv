// ----------------------------------------------------------------------
// gpac_pacer.sv    Token bucket, grant queue and grant output
// ----------------------------------------------------------------------

module gpac_pacer
  import gpac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // Rate and configuration
  input  logic [RATE_W-1:0]    rate,
  input  logic [15:0]          cfg_bucket_depth,

  // Pulls from the scheduler
  input  logic                 pull_valid,
  output logic                 pull_ready,
  input  pull_t                pull,

  // Free pull ids
  input  logic                 id_valid,
  output logic                 id_ready,
  input  logic [PULL_ID_W-1:0] id_value,

  // Grants
  output logic                 gnt_valid,
  input  logic                 gnt_ready,
  output logic [63:0]          gnt_data,

  // Outstanding write-back and event
  output logic                 wb_valid,
  output logic [PULL_ID_W-1:0] wb_id,
  output logic [SENDER_W-1:0]  wb_sender,
  output logic                 ev_grant
);

  localparam int GRANT_DEPTH = 4;
  localparam int GRANT_PTR_W = $clog2(GRANT_DEPTH) + 1;
  localparam int PULL_W      = $bits(pull_t);
  localparam int PULL_HALF   = PULL_W / 2;

  logic release_now;

  // ====================================================================
  // Pull buffer
  // ====================================================================
  // Two entries with a registered ready. The ready ignores a release in
  // the same cycle, which costs a bubble only after the buffer was full.
  pull_t [1:0] pull_entry;
  logic [1:0]  pull_store;
  logic [1:0]  pull_write;
  logic [1:0]  pull_read;
  logic [1:0]  pull_count;
  logic        pull_take;
  logic        pull_ready_q;
  pull_t       head_pull;

  assign pull_count = pull_write - pull_read;
  assign pull_take  = pull_valid & pull_ready_q;
  assign head_pull  = pull_entry[pull_read[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_write   <= '0;
      pull_read    <= '0;
      pull_ready_q <= 1'b1;
    end else begin
      pull_write   <= pull_write + {1'b0, pull_take};
      pull_read    <= pull_read + {1'b0, release_now};
      pull_ready_q <= (pull_count == 2'd0) || (pull_count == 2'd1 && !pull_take);
    end
  end

  // A free entry is written every cycle; the pointer moves on a take only
  for (genvar entry = 0; entry < 2; entry++) begin : g_pull_entry
    assign pull_store[entry] = !pull_count[1] && (pull_write[0] == 1'(entry));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic entry_clk;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (pull_store[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        pull_entry[entry][half*PULL_HALF +: PULL_HALF] <= pull[half*PULL_HALF +: PULL_HALF];
      end
    end
  end

  assign pull_ready = pull_ready_q & rst_n;

  // ====================================================================
  // Id buffer
  // ====================================================================
  logic [1:0][PULL_ID_W-1:0] id_entry;
  logic [1:0]                id_store;
  logic [1:0]                id_write;
  logic [1:0]                id_read;
  logic [1:0]                id_count;
  logic                      id_take;
  logic                      id_ready_q;
  logic [PULL_ID_W-1:0]      head_id;

  assign id_count = id_write - id_read;
  assign id_take  = id_valid & id_ready_q;
  assign head_id  = id_entry[id_read[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_write   <= '0;
      id_read    <= '0;
      id_ready_q <= 1'b1;
    end else begin
      id_write   <= id_write + {1'b0, id_take};
      id_read    <= id_read + {1'b0, release_now};
      id_ready_q <= (id_count == 2'd0) || (id_count == 2'd1 && !id_take);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_id_entry
    logic entry_clk;

    assign id_store[entry] = !id_count[1] && (id_write[0] == 1'(entry));

    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (id_store[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_entry[entry] <= id_value;
    end
  end

  assign id_ready = id_ready_q & rst_n;

  // ====================================================================
  // Token bucket and release decision
  // ====================================================================
  // The release compares T alone, which already holds the previous sum
  // and cap, and T + R is formed for both outcomes beside it, so the
  // release only selects. A pull larger than the bucket, left over from a
  // smaller BUCKET_DEPTH, goes at a full bucket and T stops at zero.
  logic [TOKEN_W-1:0] tokens;
  logic [TOKEN_W-1:0] bucket_cap;
  logic [6:0]         head_units;
  logic [TOKEN_W-1:0] head_cost;
  logic               head_ready;
  logic               covers_cost;
  logic               bucket_full;
  logic               grant_full;

  assign bucket_cap  = {cfg_bucket_depth, 8'h00};
  assign head_units  = (head_pull.size == '0) ? 7'd64 : {1'b0, head_pull.size};
  assign head_cost   = {3'b000, head_units, 14'h0000};
  assign head_ready  = (pull_count != 2'd0) & (id_count != 2'd0);

  assign covers_cost = (tokens[TOKEN_W-1:14] >= {3'b000, head_units});
  assign bucket_full = (tokens >= bucket_cap);
  assign release_now = head_ready & ~grant_full & (covers_cost | bucket_full);

  // Sums of three and four terms are written in carry-save form, so that
  // every flag and value below costs a single carry chain.
  localparam int SUM_W = TOKEN_W + 3;

  logic [SUM_W-1:0]   term_tokens;
  logic [SUM_W-1:0]   term_rate;
  logic [SUM_W-1:0]   term_cost;
  logic [SUM_W-1:0]   term_cap;
  logic [SUM_W-1:0]   save_cost;
  logic [SUM_W-1:0]   carry_cost;
  logic [SUM_W-1:0]   save_cap;
  logic [SUM_W-1:0]   carry_cap;
  logic [SUM_W-1:0]   save_both;
  logic [SUM_W-1:0]   carry_both;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0]   kept_sum;
  logic [SUM_W-1:0]   kept_over_cap;
  logic [SUM_W-1:0]   spent_sum;
  logic [SUM_W-1:0]   spent_over_cap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TOKEN_W-1:0] tokens_kept;
  logic [TOKEN_W-1:0] tokens_spent;

  // Subtrahends enter inverted, each with its +1 in a free carry LSB
  assign term_tokens = {3'b000, tokens};
  assign term_rate   = {11'h000, rate};
  assign term_cost   = ~{3'b000, head_cost};
  assign term_cap    = ~{3'b000, bucket_cap};

  assign save_cost   = term_tokens ^ term_rate ^ term_cost;
  assign carry_cost  = {(term_tokens[SUM_W-2:0] & term_rate[SUM_W-2:0])
                      | (term_tokens[SUM_W-2:0] & term_cost[SUM_W-2:0])
                      | (term_rate[SUM_W-2:0] & term_cost[SUM_W-2:0]), 1'b1};
  assign save_cap    = term_tokens ^ term_rate ^ term_cap;
  assign carry_cap   = {(term_tokens[SUM_W-2:0] & term_rate[SUM_W-2:0])
                      | (term_tokens[SUM_W-2:0] & term_cap[SUM_W-2:0])
                      | (term_rate[SUM_W-2:0] & term_cap[SUM_W-2:0]), 1'b1};
  assign save_both   = save_cost ^ carry_cost ^ term_cap;
  assign carry_both  = {(save_cost[SUM_W-2:0] & carry_cost[SUM_W-2:0])
                      | (save_cost[SUM_W-2:0] & term_cap[SUM_W-2:0])
                      | (carry_cost[SUM_W-2:0] & term_cap[SUM_W-2:0]), 1'b1};

  assign kept_sum       = term_tokens + term_rate;
  assign kept_over_cap  = save_cap + carry_cap;
  assign spent_sum      = save_cost + carry_cost;
  assign spent_over_cap = save_both + carry_both;

  assign tokens_kept = !kept_over_cap[SUM_W-1] ? bucket_cap : kept_sum[TOKEN_W-1:0];

  always_comb begin
    if (spent_sum[SUM_W-1]) begin
      tokens_spent = '0;
    end else if (!spent_over_cap[SUM_W-1]) begin
      tokens_spent = bucket_cap;
    end else begin
      tokens_spent = spent_sum[TOKEN_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      tokens <= release_now ? tokens_spent : tokens_kept;
    end
  end

  // ====================================================================
  // Grant queue
  // ====================================================================
  // The output register holds a copy of the oldest entry, which stays
  // queued until its transfer, so the queue's four entries include it.
  // The entry under the write pointer takes the head every cycle and the
  // release only moves the pointer. In a full queue that entry is the
  // oldest one, already copied to the output register and never read
  // again, so the write needs no guard.
  logic [GRANT_DEPTH-1:0][63:0] grant_entry;
  logic [GRANT_DEPTH-1:0]       grant_store;
  logic [GRANT_PTR_W-1:0]       grant_write;
  logic [GRANT_PTR_W-1:0]       grant_read;
  logic [GRANT_PTR_W-1:0]       grant_count;
  logic [GRANT_PTR_W-2:0]       grant_second;
  logic                         grant_several;
  logic [63:0]                  head_grant;

  assign grant_count   = grant_write - grant_read;
  assign grant_full    = grant_count[GRANT_PTR_W-1];
  assign grant_several = (grant_count >= GRANT_PTR_W'(2));
  assign grant_second  = grant_read[GRANT_PTR_W-2:0] + 1'b1;
  assign head_grant    = {head_pull, head_id};

  for (genvar entry = 0; entry < GRANT_DEPTH; entry++) begin : g_grant_entry
    assign grant_store[entry] = (grant_write[GRANT_PTR_W-2:0] == (GRANT_PTR_W-1)'(entry));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic entry_clk;

      gpac_clock_gate u_gate (
        .clk     (clk),
        .enable  (grant_store[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        grant_entry[entry][half*32 +: 32] <= head_grant[half*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write <= '0;
    end else begin
      grant_write <= grant_write + {{(GRANT_PTR_W-1){1'b0}}, release_now};
    end
  end

  // ====================================================================
  // Grant output
  // ====================================================================
  // gnt_ready reaches the output register only through grant_load (one
  // OR) and the read pointer only through grant_taken (one AND). A pull
  // released while nothing older waits is loaded straight from the head,
  // in the same edge that queues it.
  //
  // The empty flag is held in one copy for each quarter of the output
  // register, and the valid flag takes ~out_valid in its own enable, so
  // each OR drives few loads and gnt_ready stays shallow. Every copy
  // equals ~out_valid after a core reset.
  localparam int LOAD_COPIES = 4;
  localparam int LOAD_W      = 64 / LOAD_COPIES;

  logic                   out_valid;
  logic [LOAD_COPIES-1:0] out_empty;
  logic [63:0]            out_data;
  logic [LOAD_COPIES-1:0] grant_load;
  logic                   grant_taken;
  logic                   next_valid;
  logic [63:0]            next_data;

  assign grant_load  = {LOAD_COPIES{gnt_ready}} | out_empty;
  assign grant_taken = gnt_ready & out_valid;

  // An empty output register means an empty queue, so it loads only
  // from the head
  always_comb begin
    if (out_valid && grant_several) begin
      next_valid = 1'b1;
      next_data  = grant_entry[grant_second];
    end else begin
      next_valid = release_now;
      next_data  = head_ready ? head_grant : out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read <= '0;
    end else if (grant_taken) begin
      grant_read <= grant_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (gnt_ready | ~out_valid) begin
      out_valid <= next_valid;
    end
  end

  for (genvar copy = 0; copy < LOAD_COPIES; copy++) begin : g_load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_empty[copy]                 <= 1'b1;
        out_data[copy*LOAD_W +: LOAD_W] <= '0;
      end else if (grant_load[copy]) begin
        out_empty[copy]                 <= ~next_valid;
        out_data[copy*LOAD_W +: LOAD_W] <= next_data[copy*LOAD_W +: LOAD_W];
      end
    end
  end

  assign gnt_valid = out_valid & port_rst_n;
  assign gnt_data  = out_data;

  // ====================================================================
  // Write-back
  // ====================================================================
  logic wb_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
      wb_id      <= '0;
      wb_sender  <= '0;
    end else begin
      wb_valid_q <= grant_taken;
      wb_id      <= out_data[GNT_ID_LSB +: PULL_ID_W];
      wb_sender  <= out_data[GNT_SENDER_LSB +: SENDER_W];
    end
  end

  assign wb_valid = wb_valid_q & rst_n;
  assign ev_grant = wb_valid_q;

  // ====================================================================
  // Assertions
  // ====================================================================
  grant_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(gnt_valid && !gnt_ready) || (gnt_valid && gnt_data == $past(gnt_data)));

  output_is_oldest : assert property (@(posedge clk) disable iff (!rst_n)
    out_valid == (grant_count != '0));

endmodule

// ----------------------------------------------------------------------
// gorse_pac_push_tb.sv    Calendar push queue under a burst of evictions
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module gorse_pac_push_tb;

  import gpac_pkg::*;

  // ====================================================================
  // Bursts
  // ====================================================================
  // Heavy senders in scheduler bank 1 fill the eligibility list. Light
  // senders in bank 0 then activate ahead of the list's last entry, so
  // that each evicts an entry into the calendar's push queue, while the
  // activations' weight reads and WEIGHT writes to a bank 0 sender take
  // that bank's slice ahead of its pushes. The five bursts were found by
  // a search against tests/cases/push_limit_take.patch. Each lines up two
  // evicting activations with a stall of the bank's pushes, which other
  // values seldom do, so keep them as they are.
  int burst         = 1;
  int heavy_count;
  int heavy_weight;
  int light_count;
  int light_weight;
  int light_length;
  int gap_cycles;
  int weight_sender;
  int weight_value;

  localparam int HEAVY_LENGTH = 16384;
  localparam int MAX_PULL     = 2;

  real period_ns   = 1.205;
  int  error_count = 0;
  int  cycle       = 0;
  int  limit       = 40000;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================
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
  logic         gnt_ready     = 1'b1;
  logic [63:0]  gnt_data;
  logic         ft_out_valid;
  logic [256:0] ft_out_data;
  logic         ahb_hsel      = 1'b0;
  logic [13:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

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
    .ft_in_valid   (1'b0),
    .ft_in_data    ('0),
    .ft_out_valid  (ft_out_valid),
    .ft_out_data   (ft_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Messages and their expected pulls
  // ====================================================================
  localparam int MESSAGES = 4096;

  int          message_sender [MESSAGES];
  int          message_length [MESSAGES];
  logic [21:0] message_handle [MESSAGES];
  int          message_pull   [MESSAGES];
  int          message_next   [MESSAGES];
  int          message_count  = 0;
  int          request_queue  [$];
  int          sender_head    [SENDERS];
  int          sender_tail    [SENDERS];
  int          messages_open  = 0;
  int          grants         = 0;

  function automatic void new_message(int sender, int length);
    if (message_count >= MESSAGES) begin
      fail("message pool exhausted");
      return;
    end
    message_sender[message_count] = sender;
    message_length[message_count] = length;
    message_handle[message_count] = 22'(32'(message_count) * 32'h9E37_79B1);
    message_pull[message_count]   = 0;
    message_next[message_count]   = -1;
    request_queue.push_back(message_count);
    message_count++;
  endfunction

  function automatic void accept_message(int index);
    int sender;
    sender = message_sender[index];
    if (sender_head[sender] < 0) begin
      sender_head[sender] = index;
    end else begin
      message_next[sender_tail[sender]] = index;
    end
    sender_tail[sender] = index;
    messages_open++;
  endfunction

  // Each grant is the next pull of its sender's oldest open message
  function automatic void check_grant(logic [63:0] grant);
    int sender;
    int index;
    int unit;
    int remaining;
    int expect_size;
    int expect_offset;
    sender = int'(grant[GNT_SENDER_LSB +: SENDER_W]);
    index  = sender_head[sender];
    grants++;
    if (index < 0) begin
      fail($sformatf("grant %h for sender %0d, which has no open message", grant, sender));
      return;
    end
    unit          = 64 * MAX_PULL;
    remaining     = message_length[index] - message_pull[index] * unit;
    expect_size   = ((remaining < unit ? remaining : unit) + 63) / 64;
    expect_offset = message_pull[index] * MAX_PULL;
    if (grant[GNT_HANDLE_LSB +: HANDLE_W] != message_handle[index] || int'(grant[GNT_OFFSET_LSB +: OFFSET_W]) != expect_offset
        || int'(grant[GNT_SIZE_LSB +: SIZE_W]) != expect_size % 64) begin
      fail($sformatf("grant %h for sender %0d: expected handle %h offset %0d size %0d", grant, sender,
                     message_handle[index], expect_offset, expect_size));
    end
    message_pull[index]++;
    if (message_pull[index] * unit >= message_length[index]) begin
      sender_head[sender] = message_next[index];
      messages_open--;
    end
  endfunction

  // ====================================================================
  // Core ports
  // ====================================================================
  // Every grant is completed 64 cycles after it, with the arrival stamp
  // of that cycle on the block's time base.
  localparam int COMPLETION_DELAY = 64;

  logic [31:0] time_base     = '0;
  logic        rst_last      = 1'b0;
  logic        request_busy  = 1'b0;
  int          request_index = 0;
  int          due_cycle     [$];
  logic [47:0] due_data      [$];

  always @(posedge clk) begin
    logic sample_rst;
    logic sample_req_ready;
    logic sample_cpl_ready;
    logic sample_gnt_valid;
    logic [63:0] sample_gnt_data;

    cycle++;
    sample_rst       = rst_n;
    sample_req_ready = req_ready;
    sample_cpl_ready = cpl_ready;
    sample_gnt_valid = gnt_valid;
    sample_gnt_data  = gnt_data;

    if (cycle > limit) begin
      $display("ERROR cycle %0d: watchdog expired with %0d messages open and %0d requests waiting", cycle,
               messages_open, request_queue.size());
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end

    // Time base: 0 at the first edge with rst_n high
    time_base = (sample_rst && rst_last) ? time_base + 32'd1 : '0;
    rst_last  = sample_rst;

    // Grants
    if (sample_rst && sample_gnt_valid && gnt_ready) begin
      check_grant(sample_gnt_data);
      due_cycle.push_back(cycle + COMPLETION_DELAY);
      due_data.push_back({time_base + 32'(COMPLETION_DELAY), sample_gnt_data[GNT_ID_LSB +: PULL_ID_W]});
    end

    // Requests, one a cycle while the block takes them
    if (request_busy && sample_rst && sample_req_ready) begin
      accept_message(request_index);
      request_busy = 1'b0;
    end
    if (!request_busy && request_queue.size() > 0) begin
      request_index = request_queue.pop_front();
      request_busy  = 1'b1;
    end
    req_valid <= request_busy;
    req_data  <= request_busy ? {16'(message_length[request_index]), message_handle[request_index],
                                 10'(message_sender[request_index])} : '0;

    // Completions in grant order
    if (cpl_valid && sample_rst && sample_cpl_ready) begin
      void'(due_cycle.pop_front());
      void'(due_data.pop_front());
    end
    if (due_cycle.size() > 0 && due_cycle[0] <= cycle + 1) begin
      cpl_valid <= 1'b1;
      cpl_data  <= due_data[0];
    end else begin
      cpl_valid <= 1'b0;
    end
  end

  // ====================================================================
  // AHB master
  // ====================================================================
  task automatic ahb_transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    do @(posedge hclk); while (!ahb_hreadyout);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("AHB error response at address %h", address));
    end
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ====================================================================
  // Run
  // ====================================================================
  logic weights_on = 1'b0;

  initial begin
    int bank0[$];
    int bank1[$];
    int heavy[$];
    int light[$];
    int start;
    logic [31:0] status;

    void'($value$plusargs("burst=%d", burst));
    case (burst)
      1:       {heavy_count, heavy_weight, light_count, light_weight, light_length, gap_cycles, weight_sender, weight_value} =
               {32'd20, 32'd65535, 32'd80, 32'd2777, 32'd2048, 32'd107, 32'd6, 32'd30000};
      2:       {heavy_count, heavy_weight, light_count, light_weight, light_length, gap_cycles, weight_sender, weight_value} =
               {32'd24, 32'd30000, 32'd72, 32'd4163, 32'd4096, 32'd235, 32'd6, 32'd4499};
      3:       {heavy_count, heavy_weight, light_count, light_weight, light_length, gap_cycles, weight_sender, weight_value} =
               {32'd16, 32'd65535, 32'd88, 32'd3835, 32'd4096, 32'd236, 32'd6, 32'd30000};
      4:       {heavy_count, heavy_weight, light_count, light_weight, light_length, gap_cycles, weight_sender, weight_value} =
               {32'd24, 32'd16384, 32'd96, 32'd2866, 32'd4096, 32'd140, 32'd3, 32'd4499};
      5:       {heavy_count, heavy_weight, light_count, light_weight, light_length, gap_cycles, weight_sender, weight_value} =
               {32'd16, 32'd30000, 32'd88, 32'd1539, 32'd2048, 32'd116, 32'd6, 32'd4499};
      default: begin
        fail($sformatf("unknown burst %0d", burst));
        $display("BENCH FAIL: unknown burst");
        $finish;
      end
    endcase
    for (int s = 0; s < SENDERS; s++) begin
      sender_head[s] = -1;
      sender_tail[s] = -1;
    end

    // Reset, from a falling edge so that the synchronizers see it, and
    // the initialization pass
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_cycles(16);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    start   = cycle;
    while (!(req_ready && cpl_ready) && cycle - start < 800) begin
      @(posedge clk);
    end
    if (!(req_ready && cpl_ready)) begin
      fail("readies still low after the initialization pass");
    end
    ahb_transfer(1'b0, ADDR_STATUS, '0, status);
    if (status != 32'd1) begin
      fail($sformatf("STATUS reads %h", status));
    end

    // Senders and weights
    for (int s = 0; s < SENDERS; s++) begin
      if (^(10'(s))) begin
        bank1.push_back(s);
      end else begin
        bank0.push_back(s);
      end
    end
    for (int i = 0; i < heavy_count; i++) begin
      heavy.push_back(bank1[i]);
    end
    for (int i = 0; i < light_count; i++) begin
      light.push_back(bank0[i]);
    end
    write_register(ADDR_MAX_PULL, 32'(MAX_PULL));
    foreach (heavy[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(heavy[i] * 4), 32'(heavy_weight));
    end
    foreach (light[i]) begin
      write_register(ADDR_WEIGHT_BASE + 14'(light[i] * 4), 32'(light_weight));
    end

    // Burst
    foreach (heavy[i]) begin
      new_message(heavy[i], HEAVY_LENGTH);
    end
    wait_cycles(gap_cycles);
    foreach (light[i]) begin
      new_message(light[i], light_length);
    end
    weights_on = 1'b1;
    fork
      while (weights_on) begin
        write_register(ADDR_WEIGHT_BASE + 14'(weight_sender * 4), 32'(weight_value));
      end
    join_none
    wait_cycles(3000);
    weights_on = 1'b0;

    // Every message granted in full, and nothing after
    while ((messages_open > 0 || request_queue.size() > 0 || request_busy) && cycle < limit - 200) begin
      @(posedge clk);
    end
    if (messages_open > 0 || request_queue.size() > 0 || request_busy) begin
      fail($sformatf("%0d messages not granted in full", messages_open + request_queue.size() + request_busy));
    end
    wait_cycles(COMPLETION_DELAY + 16);
    if (gnt_valid) begin
      fail("grant after the last expected pull");
    end
    $display("push burst %0d: %0d messages, %0d grants in %0d cycles", burst, message_count, grants, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule

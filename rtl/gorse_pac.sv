// ----------------------------------------------------------------------
// gorse_pac.sv    Pull admission controller, top level
// ----------------------------------------------------------------------

module gorse_pac
  import gpac_pkg::*;
#(
  parameter int LIST_DEPTH = 32
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Requests (north)
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,

  // Completions (west)
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [47:0]  cpl_data,

  // Grants (east)
  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [63:0]  gnt_data,

  // Feedthrough (west in, east out)
  input  logic         ft_in_valid,
  input  logic [256:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [256:0] ft_out_data,

  // AHB-Lite slave (north)
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================
  logic core_rst_n;
  logic port_rst_n;
  logic bridge_rst_n;
  logic ahb_rst_n;

  gpac_reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Copy for the east valid outputs alone, so that their reset AND sits
  // off the core reset's buffer tree
  gpac_reset_sync #(.STAGES(2)) u_port_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // Core half of the bridge: either reset clears it
  gpac_reset_sync #(.STAGES(2)) u_bridge_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n & hresetn),
    .test_mode (test_mode),
    .rst_n     (bridge_rst_n)
  );

  // The fabric releases hresetn on an hclk edge, so one stage is enough
  // and the first address phase after the reset is captured.
  gpac_reset_sync #(.STAGES(1)) u_ahb_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (ahb_rst_n)
  );

  // ====================================================================
  // Configuration, status and events
  // ====================================================================
  logic [15:0] cfg_target_delay;
  logic [15:0] cfg_increase_step;
  logic [7:0]  cfg_cut_gain;
  logic [7:0]  cfg_ewma_gain;
  logic [15:0] cfg_rate_min;
  logic [15:0] cfg_rate_max;
  logic [15:0] cfg_bucket_depth;
  logic [6:0]  cfg_max_pull;
  logic [15:0] cfg_timeout;

  logic [15:0] rate_west;
  logic [15:0] rate_east;

  logic        init_done_ingest;
  logic        init_done_filter;
  logic        init_done_queue;
  logic        init_done_sched;
  logic        init_done;

  logic        ev_req_accepted;
  logic        ev_req_zero;
  logic        ev_cpl_accepted;
  logic        ev_cpl_stale;
  logic        ev_cpl_late;
  logic        ev_timeout_freed;
  logic        ev_grant;
  logic        ev_rate_increase;
  logic        ev_rate_cut;

  assign init_done = init_done_ingest & init_done_filter & init_done_queue & init_done_sched;

  // ====================================================================
  // AHB bridge and registers
  // ====================================================================
  logic        reg_valid;
  logic        reg_write;
  logic [13:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  logic        core_ready;

  logic        wt_req;
  logic        wt_write;
  logic [9:0]  wt_sender;
  logic [15:0] wt_wdata;
  logic        wt_ack;
  logic [15:0] wt_rdata;

  logic        dl_req;
  logic [9:0]  dl_sender;
  logic        dl_ack;
  logic [31:0] dl_rdata;

  gpac_ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .ahb_rst_n     (ahb_rst_n),
    .clk           (clk),
    .bridge_rst_n  (bridge_rst_n),
    .scan_en       (scan_en),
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
    .core_ready    (core_ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  gpac_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .cfg_target_delay  (cfg_target_delay),
    .cfg_increase_step (cfg_increase_step),
    .cfg_cut_gain      (cfg_cut_gain),
    .cfg_ewma_gain     (cfg_ewma_gain),
    .cfg_rate_min      (cfg_rate_min),
    .cfg_rate_max      (cfg_rate_max),
    .cfg_bucket_depth  (cfg_bucket_depth),
    .cfg_max_pull      (cfg_max_pull),
    .cfg_timeout       (cfg_timeout),
    .rate              (rate_west),
    .init_done         (init_done),
    .core_ready        (core_ready),
    .ev_req_accepted   (ev_req_accepted),
    .ev_req_zero       (ev_req_zero),
    .ev_cpl_accepted   (ev_cpl_accepted),
    .ev_cpl_stale      (ev_cpl_stale),
    .ev_cpl_late       (ev_cpl_late),
    .ev_timeout_freed  (ev_timeout_freed),
    .ev_grant          (ev_grant),
    .ev_rate_increase  (ev_rate_increase),
    .ev_rate_cut       (ev_rate_cut),
    .wt_req            (wt_req),
    .wt_write          (wt_write),
    .wt_sender         (wt_sender),
    .wt_wdata          (wt_wdata),
    .wt_ack            (wt_ack),
    .wt_rdata          (wt_rdata),
    .dl_req            (dl_req),
    .dl_sender         (dl_sender),
    .dl_ack            (dl_ack),
    .dl_rdata          (dl_rdata)
  );

  // ====================================================================
  // Completion path (west)
  // ====================================================================
  logic                 id_valid;
  logic                 id_ready;
  logic [PULL_ID_W-1:0] id_value;

  logic                 wb_valid_east;
  logic [PULL_ID_W-1:0] wb_id_east;
  logic [SENDER_W-1:0]  wb_sender_east;
  logic                 wb_valid_west;
  logic [PULL_ID_W-1:0] wb_id_west;
  logic [SENDER_W-1:0]  wb_sender_west;

  logic                 smp_valid;
  logic [SENDER_W-1:0]  smp_sender;
  logic [DELAY_W-1:0]   smp_delay;
  logic                 smp_stall;

  logic                 upd_valid;
  logic [DELAY_W-1:0]   upd_delay;
  logic [DELAY_W-1:0]   upd_average;

  gpac_cpl_ingest u_cpl_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .cfg_timeout      (cfg_timeout),
    .id_valid         (id_valid),
    .id_ready         (id_ready),
    .id_value         (id_value),
    .wb_valid         (wb_valid_west),
    .wb_id            (wb_id_west),
    .wb_sender        (wb_sender_west),
    .smp_valid        (smp_valid),
    .smp_sender       (smp_sender),
    .smp_delay        (smp_delay),
    .smp_stall        (smp_stall),
    .init_done        (init_done_ingest),
    .ev_cpl_accepted  (ev_cpl_accepted),
    .ev_cpl_stale     (ev_cpl_stale),
    .ev_cpl_late      (ev_cpl_late),
    .ev_timeout_freed (ev_timeout_freed)
  );

  gpac_delay_filter u_delay_filter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_sender    (smp_sender),
    .smp_delay     (smp_delay),
    .smp_stall     (smp_stall),
    .cfg_ewma_gain (cfg_ewma_gain),
    .upd_valid     (upd_valid),
    .upd_delay     (upd_delay),
    .upd_average   (upd_average),
    .dl_req        (dl_req),
    .dl_sender     (dl_sender),
    .dl_ack        (dl_ack),
    .dl_rdata      (dl_rdata),
    .init_done     (init_done_filter)
  );

  // ====================================================================
  // Rate controller (centre)
  // ====================================================================
  gpac_rate_ctrl u_rate_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid),
    .upd_delay         (upd_delay),
    .upd_average       (upd_average),
    .cfg_target_delay  (cfg_target_delay),
    .cfg_increase_step (cfg_increase_step),
    .cfg_cut_gain      (cfg_cut_gain),
    .cfg_rate_min      (cfg_rate_min),
    .cfg_rate_max      (cfg_rate_max),
    .rate              (rate_west),
    .ev_rate_increase  (ev_rate_increase),
    .ev_rate_cut       (ev_rate_cut)
  );

  // ====================================================================
  // Request queue, scheduler and eligibility list (centre to east)
  // ====================================================================
  logic  pull_valid;
  logic  pull_ready;
  pull_t pull;

  // Queue to scheduler
  logic                 act_valid;
  logic                 act_ready;
  logic [SENDER_W-1:0]  act_sender;
  logic [DESC_W-1:0]    act_desc;
  logic [63:0]          act_word;

  logic                 desc_rd_valid;
  logic [DESC_W-1:0]    desc_rd_desc;
  logic [63:0]          desc_rd_word;

  logic                 nt_valid;
  logic [DESC_W-1:0]    nt_tail;
  logic [DESC_W-1:0]    nt_desc;
  logic [9:0]           nt_units;

  logic                 desc_op_valid;
  logic                 desc_op_ready;
  logic                 desc_op_retire;
  logic [SENDER_W-1:0]  desc_op_sender;
  logic [DESC_W-1:0]    desc_op_desc;

  logic                 wb_valid;
  logic                 wb_ready;
  logic [DESC_W-1:0]    wb_desc;
  logic [OFFSET_W-1:0]  wb_offset;
  logic [3:0]           wbk_done;
  logic [31:0]          wbk_row;

  gpac_req_queue u_req_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_sender      (act_sender),
    .act_desc        (act_desc),
    .act_word        (act_word),
    .rd_valid        (desc_rd_valid),
    .rd_desc         (desc_rd_desc),
    .rd_word         (desc_rd_word),
    .nt_valid        (nt_valid),
    .nt_tail         (nt_tail),
    .nt_desc         (nt_desc),
    .nt_units        (nt_units),
    .op_valid        (desc_op_valid),
    .op_ready        (desc_op_ready),
    .op_retire       (desc_op_retire),
    .op_sender       (desc_op_sender),
    .op_desc         (desc_op_desc),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_desc         (wb_desc),
    .wb_offset       (wb_offset),
    .wbk_done        (wbk_done),
    .wbk_row         (wbk_row),
    .init_done_queue (init_done_queue),
    .ev_req_accepted (ev_req_accepted),
    .ev_req_zero     (ev_req_zero)
  );

  gpac_wfq_sched #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_wfq_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_max_pull    (cfg_max_pull),
    .pull_valid      (pull_valid),
    .pull_ready      (pull_ready),
    .pull            (pull),
    .wt_req          (wt_req),
    .wt_write        (wt_write),
    .wt_sender       (wt_sender),
    .wt_wdata        (wt_wdata),
    .wt_ack          (wt_ack),
    .wt_rdata        (wt_rdata),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_sender      (act_sender),
    .act_desc        (act_desc),
    .act_word        (act_word),
    .rd_valid        (desc_rd_valid),
    .rd_desc         (desc_rd_desc),
    .rd_word         (desc_rd_word),
    .nt_valid        (nt_valid),
    .nt_tail         (nt_tail),
    .nt_desc         (nt_desc),
    .nt_units        (nt_units),
    .op_valid        (desc_op_valid),
    .op_ready        (desc_op_ready),
    .op_retire       (desc_op_retire),
    .op_sender       (desc_op_sender),
    .op_desc         (desc_op_desc),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_desc         (wb_desc),
    .wb_offset       (wb_offset),
    .wbk_done        (wbk_done),
    .wbk_row         (wbk_row),
    .init_done_sched (init_done_sched)
  );

  // ====================================================================
  // Pacer (east)
  // ====================================================================
  gpac_pacer u_pacer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .rate             (rate_east),
    .cfg_bucket_depth (cfg_bucket_depth),
    .pull_valid       (pull_valid),
    .pull_ready       (pull_ready),
    .pull             (pull),
    .id_valid         (id_valid),
    .id_ready         (id_ready),
    .id_value         (id_value),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gnt_ready),
    .gnt_data         (gnt_data),
    .wb_valid         (wb_valid_east),
    .wb_id            (wb_id_east),
    .wb_sender        (wb_sender_east),
    .ev_grant         (ev_grant)
  );

  // ====================================================================
  // Long-haul stations
  // ====================================================================
  // Rate, centre to east: one station
  gpac_station #(.WIDTH(16), .STAGES(1)) u_rate_station (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rate_west),
    .q     (rate_east)
  );

  // Outstanding write-back, east to west: fixed latency
  gpac_station #(.WIDTH(1 + PULL_ID_W + SENDER_W), .STAGES(WRITEBACK_STAGES)) u_writeback_station (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({wb_valid_east, wb_id_east, wb_sender_east}),
    .q     ({wb_valid_west, wb_id_west, wb_sender_west})
  );

  // ====================================================================
  // Feedthrough
  // ====================================================================
  gpac_feedthrough u_feedthrough (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data)
  );

  // ====================================================================
  // Scan
  // ====================================================================
  // Chains are stitched after placement; the ports stand here so that
  // the RTL, the netlist and the abstract share one port list.
  assign scan_out = '0;

endmodule

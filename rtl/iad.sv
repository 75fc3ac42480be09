// Blencathra-IAD top level
module iad #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [127:0] grid_data,
  input  logic         grid_valid,
  input  logic         grid_first,
  input  logic [4:0]   grid_slot,
  output logic         grid_ready,
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  output logic [127:0] llr_data,
  output logic         llr_valid,
  output logic         llr_first,
  output logic         llr_last,
  input  logic         llr_ready,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic          rst;
  logic          rst_ring;
  logic          core_rst_ring;
  logic          ring_rst_core;

  logic          ring_valid;
  logic          cfg_req;
  iad_pkg::cfg_t cfg_data;
  logic          cfg_ack;
  logic          status_req;
  logic [15:0]   status_data;
  logic          status_ack;

  iad_pkg::cfg_t cfg;
  logic          cfg_valid;
  logic          sched_idle;
  logic [15:0]   drop_count;

  logic          grid_ready_unit;
  logic          desc_ready_unit;
  logic          port_held;
  logic          llr_valid_unit;

  logic               hold_valid;
  logic [4:0]         hold_slot;
  logic [3:0]         hold_from;
  logic               wr_valid;
  logic [3:0]         wr_macro;
  logic [7:0]         wr_addr;
  logic [127:0]       wr_data;
  logic [12:1]        tag_valid;
  logic [12:1][4:0]   tag_slot;
  logic               writer_valid;
  logic [4:0]         writer_slot;

  logic               head_valid;
  iad_pkg::desc_t     head;
  logic               head_pop;
  logic [3:0]         entry_valid;
  logic [3:0][4:0]    entry_slot;

  logic               a_rd_req;
  logic [3:0]         a_rd_sym;
  logic [8:0]         a_rd_pair;
  logic               a_rd_gnt;
  logic               a_rd_valid;
  logic [127:0]       a_rd_data;
  logic               b_rd_req;
  logic [3:0]         b_rd_sym;
  logic [8:0]         b_rd_pair;
  logic               b_rd_gnt;
  logic               b_rd_valid;
  logic [127:0]       b_rd_data;

  logic               est_start;
  logic               est_two_layers;
  logic [4:0]         est_slot;
  logic [3:0]         est_sym;
  logic [1:0]         est_d;
  logic [15:0]        est_nid;
  logic [8:0]         est_pair_lo;
  logic [8:0]         est_pair_hi;
  logic               est_shared;
  logic [15:0]        est_int_nid;
  logic [8:0]         est_int_pair_lo;
  logic [8:0]         est_int_pair_hi;
  logic               est_done;
  logic               est_gs_rd_req;
  logic [3:0]         est_gs_rd_sym;
  logic [8:0]         est_gs_rd_pair;

  logic               cov_start;
  logic               cov_two_layers;
  logic [4:0]         cov_slot;
  logic [3:0]         cov_sym;
  logic [1:0]         cov_d;
  logic [15:0]        cov_nid;
  logic [5:0]         cov_rb_lo;
  logic [5:0]         cov_rb_hi;
  logic               cov_shared;
  logic [15:0]        cov_int_nid;
  logic [5:0]         cov_int_rb_lo;
  logic [5:0]         cov_int_rb_hi;
  logic               cov_done;
  logic               cov_gs_rd_req;
  logic [3:0]         cov_gs_rd_sym;
  logic [8:0]         cov_gs_rd_pair;

  logic               ch_rd_req;
  logic [1:0]         ch_rd_des_d;
  logic [1:0]         ch_rd_int_d;
  logic [8:0]         ch_rd_pair;
  logic               ch_rd_valid;
  logic [127:0]       ch_rd_des;
  logic [63:0]        ch_rd_int;
  logic               cvch_rd_req;
  logic [1:0]         cvch_rd_des_d;
  logic [1:0]         cvch_rd_int_d;
  logic [8:0]         cvch_rd_pair;
  logic               cvch_rd_valid;
  logic [127:0]       cvch_rd_des;
  logic [63:0]        cvch_rd_int;
  logic               cv_rd_req;
  logic [1:0]         cv_rd_d;
  logic [5:0]         cv_rd_rb;
  logic               cv_rd_valid;
  logic [63:0]        cv_rd_data;

  logic               re_valid;
  iad_pkg::re_t       re;
  logic               rec_valid;
  iad_pkg::rec_t      rec;
  logic               credit_return;

  logic               queue_enable;
  logic               queue_clk;
  logic               estimation_enable;
  logic               estimator_clk;
  logic               covariance_clk;

  // Synchronize each reset in both domains
  iad_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  iad_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (rst_ring)
  );

  iad_reset_sync u_core_reset_in_ring (
    .clk       (clk_ring),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_ring)
  );

  iad_reset_sync u_ring_reset_in_core (
    .clk       (clk_core),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst_core)
  );

  // Ring node
  iad_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .core_rst       (core_rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_valid),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  // Configuration crossings
  iad_config_sync u_config_sync (
    .clk         (clk_core),
    .rst         (rst),
    .ring_rst    (ring_rst_core),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack),
    .sched_idle  (sched_idle),
    .drop_count  (drop_count),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid)
  );

  // Grid writer and store
  iad_grid_writer u_grid_writer (
    .clk          (clk_core),
    .rst          (rst),
    .grid_data    (grid_data),
    .grid_valid   (grid_valid),
    .grid_first   (grid_first),
    .grid_slot    (grid_slot),
    .grid_ready   (grid_ready_unit),
    .hold_valid   (hold_valid),
    .hold_slot    (hold_slot),
    .hold_from    (hold_from),
    .wr_valid     (wr_valid),
    .wr_macro     (wr_macro),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tag_valid    (tag_valid),
    .tag_slot     (tag_slot),
    .writer_valid (writer_valid),
    .writer_slot  (writer_slot)
  );

  // The scheduler never runs the estimator and the covariance together, and each drives zeros while idle.
  assign a_rd_req = est_gs_rd_req | cov_gs_rd_req;
  assign a_rd_sym = est_gs_rd_sym | cov_gs_rd_sym;
  assign a_rd_pair = est_gs_rd_pair | cov_gs_rd_pair;

  iad_grid_store u_grid_store (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_macro   (wr_macro),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .a_rd_req   (a_rd_req),
    .a_rd_sym   (a_rd_sym),
    .a_rd_pair  (a_rd_pair),
    .a_rd_gnt   (a_rd_gnt),
    .a_rd_valid (a_rd_valid),
    .a_rd_data  (a_rd_data),
    .b_rd_req   (b_rd_req),
    .b_rd_sym   (b_rd_sym),
    .b_rd_pair  (b_rd_pair),
    .b_rd_gnt   (b_rd_gnt),
    .b_rd_valid (b_rd_valid),
    .b_rd_data  (b_rd_data)
  );

  // Clock the queue while it holds a descriptor, one waits in its port register or one arrives. The pop comes
  // late from the scheduler and is only possible while the queue holds one, so it stays out of the enable.
  assign queue_enable = desc_valid | port_held | head_valid | rst;

  iad_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  iad_descriptor_queue u_descriptor_queue (
    .clk         (queue_clk),
    .rst         (rst),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready_unit),
    .port_held   (port_held),
    .head_valid  (head_valid),
    .head        (head),
    .head_pop    (head_pop),
    .entry_valid (entry_valid),
    .entry_slot  (entry_slot)
  );

  // Scheduler with the RE fetch
  iad_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk_core),
    .rst            (rst),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .sched_idle     (sched_idle),
    .drop_count     (drop_count),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .entry_valid    (entry_valid),
    .entry_slot     (entry_slot),
    .tag_valid      (tag_valid),
    .tag_slot       (tag_slot),
    .writer_valid   (writer_valid),
    .writer_slot    (writer_slot),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .hold_from      (hold_from),
    .est_start      (est_start),
    .est_two_layers (est_two_layers),
    .est_slot       (est_slot),
    .est_sym        (est_sym),
    .est_d          (est_d),
    .est_nid        (est_nid),
    .est_pair_lo    (est_pair_lo),
    .est_pair_hi    (est_pair_hi),
    .est_shared     (est_shared),
    .est_int_nid    (est_int_nid),
    .est_int_pair_lo (est_int_pair_lo),
    .est_int_pair_hi (est_int_pair_hi),
    .est_done       (est_done),
    .cov_start      (cov_start),
    .cov_two_layers (cov_two_layers),
    .cov_slot       (cov_slot),
    .cov_sym        (cov_sym),
    .cov_d          (cov_d),
    .cov_nid        (cov_nid),
    .cov_rb_lo      (cov_rb_lo),
    .cov_rb_hi      (cov_rb_hi),
    .cov_shared     (cov_shared),
    .cov_int_nid    (cov_int_nid),
    .cov_int_rb_lo  (cov_int_rb_lo),
    .cov_int_rb_hi  (cov_int_rb_hi),
    .cov_done       (cov_done),
    .gs_rd_req      (b_rd_req),
    .gs_rd_sym      (b_rd_sym),
    .gs_rd_pair     (b_rd_pair),
    .gs_rd_gnt      (b_rd_gnt),
    .gs_rd_valid    (b_rd_valid),
    .gs_rd_data     (b_rd_data),
    .ch_rd_req      (ch_rd_req),
    .ch_rd_des_d    (ch_rd_des_d),
    .ch_rd_int_d    (ch_rd_int_d),
    .ch_rd_pair     (ch_rd_pair),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_des      (ch_rd_des),
    .ch_rd_int      (ch_rd_int),
    .cv_rd_req      (cv_rd_req),
    .cv_rd_d        (cv_rd_d),
    .cv_rd_rb       (cv_rd_rb),
    .cv_rd_valid    (cv_rd_valid),
    .cv_rd_data     (cv_rd_data),
    .re_valid       (re_valid),
    .re             (re),
    .credit_return  (credit_return)
  );

  // Estimators run only within a transmission, whose RE fetch also reads their memories.
  assign estimation_enable = ~sched_idle | rst;

  iad_clock_gate u_estimator_gate (
    .clk         (clk_core),
    .enable      (estimation_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  iad_channel_estimator u_channel_estimator (
    .clk            (estimator_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .est_start      (est_start),
    .est_two_layers (est_two_layers),
    .est_slot       (est_slot),
    .est_sym        (est_sym),
    .est_d          (est_d),
    .est_nid        (est_nid),
    .est_pair_lo    (est_pair_lo),
    .est_pair_hi    (est_pair_hi),
    .est_shared     (est_shared),
    .est_int_nid    (est_int_nid),
    .est_int_pair_lo (est_int_pair_lo),
    .est_int_pair_hi (est_int_pair_hi),
    .est_done       (est_done),
    .gs_rd_req      (est_gs_rd_req),
    .gs_rd_sym      (est_gs_rd_sym),
    .gs_rd_pair     (est_gs_rd_pair),
    .gs_rd_gnt      (a_rd_gnt),
    .gs_rd_valid    (a_rd_valid),
    .gs_rd_data     (a_rd_data),
    .ch_rd_req      (ch_rd_req),
    .ch_rd_des_d    (ch_rd_des_d),
    .ch_rd_int_d    (ch_rd_int_d),
    .ch_rd_pair     (ch_rd_pair),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_des      (ch_rd_des),
    .ch_rd_int      (ch_rd_int),
    .cvch_rd_req    (cvch_rd_req),
    .cvch_rd_des_d  (cvch_rd_des_d),
    .cvch_rd_int_d  (cvch_rd_int_d),
    .cvch_rd_pair   (cvch_rd_pair),
    .cvch_rd_valid  (cvch_rd_valid),
    .cvch_rd_des    (cvch_rd_des),
    .cvch_rd_int    (cvch_rd_int)
  );

  iad_clock_gate u_covariance_gate (
    .clk         (clk_core),
    .enable      (estimation_enable),
    .test_enable (scan_en),
    .gated_clk   (covariance_clk)
  );

  iad_covariance u_covariance (
    .clk            (covariance_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cov_start      (cov_start),
    .cov_two_layers (cov_two_layers),
    .cov_slot       (cov_slot),
    .cov_sym        (cov_sym),
    .cov_d          (cov_d),
    .cov_nid        (cov_nid),
    .cov_rb_lo      (cov_rb_lo),
    .cov_rb_hi      (cov_rb_hi),
    .cov_shared     (cov_shared),
    .cov_int_nid    (cov_int_nid),
    .cov_int_rb_lo  (cov_int_rb_lo),
    .cov_int_rb_hi  (cov_int_rb_hi),
    .cov_done       (cov_done),
    .gs_rd_req      (cov_gs_rd_req),
    .gs_rd_sym      (cov_gs_rd_sym),
    .gs_rd_pair     (cov_gs_rd_pair),
    .gs_rd_gnt      (a_rd_gnt),
    .gs_rd_valid    (a_rd_valid),
    .gs_rd_data     (a_rd_data),
    .cvch_rd_req    (cvch_rd_req),
    .cvch_rd_des_d  (cvch_rd_des_d),
    .cvch_rd_int_d  (cvch_rd_int_d),
    .cvch_rd_pair   (cvch_rd_pair),
    .cvch_rd_valid  (cvch_rd_valid),
    .cvch_rd_des    (cvch_rd_des),
    .cvch_rd_int    (cvch_rd_int),
    .cv_rd_req      (cv_rd_req),
    .cv_rd_d        (cv_rd_d),
    .cv_rd_rb       (cv_rd_rb),
    .cv_rd_valid    (cv_rd_valid),
    .cv_rd_data     (cv_rd_data)
  );

  // Per-RE unit and lanes, each gated inside
  iad_whitening u_whitening (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .re_valid  (re_valid),
    .re        (re),
    .rec_valid (rec_valid),
    .rec       (rec)
  );

  iad_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec           (rec),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid_unit),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .credit_return (credit_return)
  );

  // Hold ready and valid low during reset
  assign grid_ready = grid_ready_unit & ~rst;
  assign desc_ready = desc_ready_unit & ~rst;
  assign llr_valid = llr_valid_unit & ~rst;
  assign ring_out_valid = ring_valid & ~rst_ring;

  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule

// Blencathra-IAD top level
module iad #(
  parameter int LANES = 16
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
  input  logic [15:0]  scan_in,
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
  logic          llr_valid_unit;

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

  // Park the ports of units not yet instantiated
  assign grid_ready_unit = 1'b0;
  assign desc_ready_unit = 1'b0;
  assign llr_valid_unit = 1'b0;
  assign llr_data = '0;
  assign llr_first = 1'b0;
  assign llr_last = 1'b0;
  assign sched_idle = 1'b1;
  assign drop_count = '0;

  // Hold ready and valid low during reset
  assign grid_ready = grid_ready_unit & ~rst;
  assign desc_ready = desc_ready_unit & ~rst;
  assign llr_valid = llr_valid_unit & ~rst;
  assign ring_out_valid = ring_valid & ~rst_ring;

  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule

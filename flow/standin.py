#!/usr/bin/env python3
# Stand-in top for the layout flow

import pathlib
import sys

TEXT = r"""
// Stand-in top with the ports, macros and crossings of iad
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

  logic rst;
  logic ring_rst;
  logic [127:0] config_word;
  logic config_valid;
  logic [15:0] drop_count;

  assign scan_out = '0;

  iad_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(rst));

  iad_ring_node u_ring_node (
    .clk(clk_ring), .rst_n(rst_ring_n), .core_rst_n(rst_core_n), .scan_mode(scan_mode),
    .in_data(ring_in_data), .in_valid(ring_in_valid), .out_data(ring_out_data), .out_valid(ring_out_valid),
    .snapshot(config_word), .request(ring_request), .acknowledge(core_acknowledge), .status(drop_count),
    .rst(ring_rst)
  );

  logic ring_request;
  logic core_acknowledge;

  iad_config_sync u_config_sync (
    .clk(clk_core), .rst(rst), .ring_rst_n(rst_ring_n), .scan_mode(scan_mode),
    .request(ring_request), .acknowledge(core_acknowledge), .snapshot(config_word),
    .config_word(), .config_valid(config_valid)
  );

  iad_core #(.LANES(LANES)) u_core (
    .clk(clk_core), .rst(rst), .scan_en(scan_en), .config_valid(config_valid),
    .grid_data(grid_data), .grid_valid(grid_valid), .grid_first(grid_first), .grid_slot(grid_slot),
    .grid_ready(grid_ready), .desc_data(desc_data), .desc_valid(desc_valid), .desc_ready(desc_ready),
    .llr_data(llr_data), .llr_valid(llr_valid), .llr_first(llr_first), .llr_last(llr_last),
    .llr_ready(llr_ready), .drop_count(drop_count)
  );

endmodule

module iad_ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic [15:0]  in_data,
  input  logic         in_valid,
  output logic [15:0]  out_data,
  output logic         out_valid,
  output logic [127:0] snapshot,
  output logic         request,
  input  logic         acknowledge,
  input  logic [15:0]  status,
  output logic         rst
);

  logic core_rst;
  logic ack_sync;
  logic [15:0] in_q;
  logic in_valid_q;
  logic header;
  logic [7:0] address;
  logic [15:0] registers [0:7];
  logic [15:0] status_q;

  iad_reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst(rst));
  iad_reset_sync u_core_reset_sync (.clk(clk), .rst_n(core_rst_n), .scan_mode(scan_mode), .rst(core_rst));
  iad_sync u_ack_sync (.clk(clk), .rst(rst | core_rst), .d(acknowledge), .q(ack_sync));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_q <= '0;
      in_valid_q <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
      header <= 1'b1;
      address <= '0;
      for (int i = 0; i < 8; i++) registers[i] <= 16'(i * 16'h1111);
    end else begin
      in_q <= in_data;
      in_valid_q <= in_valid;
      out_valid <= in_valid_q;
      out_data <= (!header && address[7:4] == 4'h1) ? status_q : in_q;
      if (in_valid_q) begin
        header <= !header;
        if (header) address <= in_q[7:0];
        else if (address[7:3] == 5'd0) registers[address[2:0]] <= in_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      request <= 1'b0;
      snapshot <= '0;
      status_q <= '0;
    end else begin
      if (!request && !ack_sync && in_valid_q && !header && address == 8'h0f) begin
        request <= 1'b1;
        snapshot <= {registers[7], registers[6], registers[5], registers[4], registers[3], registers[2], registers[1], registers[0]};
      end else if (request && ack_sync) begin
        request <= 1'b0;
        status_q <= status;
      end
    end
  end

endmodule

module iad_config_sync (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  input  logic         request,
  output logic         acknowledge,
  input  logic [127:0] snapshot,
  output logic [127:0] config_word,
  output logic         config_valid
);

  logic ring_rst;
  logic request_sync;

  iad_reset_sync u_ring_reset_sync (.clk(clk), .rst_n(ring_rst_n), .scan_mode(scan_mode), .rst(ring_rst));
  iad_sync u_request_sync (.clk(clk), .rst(rst | ring_rst), .d(request), .q(request_sync));

  always_ff @(posedge clk) begin
    if (rst | ring_rst) begin
      acknowledge <= 1'b0;
      config_word <= '0;
      config_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        config_word <= snapshot;
        config_valid <= 1'b1;
      end
    end
  end

endmodule

module iad_core #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         config_valid,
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
  output logic [15:0]  drop_count
);

  logic [127:0] grid_q;
  logic grid_valid_q;
  logic grid_first_q;
  logic [4:0] slot_q;
  logic [11:0] write_count;
  logic [11:0] read_count;
  logic reading;
  logic [63:0] desc_q;
  logic desc_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_q <= '0;
      grid_valid_q <= 1'b0;
      grid_first_q <= 1'b0;
      slot_q <= '0;
      grid_ready <= 1'b0;
      desc_ready <= 1'b0;
      desc_q <= '0;
      desc_valid_q <= 1'b0;
      write_count <= '0;
      read_count <= '0;
      reading <= 1'b0;
      drop_count <= '0;
    end else begin
      grid_ready <= 1'b1;
      desc_ready <= config_valid;
      grid_q <= grid_data;
      grid_valid_q <= grid_valid & grid_ready;
      grid_first_q <= grid_first;
      if (grid_first) slot_q <= grid_slot;
      desc_valid_q <= desc_valid & desc_ready;
      if (desc_valid & desc_ready) desc_q <= desc_data;
      if (grid_first_q) write_count <= '0;
      else if (grid_valid_q) write_count <= write_count + 12'd1;
      if (desc_valid_q) reading <= 1'b1;
      if (reading) read_count <= read_count + 12'd1;
      if (desc_valid_q && desc_q[10:8] == 3'd0 && drop_count != 16'hffff) drop_count <= drop_count + 16'd1;
    end
  end

  // Grid bank
  logic [127:0] grid_read [0:15];
  logic [127:0] grid_read_q [0:15];
  logic [3:0] select_q;
  logic [3:0] select_qq;
  logic [127:0] grid_word;

  for (genvar m = 0; m < 16; m++) begin : g_grid
    logic ce_q;
    logic we_q;
    logic [7:0] addr_q;
    logic [127:0] wdata_q;
    logic [127:0] rdata;
    logic hit_write;
    logic hit_read;
    assign hit_write = grid_valid_q && write_count[3:0] == 4'(m);
    assign hit_read = reading && read_count[3:0] == 4'(m);
    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        addr_q <= '0;
        wdata_q <= '0;
        grid_read_q[m] <= '0;
      end else begin
        ce_q <= hit_write | hit_read;
        we_q <= hit_write;
        addr_q <= hit_write ? write_count[11:4] : read_count[11:4];
        wdata_q <= grid_q ^ {123'd0, slot_q};
        grid_read_q[m] <= rdata;
      end
    end
    iad_sram_256x128 u_sram (.clk(clk), .ce(ce_q), .we(we_q), .addr(addr_q), .wdata(wdata_q), .rdata(rdata));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
      select_qq <= '0;
      grid_word <= '0;
    end else begin
      select_q <= read_count[3:0];
      select_qq <= select_q;
      grid_word <= grid_read_q[select_qq];
    end
  end

  // Estimator: despread and scale with a registered multiplier per field
  logic signed [15:0] field [0:7];
  logic signed [31:0] scaled [0:7];
  logic signed [15:0] estimate [0:7];
  for (genvar f = 0; f < 8; f++) begin : g_field
    assign field[f] = grid_word[16*f +: 16];
    always_ff @(posedge clk) begin
      if (rst) begin
        scaled[f] <= '0;
        estimate[f] <= '0;
      end else begin
        scaled[f] <= field[f] * $signed(desc_q[16*(f%4) +: 16]);
        estimate[f] <= scaled[f][30:15];
      end
    end
  end

  // Channel bank: 5 desired, 5 interferer, 1 covariance
  logic [11:0] chan_count;
  logic [127:0] chan_read_q [0:4];
  logic [63:0] intf_read_q [0:4];
  logic [63:0] cov_read_q;
  always_ff @(posedge clk) begin
    if (rst) chan_count <= '0;
    else chan_count <= chan_count + 12'd1;
  end

  for (genvar m = 0; m < 5; m++) begin : g_chan
    logic ce_q;
    logic we_q;
    logic [7:0] addr_q;
    logic [127:0] wdata_q;
    logic [127:0] rdata;
    logic intf_ce_q;
    logic intf_we_q;
    logic [7:0] intf_addr_q;
    logic [63:0] intf_wdata_q;
    logic [63:0] intf_rdata;
    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        addr_q <= '0;
        wdata_q <= '0;
        intf_ce_q <= 1'b0;
        intf_we_q <= 1'b0;
        intf_addr_q <= '0;
        intf_wdata_q <= '0;
        chan_read_q[m] <= '0;
        intf_read_q[m] <= '0;
      end else begin
        ce_q <= chan_count[2:0] == 3'(m) || chan_count[11];
        we_q <= chan_count[2:0] == 3'(m) && !chan_count[11];
        addr_q <= chan_count[10:3];
        wdata_q <= {estimate[7], estimate[6], estimate[5], estimate[4], estimate[3], estimate[2], estimate[1], estimate[0]};
        intf_ce_q <= chan_count[2:0] == 3'(m) || chan_count[11];
        intf_we_q <= chan_count[2:0] == 3'(m) && !chan_count[11];
        intf_addr_q <= chan_count[10:3];
        intf_wdata_q <= {estimate[3] ^ estimate[7], estimate[2] ^ estimate[6], estimate[1] ^ estimate[5], estimate[0] ^ estimate[4]};
        chan_read_q[m] <= rdata;
        intf_read_q[m] <= intf_rdata;
      end
    end
    iad_sram_256x128 u_sram (.clk(clk), .ce(ce_q), .we(we_q), .addr(addr_q), .wdata(wdata_q), .rdata(rdata));
    iad_sram_256x64 u_intf_sram (.clk(clk), .ce(intf_ce_q), .we(intf_we_q), .addr(intf_addr_q), .wdata(intf_wdata_q), .rdata(intf_rdata));
  end

  logic cov_ce_q;
  logic cov_we_q;
  logic [7:0] cov_addr_q;
  logic [63:0] cov_wdata_q;
  logic [63:0] cov_rdata;
  logic [63:0] cov_acc;
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_ce_q <= 1'b0;
      cov_we_q <= 1'b0;
      cov_addr_q <= '0;
      cov_wdata_q <= '0;
      cov_acc <= '0;
      cov_read_q <= '0;
    end else begin
      cov_ce_q <= 1'b1;
      cov_we_q <= !chan_count[11];
      cov_addr_q <= chan_count[7:0];
      cov_acc <= {cov_acc[63:32] + 32'(estimate[0] * estimate[0]), cov_acc[31:0] + 32'(estimate[1] * estimate[1])};
      cov_wdata_q <= cov_acc;
      cov_read_q <= cov_rdata;
    end
  end
  iad_sram_256x64 u_cov_sram (.clk(clk), .ce(cov_ce_q), .we(cov_we_q), .addr(cov_addr_q), .wdata(cov_wdata_q), .rdata(cov_rdata));

  // Per-RE constants from the channel words
  logic [2:0] chan_select_q;
  logic [127:0] chan_word_q;
  logic [63:0] intf_word_q;
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_select_q <= '0;
      chan_word_q <= '0;
      intf_word_q <= '0;
    end else begin
      chan_select_q <= chan_count[2:0] == 3'd4 ? 3'd0 : chan_count[2:0] + 3'd1;
      chan_word_q <= chan_read_q[chan_select_q] ^ {cov_read_q, cov_read_q};
      intf_word_q <= intf_read_q[chan_select_q];
    end
  end

  // Lane chain behind one clock gate
  logic lane_clk;
  logic lane_enable;
  assign lane_enable = reading | rst;
  iad_clock_gate u_lane_gate (.clk(clk), .enable(lane_enable), .test_enable(scan_en), .gated_clk(lane_clk));

  logic [127:0] lane_const [0:LANES];
  logic [15:0] lane_min [0:LANES];
  assign lane_const[0] = chan_word_q ^ {intf_word_q, intf_word_q};
  assign lane_min[0] = 16'hffff;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [31:0] product_i;
    logic signed [31:0] product_q;
    logic [16:0] metric;
    logic [15:0] best;
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        lane_const[j+1] <= '0;
        product_i <= '0;
        product_q <= '0;
        metric <= '0;
        best <= 16'hffff;
        lane_min[j+1] <= 16'hffff;
      end else begin
        lane_const[j+1] <= lane_const[j];
        product_i <= $signed(lane_const[j][15:0]) * $signed(lane_const[j][16*(j%8) +: 16]);
        product_q <= $signed(lane_const[j][31:16]) * $signed(lane_const[j][16*((j+3)%8) +: 16]);
        metric <= 17'(product_i[30:15]) + 17'(product_q[30:15]);
        best <= (read_count[4:0] == 5'd0) ? 16'hffff : (metric[16:1] < best ? metric[16:1] : best);
        lane_min[j+1] <= best < lane_min[j] ? best : lane_min[j];
      end
    end
  end

  // Packer
  logic [127:0] pack_q;
  logic [3:0] beat_count;
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_q <= '0;
      beat_count <= '0;
      llr_data <= '0;
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      pack_q <= {pack_q[119:0], lane_min[LANES][8:1]};
      if (!llr_valid || llr_ready) begin
        llr_valid <= reading && beat_count == 4'd15;
        llr_data <= pack_q;
        llr_first <= read_count[11:4] == 8'd0;
        llr_last <= read_count[11:4] == 8'hff;
      end
      beat_count <= beat_count + 4'd1;
    end
  end

endmodule
"""


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "iad.sv").write_text(TEXT.lstrip())
    print(f"standin: wrote {out / 'iad.sv'}")


if __name__ == "__main__":
    main()

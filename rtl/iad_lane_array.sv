// Lane array
module iad_lane_array
  import iad_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lane constants, one RE every rec.cycles cycles at most
  input  logic         rec_valid,
  input  rec_t         rec,

  // LLR stream
  output logic [127:0] llr_data,
  output logic         llr_valid,
  output logic         llr_first,
  output logic         llr_last,
  input  logic         llr_ready,

  output logic         credit_return
);

  // z - gi * (1 + j) - r * (1 + j), the interferer term only when enumerated; parts on 19 bits
  function automatic logic [37:0] offset(input logic [31:0] z, input logic [31:0] gi, input logic [31:0] r,
                                         input logic enumerated);
    logic signed [18:0] gi_i;
    logic signed [18:0] gi_q;
    logic signed [18:0] part_i;
    logic signed [18:0] part_q;
    gi_i = enumerated ? 19'($signed(gi[15:0])) : 19'sd0;
    gi_q = enumerated ? 19'($signed(gi[31:16])) : 19'sd0;
    part_i = 19'($signed(z[15:0])) - (gi_i - gi_q) - (19'($signed(r[15:0])) - 19'($signed(r[31:16])));
    part_q = 19'($signed(z[31:16])) - (gi_i + gi_q) - (19'($signed(r[15:0])) + 19'($signed(r[31:16])));
    return {part_q, part_i};
  endfunction

  // Chain links; link j feeds lane j, lane j drives link j + 1
  logic                       link_active [LANES + 1] /* verilator split_var */;
  logic                       link_first [LANES + 1] /* verilator split_var */;
  logic                       link_last [LANES + 1] /* verilator split_var */;
  logic [9:0]                 link_index [LANES + 1] /* verilator split_var */;
  logic                       link_two_layers [LANES + 1] /* verilator split_var */;
  logic                       link_enum_int [LANES + 1] /* verilator split_var */;
  logic [1:0]                 link_qd [LANES + 1] /* verilator split_var */;
  logic [1:0]                 link_qi [LANES + 1] /* verilator split_var */;
  logic [1:0][37:0]           link_c1 [LANES + 1] /* verilator split_var */;
  logic [1:0][37:0]           link_c2 [LANES + 1] /* verilator split_var */;
  logic [1:0][31:0]           link_gi1 [LANES + 1] /* verilator split_var */;
  logic [1:0][31:0]           link_gi2 [LANES + 1] /* verilator split_var */;
  logic [1:0][31:0]           link_r12 [LANES + 1] /* verilator split_var */;
  logic [1:0][31:0]           link_r22 [LANES + 1] /* verilator split_var */;
  logic [1:0][15:0]           link_inv [LANES + 1] /* verilator split_var */;
  logic [1:0][15:0]           link_r11 [LANES + 1] /* verilator split_var */;
  logic [8:0]                 link_re [LANES + 1] /* verilator split_var */;
  logic [15:0]                link_best [LANES + 1] /* verilator split_var */;
  logic [1:0][7:0]            link_best_bits [LANES + 1] /* verilator split_var */;
  logic [1:0][7:0][15:0]      link_other [LANES + 1] /* verilator split_var */;
  logic                       lane_slice_last [LANES];
  logic                       lane_minima_last [LANES];

  // Fold z and the odd parts of the points into c = z - gi * (1 + j) - r * (1 + j)
  logic [1:0][37:0] offset1;
  logic [1:0][37:0] offset2;

  assign offset1[0] = offset(rec.order0.z1, rec.order0.gi1, rec.order0.r12, rec.enum_int);
  assign offset1[1] = offset(rec.order1.z1, rec.order1.gi1, rec.order1.r12, rec.enum_int);
  assign offset2[0] = offset(rec.order0.z2, rec.order0.gi2, rec.order0.r22, rec.enum_int);
  assign offset2[1] = offset(rec.order1.z2, rec.order1.gi2, rec.order1.r22, rec.enum_int);

  // Hold the RE's constants for lane 0's later stages
  // Lane 0 takes inv and r11 from here one and three cycles after the RE arrives, which the spacing of
  // at least four cycles allows.
  logic buffer_clk;

  iad_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (rec_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    link_c1[0] <= offset1;
    link_c2[0] <= offset2;
    link_gi1[0] <= {rec.order1.gi1, rec.order0.gi1};
    link_gi2[0] <= {rec.order1.gi2, rec.order0.gi2};
    link_r12[0] <= {rec.order1.r12, rec.order0.r12};
    link_r22[0] <= {rec.order1.r22, rec.order0.r22};
    link_inv[0] <= {rec.order1.inv, rec.order0.inv};
    link_r11[0] <= rec.two_layers ? {rec.order1.r11, rec.order0.r11} : 32'd0;
    link_re[0] <= {rec.first, rec.last, rec.llr_shift, rec.two_layers, rec.qd};
  end

  assign link_best[0] = '1;
  assign link_best_bits[0] = '0;
  assign link_other[0] = '1;

  // Count lane 0's slots; lane 0 starts in the cycle the RE arrives
  logic [6:0] remaining;
  logic [9:0] next_index;
  logic       held_two_layers;
  logic       held_enum_int;
  logic [1:0] held_qd;
  logic [1:0] held_qi;

  assign link_active[0] = rec_valid || remaining != 7'd0;
  assign link_first[0] = rec_valid;
  assign link_last[0] = !rec_valid && remaining == 7'd1;
  assign link_index[0] = rec_valid ? 10'd0 : next_index;
  assign link_two_layers[0] = rec_valid ? rec.two_layers : held_two_layers;
  assign link_enum_int[0] = rec_valid ? rec.enum_int : held_enum_int;
  assign link_qd[0] = rec_valid ? rec.qd : held_qd;
  assign link_qi[0] = rec_valid ? rec.qi : held_qi;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 7'd0;
    end else if (rec_valid) begin
      remaining <= rec.cycles - 7'd1;
    end else if (remaining != 7'd0) begin
      remaining <= remaining - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    next_index <= link_index[0] + 10'(LANES);
    if (rec_valid) begin
      held_two_layers <= rec.two_layers;
      held_enum_int <= rec.enum_int;
      held_qd <= rec.qd;
      held_qi <= rec.qi;
    end
  end

  // Lanes, each behind its own clock gate
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic lane_clk;
    logic busy;

    iad_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (link_active[j] | busy | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    iad_candidate_lane #(
      .INDEX (j)
    ) u_lane (
      .clk           (clk),
      .lane_clk      (lane_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .up_active     (link_active[j]),
      .up_first      (link_first[j]),
      .up_last       (link_last[j]),
      .up_index      (link_index[j]),
      .up_two_layers (link_two_layers[j]),
      .up_enum_int   (link_enum_int[j]),
      .up_qd         (link_qd[j]),
      .up_qi         (link_qi[j]),
      .up_c1         (link_c1[j]),
      .up_c2         (link_c2[j]),
      .up_gi1        (link_gi1[j]),
      .up_gi2        (link_gi2[j]),
      .up_r12        (link_r12[j]),
      .up_r22        (link_r22[j]),
      .up_inv        (link_inv[j]),
      .up_r11        (link_r11[j]),
      .up_re         (link_re[j]),
      .up_best       (link_best[j]),
      .up_best_bits  (link_best_bits[j]),
      .up_other      (link_other[j]),
      .dn_active     (link_active[j + 1]),
      .dn_first      (link_first[j + 1]),
      .dn_last       (link_last[j + 1]),
      .dn_index      (link_index[j + 1]),
      .dn_two_layers (link_two_layers[j + 1]),
      .dn_enum_int   (link_enum_int[j + 1]),
      .dn_qd         (link_qd[j + 1]),
      .dn_qi         (link_qi[j + 1]),
      .dn_c1         (link_c1[j + 1]),
      .dn_c2         (link_c2[j + 1]),
      .dn_gi1        (link_gi1[j + 1]),
      .dn_gi2        (link_gi2[j + 1]),
      .dn_r12        (link_r12[j + 1]),
      .dn_r22        (link_r22[j + 1]),
      .dn_inv        (link_inv[j + 1]),
      .dn_r11        (link_r11[j + 1]),
      .dn_re         (link_re[j + 1]),
      .dn_best       (link_best[j + 1]),
      .dn_best_bits  (link_best_bits[j + 1]),
      .dn_other      (link_other[j + 1]),
      .busy          (busy),
      .slice_last    (lane_slice_last[j]),
      .minima_last   (lane_minima_last[j])
    );
  end

  // Merge and pack
  logic     merged_valid;
  llr_rec_t merged;

  iad_lane_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .best        (link_best[LANES]),
    .best_bits   (link_best_bits[LANES]),
    .other       (link_other[LANES]),
    .re          (link_re[LANES]),
    .slice_last  (lane_slice_last[LANES - 1]),
    .minima_last (lane_minima_last[LANES - 1]),
    .llr_valid   (merged_valid),
    .llr_rec     (merged)
  );

  iad_llr_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (merged_valid),
    .rec           (merged),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .credit_return (credit_return)
  );

endmodule

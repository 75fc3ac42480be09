// Lane array
module iad_lane_array
  import iad_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lane constants, one RE every T cycles at most
  input  logic         rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rec_t         rec,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // radix-4 digits of an unsigned gain, low digit first, each as {negative, two, one}
  function automatic logic [8:0][2:0] gain_digits(input logic [15:0] gain);
    logic [18:0] bits;
    logic [8:0][2:0] digit;
    bits = {2'b00, gain, 1'b0};
    for (int k = 0; k < 9; k++) begin
      digit[k] = {bits[2 * k + 2], bits[2 * k + 2 -: 3] == 3'b100 || bits[2 * k + 2 -: 3] == 3'b011,
                  bits[2 * k + 1] ^ bits[2 * k]};
    end
    return digit;
  endfunction

  // slicing level floor(u * inv / 2^19) of a saturated u
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [12:0] saturated_level(input logic signed [16:0] u, input logic [15:0] gain);
    logic signed [33:0] product;
    product = 34'(u) * 34'($signed({1'b0, gain}));
    return product[31:19];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // slicing level within the largest constellation, so that every later clamp stays exact
  function automatic logic [3:0] clamp8(input logic signed [12:0] level);
    if (level > 13'sd7) begin
      return 4'd7;
    end
    if (level < -13'sd8) begin
      return 4'b1000;
    end
    return level[3:0];
  endfunction

  // Chain links; link j feeds lane j, lane j drives link j + 1
  logic                       link_active [LANES + 1] /* verilator split_var */;
  logic                       link_first [LANES + 1] /* verilator split_var */;
  logic                       link_last [LANES + 1] /* verilator split_var */;
  logic                       link_load [LANES + 1] /* verilator split_var */;
  logic                       link_order [LANES + 1] /* verilator split_var */;
  logic [9:0]                 link_index [LANES + 1] /* verilator split_var */;
  logic                       link_two_layers [LANES + 1] /* verilator split_var */;
  logic                       link_enum_int [LANES + 1] /* verilator split_var */;
  logic [1:0]                 link_qd [LANES + 1] /* verilator split_var */;
  logic [1:0]                 link_qi [LANES + 1] /* verilator split_var */;
  logic [37:0]                link_c1 [LANES + 1] /* verilator split_var */;
  logic [37:0]                link_c2 [LANES + 1] /* verilator split_var */;
  logic [31:0]                link_gi1 [LANES + 1] /* verilator split_var */;
  logic [31:0]                link_gi2 [LANES + 1] /* verilator split_var */;
  logic [31:0]                link_r12 [LANES + 1] /* verilator split_var */;
  logic [31:0]                link_r22 [LANES + 1] /* verilator split_var */;
  logic [8:0][2:0]            link_gain [LANES + 1] /* verilator split_var */;
  logic [1:0][3:0]            link_gain_levels [LANES + 1] /* verilator split_var */;
  logic [15:0]                link_r11 [LANES + 1] /* verilator split_var */;
  logic [8:0]                 link_re [LANES + 1] /* verilator split_var */;
  logic [15:0]                link_best [LANES + 1] /* verilator split_var */;
  logic [1:0][7:0]            link_best_bits [LANES + 1] /* verilator split_var */;
  logic [1:0][7:0][15:0]      link_other [LANES + 1] /* verilator split_var */;
  logic                       lane_slice_last [LANES];
  logic                       lane_minima_last [LANES];

  // Slots of lane 0; lane 0 starts in the cycle the RE arrives
  // Each slot carries one ordering, which every lane sees one cycle after the lane before. This needs LANES to be a
  // power of two: half of every candidate count of two layers is then a multiple of LANES, or below LANES, where
  // ordering 1 takes the second slot.
  localparam int LANES_LOG = $clog2(LANES);

  if (LANES != 1 << LANES_LOG) begin : g_lanes_check
    $error("LANES must be a power of two");
  end

  logic [3:0] count_log;
  logic [9:0] last_slot;
  logic [9:0] remaining;
  logic [9:0] next_index;
  logic       held_two_layers;
  logic       held_enum_int;
  logic [1:0] held_qd;
  logic [1:0] held_qi;
  logic [3:0] held_count_log;
  logic       held_order;
  logic       switch_order;

  assign count_log = {3'd0, rec.two_layers} + {1'b0, rec.qd, 1'b0} + 4'd2 + (rec.enum_int ? {1'b0, rec.qi, 1'b0} + 4'd2 : 4'd0);
  assign last_slot = 5'(count_log) >= 5'(LANES_LOG + 2) ? (10'd1 << (5'(count_log) - 5'(LANES_LOG))) - 10'd1 : 10'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 10'd0;
    end else if (rec_valid) begin
      remaining <= last_slot;
    end else if (remaining != 10'd0) begin
      remaining <= remaining - 10'd1;
    end
  end

  // Switch to ordering 1 at the first index of its half, or at the second slot when the candidates fit one slot
  logic [9:0] head_index;

  assign head_index = rec_valid ? 10'd0 : next_index;
  assign switch_order = held_two_layers && !held_order
                        && (5'(held_count_log) <= 5'(LANES_LOG) || (head_index >> (held_count_log - 4'd1)) != 10'd0);

  assign link_active[0] = rec_valid || remaining != 10'd0;
  assign link_first[0] = rec_valid;
  assign link_last[0] = !rec_valid && remaining == 10'd1;
  assign link_load[0] = rec_valid || switch_order;
  assign link_order[0] = rec_valid ? 1'b0 : held_order || switch_order;
  assign link_index[0] = head_index;
  assign link_two_layers[0] = rec_valid ? rec.two_layers : held_two_layers;
  assign link_enum_int[0] = rec_valid ? rec.enum_int : held_enum_int;
  assign link_qd[0] = rec_valid ? rec.qd : held_qd;
  assign link_qi[0] = rec_valid ? rec.qi : held_qi;

  always_ff @(posedge clk) begin
    if (rec_valid && rec.two_layers && 5'(count_log) <= 5'(LANES_LOG)) begin
      next_index <= 10'd0;
    end else begin
      next_index <= head_index + 10'(LANES);
    end
    held_order <= link_order[0];
    if (rec_valid) begin
      held_two_layers <= rec.two_layers;
      held_enum_int <= rec.enum_int;
      held_qd <= rec.qd;
      held_qi <= rec.qi;
      held_count_log <= count_log;
    end
  end

  // Fold z and the odd parts of the points into c = z - gi * (1 + j) - r * (1 + j)
  logic [37:0] offset1_order0;
  logic [37:0] offset2_order0;
  logic [37:0] offset1_order1;
  logic [37:0] offset2_order1;

  assign offset1_order0 = offset(rec.order0.z1, rec.order0.gi1, rec.order0.r12, rec.enum_int);
  assign offset2_order0 = offset(rec.order0.z2, rec.order0.gi2, rec.order0.r22, rec.enum_int);
  assign offset1_order1 = offset(rec.order1.z1, rec.order1.gi1, rec.order1.r12, rec.enum_int);
  assign offset2_order1 = offset(rec.order1.z2, rec.order1.gi2, rec.order1.r22, rec.enum_int);

  // Keep ordering 1's terms, both slicing gains and r11, and the RE fields
  // Lane 0 takes inv and r11 from here one and three cycles after a slot that loads, and the last such slot comes
  // early enough in the RE for the spacing of at least four cycles.
  logic        buffer_clk;
  logic [37:0] pending_c1;
  logic [37:0] pending_c2;
  logic [31:0] pending_gi1;
  logic [31:0] pending_gi2;
  logic [31:0] pending_r12;
  logic [31:0] pending_r22;
  logic [15:0] inv_order0;
  logic [15:0] inv_order1;
  logic [15:0] r11_order0;
  logic [15:0] r11_order1;

  iad_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (rec_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    pending_c1 <= offset1_order1;
    pending_c2 <= offset2_order1;
    pending_gi1 <= rec.order1.gi1;
    pending_gi2 <= rec.order1.gi2;
    pending_r12 <= rec.order1.r12;
    pending_r22 <= rec.order1.r22;
    inv_order0 <= rec.order0.inv;
    inv_order1 <= rec.order1.inv;
    r11_order0 <= rec.two_layers ? rec.order0.r11 : 16'd0;
    r11_order1 <= rec.order1.r11;
    link_re[0] <= {rec.first, rec.last, rec.llr_shift, rec.two_layers, rec.qd};
  end

  // Hold lane 0's terms of the slot's ordering
  logic terms_clk;

  iad_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (link_load[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    link_c1[0] <= rec_valid ? offset1_order0 : pending_c1;
    link_c2[0] <= rec_valid ? offset2_order0 : pending_c2;
    link_gi1[0] <= rec_valid ? rec.order0.gi1 : pending_gi1;
    link_gi2[0] <= rec_valid ? rec.order0.gi2 : pending_gi2;
    link_r12[0] <= rec_valid ? rec.order0.r12 : pending_r12;
    link_r22[0] <= rec_valid ? rec.order0.r22 : pending_r22;
  end

  // Offer inv and r11 of the ordering of lane 0's slot one and three cycles later
  // Ordering 1's r11 is taken over at the switch, because three cycles after the switch the next RE may have
  // replaced the buffer.
  logic [2:0]  order_delay;
  logic [15:0] r11_switched;

  always_ff @(posedge clk) begin
    order_delay <= {order_delay[1:0], link_order[0]};
    if (switch_order) begin
      r11_switched <= r11_order1;
    end
  end

  // Give lane 0 the gain as radix-4 digits, and the clamped slicing levels of u1 at 32767 and -32768
  logic [15:0] gain;

  assign gain = order_delay[0] ? inv_order1 : inv_order0;
  assign link_gain[0] = gain_digits(gain);
  assign link_gain_levels[0] = {clamp8(saturated_level(-17'sd32768, gain)), clamp8(saturated_level(17'sd32767, gain))};
  assign link_r11[0] = order_delay[2] ? r11_switched : r11_order0;

  assign link_best[0] = '1;
  assign link_best_bits[0] = '0;
  assign link_other[0] = '1;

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
      .up_load       (link_load[j]),
      .up_order      (link_order[j]),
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
      .up_gain       (link_gain[j]),
      .up_gain_levels (link_gain_levels[j]),
      .up_r11        (link_r11[j]),
      .up_re         (link_re[j]),
      .up_best       (link_best[j]),
      .up_best_bits  (link_best_bits[j]),
      .up_other      (link_other[j]),
      .dn_active     (link_active[j + 1]),
      .dn_first      (link_first[j + 1]),
      .dn_last       (link_last[j + 1]),
      .dn_load       (link_load[j + 1]),
      .dn_order      (link_order[j + 1]),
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
      .dn_gain       (link_gain[j + 1]),
      .dn_gain_levels (link_gain_levels[j + 1]),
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

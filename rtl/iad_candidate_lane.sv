// Candidate lane
module iad_candidate_lane #(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  lane_clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // slot chain from the lane before
  input  logic                  up_active,
  input  logic                  up_first,
  input  logic                  up_last,
  input  logic [9:0]            up_index,
  input  logic                  up_two_layers,
  input  logic                  up_enum_int,
  input  logic [1:0]            up_qd,
  input  logic [1:0]            up_qi,

  // constants from the lane before, per ordering
  input  logic [1:0][37:0]      up_c1,
  input  logic [1:0][37:0]      up_c2,
  input  logic [1:0][31:0]      up_gi1,
  input  logic [1:0][31:0]      up_gi2,
  input  logic [1:0][31:0]      up_r12,
  input  logic [1:0][31:0]      up_r22,
  input  logic [1:0][15:0]      up_inv,
  input  logic [1:0][15:0]      up_r11,
  input  logic [8:0]            up_re,

  // minima of the lanes before, final in the cycle after their last slot
  input  logic [15:0]           up_best,
  input  logic [1:0][7:0]       up_best_bits,
  input  logic [1:0][7:0][15:0] up_other,

  // the same, to the lane after
  output logic                  dn_active,
  output logic                  dn_first,
  output logic                  dn_last,
  output logic [9:0]            dn_index,
  output logic                  dn_two_layers,
  output logic                  dn_enum_int,
  output logic [1:0]            dn_qd,
  output logic [1:0]            dn_qi,
  output logic [1:0][37:0]      dn_c1,
  output logic [1:0][37:0]      dn_c2,
  output logic [1:0][31:0]      dn_gi1,
  output logic [1:0][31:0]      dn_gi2,
  output logic [1:0][31:0]      dn_r12,
  output logic [1:0][31:0]      dn_r22,
  output logic [1:0][15:0]      dn_inv,
  output logic [1:0][15:0]      dn_r11,
  output logic [8:0]            dn_re,
  output logic [15:0]           dn_best,
  output logic [1:0][7:0]       dn_best_bits,
  output logic [1:0][7:0][15:0] dn_other,

  // lane state
  output logic                  busy,
  output logic                  slice_last,
  output logic                  minima_last
);

  // Half-levels: a point part x is odd, and the lane works with h = (x - 1) / 2.

  // signed saturation to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [22:0] x);
    if (x > 23'sd32767) begin
      return 16'sh7fff;
    end
    if (x < -23'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  // A part of 8192 or more in size saturates the metric, so the squares need only 14 bits.
  function automatic logic near(input logic signed [22:0] x);
    return x >= -23'sd8191 && x <= 23'sd8191;
  endfunction

  // |x|^2 of a complex value with 14-bit parts
  function automatic logic [26:0] power(input logic signed [13:0] x_i, input logic signed [13:0] x_q);
    return 27'(x_i * x_i) + 27'(x_q * x_q);
  endfunction

  // half-level of one axis from its sign and Gray bits
  function automatic logic signed [3:0] axis_half(input logic sign, input logic [2:0] gray, input logic [1:0] q);
    logic [2:0] level;
    level[2] = gray[2];
    level[1] = ~(level[2] ^ gray[1]);
    level[0] = ~(level[1] ^ gray[0]);
    level = level >> (2'd3 - q);
    return {sign, sign ? ~level : level};
  endfunction

  // Gray bits of one axis from its half-level
  function automatic logic [2:0] axis_gray(input logic [3:0] half, input logic [1:0] q);
    logic [2:0] level;
    level = half[3] ? ~half[2:0] : half[2:0];
    level = level << (2'd3 - q);
    return {level[2], ~(level[2] ^ level[1]), ~(level[1] ^ level[0])};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // high and low parts of u * inv, split at bit 8 of inv; the low part keeps only what reaches bit 19
  function automatic logic signed [23:0] slice_high(input logic signed [15:0] u, input logic [15:0] gain);
    return 24'(u * $signed({1'b0, gain[15:8]}));
  endfunction

  function automatic logic signed [15:0] slice_low(input logic signed [15:0] u, input logic [15:0] gain);
    logic signed [23:0] product;
    product = 24'(u * $signed({1'b0, gain[7:0]}));
    return product[23:8];
  endfunction

  // slicing half-level before the clamp, floor(u * inv / 2^19)
  function automatic logic signed [12:0] slice_level(input logic signed [23:0] high, input logic signed [15:0] low);
    logic signed [24:0] sum;
    sum = 25'(high) + 25'(low);
    return sum[23:11];
  endfunction

  // metric, usat_16((|e1|^2 + |u2|^2) >> 10)
  function automatic logic [15:0] metric_of(input logic [26:0] e1_power, input logic [26:0] u2_power);
    logic [27:0] distance;
    distance = {1'b0, e1_power} + {1'b0, u2_power};
    return distance[27:26] != 2'd0 ? 16'hffff : distance[25:10];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 0: slot, index and mode
  logic       s0_active;
  logic       s0_first;
  logic       s0_last;
  logic [9:0] s0_index;
  logic       s0_two_layers;
  logic       s0_enum_int;
  logic [1:0] s0_qd;
  logic [1:0] s0_qi;

  if (INDEX == 0) begin : g_head
    assign s0_active = up_active;
    assign s0_first = up_first;
    assign s0_last = up_last;
    assign s0_index = up_index;
    assign s0_two_layers = up_two_layers;
    assign s0_enum_int = up_enum_int;
    assign s0_qd = up_qd;
    assign s0_qi = up_qi;
  end else begin : g_chain
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        s0_active <= 1'b0;
        s0_first <= 1'b0;
        s0_last <= 1'b0;
      end else begin
        s0_active <= up_active;
        s0_first <= up_first;
        s0_last <= up_last;
      end
    end

    always_ff @(posedge lane_clk) begin
      s0_index <= up_index;
      s0_two_layers <= up_two_layers;
      s0_enum_int <= up_enum_int;
      s0_qd <= up_qd;
      s0_qi <= up_qi;
    end
  end

  assign dn_active = s0_active;
  assign dn_first = s0_first;
  assign dn_last = s0_last;
  assign dn_index = s0_index + 10'd1;
  assign dn_two_layers = s0_two_layers;
  assign dn_enum_int = s0_enum_int;
  assign dn_qd = s0_qd;
  assign dn_qi = s0_qi;

  // Split the index into ordering, desired and interferer parts
  logic [3:0] desired_bits;
  logic [3:0] interferer_bits;
  logic [4:0] count_bits;
  logic [9:0] desired_index;
  logic [7:0] desired_aligned;
  logic [7:0] interferer_aligned;
  logic       s0_valid;
  logic       s0_order;

  assign desired_bits = {1'b0, s0_qd, 1'b0} + 4'd2;
  assign interferer_bits = s0_enum_int ? {1'b0, s0_qi, 1'b0} + 4'd2 : 4'd0;
  assign count_bits = {4'd0, s0_two_layers} + {1'b0, desired_bits} + {1'b0, interferer_bits};
  assign s0_valid = s0_active && (s0_index >> count_bits) == 10'd0;
  assign desired_index = s0_index >> interferer_bits;
  assign s0_order = s0_two_layers & desired_index[desired_bits];
  assign desired_aligned = desired_index[7:0] << (4'd8 - desired_bits);
  assign interferer_aligned = s0_index[7:0] << (3'd6 - {s0_qi, 1'b0});

  // Map both indices to half-levels; an enumerated interferer is 64QAM at most (the fold rule)
  logic signed [3:0] desired_i;
  logic signed [3:0] desired_q;
  logic signed [2:0] interferer_i;
  logic signed [2:0] interferer_q;

  assign desired_i = axis_half(desired_aligned[7], {desired_aligned[5], desired_aligned[3], desired_aligned[1]}, s0_qd);
  assign desired_q = axis_half(desired_aligned[6], {desired_aligned[4], desired_aligned[2], desired_aligned[0]}, s0_qd);
  assign interferer_i = s0_enum_int ? 3'(axis_half(interferer_aligned[7], {interferer_aligned[5], interferer_aligned[3], interferer_aligned[1]}, s0_qi)) : 3'sd0;
  assign interferer_q = s0_enum_int ? 3'(axis_half(interferer_aligned[6], {interferer_aligned[4], interferer_aligned[2], interferer_aligned[0]}, s0_qi)) : 3'sd0;

  // Stage 1 registers
  logic              r1_valid;
  logic              r1_first;
  logic              r1_last;
  logic              r1_order;
  logic [7:0]        r1_desired;
  logic signed [3:0] r1_he_i;
  logic signed [3:0] r1_he_q;
  logic signed [2:0] r1_hi_i;
  logic signed [2:0] r1_hi_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_first <= 1'b0;
      r1_last <= 1'b0;
    end else begin
      r1_valid <= s0_valid;
      r1_first <= s0_first;
      r1_last <= s0_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r1_order <= s0_order;
    r1_desired <= desired_aligned;
    r1_he_i <= desired_i;
    r1_he_q <= desired_q;
    r1_hi_i <= interferer_i;
    r1_hi_q <= interferer_q;
  end

  // Hold the per-ordering terms of the RE
  logic [1:0][37:0] c1;
  logic [1:0][37:0] c2;
  logic [1:0][31:0] gi1;
  logic [1:0][31:0] gi2;
  logic [1:0][31:0] r12;
  logic [1:0][31:0] r22;

  if (INDEX == 0) begin : g_head_terms
    assign c1 = up_c1;
    assign c2 = up_c2;
    assign gi1 = up_gi1;
    assign gi2 = up_gi2;
    assign r12 = up_r12;
    assign r22 = up_r22;
  end else begin : g_chain_terms
    logic terms_clk;

    iad_clock_gate u_terms_gate (
      .clk         (clk),
      .enable      (s0_first | rst),
      .test_enable (scan_en),
      .gated_clk   (terms_clk)
    );

    always_ff @(posedge terms_clk) begin
      c1 <= up_c1;
      c2 <= up_c2;
      gi1 <= up_gi1;
      gi2 <= up_gi2;
      r12 <= up_r12;
      r22 <= up_r22;
    end
  end

  assign dn_c1 = c1;
  assign dn_c2 = c2;
  assign dn_gi1 = gi1;
  assign dn_gi2 = gi2;
  assign dn_r12 = r12;
  assign dn_r22 = r22;

  // Select the ordering
  logic signed [18:0] c1_i;
  logic signed [18:0] c1_q;
  logic signed [18:0] c2_i;
  logic signed [18:0] c2_q;
  logic signed [15:0] gi1_i;
  logic signed [15:0] gi1_q;
  logic signed [15:0] gi2_i;
  logic signed [15:0] gi2_q;
  logic signed [15:0] r12_i;
  logic signed [15:0] r12_q;
  logic signed [15:0] r22_i;
  logic signed [15:0] r22_q;

  assign c1_i = c1[r1_order][18:0];
  assign c1_q = c1[r1_order][37:19];
  assign c2_i = c2[r1_order][18:0];
  assign c2_q = c2[r1_order][37:19];
  assign gi1_i = gi1[r1_order][15:0];
  assign gi1_q = gi1[r1_order][31:16];
  assign gi2_i = gi2[r1_order][15:0];
  assign gi2_q = gi2[r1_order][31:16];
  assign r12_i = r12[r1_order][15:0];
  assign r12_q = r12[r1_order][31:16];
  assign r22_i = r22[r1_order][15:0];
  assign r22_q = r22[r1_order][31:16];

  // Products of the interferer and desired points, per part
  logic signed [19:0] g1_i;
  logic signed [19:0] g1_q;
  logic signed [19:0] g2_i;
  logic signed [19:0] g2_q;
  logic signed [20:0] b1_i;
  logic signed [20:0] b1_q;
  logic signed [20:0] b2_i;
  logic signed [20:0] b2_q;

  assign g1_i = 20'(gi1_i * r1_hi_i) - 20'(gi1_q * r1_hi_q);
  assign g1_q = 20'(gi1_i * r1_hi_q) + 20'(gi1_q * r1_hi_i);
  assign g2_i = 20'(gi2_i * r1_hi_i) - 20'(gi2_q * r1_hi_q);
  assign g2_q = 20'(gi2_i * r1_hi_q) + 20'(gi2_q * r1_hi_i);
  assign b1_i = 21'(r12_i * r1_he_i) - 21'(r12_q * r1_he_q);
  assign b1_q = 21'(r12_i * r1_he_q) + 21'(r12_q * r1_he_i);
  assign b2_i = 21'(r22_i * r1_he_i) - 21'(r22_q * r1_he_q);
  assign b2_q = 21'(r22_i * r1_he_q) + 21'(r22_q * r1_he_i);

  // Stage 2 registers: products and the offsets of the ordering
  logic               r2_valid;
  logic               r2_first;
  logic               r2_last;
  logic               r2_order;
  logic [7:0]         r2_desired;
  logic signed [18:0] r2_c1_i;
  logic signed [18:0] r2_c1_q;
  logic signed [18:0] r2_c2_i;
  logic signed [18:0] r2_c2_q;
  logic signed [19:0] r2_g1_i;
  logic signed [19:0] r2_g1_q;
  logic signed [19:0] r2_g2_i;
  logic signed [19:0] r2_g2_q;
  logic signed [20:0] r2_b1_i;
  logic signed [20:0] r2_b1_q;
  logic signed [20:0] r2_b2_i;
  logic signed [20:0] r2_b2_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_first <= 1'b0;
      r2_last <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_first <= r1_first;
      r2_last <= r1_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r2_order <= r1_order;
    r2_desired <= r1_desired;
    r2_c1_i <= c1_i;
    r2_c1_q <= c1_q;
    r2_c2_i <= c2_i;
    r2_c2_q <= c2_q;
    r2_g1_i <= g1_i;
    r2_g1_q <= g1_q;
    r2_g2_i <= g2_i;
    r2_g2_q <= g2_q;
    r2_b1_i <= b1_i;
    r2_b1_q <= b1_q;
    r2_b2_i <= b2_i;
    r2_b2_q <= b2_q;
  end

  // u = c - 2 * gi * hi - 2 * r * he, where c holds z and the odd parts of the points
  logic signed [22:0] u1_i;
  logic signed [22:0] u1_q;
  logic signed [22:0] u2_i;
  logic signed [22:0] u2_q;

  assign u1_i = 23'(r2_c1_i) - 23'(r2_g1_i) * 2 - 23'(r2_b1_i) * 2;
  assign u1_q = 23'(r2_c1_q) - 23'(r2_g1_q) * 2 - 23'(r2_b1_q) * 2;
  assign u2_i = 23'(r2_c2_i) - 23'(r2_g2_i) * 2 - 23'(r2_b2_i) * 2;
  assign u2_q = 23'(r2_c2_q) - 23'(r2_g2_q) * 2 - 23'(r2_b2_q) * 2;

  // Hold the slicing gain, loaded as the RE's first slot enters stage 2
  logic [1:0][15:0] inv;
  logic             inv_clk;

  iad_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (r1_first | rst),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv <= up_inv;
  end

  assign dn_inv = inv;

  // Stage 3 registers: u1, the slicing gain of the ordering, and u2 on 14 bits with a flag for a saturated metric
  logic               r3_valid;
  logic               r3_first;
  logic               r3_last;
  logic               r3_order;
  logic [7:0]         r3_desired;
  logic signed [15:0] r3_u1_i;
  logic signed [15:0] r3_u1_q;
  logic [15:0]        r3_inv;
  logic signed [13:0] r3_u2_i;
  logic signed [13:0] r3_u2_q;
  logic               r3_u2_far;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r3_first <= 1'b0;
      r3_last <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_first <= r2_first;
      r3_last <= r2_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r3_order <= r2_order;
    r3_desired <= r2_desired;
    r3_u1_i <= sat16(u1_i);
    r3_u1_q <= sat16(u1_q);
    r3_inv <= inv[r2_order];
    r3_u2_i <= u2_i[13:0];
    r3_u2_q <= u2_q[13:0];
    r3_u2_far <= !near(u2_i) || !near(u2_q);
  end

  // Stage 4 registers: parts of the slicing products and |u2|^2
  logic               r4_valid;
  logic               r4_first;
  logic               r4_last;
  logic               r4_order;
  logic [7:0]         r4_desired;
  logic signed [23:0] r4_high_i;
  logic signed [23:0] r4_high_q;
  logic signed [15:0] r4_low_i;
  logic signed [15:0] r4_low_q;
  logic signed [15:0] r4_u1_i;
  logic signed [15:0] r4_u1_q;
  logic [26:0]        r4_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
      r4_first <= 1'b0;
      r4_last <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r4_first <= r3_first;
      r4_last <= r3_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r4_order <= r3_order;
    r4_desired <= r3_desired;
    r4_high_i <= slice_high(r3_u1_i, r3_inv);
    r4_high_q <= slice_high(r3_u1_q, r3_inv);
    r4_low_i <= slice_low(r3_u1_i, r3_inv);
    r4_low_q <= slice_low(r3_u1_q, r3_inv);
    r4_u1_i <= r3_u1_i;
    r4_u1_q <= r3_u1_q;
    r4_u2_power <= r3_u2_far ? 27'h400_0000 : power(r3_u2_i, r3_u2_q);
  end

  // Hold r11 and the RE fields, loaded as the RE's first slot enters stage 4
  logic [1:0][15:0] r11;
  logic [8:0]       re;
  logic             slice_clk;

  iad_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (r3_first | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    r11 <= up_r11;
    re <= up_re;
  end

  assign dn_r11 = r11;
  assign dn_re = re;

  // Finish the slicing level and clamp it to the constellation
  logic [1:0]         re_qd;
  logic               re_two_layers;
  logic signed [12:0] level_i;
  logic signed [12:0] level_q;
  logic signed [12:0] level_low;
  logic signed [12:0] level_high;
  logic signed [3:0]  sliced_i;
  logic signed [3:0]  sliced_q;

  assign re_qd = re[1:0];
  assign re_two_layers = re[2];
  assign level_i = slice_level(r4_high_i, r4_low_i);
  assign level_q = slice_level(r4_high_q, r4_low_q);
  assign level_high = 13'((1 << re_qd) - 1);
  assign level_low = -13'(1 << re_qd);
  assign sliced_i = level_i > level_high ? level_high[3:0] : level_i < level_low ? level_low[3:0] : level_i[3:0];
  assign sliced_q = level_q > level_high ? level_high[3:0] : level_q < level_low ? level_low[3:0] : level_q[3:0];

  // Place the enumerated and sliced bits by layer
  logic [2:0] gray_i;
  logic [2:0] gray_q;
  logic [7:0] sliced_bits;
  logic [7:0] enumerated_bits;
  logic       enumerate_layer1;

  assign gray_i = axis_gray(sliced_i, re_qd);
  assign gray_q = axis_gray(sliced_q, re_qd);
  assign sliced_bits = {gray_q[0], gray_i[0], gray_q[1], gray_i[1], gray_q[2], gray_i[2], sliced_q[3], sliced_i[3]};

  for (genvar k = 0; k < 8; k++) begin : g_enumerated
    assign enumerated_bits[k] = r4_desired[7 - k];
  end

  assign enumerate_layer1 = re_two_layers & ~r4_order;

  // Stage 5 registers: sliced half-levels, bits and r11 of the ordering
  logic               r5_valid;
  logic               r5_first;
  logic               r5_last;
  logic [1:0][7:0]    r5_bits;
  logic signed [3:0]  r5_sliced_i;
  logic signed [3:0]  r5_sliced_q;
  logic [15:0]        r5_r11;
  logic signed [15:0] r5_u1_i;
  logic signed [15:0] r5_u1_q;
  logic [26:0]        r5_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
      r5_first <= 1'b0;
      r5_last <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_first <= r4_first;
      r5_last <= r4_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r5_bits[0] <= enumerate_layer1 ? sliced_bits : enumerated_bits;
    r5_bits[1] <= enumerate_layer1 ? enumerated_bits : sliced_bits;
    r5_sliced_i <= sliced_i;
    r5_sliced_q <= sliced_q;
    r5_r11 <= r11[r4_order];
    r5_u1_i <= r4_u1_i;
    r5_u1_q <= r4_u1_q;
    r5_u2_power <= r4_u2_power;
  end

  // Cancel the sliced layer: r11 * xs = r11 + 2 * r11 * h
  logic signed [16:0] r11_signed;
  logic signed [22:0] e1_i;
  logic signed [22:0] e1_q;

  assign r11_signed = $signed({1'b0, r5_r11});
  assign e1_i = 23'(r5_u1_i) - 23'(r11_signed) - 23'(r11_signed * r5_sliced_i) * 2;
  assign e1_q = 23'(r5_u1_q) - 23'(r11_signed) - 23'(r11_signed * r5_sliced_q) * 2;

  // Stage 6 registers: e1
  logic               r6_valid;
  logic               r6_first;
  logic               r6_last;
  logic [1:0][7:0]    r6_bits;
  logic signed [22:0] r6_e1_i;
  logic signed [22:0] r6_e1_q;
  logic [26:0]        r6_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      r6_first <= 1'b0;
      r6_last <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_first <= r5_first;
      r6_last <= r5_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r6_bits <= r5_bits;
    r6_e1_i <= e1_i;
    r6_e1_q <= e1_q;
    r6_u2_power <= r5_u2_power;
  end

  // Stage 7 registers: squares of e1 on 14 bits, each below 2^26, with a flag for a saturated metric
  logic signed [13:0] e1_near_i;
  logic signed [13:0] e1_near_q;

  assign e1_near_i = r6_e1_i[13:0];
  assign e1_near_q = r6_e1_q[13:0];

  logic            r7_valid;
  logic            r7_first;
  logic            r7_last;
  logic [1:0][7:0] r7_bits;
  logic [25:0]     r7_e1_square_i;
  logic [25:0]     r7_e1_square_q;
  logic            r7_e1_far;
  logic [26:0]     r7_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r7_valid <= 1'b0;
      r7_first <= 1'b0;
      r7_last <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
      r7_first <= r6_first;
      r7_last <= r6_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r7_bits <= r6_bits;
    r7_e1_square_i <= 26'(e1_near_i * e1_near_i);
    r7_e1_square_q <= 26'(e1_near_q * e1_near_q);
    r7_e1_far <= !near(r6_e1_i) || !near(r6_e1_q);
    r7_u2_power <= r6_u2_power;
  end

  // Stage 8 registers: metric
  logic            r8_valid;
  logic            r8_first;
  logic            r8_last;
  logic [1:0][7:0] r8_bits;
  logic [15:0]     r8_metric;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r8_valid <= 1'b0;
      r8_first <= 1'b0;
      r8_last <= 1'b0;
    end else begin
      r8_valid <= r7_valid;
      r8_first <= r7_first;
      r8_last <= r7_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r8_bits <= r7_bits;
    r8_metric <= r7_e1_far ? 16'hffff : metric_of({1'b0, r7_e1_square_i} + {1'b0, r7_e1_square_q}, r7_u2_power);
  end

  // Running minima: the least metric, its bits, and per layer and bit the least metric of the other value
  logic [15:0]           best;
  logic [1:0][7:0]       best_bits;
  logic [1:0][7:0][15:0] other;
  logic [15:0]           candidate;
  logic                  candidate_wins;
  logic [15:0]           offer_best;
  logic [1:0][7:0]       offer_bits;
  logic [1:0][7:0][15:0] offer_other;
  logic                  offer_wins;

  assign candidate = r8_valid ? r8_metric : 16'hffff;

  // Merge the candidate into the minima of the lane before, at the RE's last slot
  assign candidate_wins = candidate < up_best;
  assign offer_best = (r8_last && !candidate_wins) ? up_best : candidate;
  assign offer_bits = (r8_last && !candidate_wins) ? up_best_bits : r8_bits;

  for (genvar layer = 0; layer < 2; layer++) begin : g_offer_layer
    for (genvar k = 0; k < 8; k++) begin : g_offer_bit
      logic differ;

      assign differ = r8_bits[layer][k] ^ up_best_bits[layer][k];

      always_comb begin
        if (!r8_last) begin
          offer_other[layer][k] = 16'hffff;
        end else if (candidate_wins) begin
          offer_other[layer][k] = differ ? up_best : up_other[layer][k];
        end else if (differ && candidate < up_other[layer][k]) begin
          offer_other[layer][k] = candidate;
        end else begin
          offer_other[layer][k] = up_other[layer][k];
        end
      end
    end
  end

  // Merge the offer into the running minima; the RE's first slot takes the offer alone
  assign offer_wins = offer_best < best;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar k = 0; k < 8; k++) begin : g_bit
      logic        differ;
      logic [15:0] winner_other;
      logic [15:0] rival;
      logic [15:0] rival_minimum;

      // the loser's least metric of the winner's other value
      assign differ = best_bits[layer][k] ^ offer_bits[layer][k];
      assign winner_other = offer_wins ? offer_other[layer][k] : other[layer][k];
      assign rival = differ ? (offer_wins ? best : offer_best) : (offer_wins ? other[layer][k] : offer_other[layer][k]);

      always_ff @(posedge lane_clk) begin
        if (r8_first) begin
          rival_minimum <= offer_other[layer][k];
        end else if (rival < winner_other) begin
          rival_minimum <= rival;
        end else begin
          rival_minimum <= winner_other;
        end
      end

      assign other[layer][k] = rival_minimum;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (r8_first || offer_wins) begin
      best <= offer_best;
      best_bits <= offer_bits;
    end
  end

  assign dn_best = best;
  assign dn_best_bits = best_bits;
  assign dn_other = other;

  assign busy = s0_active | r1_last | r2_last | r3_last | r4_last | r5_last | r6_last | r7_last | r8_last;
  assign slice_last = r4_last;
  assign minima_last = r8_last;

endmodule

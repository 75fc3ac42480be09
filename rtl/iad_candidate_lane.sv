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
  input  logic                  up_load,
  input  logic                  up_order,
  input  logic [9:0]            up_index,
  input  logic                  up_two_layers,
  input  logic                  up_enum_int,
  input  logic [1:0]            up_qd,
  input  logic [1:0]            up_qi,

  // constants of the slot's ordering from the lane before
  input  logic [37:0]           up_c1,
  input  logic [37:0]           up_c2,
  input  logic [31:0]           up_gi1,
  input  logic [31:0]           up_gi2,
  input  logic [31:0]           up_r12,
  input  logic [31:0]           up_r22,
  input  logic [8:0][2:0]       up_gain,
  input  logic [1:0][3:0]       up_gain_levels,
  input  logic [15:0]           up_r11,
  input  logic [8:0]            up_re,

  // minima of the lanes before, final in the cycle after their last slot
  input  logic [15:0]           up_best,
  input  logic [1:0][7:0]       up_best_bits,
  input  logic [1:0][7:0][15:0] up_other,

  // the same, to the lane after
  output logic                  dn_active,
  output logic                  dn_first,
  output logic                  dn_last,
  output logic                  dn_load,
  output logic                  dn_order,
  output logic [9:0]            dn_index,
  output logic                  dn_two_layers,
  output logic                  dn_enum_int,
  output logic [1:0]            dn_qd,
  output logic [1:0]            dn_qi,
  output logic [37:0]           dn_c1,
  output logic [37:0]           dn_c2,
  output logic [31:0]           dn_gi1,
  output logic [31:0]           dn_gi2,
  output logic [31:0]           dn_r12,
  output logic [31:0]           dn_r22,
  output logic [8:0][2:0]       dn_gain,
  output logic [1:0][3:0]       dn_gain_levels,
  output logic [15:0]           dn_r11,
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

  // radix-4 digits of a half-level or of its negative, low digit first, each as {negative, two, one}
  function automatic logic [1:0][2:0] booth_digits(input logic signed [3:0] half, input logic negate);
    logic [1:0][2:0] triple;
    logic [1:0][2:0] digit;
    triple[0] = {half[1], half[0], 1'b0};
    triple[1] = {half[3], half[2], half[1]};
    for (int d = 0; d < 2; d++) begin
      digit[d] = {triple[d][2] ^ negate, triple[d] == 3'b100 || triple[d] == 3'b011, triple[d][1] ^ triple[d][0]};
    end
    return digit;
  endfunction

  // both Booth rows of 2 * a * h, the low row's carry placed in the high row's free bit 1; the high row's carry is left
  function automatic logic signed [22:0] booth_rows(input logic signed [15:0] a, input logic [1:0][2:0] digit,
                                                     input int place);
    logic signed [22:0] magnitude;
    logic signed [22:0] row;
    magnitude = digit[place][1] ? 23'(a) <<< 1 : digit[place][0] ? 23'(a) : 23'sd0;
    row = (digit[place][2] ? ~magnitude : magnitude) <<< (2 * place + 1);
    if (place == 1) begin
      row[1] = digit[0][2];
    end
    return row;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // one row of u * inv from a radix-4 digit of inv, less the carry of a negative row
  function automatic logic signed [23:0] gain_row(input logic signed [15:0] u, input logic [2:0] digit);
    logic signed [23:0] magnitude;
    magnitude = digit[1] ? 24'(u) <<< 1 : digit[0] ? 24'(u) : 24'sd0;
    return digit[2] ? ~magnitude : magnitude;
  endfunction

  // high and low parts of u * inv, split after digit 3 of inv; the low part keeps only what reaches bit 19
  function automatic logic signed [23:0] slice_high(input logic signed [15:0] u, input logic [8:0][2:0] gain);
    logic signed [23:0] sum;
    sum = 24'sd0;
    for (int k = 4; k < 9; k++) begin
      sum += (gain_row(u, gain[k]) + 24'(gain[k][2])) <<< (2 * (k - 4));
    end
    return sum;
  endfunction

  function automatic logic signed [15:0] slice_low(input logic signed [15:0] u, input logic [8:0][2:0] gain);
    logic signed [23:0] sum;
    sum = 24'sd0;
    for (int k = 0; k < 4; k++) begin
      sum += (gain_row(u, gain[k]) + 24'(gain[k][2])) <<< (2 * k);
    end
    return sum[23:8];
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
  logic       s0_load;
  logic       s0_order;
  logic [9:0] s0_index;
  logic       s0_two_layers;
  logic       s0_enum_int;
  logic [1:0] s0_qd;
  logic [1:0] s0_qi;

  if (INDEX == 0) begin : g_head
    assign s0_active = up_active;
    assign s0_first = up_first;
    assign s0_last = up_last;
    assign s0_load = up_load;
    assign s0_order = up_order;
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
        s0_load <= 1'b0;
      end else begin
        s0_active <= up_active;
        s0_first <= up_first;
        s0_last <= up_last;
        s0_load <= up_load;
      end
    end

    always_ff @(posedge lane_clk) begin
      s0_order <= up_order;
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
  assign dn_load = s0_load;
  assign dn_order = s0_order;
  assign dn_index = s0_index + 10'd1;
  assign dn_two_layers = s0_two_layers;
  assign dn_enum_int = s0_enum_int;
  assign dn_qd = s0_qd;
  assign dn_qi = s0_qi;

  // Split the index into desired and interferer parts; the slot's ordering must match the index's
  logic [3:0] desired_bits;
  logic [3:0] interferer_bits;
  logic [3:0] count_bits;
  logic [9:0] desired_index;
  logic [7:0] desired_aligned;
  logic [7:0] interferer_aligned;
  logic       s0_valid;

  assign desired_bits = {1'b0, s0_qd, 1'b0} + 4'd2;
  assign interferer_bits = s0_enum_int ? {1'b0, s0_qi, 1'b0} + 4'd2 : 4'd0;
  assign count_bits = desired_bits + interferer_bits;
  assign desired_index = s0_index >> interferer_bits;
  assign s0_valid = s0_active && (s0_index >> count_bits) >> s0_two_layers == 10'd0
                    && (s0_two_layers ? desired_index[desired_bits] == s0_order : !s0_order);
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
  logic              r1_load;
  logic              r1_order;
  logic [7:0]        r1_desired;
  logic [1:0][1:0][2:0] r1_minus_he_i;
  logic [1:0][1:0][2:0] r1_plus_he_q;
  logic [1:0][1:0][2:0] r1_minus_he_q;
  logic [1:0][1:0][2:0] r1_minus_hi_i;
  logic [1:0][1:0][2:0] r1_plus_hi_q;
  logic [1:0][1:0][2:0] r1_minus_hi_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_first <= 1'b0;
      r1_last <= 1'b0;
      r1_load <= 1'b0;
    end else begin
      r1_valid <= s0_valid;
      r1_first <= s0_first;
      r1_last <= s0_last;
      r1_load <= s0_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    r1_order <= s0_order;
    r1_desired <= desired_aligned;
    for (int u = 0; u < 2; u++) begin
      r1_minus_he_i[u] <= booth_digits(desired_i, 1'b1);
      r1_plus_he_q[u] <= booth_digits(desired_q, 1'b0);
      r1_minus_he_q[u] <= booth_digits(desired_q, 1'b1);
      r1_minus_hi_i[u] <= booth_digits(4'(interferer_i), 1'b1);
      r1_plus_hi_q[u] <= booth_digits(4'(interferer_q), 1'b0);
      r1_minus_hi_q[u] <= booth_digits(4'(interferer_q), 1'b1);
    end
  end

  // Hold the slot's terms, loaded as the RE's first slot or its first slot of ordering 1 enters stage 1
  logic [37:0] c1;
  logic [37:0] c2;
  logic [31:0] gi1;
  logic [31:0] gi2;
  logic [31:0] r12;
  logic [31:0] r22;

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
      .enable      (s0_load | rst),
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

  // u = c - 2 * gi * hi - 2 * r * he, where c holds z and the odd parts of the points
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
  logic signed [22:0] u1_i;
  logic signed [22:0] u1_q;
  logic signed [22:0] u2_i;
  logic signed [22:0] u2_q;

  assign c1_i = c1[18:0];
  assign c1_q = c1[37:19];
  assign c2_i = c2[18:0];
  assign c2_q = c2[37:19];
  assign gi1_i = gi1[15:0];
  assign gi1_q = gi1[31:16];
  assign gi2_i = gi2[15:0];
  assign gi2_q = gi2[31:16];
  assign r12_i = r12[15:0];
  assign r12_q = r12[31:16];
  assign r22_i = r22[15:0];
  assign r22_q = r22[31:16];

  // Sum the Booth rows of each part, with the carries of the negative high rows added to c
  // The digits are held twice, once for u1 and once for u2, to halve the load on each.
  logic [2:0] u1_i_carries;
  logic [2:0] u1_q_carries;
  logic [2:0] u2_i_carries;
  logic [2:0] u2_q_carries;

  assign u1_i_carries = 3'(r1_minus_hi_i[0][1][2]) + 3'(r1_plus_hi_q[0][1][2]) + 3'(r1_minus_he_i[0][1][2]) + 3'(r1_plus_he_q[0][1][2]);
  assign u1_i = 23'(c1_i) + 23'({u1_i_carries, 3'd0})
                + booth_rows(gi1_i, r1_minus_hi_i[0], 0) + booth_rows(gi1_i, r1_minus_hi_i[0], 1)
                + booth_rows(gi1_q, r1_plus_hi_q[0], 0) + booth_rows(gi1_q, r1_plus_hi_q[0], 1)
                + booth_rows(r12_i, r1_minus_he_i[0], 0) + booth_rows(r12_i, r1_minus_he_i[0], 1)
                + booth_rows(r12_q, r1_plus_he_q[0], 0) + booth_rows(r12_q, r1_plus_he_q[0], 1);

  assign u1_q_carries = 3'(r1_minus_hi_q[0][1][2]) + 3'(r1_minus_hi_i[0][1][2]) + 3'(r1_minus_he_q[0][1][2]) + 3'(r1_minus_he_i[0][1][2]);
  assign u1_q = 23'(c1_q) + 23'({u1_q_carries, 3'd0})
                + booth_rows(gi1_i, r1_minus_hi_q[0], 0) + booth_rows(gi1_i, r1_minus_hi_q[0], 1)
                + booth_rows(gi1_q, r1_minus_hi_i[0], 0) + booth_rows(gi1_q, r1_minus_hi_i[0], 1)
                + booth_rows(r12_i, r1_minus_he_q[0], 0) + booth_rows(r12_i, r1_minus_he_q[0], 1)
                + booth_rows(r12_q, r1_minus_he_i[0], 0) + booth_rows(r12_q, r1_minus_he_i[0], 1);

  assign u2_i_carries = 3'(r1_minus_hi_i[1][1][2]) + 3'(r1_plus_hi_q[1][1][2]) + 3'(r1_minus_he_i[1][1][2]) + 3'(r1_plus_he_q[1][1][2]);
  assign u2_i = 23'(c2_i) + 23'({u2_i_carries, 3'd0})
                + booth_rows(gi2_i, r1_minus_hi_i[1], 0) + booth_rows(gi2_i, r1_minus_hi_i[1], 1)
                + booth_rows(gi2_q, r1_plus_hi_q[1], 0) + booth_rows(gi2_q, r1_plus_hi_q[1], 1)
                + booth_rows(r22_i, r1_minus_he_i[1], 0) + booth_rows(r22_i, r1_minus_he_i[1], 1)
                + booth_rows(r22_q, r1_plus_he_q[1], 0) + booth_rows(r22_q, r1_plus_he_q[1], 1);

  assign u2_q_carries = 3'(r1_minus_hi_q[1][1][2]) + 3'(r1_minus_hi_i[1][1][2]) + 3'(r1_minus_he_q[1][1][2]) + 3'(r1_minus_he_i[1][1][2]);
  assign u2_q = 23'(c2_q) + 23'({u2_q_carries, 3'd0})
                + booth_rows(gi2_i, r1_minus_hi_q[1], 0) + booth_rows(gi2_i, r1_minus_hi_q[1], 1)
                + booth_rows(gi2_q, r1_minus_hi_i[1], 0) + booth_rows(gi2_q, r1_minus_hi_i[1], 1)
                + booth_rows(r22_i, r1_minus_he_q[1], 0) + booth_rows(r22_i, r1_minus_he_q[1], 1)
                + booth_rows(r22_q, r1_minus_he_i[1], 0) + booth_rows(r22_q, r1_minus_he_i[1], 1);

  // Stage 2 registers: u1 and u2 before saturation
  logic               r2_valid;
  logic               r2_first;
  logic               r2_last;
  logic               r2_load;
  logic               r2_order;
  logic [7:0]         r2_desired;
  logic signed [22:0] r2_u1_i;
  logic signed [22:0] r2_u1_q;
  logic signed [22:0] r2_u2_i;
  logic signed [22:0] r2_u2_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_first <= 1'b0;
      r2_last <= 1'b0;
      r2_load <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_first <= r1_first;
      r2_last <= r1_last;
      r2_load <= r1_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    r2_order <= r1_order;
    r2_desired <= r1_desired;
    r2_u1_i <= u1_i;
    r2_u1_q <= u1_q;
    r2_u2_i <= u2_i;
    r2_u2_q <= u2_q;
  end

  // Hold the slicing gain of the slot's ordering for stage 2, as radix-4 digits with the levels of a saturated u1
  logic [8:0][2:0] gain;
  logic [1:0][3:0] gain_levels;
  logic            gain_clk;

  iad_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (r1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= up_gain;
    gain_levels <= up_gain_levels;
  end

  assign dn_gain = gain;
  assign dn_gain_levels = gain_levels;

  // Saturate u1; a saturated u1 takes its slicing level from the gain, so that the saturation stays off the products
  logic signed [15:0] u1_saturated_i;
  logic signed [15:0] u1_saturated_q;
  logic               u1_over_i;
  logic               u1_over_q;

  assign u1_saturated_i = sat16(r2_u1_i);
  assign u1_saturated_q = sat16(r2_u1_q);
  assign u1_over_i = r2_u1_i[22:15] != {8{r2_u1_i[22]}};
  assign u1_over_q = r2_u1_q[22:15] != {8{r2_u1_q[22]}};

  // Stage 3 registers: parts of the slicing products and |u2|^2
  logic               r3_valid;
  logic               r3_first;
  logic               r3_last;
  logic               r3_load;
  logic               r3_order;
  logic [7:0]         r3_desired;
  logic signed [23:0] r3_high_i;
  logic signed [23:0] r3_high_q;
  logic signed [15:0] r3_low_i;
  logic signed [15:0] r3_low_q;
  logic               r3_over_i;
  logic               r3_over_q;
  logic signed [3:0]  r3_level_over_i;
  logic signed [3:0]  r3_level_over_q;
  logic signed [15:0] r3_u1_i;
  logic signed [15:0] r3_u1_q;
  logic [26:0]        r3_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r3_first <= 1'b0;
      r3_last <= 1'b0;
      r3_load <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_first <= r2_first;
      r3_last <= r2_last;
      r3_load <= r2_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    r3_order <= r2_order;
    r3_desired <= r2_desired;
    r3_high_i <= slice_high(r2_u1_i[15:0], gain);
    r3_high_q <= slice_high(r2_u1_q[15:0], gain);
    r3_low_i <= slice_low(r2_u1_i[15:0], gain);
    r3_low_q <= slice_low(r2_u1_q[15:0], gain);
    r3_over_i <= u1_over_i;
    r3_over_q <= u1_over_q;
    r3_level_over_i <= r2_u1_i[22] ? gain_levels[1] : gain_levels[0];
    r3_level_over_q <= r2_u1_q[22] ? gain_levels[1] : gain_levels[0];
    r3_u1_i <= u1_saturated_i;
    r3_u1_q <= u1_saturated_q;
    r3_u2_power <= near(r2_u2_i) && near(r2_u2_q) ? power(r2_u2_i[13:0], r2_u2_q[13:0]) : 27'h400_0000;
  end

  // Hold the RE fields, loaded as the RE's first slot enters stage 3
  logic [8:0] re;
  logic       re_clk;

  iad_clock_gate u_re_gate (
    .clk         (clk),
    .enable      (r2_first | rst),
    .test_enable (scan_en),
    .gated_clk   (re_clk)
  );

  always_ff @(posedge re_clk) begin
    re <= up_re;
  end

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
  assign level_i = r3_over_i ? 13'(r3_level_over_i) : slice_level(r3_high_i, r3_low_i);
  assign level_q = r3_over_q ? 13'(r3_level_over_q) : slice_level(r3_high_q, r3_low_q);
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
    assign enumerated_bits[k] = r3_desired[7 - k];
  end

  assign enumerate_layer1 = re_two_layers & ~r3_order;

  // Stage 4 registers: sliced half-levels and bits
  logic               r4_valid;
  logic               r4_first;
  logic               r4_last;
  logic [1:0][7:0]    r4_bits;
  logic signed [3:0]  r4_sliced_i;
  logic signed [3:0]  r4_sliced_q;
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
    r4_bits[0] <= enumerate_layer1 ? sliced_bits : enumerated_bits;
    r4_bits[1] <= enumerate_layer1 ? enumerated_bits : sliced_bits;
    r4_sliced_i <= sliced_i;
    r4_sliced_q <= sliced_q;
    r4_u1_i <= r3_u1_i;
    r4_u1_q <= r3_u1_q;
    r4_u2_power <= r3_u2_power;
  end

  // Hold r11 of the slot's ordering for stage 4
  logic [15:0] r11;
  logic        r11_clk;

  iad_clock_gate u_r11_gate (
    .clk         (clk),
    .enable      (r3_load | rst),
    .test_enable (scan_en),
    .gated_clk   (r11_clk)
  );

  always_ff @(posedge r11_clk) begin
    r11 <= up_r11;
  end

  assign dn_r11 = r11;

  // Cancel the sliced layer: r11 * xs = r11 + 2 * r11 * h
  logic signed [16:0] r11_signed;
  logic signed [22:0] e1_i;
  logic signed [22:0] e1_q;

  assign r11_signed = $signed({1'b0, r11});
  assign e1_i = 23'(r4_u1_i) - 23'(r11_signed) - 23'(r11_signed * r4_sliced_i) * 2;
  assign e1_q = 23'(r4_u1_q) - 23'(r11_signed) - 23'(r11_signed * r4_sliced_q) * 2;

  // Stage 5 registers: e1 on 14 bits with a flag for a saturated metric
  logic               r5_valid;
  logic               r5_first;
  logic               r5_last;
  logic [1:0][7:0]    r5_bits;
  logic signed [13:0] r5_e1_i;
  logic signed [13:0] r5_e1_q;
  logic               r5_e1_far;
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
    r5_bits <= r4_bits;
    r5_e1_i <= e1_i[13:0];
    r5_e1_q <= e1_q[13:0];
    r5_e1_far <= !near(e1_i) || !near(e1_q);
    r5_u2_power <= r4_u2_power;
  end

  // Stage 6 registers: |e1|^2; an invalid slot counts as a saturated metric
  logic            r6_first;
  logic            r6_last;
  logic [1:0][7:0] r6_bits;
  logic [26:0]     r6_e1_power;
  logic            r6_far;
  logic [26:0]     r6_u2_power;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r6_first <= 1'b0;
      r6_last <= 1'b0;
    end else begin
      r6_first <= r5_first;
      r6_last <= r5_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r6_bits <= r5_bits;
    r6_e1_power <= power(r5_e1_i, r5_e1_q);
    r6_far <= r5_e1_far || !r5_valid;
    r6_u2_power <= r5_u2_power;
  end

  // Stage 7 registers: metric
  logic            r7_first;
  logic            r7_last;
  logic [1:0][7:0] r7_bits;
  logic [15:0]     r7_metric;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r7_first <= 1'b0;
      r7_last <= 1'b0;
    end else begin
      r7_first <= r6_first;
      r7_last <= r6_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    r7_bits <= r6_bits;
    r7_metric <= r6_far ? 16'hffff : metric_of(r6_e1_power, r6_u2_power);
  end

  // Running minima: the least metric, its bits, and per layer and bit the least metric of the other value
  logic [15:0]           best;
  logic [1:0][7:0]       best_bits;
  logic [1:0][7:0][15:0] other;
  logic                  candidate_wins;
  logic [15:0]           offer_best;
  logic [1:0][7:0]       offer_bits;
  logic [1:0][7:0][15:0] offer_other;
  logic                  offer_wins;

  // Merge the candidate into the minima of the lane before, at the RE's last slot
  // A differing bit takes max(candidate, up_best) where the candidate beats up_other; the shared maximum keeps the
  // winner's select off the 256 bits of the offer.
  logic [15:0] loser_best;

  assign candidate_wins = r7_metric < up_best;
  assign loser_best = candidate_wins ? up_best : r7_metric;
  assign offer_best = (r7_last && !candidate_wins) ? up_best : r7_metric;
  assign offer_bits = (r7_last && !candidate_wins) ? up_best_bits : r7_bits;

  for (genvar layer = 0; layer < 2; layer++) begin : g_offer_layer
    for (genvar k = 0; k < 8; k++) begin : g_offer_bit
      logic differ;

      assign differ = r7_bits[layer][k] ^ up_best_bits[layer][k];

      always_comb begin
        if (!r7_last) begin
          offer_other[layer][k] = 16'hffff;
        end else if (differ && r7_metric < up_other[layer][k]) begin
          offer_other[layer][k] = loser_best;
        end else begin
          offer_other[layer][k] = up_other[layer][k];
        end
      end
    end
  end

  // Merge the offer into the running minima; the RE's first slot takes the offer alone
  // The winner is decided from both compares of the running least metric, so that it does not wait for the offer.
  logic candidate_beats_best;
  logic upstream_beats_best;

  assign candidate_beats_best = r7_metric < best;
  assign upstream_beats_best = up_best < best;
  assign offer_wins = (r7_last && !candidate_wins) ? upstream_beats_best : candidate_beats_best;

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
        if (r7_first) begin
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
    if (r7_first || offer_wins) begin
      best <= offer_best;
      best_bits <= offer_bits;
    end
  end

  assign dn_best = best;
  assign dn_best_bits = best_bits;
  assign dn_other = other;

  assign busy = s0_active | r1_last | r2_last | r3_last | r4_last | r5_last | r6_last | r7_last;
  assign slice_last = r3_last;
  assign minima_last = r7_last;

endmodule

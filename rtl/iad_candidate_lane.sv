// Candidate lane
module iad_candidate_lane #(
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       lane_clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // slot chain from the lane before
  input  logic                       up_active,
  input  logic                       up_first,
  input  logic                       up_last,
  input  logic [9:0]                 up_index,
  input  logic                       up_two_layers,
  input  logic                       up_enum_int,
  input  logic [1:0]                 up_qd,
  input  logic [1:0]                 up_qi,

  // constants from the lane before, per ordering
  input  logic [1:0][31:0]           up_z1,
  input  logic [1:0][31:0]           up_z2,
  input  logic [1:0][31:0]           up_gi1,
  input  logic [1:0][31:0]           up_gi2,
  input  logic [1:0][31:0]           up_r12,
  input  logic [1:0][31:0]           up_r22,
  input  logic [1:0][15:0]           up_inv,
  input  logic [1:0][15:0]           up_r11,
  input  logic [8:0]                 up_re,
  input  logic [1:0][7:0][1:0][15:0] up_minima,

  // the same, to the lane after
  output logic                       dn_active,
  output logic                       dn_first,
  output logic                       dn_last,
  output logic [9:0]                 dn_index,
  output logic                       dn_two_layers,
  output logic                       dn_enum_int,
  output logic [1:0]                 dn_qd,
  output logic [1:0]                 dn_qi,
  output logic [1:0][31:0]           dn_z1,
  output logic [1:0][31:0]           dn_z2,
  output logic [1:0][31:0]           dn_gi1,
  output logic [1:0][31:0]           dn_gi2,
  output logic [1:0][31:0]           dn_r12,
  output logic [1:0][31:0]           dn_r22,
  output logic [1:0][15:0]           dn_inv,
  output logic [1:0][15:0]           dn_r11,
  output logic [8:0]                 dn_re,
  output logic [1:0][7:0][1:0][15:0] dn_minima,

  // lane state
  output logic                       busy,
  output logic                       slice_last,
  output logic                       minima_last
);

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

  // constellation level from the sign and Gray bits of one axis
  function automatic logic signed [4:0] axis_point(input logic sign, input logic [2:0] gray, input logic [1:0] q);
    logic [2:0] level;
    logic [4:0] magnitude;
    level[2] = gray[2];
    level[1] = ~(level[2] ^ gray[1]);
    level[0] = ~(level[1] ^ gray[0]);
    level = level >> (2'd3 - q);
    magnitude = {1'b0, level, 1'b1};
    return sign ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  // slicing level, floor(u * inv / 2^19)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [12:0] slice_level(input logic signed [15:0] u, input logic [15:0] gain);
    logic signed [32:0] product;
    product = u * $signed({1'b0, gain});
    return product[31:19];
  endfunction

  // metric, usat_16(distance >> 10)
  function automatic logic [15:0] metric_of(input logic [31:0] e1_power, input logic [31:0] u2_power);
    logic [32:0] distance;
    distance = {1'b0, e1_power} + {1'b0, u2_power};
    return (|distance[32:26]) ? 16'hffff : distance[25:10];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Gray bits of one axis from its clamped level
  function automatic logic [2:0] axis_gray(input logic [3:0] level, input logic [1:0] q);
    logic [2:0] magnitude;
    magnitude = level[3] ? ~level[2:0] : level[2:0];
    magnitude = magnitude << (2'd3 - q);
    return {magnitude[2], ~(magnitude[2] ^ magnitude[1]), ~(magnitude[1] ^ magnitude[0])};
  endfunction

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

  // Map both indices to points
  logic signed [4:0] desired_i;
  logic signed [4:0] desired_q;
  logic signed [4:0] interferer_i;
  logic signed [4:0] interferer_q;

  assign desired_i = axis_point(desired_aligned[7], {desired_aligned[5], desired_aligned[3], desired_aligned[1]}, s0_qd);
  assign desired_q = axis_point(desired_aligned[6], {desired_aligned[4], desired_aligned[2], desired_aligned[0]}, s0_qd);
  assign interferer_i = s0_enum_int ? axis_point(interferer_aligned[7], {interferer_aligned[5], interferer_aligned[3], interferer_aligned[1]}, s0_qi) : 5'sd0;
  assign interferer_q = s0_enum_int ? axis_point(interferer_aligned[6], {interferer_aligned[4], interferer_aligned[2], interferer_aligned[0]}, s0_qi) : 5'sd0;

  // Stage 1 registers
  logic              r1_valid;
  logic              r1_first;
  logic              r1_last;
  logic              r1_order;
  logic [7:0]        r1_desired;
  logic signed [4:0] r1_xe_i;
  logic signed [4:0] r1_xe_q;
  logic signed [4:0] r1_xi_i;
  logic signed [4:0] r1_xi_q;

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
    r1_xe_i <= desired_i;
    r1_xe_q <= desired_q;
    r1_xi_i <= interferer_i;
    r1_xi_q <= interferer_q;
  end

  // Hold the per-ordering terms of the RE
  logic [1:0][31:0] z1;
  logic [1:0][31:0] z2;
  logic [1:0][31:0] gi1;
  logic [1:0][31:0] gi2;
  logic [1:0][31:0] r12;
  logic [1:0][31:0] r22;

  if (INDEX == 0) begin : g_head_terms
    assign z1 = up_z1;
    assign z2 = up_z2;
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
      z1 <= up_z1;
      z2 <= up_z2;
      gi1 <= up_gi1;
      gi2 <= up_gi2;
      r12 <= up_r12;
      r22 <= up_r22;
    end
  end

  assign dn_z1 = z1;
  assign dn_z2 = z2;
  assign dn_gi1 = gi1;
  assign dn_gi2 = gi2;
  assign dn_r12 = r12;
  assign dn_r22 = r22;

  // Select the ordering
  logic signed [15:0] z1_i;
  logic signed [15:0] z1_q;
  logic signed [15:0] z2_i;
  logic signed [15:0] z2_q;
  logic signed [15:0] gi1_i;
  logic signed [15:0] gi1_q;
  logic signed [15:0] gi2_i;
  logic signed [15:0] gi2_q;
  logic signed [15:0] r12_i;
  logic signed [15:0] r12_q;
  logic signed [15:0] r22_i;
  logic signed [15:0] r22_q;

  assign z1_i = z1[r1_order][15:0];
  assign z1_q = z1[r1_order][31:16];
  assign z2_i = z2[r1_order][15:0];
  assign z2_q = z2[r1_order][31:16];
  assign gi1_i = gi1[r1_order][15:0];
  assign gi1_q = gi1[r1_order][31:16];
  assign gi2_i = gi2[r1_order][15:0];
  assign gi2_q = gi2[r1_order][31:16];
  assign r12_i = r12[r1_order][15:0];
  assign r12_q = r12[r1_order][31:16];
  assign r22_i = r22[r1_order][15:0];
  assign r22_q = r22[r1_order][31:16];

  // Remove the interferer from z and rotate the desired point
  logic signed [21:0] a1_i;
  logic signed [21:0] a1_q;
  logic signed [21:0] a2_i;
  logic signed [21:0] a2_q;
  logic signed [21:0] b1_i;
  logic signed [21:0] b1_q;
  logic signed [21:0] b2_i;
  logic signed [21:0] b2_q;

  assign a1_i = 22'(z1_i) - 22'(gi1_i * r1_xi_i) + 22'(gi1_q * r1_xi_q);
  assign a1_q = 22'(z1_q) - 22'(gi1_i * r1_xi_q) - 22'(gi1_q * r1_xi_i);
  assign a2_i = 22'(z2_i) - 22'(gi2_i * r1_xi_i) + 22'(gi2_q * r1_xi_q);
  assign a2_q = 22'(z2_q) - 22'(gi2_i * r1_xi_q) - 22'(gi2_q * r1_xi_i);
  assign b1_i = 22'(r12_i * r1_xe_i) - 22'(r12_q * r1_xe_q);
  assign b1_q = 22'(r12_i * r1_xe_q) + 22'(r12_q * r1_xe_i);
  assign b2_i = 22'(r22_i * r1_xe_i) - 22'(r22_q * r1_xe_q);
  assign b2_q = 22'(r22_i * r1_xe_q) + 22'(r22_q * r1_xe_i);

  // Stage 2 registers
  logic               r2_valid;
  logic               r2_first;
  logic               r2_last;
  logic               r2_order;
  logic [7:0]         r2_desired;
  logic signed [21:0] r2_a1_i;
  logic signed [21:0] r2_a1_q;
  logic signed [21:0] r2_a2_i;
  logic signed [21:0] r2_a2_q;
  logic signed [21:0] r2_b1_i;
  logic signed [21:0] r2_b1_q;
  logic signed [21:0] r2_b2_i;
  logic signed [21:0] r2_b2_q;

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
    r2_a1_i <= a1_i;
    r2_a1_q <= a1_q;
    r2_a2_i <= a2_i;
    r2_a2_q <= a2_q;
    r2_b1_i <= b1_i;
    r2_b1_q <= b1_q;
    r2_b2_i <= b2_i;
    r2_b2_q <= b2_q;
  end

  // Stage 3 registers: u1 and u2
  logic               r3_valid;
  logic               r3_first;
  logic               r3_last;
  logic               r3_order;
  logic [7:0]         r3_desired;
  logic signed [15:0] r3_u1_i;
  logic signed [15:0] r3_u1_q;
  logic signed [15:0] r3_u2_i;
  logic signed [15:0] r3_u2_q;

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
    r3_u1_i <= sat16(23'(r2_a1_i) - 23'(r2_b1_i));
    r3_u1_q <= sat16(23'(r2_a1_q) - 23'(r2_b1_q));
    r3_u2_i <= sat16(23'(r2_a2_i) - 23'(r2_b2_i));
    r3_u2_q <= sat16(23'(r2_a2_q) - 23'(r2_b2_q));
  end

  // Hold the slicing gain, loaded as the RE's first slot enters stage 3
  logic [1:0][15:0] inv;
  logic             inv_clk;

  iad_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (r2_first | rst),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv <= up_inv;
  end

  assign dn_inv = inv;

  // Stage 4 registers
  logic               r4_valid;
  logic               r4_first;
  logic               r4_last;
  logic               r4_order;
  logic [7:0]         r4_desired;
  logic signed [12:0] r4_level_i;
  logic signed [12:0] r4_level_q;
  logic signed [15:0] r4_u1_i;
  logic signed [15:0] r4_u1_q;
  logic signed [15:0] r4_u2_i;
  logic signed [15:0] r4_u2_q;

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
    r4_level_i <= slice_level(r3_u1_i, inv[r3_order]);
    r4_level_q <= slice_level(r3_u1_q, inv[r3_order]);
    r4_u1_i <= r3_u1_i;
    r4_u1_q <= r3_u1_q;
    r4_u2_i <= r3_u2_i;
    r4_u2_q <= r3_u2_q;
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

  // Clamp the sliced level to the constellation
  logic [1:0]        re_qd;
  logic              re_two_layers;
  logic signed [12:0] level_low;
  logic signed [12:0] level_high;
  logic signed [3:0] sliced_i;
  logic signed [3:0] sliced_q;
  logic signed [4:0] xs_i;
  logic signed [4:0] xs_q;

  assign re_qd = re[1:0];
  assign re_two_layers = re[2];
  assign level_high = 13'((1 << re_qd) - 1);
  assign level_low = -13'(1 << re_qd);
  assign sliced_i = r4_level_i > level_high ? level_high[3:0] : r4_level_i < level_low ? level_low[3:0] : r4_level_i[3:0];
  assign sliced_q = r4_level_q > level_high ? level_high[3:0] : r4_level_q < level_low ? level_low[3:0] : r4_level_q[3:0];
  assign xs_i = {sliced_i, 1'b1};
  assign xs_q = {sliced_q, 1'b1};

  // Cancel the sliced layer
  logic signed [16:0] r11_signed;
  logic signed [22:0] e1_i;
  logic signed [22:0] e1_q;

  assign r11_signed = $signed({1'b0, r11[r4_order]});
  assign e1_i = 23'(r4_u1_i) - 23'(r11_signed * xs_i);
  assign e1_q = 23'(r4_u1_q) - 23'(r11_signed * xs_q);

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

  // Stage 5 registers
  logic               r5_valid;
  logic               r5_first;
  logic               r5_last;
  logic [1:0][7:0]    r5_bits;
  logic signed [15:0] r5_e1_i;
  logic signed [15:0] r5_e1_q;
  logic signed [15:0] r5_u2_i;
  logic signed [15:0] r5_u2_q;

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
    r5_e1_i <= sat16(e1_i);
    r5_e1_q <= sat16(e1_q);
    r5_u2_i <= r4_u2_i;
    r5_u2_q <= r4_u2_q;
  end

  // Stage 6 registers: squared distances
  logic            r6_valid;
  logic            r6_first;
  logic            r6_last;
  logic [1:0][7:0] r6_bits;
  logic [31:0]     r6_e1_power;
  logic [31:0]     r6_u2_power;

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
    r6_e1_power <= 32'(r5_e1_i * r5_e1_i) + 32'(r5_e1_q * r5_e1_q);
    r6_u2_power <= 32'(r5_u2_i * r5_u2_i) + 32'(r5_u2_q * r5_u2_q);
  end

  // Stage 7 registers: metric
  logic            r7_valid;
  logic            r7_first;
  logic            r7_last;
  logic [1:0][7:0] r7_bits;
  logic [15:0]     r7_metric;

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
    r7_metric <= metric_of(r6_e1_power, r6_u2_power);
  end

  // Running minima per layer, bit and value; the last slot also takes the lane before's minima
  logic [15:0] candidate;

  assign candidate = r7_valid ? r7_metric : 16'hffff;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar k = 0; k < 8; k++) begin : g_bit
      logic        value;
      logic [15:0] incoming;
      logic [15:0] nearest;

      assign value = r7_bits[layer][k];
      assign incoming = up_minima[layer][k][value];
      assign nearest = (r7_last && incoming < candidate) ? incoming : candidate;

      for (genvar v = 0; v < 2; v++) begin : g_value
        logic [15:0] offer;
        logic [15:0] minimum;

        assign offer = (value == (v == 1)) ? nearest : (r7_last ? up_minima[layer][k][v] : 16'hffff);

        always_ff @(posedge lane_clk) begin
          if (r7_first || offer < minimum) begin
            minimum <= offer;
          end
        end

        assign dn_minima[layer][k][v] = minimum;
      end
    end
  end

  assign busy = s0_active | r1_last | r2_last | r3_last | r4_last | r5_last | r6_last | r7_last;
  assign slice_last = r4_last;
  assign minima_last = r7_last;

endmodule

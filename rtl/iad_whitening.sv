// Per-RE whitening and triangular factors
module iad_whitening (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          re_valid,
  input  iad_pkg::re_t  re,
  output logic          rec_valid,
  output iad_pkg::rec_t rec
);

  // REs arrive at least four cycles apart. Each multiplier bank therefore serves one RE over four cycles, and a
  // register that loads once per RE, in cycle k after the input cycle, may be read in cycles k+1 to k+4 only.
  localparam int LATENCY = 23;

  typedef logic signed [15:0] part_t;
  typedef logic signed [14:0] scaled_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] llr_shift;
    logic [6:0] cycles;
    logic       two_layers;
    logic       enum_int;
    logic [1:0] qd;
    logic [1:0] qi;
  } pass_t;

  // Vectors hold antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q.
  function automatic part_t pick(input logic [3:0] select, input part_t first, input part_t second,
                                 input part_t third, input part_t fourth);
    return (first & {16{select[0]}}) | (second & {16{select[1]}}) | (third & {16{select[2]}}) |
           (fourth & {16{select[3]}});
  endfunction

  // Shift right and saturate. The shifter only has to deliver 16 bits: the quotient overflows exactly when a bit
  // from shift + 15 up differs from the sign.
  function automatic part_t shift_saturate(input logic signed [51:0] value, input logic [5:0] shift);
    logic [51:0] beyond;
    part_t       quotient;
    beyond = {52{1'b1}} << (shift + 6'd15);
    quotient = 16'(value >>> shift);
    if (|((value ^ {52{value[51]}}) & beyond)) begin
      return {value[51], {15{~value[51]}}};
    end
    return quotient;
  endfunction

  function automatic logic [15:0] shift_saturate_unsigned(input logic [49:0] value, input logic [5:0] shift);
    logic [49:0] beyond;
    logic [15:0] quotient;
    beyond = {50{1'b1}} << (shift + 6'd16);
    quotient = 16'(value >> shift);
    return |(value & beyond) ? 16'hffff : quotient;
  endfunction

  function automatic part_t scale_factor(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 16'sd16384;
      2'd1: return 16'sd7327;
      2'd2: return 16'sd3575;
      default: return 16'sd1777;
    endcase
  endfunction

  function automatic logic [15:0] inverse(input logic [15:0] mantissa, input logic [4:0] shift);
    logic [17:0] value;
    value = {mantissa, 2'b00} >> shift;
    return value[17:16] != '0 ? 16'hffff : value[15:0];
  endfunction

  // RE position and clock gate
  logic [LATENCY:0] at;
  logic [LATENCY:1] at_q;
  logic             busy;
  logic             gated_clk;

  assign at = {at_q, re_valid};
  assign busy = (|at) | rst;

  iad_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      at_q <= '0;
    end else begin
      at_q <= at[LATENCY-1:0];
    end
  end

  // Capture the RE
  part_t       in_y [4];
  part_t       in_h0 [4];
  part_t       in_h1 [4];
  part_t       in_hi [4];
  logic [15:0] in_a;
  logic [15:0] in_c;
  part_t       in_bi;
  part_t       in_bq;
  logic        in_fold;
  pass_t       pass [6];

  always_ff @(posedge gated_clk) begin
    if (at[0]) begin
      in_y[0] <= re.y0[15:0];
      in_y[1] <= re.y0[31:16];
      in_y[2] <= re.y1[15:0];
      in_y[3] <= re.y1[31:16];
      in_h0[0] <= re.h0a0[15:0];
      in_h0[1] <= re.h0a0[31:16];
      in_h0[2] <= re.h0a1[15:0];
      in_h0[3] <= re.h0a1[31:16];
      in_h1[0] <= re.h1a0[15:0];
      in_h1[1] <= re.h1a0[31:16];
      in_h1[2] <= re.h1a1[15:0];
      in_h1[3] <= re.h1a1[31:16];
      in_hi[0] <= re.hi0[15:0];
      in_hi[1] <= re.hi0[31:16];
      in_hi[2] <= re.hi1[15:0];
      in_hi[3] <= re.hi1[31:16];
      in_a <= re.cov[15:0];
      in_c <= re.cov[31:16];
      in_bi <= re.cov[47:32];
      in_bq <= re.cov[63:48];
      in_fold <= re.fold;
      pass[0] <= {re.first, re.last, re.llr_shift, re.cycles, re.two_layers, re.enum_int, re.qd, re.qi};
    end
  end

  // Carry the pass-through fields in four-cycle hops
  always_ff @(posedge gated_clk) begin
    for (int k = 1; k < 6; k++) begin
      if (at[4*k]) begin
        pass[k] <= pass[k-1];
      end
    end
  end

  // Fold products and modulation scaling, cycles 1 to 4
  logic [3:0]         bank1_phase;
  part_t              desired_factor;
  part_t              interferer_factor;
  part_t              fold_hi [4];
  part_t              bank1_a [5];
  part_t              bank1_b [5];
  logic signed [31:0] bank1_product [5];
  logic signed [31:0] fold_product [4];
  logic signed [31:0] fold_cross;
  scaled_t            f0 [4];
  scaled_t            f1 [4];
  scaled_t            fi [4];

  always_ff @(posedge gated_clk) begin
    if (at[0]) begin
      desired_factor <= scale_factor(re.qd);
      interferer_factor <= re.enum_int ? scale_factor(re.qi) : '0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fold_hi[k] = in_fold ? in_hi[k] : '0;
    end
  end

  // Select from flops of their own, away from the wide fan-out of the RE position.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bank1_phase <= '0;
    end else begin
      bank1_phase <= at[3:0];
    end
  end

  always_comb begin
    bank1_a[0] = pick(bank1_phase, fold_hi[0], fold_hi[1], in_h0[2], in_h1[3]);
    bank1_b[0] = pick(bank1_phase, fold_hi[0], fold_hi[3], desired_factor, desired_factor);
    bank1_a[1] = pick(bank1_phase, fold_hi[1], fold_hi[0], in_h0[3], in_hi[0]);
    bank1_b[1] = pick(bank1_phase, fold_hi[1], fold_hi[3], desired_factor, interferer_factor);
    bank1_a[2] = pick(bank1_phase, fold_hi[2], fold_hi[1], in_h1[0], in_hi[1]);
    bank1_b[2] = pick(bank1_phase, fold_hi[2], fold_hi[2], desired_factor, interferer_factor);
    bank1_a[3] = pick(bank1_phase, fold_hi[3], in_h0[0], in_h1[1], in_hi[2]);
    bank1_b[3] = pick(bank1_phase, fold_hi[3], desired_factor, desired_factor, interferer_factor);
    bank1_a[4] = pick(bank1_phase, fold_hi[0], in_h0[1], in_h1[2], in_hi[3]);
    bank1_b[4] = pick(bank1_phase, fold_hi[2], desired_factor, desired_factor, interferer_factor);
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      bank1_product[m] = bank1_a[m] * bank1_b[m];
    end
  end

  // Cycle 1 gives the squares of hi0I, hi0Q, hi1I, hi1Q and hi0I*hi1I, which is held; cycle 2 gives hi0Q*hi1Q,
  // hi0I*hi1Q and hi0Q*hi1I.
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 4; m++) begin
      fold_product[m] <= bank1_product[m];
    end
    if (at[1]) begin
      fold_cross <= bank1_product[4];
    end
    if (at[2]) begin
      f0[0] <= bank1_product[3][29:15];
      f0[1] <= bank1_product[4][29:15];
    end
    if (at[3]) begin
      f0[2] <= bank1_product[0][29:15];
      f0[3] <= bank1_product[1][29:15];
      f1[0] <= bank1_product[2][29:15];
      f1[1] <= bank1_product[3][29:15];
      f1[2] <= bank1_product[4][29:15];
    end
    if (at[4]) begin
      f1[3] <= bank1_product[0][29:15];
      fi[0] <= bank1_product[1][29:15];
      fi[1] <= bank1_product[2][29:15];
      fi[2] <= bank1_product[3][29:15];
      fi[3] <= bank1_product[4][29:15];
    end
  end

  // Fold the interferer into the covariance, a and c in cycle 2, b in cycle 3
  logic signed [35:0] fold_sum [4];
  logic [22:0]        fold_a;
  logic [22:0]        fold_c;
  logic signed [23:0] fold_bi;
  logic signed [23:0] fold_bq;

  // Adding the covariance at bit 10 before the shift gives the same floor as adding it after.
  assign fold_sum[0] = 36'(fold_product[0]) + 36'(fold_product[1]) + (36'(fold_product[0]) <<< 1) +
                       (36'(fold_product[1]) <<< 1) + 36'({in_a, 10'b0});
  assign fold_sum[1] = 36'(fold_product[2]) + 36'(fold_product[3]) + (36'(fold_product[2]) <<< 1) +
                       (36'(fold_product[3]) <<< 1) + 36'({in_c, 10'b0});
  assign fold_sum[2] = 36'(fold_cross) + 36'(fold_product[0]) + (36'(fold_cross) <<< 1) +
                       (36'(fold_product[0]) <<< 1) + (36'(in_bi) <<< 10);
  assign fold_sum[3] = 36'(fold_product[1]) - 36'(fold_product[2]) + (36'(fold_product[1]) <<< 1) -
                       (36'(fold_product[2]) <<< 1) + (36'(in_bq) <<< 10);

  always_ff @(posedge gated_clk) begin
    if (at[2]) begin
      fold_a <= fold_sum[0][32:10];
      fold_c <= fold_sum[1][32:10];
    end
    if (at[3]) begin
      fold_bi <= fold_sum[2][33:10];
      fold_bq <= fold_sum[3][33:10];
    end
  end

  // Normalize by an even shift, cycle 4
  logic [22:16]       magnitude;
  logic [2:0]         e_half;
  logic [15:0]        shifted_a;
  logic [15:0]        shifted_c;
  logic signed [17:0] shifted_bi;
  logic signed [17:0] shifted_bq;
  logic [15:0]        norm_a;
  logic [15:0]        norm_c;
  logic signed [17:0] norm_bi;
  logic signed [17:0] norm_bq;
  logic [2:0]         norm_e_half;

  assign magnitude = fold_a[22:16] | fold_c[22:16];

  always_comb begin
    if (magnitude[22]) begin
      e_half = 3'd4;
    end else if (|magnitude[21:20]) begin
      e_half = 3'd3;
    end else if (|magnitude[19:18]) begin
      e_half = 3'd2;
    end else if (|magnitude[17:16]) begin
      e_half = 3'd1;
    end else begin
      e_half = 3'd0;
    end
  end

  // B stays within 18 bits: the fold adds at most max(a', c') + 2 to each part of b.
  assign shifted_a = 16'(fold_a >> {e_half, 1'b0});
  assign shifted_c = 16'(fold_c >> {e_half, 1'b0});
  assign shifted_bi = 18'(fold_bi >>> {e_half, 1'b0});
  assign shifted_bq = 18'(fold_bq >>> {e_half, 1'b0});

  always_ff @(posedge gated_clk) begin
    if (at[4]) begin
      norm_a <= shifted_a == '0 ? 16'd1 : shifted_a;
      norm_c <= shifted_c;
      norm_bi <= shifted_bi;
      norm_bq <= shifted_bq;
      norm_e_half <= e_half;
    end
  end

  // Determinant and A*det, cycles 5 to 8
  logic signed [17:0] bank2_a [3];
  logic signed [17:0] bank2_b [3];
  logic signed [35:0] bank2_product [3];
  logic signed [36:0] det_full;
  logic [31:0]        det;
  logic [47:0]        a_det;

  always_comb begin
    bank2_a[0] = {2'b00, norm_a};
    bank2_b[0] = at[5] ? {2'b00, norm_c} : {2'b00, det[15:0]};
    bank2_a[1] = at[5] ? norm_bi : {2'b00, norm_a};
    bank2_b[1] = at[5] ? norm_bi : {2'b00, det[31:16]};
    bank2_a[2] = norm_bq;
    bank2_b[2] = norm_bq;
  end

  assign det_full = 37'(bank2_product[0]) - 37'(bank2_product[1]) - 37'(bank2_product[2]);

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 3; m++) begin
      bank2_product[m] <= bank2_a[m] * bank2_b[m];
    end
    det <= det_full < 37'sd1 ? 32'd1 : det_full[31:0];
    a_det <= {bank2_product[1][31:0], 16'b0} + 48'(bank2_product[0][31:0]);
  end

  // Hold A, B and e for the whitening products
  logic [15:0]        late_a;
  logic signed [17:0] late_bi;
  logic signed [17:0] late_bq;
  logic [2:0]         late_e_half;

  always_ff @(posedge gated_clk) begin
    if (at[8]) begin
      late_a <= norm_a;
      late_bi <= norm_bi;
      late_bq <= norm_bq;
      late_e_half <= norm_e_half;
    end
  end

  // RSQ(A) from cycle 8 and RSQ(A*det) from cycle 9
  logic [47:0] rsqrt1_value;
  logic [15:0] rsqrt1_mantissa;
  logic [4:0]  rsqrt1_shift;
  logic [15:0] ta;
  logic [4:0]  ta_shift;
  logic [4:0]  late_ta_shift;
  logic [15:0] td;
  logic [4:0]  td_shift;
  logic [4:0]  late_td_shift;

  assign rsqrt1_value = at[8] ? 48'(norm_a) : a_det;

  iad_rsqrt #(
    .WIDTH (48)
  ) u_rsqrt_cov (
    .clk        (gated_clk),
    .value      (rsqrt1_value),
    .mantissa   (rsqrt1_mantissa),
    .shift_half (rsqrt1_shift)
  );

  // Keep sA/2 + e/2 and sD/2 + e/2; the constant 14 is added in the shifters.
  always_ff @(posedge gated_clk) begin
    if (at[9]) begin
      ta <= rsqrt1_mantissa;
      ta_shift <= rsqrt1_shift + 5'(late_e_half);
    end
    if (at[10]) begin
      td <= rsqrt1_mantissa;
      td_shift <= rsqrt1_shift + 5'(late_e_half);
      late_ta_shift <= ta_shift;
    end
    if (at[11]) begin
      late_td_shift <= td_shift;
    end
  end

  // Hold the vectors until their whitening beat
  part_t   middle_y [4];
  part_t   late_y [4];
  scaled_t late_f0 [4];
  scaled_t late_f1 [4];
  scaled_t late_fi [4];

  always_ff @(posedge gated_clk) begin
    if (at[4]) begin
      middle_y <= in_y;
    end
    if (at[6]) begin
      late_f0 <= f0;
    end
    if (at[7]) begin
      late_f1 <= f1;
    end
    if (at[8]) begin
      late_y <= middle_y;
      late_fi <= fi;
    end
  end

  // Whitening products A*v1 and B*v0, beats f0, f1, y, fi in cycles 9 to 12, each beat loaded the cycle before
  part_t              beat [4];
  logic signed [33:0] cross_product [6];
  part_t              beat_v0 [2];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (at[8]) begin
        beat[k] <= 16'(late_f0[k]);
      end
      if (at[9]) begin
        beat[k] <= 16'(late_f1[k]);
      end
      if (at[10]) begin
        beat[k] <= late_y[k];
      end
      if (at[11]) begin
        beat[k] <= 16'(late_fi[k]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    cross_product[0] <= signed'({2'b00, late_a}) * beat[2];
    cross_product[1] <= signed'({2'b00, late_a}) * beat[3];
    cross_product[2] <= late_bi * beat[0];
    cross_product[3] <= late_bq * beat[1];
    cross_product[4] <= late_bi * beat[1];
    cross_product[5] <= late_bq * beat[0];
    beat_v0[0] <= beat[0];
    beat_v0[1] <= beat[1];
  end

  // u = A*v1 - B*v0 and v0*TA, cycles 10 to 13
  logic signed [34:0] u [2];
  logic signed [31:0] v0_ta [2];

  always_ff @(posedge gated_clk) begin
    u[0] <= 35'(cross_product[0]) - 35'(cross_product[2]) + 35'(cross_product[3]);
    u[1] <= 35'(cross_product[1]) - 35'(cross_product[4]) - 35'(cross_product[5]);
    v0_ta[0] <= beat_v0[0] * signed'({1'b0, ta});
    v0_ta[1] <= beat_v0[1] * signed'({1'b0, ta});
  end

  // u*TD and w_0, cycles 11 to 14
  logic signed [50:0] u_td [2];
  part_t              w0 [2];
  part_t              slot [4][4];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      w0[k] = shift_saturate(52'(v0_ta[k]), 6'd14 + 6'(late_ta_shift));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 2; k++) begin
      u_td[k] <= u[k] * signed'({1'b0, td});
    end
  end

  // w_1, cycles 12 to 15; slots 0 to 3 take g0, g1, z and gi
  part_t w1 [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      w1[k] = shift_saturate(52'(u_td[k]), 6'd14 + 6'(late_td_shift));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (at[11+b]) begin
        slot[b][0] <= w0[0];
        slot[b][1] <= w0[1];
      end
      if (at[12+b]) begin
        slot[b][2] <= w1[0];
        slot[b][3] <= w1[1];
      end
    end
  end

  // Squares of g0 in cycle 13 and g1 in cycle 14
  logic               square_select;
  part_t              square_operand [4];
  logic signed [31:0] square [4];
  logic [32:0]        square_sum;
  logic [32:0]        n0;
  logic [32:0]        n1;

  // Select from a flop of its own, away from the wide fan-out of the RE position.
  always_ff @(posedge gated_clk) begin
    square_select <= at[12];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_operand[k] = square_select ? slot[0][k] : slot[1][k];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      square[k] <= square_operand[k] * square_operand[k];
    end
  end

  assign square_sum = 33'(square[0][30:0]) + 33'(square[1][30:0]) + 33'(square[2][30:0]) + 33'(square[3][30:0]);

  always_ff @(posedge gated_clk) begin
    if (at[14]) begin
      n0 <= square_sum == '0 ? 33'd1 : square_sum;
    end
    if (at[15]) begin
      n1 <= square_sum == '0 ? 33'd1 : square_sum;
    end
  end

  // RSQ(n) of ordering 0 from cycle 15 and of ordering 1 from cycle 16
  logic [32:0] rsqrt2_value;
  logic [15:0] rsqrt2_mantissa;
  logic [4:0]  rsqrt2_shift;
  logic [15:0] first_tn0;
  logic [4:0]  first_sn0;
  logic [15:0] tn0;
  logic [4:0]  sn0;
  logic [15:0] tn1;
  logic [4:0]  sn1;

  assign rsqrt2_value = at[15] ? n0 : n1;

  iad_rsqrt #(
    .WIDTH (33)
  ) u_rsqrt_norm (
    .clk        (gated_clk),
    .value      (rsqrt2_value),
    .mantissa   (rsqrt2_mantissa),
    .shift_half (rsqrt2_shift)
  );

  always_ff @(posedge gated_clk) begin
    if (at[16]) begin
      first_tn0 <= rsqrt2_mantissa;
      first_sn0 <= rsqrt2_shift;
    end
    if (at[17]) begin
      tn0 <= first_tn0;
      sn0 <= first_sn0;
      tn1 <= rsqrt2_mantissa;
      sn1 <= rsqrt2_shift;
    end
  end

  // Dot product operands, loaded the cycle before use. The combination unit forms p1 and p2 of (g0, z), (g1, z),
  // (g0, gi) and (g1, gi) in cycles 16 to 19, three products to each complex product. The shared unit forms one
  // part of p12 or p22 of (g0, g1) a cycle, for both orderings: term k of part t multiplies g0 part k by g1 part
  // k xor t, so it steps its copy of g1 through the orders k, k^1, k^2 and k^3. A one-layer RE keeps z, g0 and gi
  // here for its output.
  localparam logic [3:0] NEGATE [4] = '{4'b0000, 4'b1010, 4'b0110, 4'b1100};

  logic               two_layers_early;
  logic               two_layers_late;
  logic               gs_load;
  part_t              gs_next [4];
  logic               target_load;
  part_t              target_next [4];
  part_t              operand_g0 [4];
  part_t              operand_gs [4];
  logic signed [16:0] gs_minus [2];
  logic signed [16:0] gs_plus [2];
  part_t              operand_target [4];
  logic signed [16:0] target_minus [2];
  logic signed [16:0] target_plus [2];
  part_t              operand_shared [4];

  assign two_layers_early = pass[4].two_layers;
  assign two_layers_late = pass[5].two_layers;

  always_comb begin
    gs_load = at[15] | at[16] | at[17] | (at[18] & two_layers_early);
    target_load = at[15] | (at[17] & two_layers_early);
    for (int k = 0; k < 4; k++) begin
      if (at[15]) begin
        gs_next[k] = slot[0][k];
      end else if (at[16]) begin
        gs_next[k] = slot[1][k];
      end else if (at[17]) begin
        gs_next[k] = two_layers_early ? operand_g0[k] : slot[3][k];
      end else begin
        gs_next[k] = operand_shared[k^2];
      end
      target_next[k] = at[15] ? slot[2][k] : slot[3][k];
    end
  end

  // Form the sums and differences of each complex part as the operands load.
  always_ff @(posedge gated_clk) begin
    if (gs_load) begin
      operand_gs <= gs_next;
      for (int j = 0; j < 2; j++) begin
        gs_minus[j] <= 17'(gs_next[2*j]) - 17'(gs_next[2*j+1]);
        gs_plus[j] <= 17'(gs_next[2*j]) + 17'(gs_next[2*j+1]);
      end
    end
    if (target_load) begin
      operand_target <= target_next;
      for (int j = 0; j < 2; j++) begin
        target_minus[j] <= 17'(target_next[2*j+1]) - 17'(target_next[2*j]);
        target_plus[j] <= 17'(target_next[2*j]) + 17'(target_next[2*j+1]);
      end
    end
    if (at[15]) begin
      operand_g0 <= slot[0];
      operand_shared <= slot[1];
    end
    for (int k = 0; k < 4; k++) begin
      if (at[16] || at[18]) begin
        operand_shared[k] <= operand_shared[k^1];
      end
      if (at[17]) begin
        operand_shared[k] <= operand_shared[k^3];
      end
    end
  end

  // Combination products: for antenna j, conj(gs_j)*t_j takes tI(gsI - gsQ), gsI(tQ - tI) and gsQ(tI + tQ); the
  // products gs_0*t_1 and gs_1*t_0 take tI(gsI + gsQ), gsI(tQ - tI) and gsQ(tI + tQ) across the antennas.
  logic signed [32:0] conj_product [2][3];
  logic signed [32:0] cross_term [2][3];
  logic signed [31:0] shared_product [4];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 2; j++) begin
      conj_product[j][0] <= operand_target[2*j] * gs_minus[j];
      conj_product[j][1] <= operand_gs[2*j] * target_minus[j];
      conj_product[j][2] <= operand_gs[2*j+1] * target_plus[j];
      cross_term[j][0] <= operand_target[2*(1-j)] * gs_plus[j];
      cross_term[j][1] <= operand_gs[2*j] * target_minus[1-j];
      cross_term[j][2] <= operand_gs[2*j+1] * target_plus[1-j];
    end
    for (int k = 0; k < 4; k++) begin
      shared_product[k] <= operand_g0[k] * operand_shared[k];
    end
  end

  // Sums, cycles 17 to 20: p1 I, p1 Q, p2 I, p2 Q of the combination, then the shared part
  logic [3:0]         shared_negate;
  logic signed [31:0] shared_term [4];
  logic signed [33:0] dot_sum [5];

  assign shared_negate = ({4{at[17]}} & NEGATE[0]) | ({4{at[18]}} & NEGATE[1]) | ({4{at[19]}} & NEGATE[2]) |
                         ({4{at[20]}} & NEGATE[3]);

  // Negate a shared term as its complement plus one, the ones added at the end.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shared_term[k] = shared_negate[k] ? ~shared_product[k] : shared_product[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    dot_sum[0] <= 34'(conj_product[0][0]) + 34'(conj_product[0][2]) + 34'(conj_product[1][0]) +
                  34'(conj_product[1][2]);
    dot_sum[1] <= 34'(conj_product[0][0]) + 34'(conj_product[0][1]) + 34'(conj_product[1][0]) +
                  34'(conj_product[1][1]);
    dot_sum[2] <= 34'(cross_term[0][0]) - 34'(cross_term[0][2]) - 34'(cross_term[1][0]) + 34'(cross_term[1][2]);
    dot_sum[3] <= 34'(cross_term[0][0]) + 34'(cross_term[0][1]) - 34'(cross_term[1][0]) - 34'(cross_term[1][1]);
    dot_sum[4] <= 34'(shared_term[0]) + 34'(shared_term[1]) + 34'(shared_term[2]) + 34'(shared_term[3]) +
                  34'(shared_negate[0]) + 34'(shared_negate[1]) + 34'(shared_negate[2]) + 34'(shared_negate[3]);
  end

  // Scaling factors, loaded the cycle before use: Tn0, Tn1, Tn0, Tn1 for units 0 to 3 and r11 in cycles 18 to 21,
  // Tn0 for unit 4, and Tn1 then -Tn1 for unit 5, which serves ordering 1 with conj(p12) and -p22.
  logic signed [16:0] factor_main [3];
  logic [4:0]         shift_main;
  logic signed [16:0] factor_conj;
  logic [32:0]        r11_value;

  always_ff @(posedge gated_clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      if (at[17] || at[19]) begin
        factor_main[copy] <= signed'({1'b0, first_tn0});
      end
      if (at[18] || at[20]) begin
        factor_main[copy] <= signed'({1'b0, tn1});
      end
    end
    if (at[17] || at[19]) begin
      shift_main <= first_sn0;
    end
    if (at[18] || at[20]) begin
      shift_main <= sn1;
    end
    if (at[17]) begin
      factor_conj <= signed'({1'b0, rsqrt2_mantissa});
      r11_value <= n0;
    end
    if (at[18]) begin
      factor_conj <= -signed'({1'b0, tn1});
      r11_value <= n1;
    end
  end

  // Scale by Tn, cycles 18 to 21; three copies of the main factor share its load
  logic signed [49:0] scaled_product [7];
  logic [4:0]         product_shift [3];

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 4; x++) begin
      scaled_product[x] <= dot_sum[x] * factor_main[x/2];
    end
    scaled_product[4] <= dot_sum[4] * signed'({1'b0, tn0});
    scaled_product[5] <= dot_sum[4] * factor_conj;
    scaled_product[6] <= signed'({1'b0, r11_value}) * factor_main[2];
    product_shift[0] <= shift_main;
    product_shift[1] <= sn0;
    product_shift[2] <= sn1;
  end

  // Shift by 16 + sn/2 and saturate, cycles 19 to 22
  part_t       scaled [6];
  logic [15:0] r11;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      scaled[x] = shift_saturate(52'(scaled_product[x]), 6'd16 + 6'(product_shift[0]));
    end
    scaled[4] = shift_saturate(52'(scaled_product[4]), 6'd16 + 6'(product_shift[1]));
    scaled[5] = shift_saturate(52'(scaled_product[5]), 6'd16 + 6'(product_shift[2]));
    r11 = shift_saturate_unsigned(scaled_product[6], 6'd16 + 6'(product_shift[0]));
  end

  // Collect the lane constants; a one-layer RE takes its vectors unrotated in cycle 19
  iad_pkg::order_t order [2];

  always_ff @(posedge gated_clk) begin
    if (at[19] && two_layers_early) begin
      order[0].z1 <= {scaled[1], scaled[0]};
      order[0].z2 <= {scaled[3], scaled[2]};
      order[0].r12[15:0] <= scaled[4];
      order[1].r12[15:0] <= scaled[5];
      order[0].r11 <= r11;
      order[0].inv <= inverse(tn0, sn0);
      order[1].inv <= inverse(tn1, sn1);
    end
    if (at[19] && !two_layers_early) begin
      order[0].z1 <= {operand_target[1], operand_target[0]};
      order[0].z2 <= {operand_target[3], operand_target[2]};
      order[0].r12 <= {operand_g0[1], operand_g0[0]};
      order[0].r22 <= {operand_g0[3], operand_g0[2]};
      order[0].gi1 <= {operand_gs[1], operand_gs[0]};
      order[0].gi2 <= {operand_gs[3], operand_gs[2]};
      order[0].r11 <= '0;
      order[0].inv <= '0;
      order[1] <= '0;
    end
    if (at[20] && two_layers_early) begin
      order[1].z1 <= {scaled[1], scaled[0]};
      order[1].z2 <= {scaled[3], scaled[2]};
      order[0].r12[31:16] <= scaled[4];
      order[1].r12[31:16] <= scaled[5];
      order[1].r11 <= r11;
    end
    if (at[21] && two_layers_late) begin
      order[0].gi1 <= {scaled[1], scaled[0]};
      order[0].gi2 <= {scaled[3], scaled[2]};
      order[0].r22[15:0] <= scaled[4];
      order[1].r22[15:0] <= scaled[5];
    end
    if (at[22] && two_layers_late) begin
      order[1].gi1 <= {scaled[1], scaled[0]};
      order[1].gi2 <= {scaled[3], scaled[2]};
      order[0].r22[31:16] <= scaled[4];
      order[1].r22[31:16] <= scaled[5];
    end
  end

  // Output
  assign rec_valid = at[LATENCY];
  assign rec.first = pass[5].first;
  assign rec.last = pass[5].last;
  assign rec.llr_shift = pass[5].llr_shift;
  assign rec.cycles = pass[5].cycles;
  assign rec.two_layers = pass[5].two_layers;
  assign rec.enum_int = pass[5].enum_int;
  assign rec.qd = pass[5].qd;
  assign rec.qi = pass[5].qi;
  assign rec.order0 = order[0];
  assign rec.order1 = order[1];

endmodule

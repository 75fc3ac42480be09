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

  // Channel-only work runs once per OCC group, started by the RE that carries new_group. Groups start at least
  // eight cycles apart and REs at least four, so a group register loaded in cycle k after the group's first RE is
  // read by group logic in cycles k+1 to k+8 and by per-RE logic in RE cycles k+1 to k+4 only, and a per-RE
  // register loaded in RE cycle k is read in cycles k+1 to k+4. Each multiplier serves group work within eight
  // consecutive cycles or per-RE work within four.
  localparam int LATENCY = 32;
  localparam int GROUP_SPAN = 31;

  typedef logic signed [15:0] part_t;
  typedef logic signed [14:0] scaled_t;
  typedef logic signed [17:0] operand_t;
  typedef logic signed [16:0] sum_t;
  typedef logic signed [33:0] dot_t;
  typedef logic [7:0][16:0] sums_t;

  typedef struct packed {
    logic [3:0] llr_shift;
    logic [9:0] cycles;
    logic       two_layers;
    logic       fold;
    logic       enum_int;
    logic [1:0] qd;
    logic [1:0] qi;
  } mode_t;

  // Shift right by a fixed base (11 or 16) plus a variable part and saturate. The shifter only has to deliver 16
  // bits: the quotient overflows exactly when a bit from the total shift + 15 up differs from the sign.
  function automatic part_t shift_saturate(input logic signed [51:0] value, input logic [4:0] base,
                                           input logic [4:0] shift);
    logic signed [51:0] based;
    logic [51:0]        beyond;
    part_t              quotient;
    based = value >>> base;
    beyond = {52{1'b1}} << ({1'b0, shift} + 6'd15);
    quotient = 16'(based >>> shift);
    if (|((based ^ {52{based[51]}}) & beyond)) begin
      return {based[51], {15{~based[51]}}};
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

  // One-hot select of up to eight operands
  function automatic operand_t choose(input logic [7:0] select, input logic [7:0][17:0] values);
    logic [17:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result | (values[k] & {18{select[k]}});
    end
    return signed'(result);
  endfunction

  // The dot products of ordering o, conj(gs_0)*v_0 + conj(gs_1)*v_1 and gs_0*v_1 - gs_1*v_0, are one quaternion
  // product: eight products of a channel sum and a vector sum, combined as quaternion() does. The results come in
  // the order p1 I, p1 Q, p2 Q, p2 I.
  function automatic sums_t channel_sums(input part_t a_i, input part_t a_q, input part_t b_i, input part_t b_q);
    sums_t sums;
    sums[0] = 17'(a_q) + 17'(b_i);
    sums[1] = 17'(a_i) + 17'(b_q);
    sums[2] = 17'(a_i) - 17'(b_q);
    sums[3] = 17'(a_q) - 17'(b_i);
    sums[4] = 17'(b_q) - 17'(b_i);
    sums[5] = 17'(a_i) - 17'(a_q);
    sums[6] = 17'(a_i) + 17'(a_q);
    sums[7] = 17'(b_i) + 17'(b_q);
    return sums;
  endfunction

  function automatic sums_t vector_sums(input part_t v0_i, input part_t v0_q, input part_t v1_i, input part_t v1_q);
    sums_t sums;
    sums[0] = 17'(v0_q) + 17'(v1_q);
    sums[1] = 17'(v0_i) + 17'(v1_i);
    sums[2] = 17'(v0_i) - 17'(v1_i);
    sums[3] = 17'(v0_q) - 17'(v1_q);
    sums[4] = 17'(v1_q) - 17'(v1_i);
    sums[5] = 17'(v0_q) + 17'(v0_i);
    sums[6] = 17'(v1_q) + 17'(v1_i);
    sums[7] = 17'(v0_i) - 17'(v0_q);
    return sums;
  endfunction

  // Halve the first-phase combinations modulo 2^35: the results are even and every final sum fits 34 bits.
  function automatic logic [3:0][33:0] quaternion_half(input dot_t first, input dot_t second, input dot_t third,
                                                       input dot_t fourth);
    logic [3:0][34:0] twice;
    logic [3:0][33:0] half;
    twice[0] = 35'(first) + 35'(second) + 35'(third) + 35'(fourth);
    twice[1] = 35'(fourth) + 35'(first) - 35'(second) - 35'(third);
    twice[2] = 35'(fourth) - 35'(first) - 35'(second) + 35'(third);
    twice[3] = 35'(fourth) - 35'(first) + 35'(second) - 35'(third);
    for (int k = 0; k < 4; k++) begin
      half[k] = twice[k][34:1];
    end
    return half;
  endfunction

  function automatic logic [3:0][33:0] quaternion_final(input logic [3:0][33:0] half, input dot_t first,
                                                        input dot_t second, input dot_t third, input dot_t fourth);
    logic [3:0][33:0] result;
    result[0] = half[0] + first;
    result[1] = half[1] + second;
    result[2] = half[2] + third;
    result[3] = half[3] - fourth;
    return result;
  endfunction

  // Registers that load in different cycles of one array, read through the arrays below
  mode_t              mode_q_0;
  mode_t              mode_q_1;
  mode_t              mode_q_2;
  mode_t              mode_q_3;
  mode_t              mode_q_4;
  logic [1:0]         marks_q_0;
  part_t              y_hold_q_0 [4];
  logic [1:0]         marks_q_1;
  part_t              y_hold_q_1 [4];
  logic [1:0]         marks_q_2;
  logic [1:0]         marks_q_3;
  logic [1:0]         marks_q_4;
  logic [1:0]         marks_q_5;
  logic [1:0]         marks_q_6;
  logic [1:0]         marks_q_7;
  logic [1:0]         marks_q_8;
  scaled_t            fi_q_0;
  scaled_t            fi_q_1;
  scaled_t            fi_q_2;
  scaled_t            fi_q_3;
  scaled_t            f1_q_2;
  scaled_t            f1_q_3;
  scaled_t            f1_q_0;
  scaled_t            f1_q_1;
  scaled_t            f0_q_2;
  scaled_t            f0_q_3;
  scaled_t            f0_q_0;
  scaled_t            f0_q_1;
  part_t              gi_q_0;
  part_t              gi_q_1;
  part_t              g1_q_0;
  part_t              gi_q_2;
  part_t              gi_q_3;
  part_t              g1_q_1;
  part_t              g0_q_0;
  part_t              g0_q_1;
  part_t              g1_q_2;
  part_t              g1_q_3;
  part_t              g0_q_2;
  part_t              g0_q_3;
  part_t              gi_hold_q_1_0;
  part_t              gi_hold_q_1_1;
  part_t              gi_hold_q_1_2;
  part_t              gi_hold_q_1_3;
  part_t              gi_hold_q_0_0;
  part_t              gi_hold_q_0_1;
  part_t              gi_hold_q_0_2;
  part_t              gi_hold_q_0_3;
  logic [31:0]        group0_gi1;
  logic [31:0]        group0_gi2;
  logic [15:0]        group0_inv;
  logic [31:0]        group1_gi1;
  logic [31:0]        group1_gi2;
  logic [15:0]        group1_inv;
  logic [31:0]        group1_r12;
  logic [31:0]        group1_r22;
  logic [15:0]        group1_r11;
  logic [31:0]        group0_r22;
  logic [31:0]        group0_r12;
  logic [15:0]        group0_r11;
  part_t              z_q_0;
  part_t              z_q_1;
  part_t              z_q_2;
  part_t              z_q_3;
  part_t              z_order_q_1_0;
  part_t              z_order_q_1_1;
  part_t              z_order_q_1_2;
  part_t              z_order_q_1_3;
  part_t              z_order_q_0_0;
  part_t              z_order_q_0_1;

  // RE and group positions and clock gate
  logic [LATENCY:0]    at;
  logic [LATENCY:1]    at_q;
  logic [GROUP_SPAN:0] group_at;
  logic [GROUP_SPAN:1] group_at_q;
  logic                busy;
  logic                gated_clk;

  assign at = {at_q, re_valid};
  assign group_at = {group_at_q, re_valid & re.new_group};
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
      group_at_q <= '0;
    end else begin
      at_q <= at[LATENCY-1:0];
      group_at_q <= group_at[GROUP_SPAN-1:0];
    end
  end

  // Clock gates of the loaded register banks, one per load cycle
  localparam int LOADS = 43;
  localparam int LOAD_CAPTURE = 0;
  localparam int LOAD_FOLD_A = 1;
  localparam int LOAD_FOLD_C = 2;
  localparam int LOAD_NORM = 3;
  localparam int LOAD_NORM_B = 4;
  localparam int LOAD_TA = 5;
  localparam int LOAD_DET = 6;
  localparam int LOAD_HOP_8 = 7;
  localparam int LOAD_A_DET = 8;
  localparam int LOAD_TD = 9;
  localparam int LOAD_G_13 = 10;
  localparam int LOAD_G_14 = 11;
  localparam int LOAD_HOP_16 = 12;
  localparam int LOAD_G_17 = 13;
  localparam int LOAD_SUMS_1 = 14;
  localparam int LOAD_N_1 = 15;
  localparam int LOAD_G_20 = 16;
  localparam int LOAD_SUMS_0 = 17;
  localparam int LOAD_N_0 = 18;
  localparam int LOAD_DOT_SUM = 19;
  localparam int LOAD_HOP_24 = 20;
  localparam int LOAD_HOLD_25 = 21;
  localparam int LOAD_HOLD_26 = 22;
  localparam int LOAD_HOLD_27 = 23;
  localparam int LOAD_R11 = 24;
  localparam int LOAD_OUT_28 = 25;
  localparam int LOAD_OUT_29 = 26;
  localparam int LOAD_OUT_30 = 27;
  localparam int LOAD_OUT_31 = 28;
  localparam int LOAD_RE_0 = 29;
  localparam int LOAD_RE_4 = 30;
  localparam int LOAD_RE_8 = 31;
  localparam int LOAD_RE_12 = 32;
  localparam int LOAD_RE_U_I = 33;
  localparam int LOAD_RE_16 = 34;
  localparam int LOAD_RE_15 = 35;
  localparam int LOAD_RE_19 = 36;
  localparam int LOAD_RE_22 = 37;
  localparam int LOAD_RE_DOT = 38;
  localparam int LOAD_RE_25 = 39;
  localparam int LOAD_RE_26 = 40;
  localparam int LOAD_RE_27 = 41;
  localparam int LOAD_RE_28 = 42;

  logic [LOADS-1:0] load;
  logic [LOADS-1:0] load_clk;

  assign load[LOAD_CAPTURE] = group_at[0];
  assign load[LOAD_FOLD_A] = group_at[2];
  assign load[LOAD_FOLD_C] = group_at[3];
  assign load[LOAD_NORM] = group_at[4];
  assign load[LOAD_NORM_B] = group_at[5];
  assign load[LOAD_TA] = group_at[6];
  assign load[LOAD_DET] = group_at[7];
  assign load[LOAD_HOP_8] = group_at[8];
  assign load[LOAD_A_DET] = group_at[9];
  assign load[LOAD_TD] = group_at[11];
  assign load[LOAD_G_13] = group_at[13];
  assign load[LOAD_G_14] = group_at[14];
  assign load[LOAD_HOP_16] = group_at[16];
  assign load[LOAD_G_17] = group_at[17];
  assign load[LOAD_SUMS_1] = group_at[18];
  assign load[LOAD_N_1] = group_at[19];
  assign load[LOAD_G_20] = group_at[20];
  assign load[LOAD_SUMS_0] = group_at[21];
  assign load[LOAD_N_0] = group_at[22];
  assign load[LOAD_DOT_SUM] = group_at[21] | group_at[24] | group_at[26];
  assign load[LOAD_HOP_24] = group_at[24];
  assign load[LOAD_HOLD_25] = group_at[25];
  assign load[LOAD_HOLD_26] = group_at[26];
  assign load[LOAD_HOLD_27] = group_at[27];
  assign load[LOAD_R11] = group_at[27] | group_at[28] | group_at[29] | group_at[30];
  assign load[LOAD_OUT_28] = group_at[28];
  assign load[LOAD_OUT_29] = group_at[29];
  assign load[LOAD_OUT_30] = group_at[30];
  assign load[LOAD_OUT_31] = group_at[31];
  assign load[LOAD_RE_0] = at[0];
  assign load[LOAD_RE_4] = at[4];
  assign load[LOAD_RE_8] = at[8];
  assign load[LOAD_RE_12] = at[12];
  assign load[LOAD_RE_U_I] = at[12];
  assign load[LOAD_RE_16] = at[16];
  assign load[LOAD_RE_15] = at[15];
  assign load[LOAD_RE_19] = at[19];
  assign load[LOAD_RE_22] = at[22];
  assign load[LOAD_RE_DOT] = at[23] | at[25];
  assign load[LOAD_RE_25] = at[25];
  assign load[LOAD_RE_26] = at[26];
  assign load[LOAD_RE_27] = at[27];
  assign load[LOAD_RE_28] = at[28];

  for (genvar k = 0; k < LOADS; k++) begin : g_load
    iad_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (load_clk[k])
    );
  end

  // Bank selects, each from flops of its own
  logic [5:0] scale_step;
  logic [7:0] white_step [3];
  logic       white_q_sum;
  logic [7:0] dot_step [4];
  logic [3:0] r11_step;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      scale_step <= '0;
      white_step <= '{default: '0};
      white_q_sum <= 1'b0;
      dot_step <= '{default: '0};
      r11_step <= '0;
    end else begin
      scale_step <= group_at[6:1];
      white_step <= '{default: group_at[15:8]};
      white_q_sum <= group_at[11] | group_at[14] | group_at[17];
      dot_step <= '{default: group_at[23:16]};
      r11_step <= group_at[27:24];
    end
  end

  // Capture the group's channel, covariance and mode, the word expanded to a0, c0 and b0
  part_t       in_h0 [4];
  part_t       in_h1 [4];
  part_t       in_hi [4];
  logic [29:0]        in_a;
  logic [29:0]        in_c;
  logic signed [30:0] in_bi;
  logic signed [30:0] in_bq;
  logic [4:0]         cov_shift;
  mode_t       mode [5];
  logic [14:0] desired_factor;

  assign cov_shift = {re.cov[61:58], 1'b0};

  always_ff @(posedge load_clk[LOAD_CAPTURE]) begin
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
    in_a <= 30'(re.cov[13:0]) << cov_shift;
    in_c <= 30'(re.cov[27:14]) << cov_shift;
    in_bi <= 31'(signed'(re.cov[42:28])) <<< cov_shift;
    in_bq <= 31'(signed'(re.cov[57:43])) <<< cov_shift;
    mode_q_0 <= {re.llr_shift, re.cycles, re.two_layers, re.fold, re.enum_int, re.qd, re.qi};
    desired_factor <= 15'(scale_factor(re.qd));
  end

  // Carry the mode in eight-cycle hops to the output
  always_ff @(posedge load_clk[LOAD_HOP_8]) begin
    mode_q_1 <= mode[0];
  end

  always_ff @(posedge load_clk[LOAD_HOP_16]) begin
    mode_q_2 <= mode[1];
  end

  always_ff @(posedge load_clk[LOAD_HOP_24]) begin
    mode_q_3 <= mode[2];
  end

  always_ff @(posedge load_clk[LOAD_OUT_28]) begin
    mode_q_4 <= mode[3];
  end

  // Capture the RE and carry y and the first and last marks in four-cycle hops
  part_t      y_in [4];
  part_t      y_hold [2][4];
  part_t      y0_late [2];
  logic [1:0] marks [9];

  // The marks move with the RE's other data, at most four cycles apart: cycles 0, 4, 8, 12, 15, 19, 22, 26, 28.
  always_ff @(posedge load_clk[LOAD_RE_0]) begin
    y_in[0] <= re.y0[15:0];
    y_in[1] <= re.y0[31:16];
    y_in[2] <= re.y1[15:0];
    y_in[3] <= re.y1[31:16];
    marks_q_0 <= {re.first, re.last};
  end

  always_ff @(posedge load_clk[LOAD_RE_4]) begin
    y_hold_q_0 <= y_in;
    marks_q_1 <= marks[0];
  end

  always_ff @(posedge load_clk[LOAD_RE_8]) begin
    y_hold_q_1 <= y_hold[0];
    marks_q_2 <= marks[1];
  end

  always_ff @(posedge load_clk[LOAD_RE_12]) begin
    y0_late[0] <= y_hold[1][0];
    y0_late[1] <= y_hold[1][1];
    marks_q_3 <= marks[2];
  end

  always_ff @(posedge load_clk[LOAD_RE_15]) begin
    marks_q_4 <= marks[3];
  end

  always_ff @(posedge load_clk[LOAD_RE_19]) begin
    marks_q_5 <= marks[4];
  end

  always_ff @(posedge load_clk[LOAD_RE_22]) begin
    marks_q_6 <= marks[5];
  end

  always_ff @(posedge load_clk[LOAD_RE_26]) begin
    marks_q_7 <= marks[6];
  end

  always_ff @(posedge load_clk[LOAD_RE_28]) begin
    marks_q_8 <= marks[7];
  end

  // Fold, determinant and A*det products, group cycles 1 to 8: squares of hi0 and hi1, then conj(hi0)*hi1
  // (enumerated interferer: hi times k_Qi instead), A*C, BI^2 and BQ^2, k_Qd times h0 antenna 0, A*det in halves
  logic               fold;
  part_t              interferer_factor;
  part_t              fold_hi [4];
  part_t              cross_b [2];
  part_t              cross_a [2];
  logic [15:0]        norm_a;
  operand_t           norm_bi;
  operand_t           norm_bq;
  operand_t           fold_a [2];
  operand_t           fold_b [2];
  operand_t           fold_a_next [2];
  operand_t           fold_b_next [2];
  logic [15:0]        norm_a_next;
  logic [15:0]        norm_c_next;
  operand_t           norm_bi_next;
  operand_t           norm_bq_next;
  logic [31:0]        det_next;
  logic signed [35:0] fold_product [2];

  assign fold = mode[0].fold;
  assign interferer_factor = mode[0].enum_int ? scale_factor(mode[0].qi) : '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fold_hi[k] = fold ? in_hi[k] : '0;
    end
    cross_a[0] = fold ? in_hi[0] : in_hi[2];
    cross_a[1] = fold ? in_hi[1] : in_hi[3];
    cross_b[0] = fold ? in_hi[3] : interferer_factor;
    cross_b[1] = fold ? in_hi[2] : interferer_factor;
  end

  // Register each operand a cycle ahead: the lists run from the operands of group cycle 8 (formed in 7) down to
  // those of cycle 1 (formed from the input in cycle 0). A, C, B and det come straight from their registers' inputs.
  always_comb begin
    fold_a_next[0] = choose(group_at[7:0], {{2'b00, norm_a}, 18'(in_h0[0]), norm_bi_next, {2'b00, norm_a_next},
                                            18'(cross_a[0]), 18'(in_hi[0]), 18'(in_hi[2]), 18'(signed'(re.hi0[15:0]))});
    fold_b_next[0] = choose(group_at[7:0], {{2'b00, det_next[15:0]}, {3'b000, desired_factor}, norm_bi_next,
                                            {2'b00, norm_c_next}, 18'(cross_b[0]), 18'(cross_b[1]), 18'(fold_hi[2]),
                                            re.fold ? 18'(signed'(re.hi0[15:0])) : 18'd0});
    fold_a_next[1] = choose(group_at[7:0], {{2'b00, norm_a}, 18'(in_h0[1]), norm_bq_next, 18'd0, 18'(cross_a[1]),
                                            18'(in_hi[1]), 18'(in_hi[3]), 18'(signed'(re.hi0[31:16]))});
    fold_b_next[1] = choose(group_at[7:0], {{2'b00, det_next[31:16]}, {3'b000, desired_factor}, norm_bq_next, 18'd0,
                                            18'(cross_b[1]), 18'(cross_b[0]), 18'(fold_hi[3]),
                                            re.fold ? 18'(signed'(re.hi0[31:16])) : 18'd0});
  end

  always_ff @(posedge gated_clk) begin
    fold_a <= fold_a_next;
    fold_b <= fold_b_next;
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      fold_product[m] <= fold_a[m] * fold_b[m];
    end
  end

  // Fold the interferer into the covariance: a in group cycle 2, c in 3, bI in 4
  logic [29:0]        diagonal;
  logic [31:0]        fold_square;
  logic [30:0]        fold_diagonal;
  logic signed [35:0] fold_cross [2];
  logic [30:0]        folded_a;
  logic [30:0]        folded_c;
  logic signed [31:0] folded_bi;

  // Register a0 for group cycle 2 and c0 for 3, so that no select lies on the fold's path
  always_ff @(posedge gated_clk) begin
    diagonal <= group_at[2] ? in_c : in_a;
  end

  // Add the expanded word at bit 4, ahead of the shift, so that each fold is one sum. Without a fold the squares
  // are zero, because the products of group cycles 0 and 1 take a zero operand.
  assign fold_square = fold_product[0][31:0] + fold_product[1][31:0];
  assign fold_diagonal = 31'((35'(fold_square) + (35'(fold_square) << 1) + (35'(diagonal) << 4)) >> 4);
  assign fold_cross[0] = fold_product[0] + fold_product[1] + ((fold_product[0] + fold_product[1]) <<< 1) +
                         (36'(in_bi) <<< 4);
  assign fold_cross[1] = fold_product[0] - fold_product[1] + ((fold_product[0] - fold_product[1]) <<< 1) +
                         (36'(in_bq) <<< 4);

  always_ff @(posedge load_clk[LOAD_FOLD_A]) begin
    folded_a <= fold_diagonal;
  end

  always_ff @(posedge load_clk[LOAD_FOLD_C]) begin
    folded_c <= fold_diagonal;
  end

  always_ff @(posedge load_clk[LOAD_NORM]) begin
    folded_bi <= fold ? fold_cross[0][35:4] : 32'(in_bi);
  end

  // Normalize by an even shift: A, C and e in group cycle 4, B in 5
  logic [30:16]       magnitude;
  logic [3:0]         e_half;
  logic [3:0]         norm_e_half;
  logic [15:0]        shifted_a;
  logic signed [35:0] folded_bq;

  assign magnitude = folded_a[30:16] | folded_c[30:16];

  always_comb begin
    if (magnitude[30]) begin
      e_half = 4'd8;
    end else if (|magnitude[29:28]) begin
      e_half = 4'd7;
    end else if (|magnitude[27:26]) begin
      e_half = 4'd6;
    end else if (|magnitude[25:24]) begin
      e_half = 4'd5;
    end else if (|magnitude[23:22]) begin
      e_half = 4'd4;
    end else if (|magnitude[21:20]) begin
      e_half = 4'd3;
    end else if (|magnitude[19:18]) begin
      e_half = 4'd2;
    end else if (|magnitude[17:16]) begin
      e_half = 4'd1;
    end else begin
      e_half = 4'd0;
    end
  end

  assign shifted_a = 16'(folded_a >> {e_half, 1'b0});
  assign folded_bq = fold ? fold_cross[1] : 36'(in_bq) <<< 4;

  // B stays within 18 bits for every word that the covariance estimator writes (a*c >= |b|^2): the fold adds at
  // most max(a', c') + 2 to each part of b.
  assign norm_a_next = shifted_a == '0 ? 16'd1 : shifted_a;
  assign norm_c_next = 16'(folded_c >> {e_half, 1'b0});
  assign norm_bi_next = 18'(folded_bi >>> {norm_e_half, 1'b0});
  assign norm_bq_next = 18'(folded_bq >>> (5'd4 + {norm_e_half, 1'b0}));

  always_ff @(posedge load_clk[LOAD_NORM]) begin
    norm_a <= norm_a_next;
    norm_e_half <= e_half;
  end

  always_ff @(posedge load_clk[LOAD_NORM_B]) begin
    norm_bi <= norm_bi_next;
    norm_bq <= norm_bq_next;
  end

  // Interferer column k_Qi*hi >> 15 from group cycles 3 and 4
  scaled_t fi [4];
  logic    interferer_column;

  // An RE that folds the interferer has no interferer column, even where the transmission enumerates it.
  assign interferer_column = mode[0].enum_int & ~fold;

  always_ff @(posedge load_clk[LOAD_NORM]) begin
    fi_q_0 <= interferer_column ? fold_product[0][29:15] : '0;
    fi_q_1 <= interferer_column ? fold_product[1][29:15] : '0;
  end

  always_ff @(posedge load_clk[LOAD_NORM_B]) begin
    fi_q_2 <= interferer_column ? fold_product[0][29:15] : '0;
    fi_q_3 <= interferer_column ? fold_product[1][29:15] : '0;
  end

  // det = A*C - |B|^2 (1 if below 1) in group cycle 7, A*det in 9
  logic [31:0]        a_times_c;
  logic signed [36:0] det_full;
  logic [47:0]        a_det;

  assign det_full = 37'({5'b0, a_times_c}) - 37'(fold_product[0]) - 37'(fold_product[1]);

  always_ff @(posedge load_clk[LOAD_TA]) begin
    a_times_c <= fold_product[0][31:0];
  end

  assign det_next = det_full < 37'sd1 ? 32'd1 : det_full[31:0];

  always_ff @(posedge load_clk[LOAD_A_DET]) begin
    a_det <= 48'(fold_product[0][31:0]) + {fold_product[1][31:0], 16'b0};
  end

  // RSQ(A) from group cycle 5 and RSQ(A*det) from 10; sA/2 + e/2 and sD/2 + e/2 are kept, 11 is added later.
  // A has 16 bits and A*det 48, so sA/2 + e/2 is at most 7 + 8 and fits four bits, and sD/2 + e/2 is at most
  // 23 + 8 and fits five.
  logic [47:0] rsqrt_cov_value;
  logic [15:0] rsqrt_cov_mantissa;
  logic [4:0]  rsqrt_cov_shift;
  logic [15:0] ta;
  logic [3:0]  ta_shift;
  logic [15:0] td;
  logic [4:0]  td_shift;

  assign rsqrt_cov_value = group_at[5] ? 48'(norm_a) : a_det;

  iad_rsqrt #(
    .WIDTH (48)
  ) u_rsqrt_cov (
    .clk        (gated_clk),
    .value      (rsqrt_cov_value),
    .mantissa   (rsqrt_cov_mantissa),
    .shift_half (rsqrt_cov_shift)
  );

  always_ff @(posedge load_clk[LOAD_TA]) begin
    ta <= rsqrt_cov_mantissa;
    ta_shift <= 4'(rsqrt_cov_shift + 5'(norm_e_half));
  end

  always_ff @(posedge load_clk[LOAD_TD]) begin
    td <= rsqrt_cov_mantissa;
    td_shift <= rsqrt_cov_shift + 5'(norm_e_half);
  end

  // Desired columns k_Qd*h >> 15 on one multiplier, group cycles 3 to 8: h1 in the order antenna 1 I, antenna 0 I,
  // antenna 1 Q, antenna 0 Q, then h0 antenna 1; h0 antenna 0 comes from the fold multipliers in cycle 7
  part_t              scale_a;
  logic signed [31:0] scale_product;
  scaled_t            f1 [4];
  scaled_t            f0 [4];

  // Select each operand a cycle ahead
  always_ff @(posedge gated_clk) begin
    scale_a <= (in_h1[2] & {16{scale_step[0]}}) | (in_h1[0] & {16{scale_step[1]}}) |
               (in_h1[3] & {16{scale_step[2]}}) | (in_h1[1] & {16{scale_step[3]}}) |
               (in_h0[2] & {16{scale_step[4]}}) | (in_h0[3] & {16{scale_step[5]}});
  end

  always_ff @(posedge gated_clk) begin
    scale_product <= scale_a * signed'({1'b0, desired_factor});
  end

  always_ff @(posedge load_clk[LOAD_NORM]) begin
    f1_q_2 <= scale_product[29:15];
  end

  always_ff @(posedge load_clk[LOAD_NORM_B]) begin
    f1_q_0 <= scale_product[29:15];
  end

  always_ff @(posedge load_clk[LOAD_TA]) begin
    f1_q_3 <= scale_product[29:15];
  end

  always_ff @(posedge load_clk[LOAD_DET]) begin
    f1_q_1 <= scale_product[29:15];
  end

  always_ff @(posedge load_clk[LOAD_HOP_8]) begin
    f0_q_2 <= scale_product[29:15];
    f0_q_0 <= fold_product[0][29:15];
    f0_q_1 <= fold_product[1][29:15];
  end

  always_ff @(posedge load_clk[LOAD_A_DET]) begin
    f0_q_3 <= scale_product[29:15];
  end

  // Whitening coefficients for group cycles 10 to 17 and RE cycles 10 to 13
  logic [15:0] white_a;
  operand_t    white_bi;
  operand_t    white_bq;
  logic [15:0] white_ta;
  logic [3:0]  white_ta_shift;

  always_ff @(posedge load_clk[LOAD_A_DET]) begin
    white_a <= norm_a;
    white_bi <= norm_bi;
    white_bq <= norm_bq;
    white_ta <= ta;
    white_ta_shift <= ta_shift;
  end

  // Whiten fi, g1 and g0, group cycles 10 to 17. A u cycle forms A*v1, BI*v0 and BQ*v0 of one part of u; a TA
  // cycle forms three parts of v0*TA. Cycles: u(fi) I and Q, TA, u(f1) I and Q, TA, u(f0) I and Q. Operands are
  // registered in cycles 9 to 16.
  operand_t           white_coef_next [3];
  operand_t           white_vector_next [3];
  operand_t           white_coef [3];
  scaled_t            white_vector [3];
  logic               ta_cycle;
  logic               coef_from_norm;
  dot_t               white_product [3];
  logic signed [33:0] u_sum;
  logic [33:0]        u_td_low;
  logic signed [32:0] u_td_high;
  logic signed [51:0] u_td;
  logic [4:0]         u_td_shift;
  part_t              w0 [3];
  part_t              w1;
  part_t              gi [4];
  part_t              g1 [4];
  part_t              g0 [4];

  assign ta_cycle = white_step[0][2] | white_step[0][5];
  assign coef_from_norm = white_step[0][0];

  // Take A and B from the normalization registers in cycle 9, the cycle that loads the whitening copies.
  always_comb begin
    if (ta_cycle) begin
      white_coef_next[0] = signed'({2'b00, white_ta});
      white_coef_next[1] = signed'({2'b00, white_ta});
      white_coef_next[2] = signed'({2'b00, white_ta});
    end else if (coef_from_norm) begin
      white_coef_next[0] = signed'({2'b00, norm_a});
      white_coef_next[1] = norm_bi;
      white_coef_next[2] = norm_bq;
    end else begin
      white_coef_next[0] = signed'({2'b00, white_a});
      white_coef_next[1] = white_bi;
      white_coef_next[2] = white_bq;
    end
    white_vector_next[0] = choose(white_step[0], {18'(f0[3]), 18'(f0[2]), 18'(f1[1]), 18'(f1[3]), 18'(f1[2]),
                                                  18'(fi[0]), 18'(fi[3]), 18'(fi[2])});
    white_vector_next[1] = choose(white_step[1], {18'(f0[1]), 18'(f0[0]), 18'(f0[0]), 18'(f1[1]), 18'(f1[0]),
                                                  18'(fi[1]), 18'(fi[1]), 18'(fi[0])});
    white_vector_next[2] = choose(white_step[2], {18'(f0[0]), 18'(f0[1]), 18'(f0[1]), 18'(f1[0]), 18'(f1[1]),
                                                  18'(f1[0]), 18'(fi[0]), 18'(fi[1])});
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 3; m++) begin
      white_coef[m] <= white_coef_next[m];
      white_vector[m] <= 15'(white_vector_next[m]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 3; m++) begin
      white_product[m] <= white_coef[m] * white_vector[m];
    end
  end

  // u = A*v1 - BI*v0I + BQ*v0Q for I, A*v1Q - BI*v0Q - BQ*v0I for Q; then u*TD from the low 18 and high 16 bits of u.
  // u fits 34 bits: |A*v1| < 2^30 and |B*v0| <= 2^31 per product, since |f| <= 2^14.
  always_ff @(posedge gated_clk) begin
    u_sum <= 34'(white_product[0]) - 34'(white_product[1]) +
             (white_q_sum ? -34'(white_product[2]) : 34'(white_product[2]));
    u_td_low <= u_sum[17:0] * td;
    u_td_high <= signed'(u_sum[33:18]) * signed'({1'b0, td});
    u_td_shift <= td_shift;
  end

  assign u_td = (52'(u_td_high) <<< 18) + 52'(u_td_low);

  // v0*TA fits 31 bits: |f| <= 2^14 and TA < 2^16.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      w0[m] = shift_saturate(52'(signed'(white_product[m][30:0])), 5'd11, {1'b0, white_ta_shift});
    end
    w1 = shift_saturate(u_td, 5'd11, u_td_shift);
  end

  always_ff @(posedge load_clk[LOAD_G_13]) begin
    gi_q_0 <= w0[0];
    gi_q_1 <= w0[1];
    g1_q_0 <= w0[2];
    gi_q_2 <= w1;
  end

  always_ff @(posedge load_clk[LOAD_G_14]) begin
    gi_q_3 <= w1;
  end

  always_ff @(posedge load_clk[LOAD_HOP_16]) begin
    g1_q_1 <= w0[0];
    g0_q_0 <= w0[1];
    g0_q_1 <= w0[2];
    g1_q_2 <= w1;
  end

  always_ff @(posedge load_clk[LOAD_G_17]) begin
    g1_q_3 <= w1;
  end

  always_ff @(posedge load_clk[LOAD_N_1]) begin
    g0_q_2 <= w1;
  end

  always_ff @(posedge load_clk[LOAD_G_20]) begin
    g0_q_3 <= w1;
  end

  // Quaternion sums: channel sums of g1 and the gi sums in group cycle 18, of g0 in 21. A one-layer RE takes
  // gs = (2, 0) for both orderings, which turns the products into copies of the vector.
  logic  two_layers_sums;
  part_t g1_gs [4];
  part_t g0_gs [4];
  sums_t g1_sums;
  sums_t g0_sums;
  sums_t gi_vector;
  sums_t g0_vector;

  assign two_layers_sums = mode[2].two_layers;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      g1_gs[k] = two_layers_sums ? g1[k] : (k == 0 ? 16'sd2 : 16'sd0);
      g0_gs[k] = two_layers_sums ? g0[k] : (k == 0 ? 16'sd2 : 16'sd0);
    end
  end

  sums_t g1_sums_next;
  sums_t g0_sums_next;
  sums_t gi_vector_next;

  assign g1_sums_next = channel_sums(g1_gs[0], g1_gs[1], g1_gs[2], g1_gs[3]);
  assign g0_sums_next = channel_sums(g0_gs[0], g0_gs[1], g0_gs[2], g0_gs[3]);
  assign gi_vector_next = vector_sums(gi[0], gi[1], gi[2], gi[3]);

  always_ff @(posedge load_clk[LOAD_SUMS_1]) begin
    g1_sums <= g1_sums_next;
    gi_vector <= gi_vector_next;
  end

  always_ff @(posedge load_clk[LOAD_SUMS_0]) begin
    g0_sums <= g0_sums_next;
    g0_vector <= vector_sums(g0[0], g0[1], g0[2], g0[3]);
  end

  // Group dot products, cycles 18 to 25: squares of g1, gi by g1 sums, squares of g0, gi by g0 sums, g0 by g1 sums.
  // Operands are registered in the cycle before, from the inputs of the g and sum registers where these load then.
  sum_t              dot_a [4];
  sum_t              dot_b [4];
  part_t             g1_square [4];
  part_t             g0_square [4];
  dot_t              dot_product [4];
  logic [3:0][33:0]  dot_half;
  logic [3:0][33:0]  dot_result;
  logic [32:0]       square_sum;
  logic [32:0]       n1;
  logic [32:0]       n0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      g1_square[k] = k == 3 ? w1 : g1[k];
      g0_square[k] = k == 3 ? w1 : g0[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      dot_a[k] <= 17'(choose(dot_step[k], {18'(signed'(g1_sums[k+4])), 18'(signed'(g1_sums[k])),
                                       18'(signed'(g0_sums[k+4])), 18'(signed'(g0_sums_next[k])), 18'(g0_square[k]),
                                       18'(signed'(g1_sums[k+4])), 18'(signed'(g1_sums_next[k])),
                                       18'(g1_square[k])}));
      dot_b[k] <= 17'(choose(dot_step[k], {18'(signed'(g0_vector[k+4])), 18'(signed'(g0_vector[k])),
                                       18'(signed'(gi_vector[k+4])), 18'(signed'(gi_vector[k])), 18'(g0_square[k]),
                                       18'(signed'(gi_vector[k+4])), 18'(signed'(gi_vector_next[k])),
                                       18'(g1_square[k])}));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      dot_product[k] <= 34'(dot_a[k] * dot_b[k]);
    end
    dot_half <= quaternion_half(dot_product[0], dot_product[1], dot_product[2], dot_product[3]);
  end

  assign square_sum = 33'(dot_product[0][31:0]) + 33'(dot_product[1][31:0]) + 33'(dot_product[2][31:0]) +
                      33'(dot_product[3][31:0]);
  assign dot_result = quaternion_final(dot_half, dot_product[0], dot_product[1], dot_product[2], dot_product[3]);

  logic [3:0][33:0] dot_sum;

  always_ff @(posedge load_clk[LOAD_N_1]) begin
    n1 <= square_sum == '0 ? 33'd1 : square_sum;
  end

  always_ff @(posedge load_clk[LOAD_N_0]) begin
    n0 <= square_sum == '0 ? 33'd1 : square_sum;
  end

  always_ff @(posedge load_clk[LOAD_DOT_SUM]) begin
    dot_sum <= dot_result;
  end

  // RSQ(n1) from group cycle 20 and RSQ(n0) from 23; a one-layer RE scales ordering 0 by 2^15 / 2^16
  logic [32:0] rsqrt_norm_value;
  logic [15:0] rsqrt_norm_mantissa;
  logic [4:0]  rsqrt_norm_shift;
  logic [15:0] tn1;
  logic [4:0]  sn1;
  logic [15:0] tn0;
  logic [4:0]  sn0;

  assign rsqrt_norm_value = group_at[20] ? n1 : n0;

  iad_rsqrt #(
    .WIDTH (33)
  ) u_rsqrt_norm (
    .clk        (gated_clk),
    .value      (rsqrt_norm_value),
    .mantissa   (rsqrt_norm_mantissa),
    .shift_half (rsqrt_norm_shift)
  );

  always_ff @(posedge load_clk[LOAD_SUMS_0]) begin
    tn1 <= rsqrt_norm_mantissa;
    sn1 <= rsqrt_norm_shift;
  end

  always_ff @(posedge load_clk[LOAD_HOP_24]) begin
    tn0 <= two_layers_sums ? rsqrt_norm_mantissa : 16'd32768;
    sn0 <= two_layers_sums ? rsqrt_norm_shift : 5'd0;
  end

  // Scale the group results by Tn, cycles 23 to 30: gi of ordering 1 and 0, then r12 and r22 of ordering 1 and 0.
  // Ordering 0's p12 is conj(p12) of ordering 1 and its p22 is -p22, taken as products by -Tn0 for two layers.
  // Operands and factors are registered in the cycle before, from the dot-product sum or its input and from Tn0's
  // register or its input.
  logic               two_layers_out;
  logic               out_pair_first;
  logic               out_from_sum;
  logic signed [16:0] tn0_next;
  logic signed [16:0] tn0_signed;
  dot_t               out_a [2];
  logic signed [16:0] out_factor [2];
  logic signed [34:0] out_low [2];
  logic signed [33:0] out_high [2];
  logic signed [50:0] out_product [2];
  logic [4:0]         out_shift;
  part_t              out_scaled [2];
  part_t              gi_hold [2][4];

  assign two_layers_out = mode[3].two_layers;
  assign out_pair_first = group_at[22] | group_at[24] | group_at[26] | group_at[29];
  assign out_from_sum = group_at[24] | group_at[26];
  assign tn0_next = two_layers_sums ? signed'({1'b0, rsqrt_norm_mantissa}) : 17'sd32768;

  always_ff @(posedge load_clk[LOAD_HOLD_25]) begin
    tn0_signed <= two_layers_out ? -signed'({1'b0, tn0}) : signed'({1'b0, tn0});
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (out_from_sum) begin
        out_a[m] <= dot_t'(dot_result[m]);
      end else begin
        out_a[m] <= out_pair_first ? dot_t'(dot_sum[m]) : dot_t'(dot_sum[3-m]);
      end
    end
    if (group_at[22] || group_at[23] || group_at[26] || group_at[27]) begin
      out_factor[0] <= signed'({1'b0, tn1});
      out_factor[1] <= signed'({1'b0, tn1});
    end else if (group_at[24]) begin
      out_factor[0] <= tn0_next;
      out_factor[1] <= tn0_next;
    end else if (group_at[28]) begin
      out_factor[0] <= tn0_signed;
      out_factor[1] <= tn0_signed;
    end else if (group_at[29]) begin
      out_factor[0] <= signed'({1'b0, tn0});
      out_factor[1] <= tn0_signed;
    end else begin
      out_factor[0] <= signed'({1'b0, tn0});
      out_factor[1] <= signed'({1'b0, tn0});
    end
  end

  // Multiply the low 17 and high 17 bits of the operand apart and add them ahead of the shift
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      out_low[m] <= signed'({1'b0, out_a[m][16:0]}) * out_factor[m];
      out_high[m] <= signed'(out_a[m][33:17]) * out_factor[m];
    end
    out_shift <= group_at[23] | group_at[24] | group_at[27] | group_at[28] ? sn1 : sn0;
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      out_product[m] = (51'(out_high[m]) <<< 17) + 51'(out_low[m]);
      out_scaled[m] = shift_saturate(52'(out_product[m]), 5'd16, out_shift);
    end
  end

  // r11 = usat((n * Tn) >> (16 + sn/2)) from halves of n, cycles 26 to 31, operands registered in 25 to 28
  logic [16:0]        r11_a;
  logic [15:0]        r11_factor;
  logic [32:0]        r11_product;
  logic [48:0]        r11_sum;
  logic [15:0]        r11_value;

  always_ff @(posedge gated_clk) begin
    r11_a <= (17'(n1[15:0]) & {17{r11_step[0]}}) | (n1[32:16] & {17{r11_step[1]}}) |
             (17'(n0[15:0]) & {17{r11_step[2]}}) | (n0[32:16] & {17{r11_step[3]}});
    r11_factor <= r11_step[0] | r11_step[1] ? tn1 : tn0;
  end

  always_ff @(posedge gated_clk) begin
    r11_product <= r11_a * r11_factor;
  end

  always_ff @(posedge load_clk[LOAD_R11]) begin
    r11_sum <= group_at[28] | group_at[30] ? r11_sum + {r11_product[32:0], 16'b0} : 49'(r11_product[31:0]);
  end

  assign r11_value = shift_saturate_unsigned(50'(r11_sum), 6'd16 + 6'(group_at[29] ? sn1 : sn0));

  // Group fields of the record, written in group cycles 28 to 31 (from holds for gi)
  iad_pkg::order_t order_group [2];

  always_ff @(posedge load_clk[LOAD_HOP_24]) begin
    gi_hold_q_1_0 <= out_scaled[0];
    gi_hold_q_1_1 <= out_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_HOLD_25]) begin
    gi_hold_q_1_2 <= out_scaled[0];
    gi_hold_q_1_3 <= out_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_HOLD_26]) begin
    gi_hold_q_0_0 <= out_scaled[0];
    gi_hold_q_0_1 <= out_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_HOLD_27]) begin
    gi_hold_q_0_2 <= out_scaled[0];
    gi_hold_q_0_3 <= out_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_OUT_28]) begin
    group0_gi1 <= {gi_hold[0][1], gi_hold[0][0]};
    group0_gi2 <= {gi_hold[0][3], gi_hold[0][2]};
    group0_inv <= two_layers_out ? inverse(tn0, sn0) : '0;
    group1_gi1 <= two_layers_out ? {gi_hold[1][1], gi_hold[1][0]} : '0;
    group1_gi2 <= two_layers_out ? {gi_hold[1][3], gi_hold[1][2]} : '0;
    group1_inv <= two_layers_out ? inverse(tn1, sn1) : '0;
    group1_r12 <= two_layers_out ? {out_scaled[1], out_scaled[0]} : '0;
  end

  always_ff @(posedge load_clk[LOAD_OUT_29]) begin
    group1_r22 <= two_layers_out ? {out_scaled[1], out_scaled[0]} : '0;
    group1_r11 <= two_layers_out ? r11_value : '0;
  end

  always_ff @(posedge load_clk[LOAD_OUT_30]) begin
    group0_r22 <= {out_scaled[1], out_scaled[0]};
  end

  always_ff @(posedge load_clk[LOAD_OUT_31]) begin
    group0_r12 <= {out_scaled[1], out_scaled[0]};
    group0_r11 <= two_layers_out ? r11_value : '0;
  end

  // Whiten y on three multipliers, RE cycles 12 to 15, operands registered in the cycle before: A*y1I, BI*y0I and
  // BQ*y0Q in 12, A*y1Q, BI*y0Q and BQ*y0I in 13, then u*TD in halves beside y0*TA. u is summed from the products
  // straight into the operand registers.
  operand_t           re_coef [3];
  logic signed [16:0] re_vector [3];
  logic signed [33:0] re_product [3];
  logic signed [34:0] re_u;
  logic [3:0]         re_ta_shift;
  logic [4:0]         re_u_td_shift;
  logic signed [51:0] re_u_td;
  part_t              re_z0;
  part_t              re_z1;
  part_t              z [4];
  sums_t              z_vector;

  assign re_u = at[13] ? 35'(re_product[0]) - 35'(re_product[1]) + 35'(re_product[2]) :
                35'(re_product[0]) - 35'(re_product[1]) - 35'(re_product[2]);

  // Keep TA in the third coefficient register for RE cycle 15, when its own register may already hold the next
  // group's value.
  always_ff @(posedge gated_clk) begin
    re_coef[0] <= at[11] | at[12] ? signed'({2'b00, white_a}) : signed'({1'b0, re_u[16:0]});
    re_coef[1] <= at[11] | at[12] ? white_bi : re_u[34:17];
    if (!at[14]) begin
      re_coef[2] <= at[13] ? signed'({2'b00, white_ta}) : white_bq;
    end
    re_vector[0] <= at[11] ? 17'(y_hold[1][2]) : at[12] ? 17'(y_hold[1][3]) : signed'({1'b0, td});
    re_vector[1] <= at[11] ? 17'(y_hold[1][0]) : at[12] ? 17'(y_hold[1][1]) : signed'({1'b0, td});
    re_vector[2] <= at[11] ? 17'(y_hold[1][1]) : at[12] ? 17'(y_hold[1][0]) :
                    at[13] ? 17'(y0_late[0]) : 17'(y0_late[1]);
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 3; m++) begin
      re_product[m] <= 34'(re_coef[m] * re_vector[m]);
    end
    re_u_td_shift <= td_shift;
  end

  always_ff @(posedge load_clk[LOAD_RE_U_I]) begin
    re_ta_shift <= white_ta_shift;
  end

  assign re_u_td = (52'(re_product[1]) <<< 17) + 52'(re_product[0]);
  // y0*TA fits 32 bits
  assign re_z0 = shift_saturate(52'(signed'(re_product[2][31:0])), 5'd11, {1'b0, re_ta_shift});
  assign re_z1 = shift_saturate(re_u_td, 5'd11, re_u_td_shift);

  always_ff @(posedge load_clk[LOAD_RE_15]) begin
    z_q_0 <= re_z0;
    z_q_2 <= re_z1;
  end

  always_ff @(posedge load_clk[LOAD_RE_16]) begin
    z_q_1 <= re_z0;
    z_q_3 <= re_z1;
  end

  always_ff @(posedge load_clk[LOAD_RE_19]) begin
    z_vector <= vector_sums(z[0], z[1], z[2], z[3]);
  end

  // RE dot products, cycles 21 to 24: ordering 1, then ordering 0, operands registered in 20 to 23
  sum_t             re_dot_a [4];
  sum_t             re_dot_b [4];
  dot_t             re_dot_product [4];
  logic [3:0][33:0] re_dot_half;
  logic [3:0][33:0] re_dot_result;
  logic [1:0][33:0] re_dot_hold;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      re_dot_a[k] <= 17'(choose({4'b0, at[23:20]}, {72'd0, 18'(signed'(g0_sums[k+4])), 18'(signed'(g0_sums[k])),
                                                    18'(signed'(g1_sums[k+4])), 18'(signed'(g1_sums[k]))}));
      re_dot_b[k] <= signed'(at[21] | at[23] ? z_vector[k+4] : z_vector[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      re_dot_product[k] <= 34'(re_dot_a[k] * re_dot_b[k]);
    end
    re_dot_half <= quaternion_half(re_dot_product[0], re_dot_product[1], re_dot_product[2], re_dot_product[3]);
  end

  assign re_dot_result = quaternion_final(re_dot_half, re_dot_product[0], re_dot_product[1], re_dot_product[2],
                                          re_dot_product[3]);

  // Keep p2 (Q then I) for the second scaling cycle of each ordering.
  always_ff @(posedge load_clk[LOAD_RE_DOT]) begin
    re_dot_hold[0] <= re_dot_result[3];
    re_dot_hold[1] <= re_dot_result[2];
  end

  // Scale by Tn1 in RE cycles 24 and 25, by Tn0 in 26 and 27, operands registered in 23 to 26
  dot_t               re_out_a [2];
  logic signed [16:0] re_out_factor [2];
  logic signed [34:0] re_out_low [2];
  logic signed [33:0] re_out_high [2];
  logic signed [50:0] re_out_product [2];
  logic [4:0]         re_out_shift;
  part_t              re_scaled [2];
  part_t              z_order1 [4];
  part_t              z_order0 [2];
  iad_pkg::order_t    order_re [2];

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      re_out_a[m] <= at[23] | at[25] ? dot_t'(re_dot_result[m]) : dot_t'(re_dot_hold[m]);
      re_out_factor[m] <= at[23] | at[24] ? signed'({1'b0, tn1}) : signed'({1'b0, tn0});
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      re_out_low[m] <= signed'({1'b0, re_out_a[m][16:0]}) * re_out_factor[m];
      re_out_high[m] <= signed'(re_out_a[m][33:17]) * re_out_factor[m];
    end
    re_out_shift <= at[24] | at[25] ? sn1 : sn0;
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      re_out_product[m] = (51'(re_out_high[m]) <<< 17) + 51'(re_out_low[m]);
      re_scaled[m] = shift_saturate(52'(re_out_product[m]), 5'd16, re_out_shift);
    end
  end

  always_ff @(posedge load_clk[LOAD_RE_25]) begin
    z_order_q_1_0 <= re_scaled[0];
    z_order_q_1_1 <= re_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_RE_26]) begin
    z_order_q_1_2 <= re_scaled[0];
    z_order_q_1_3 <= re_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_RE_27]) begin
    z_order_q_0_0 <= re_scaled[0];
    z_order_q_0_1 <= re_scaled[1];
  end

  always_ff @(posedge load_clk[LOAD_RE_28]) begin
    order_re[0].z1 <= {z_order0[1], z_order0[0]};
    order_re[0].z2 <= {re_scaled[1], re_scaled[0]};
    order_re[1].z1 <= mode[3].two_layers ? {z_order1[1], z_order1[0]} : '0;
    order_re[1].z2 <= mode[3].two_layers ? {z_order1[3], z_order1[2]} : '0;
  end

  // Arrays of the registers above
  assign mode[0] = mode_q_0;
  assign mode[1] = mode_q_1;
  assign mode[2] = mode_q_2;
  assign mode[3] = mode_q_3;
  assign mode[4] = mode_q_4;
  assign marks[0] = marks_q_0;
  assign y_hold[0] = y_hold_q_0;
  assign marks[1] = marks_q_1;
  assign y_hold[1] = y_hold_q_1;
  assign marks[2] = marks_q_2;
  assign marks[3] = marks_q_3;
  assign marks[4] = marks_q_4;
  assign marks[5] = marks_q_5;
  assign marks[6] = marks_q_6;
  assign marks[7] = marks_q_7;
  assign marks[8] = marks_q_8;
  assign fi[0] = fi_q_0;
  assign fi[1] = fi_q_1;
  assign fi[2] = fi_q_2;
  assign fi[3] = fi_q_3;
  assign f1[2] = f1_q_2;
  assign f1[3] = f1_q_3;
  assign f1[0] = f1_q_0;
  assign f1[1] = f1_q_1;
  assign f0[2] = f0_q_2;
  assign f0[3] = f0_q_3;
  assign f0[0] = f0_q_0;
  assign f0[1] = f0_q_1;
  assign gi[0] = gi_q_0;
  assign gi[1] = gi_q_1;
  assign g1[0] = g1_q_0;
  assign gi[2] = gi_q_2;
  assign gi[3] = gi_q_3;
  assign g1[1] = g1_q_1;
  assign g0[0] = g0_q_0;
  assign g0[1] = g0_q_1;
  assign g1[2] = g1_q_2;
  assign g1[3] = g1_q_3;
  assign g0[2] = g0_q_2;
  assign g0[3] = g0_q_3;
  assign gi_hold[1][0] = gi_hold_q_1_0;
  assign gi_hold[1][1] = gi_hold_q_1_1;
  assign gi_hold[1][2] = gi_hold_q_1_2;
  assign gi_hold[1][3] = gi_hold_q_1_3;
  assign gi_hold[0][0] = gi_hold_q_0_0;
  assign gi_hold[0][1] = gi_hold_q_0_1;
  assign gi_hold[0][2] = gi_hold_q_0_2;
  assign gi_hold[0][3] = gi_hold_q_0_3;
  assign z[0] = z_q_0;
  assign z[1] = z_q_1;
  assign z[2] = z_q_2;
  assign z[3] = z_q_3;
  assign z_order1[0] = z_order_q_1_0;
  assign z_order1[1] = z_order_q_1_1;
  assign z_order1[2] = z_order_q_1_2;
  assign z_order1[3] = z_order_q_1_3;
  assign z_order0[0] = z_order_q_0_0;
  assign z_order0[1] = z_order_q_0_1;

  always_comb begin
    order_group[0] = '0;
    order_group[1] = '0;
    order_group[0].gi1 = group0_gi1;
    order_group[0].gi2 = group0_gi2;
    order_group[0].inv = group0_inv;
    order_group[1].gi1 = group1_gi1;
    order_group[1].gi2 = group1_gi2;
    order_group[1].inv = group1_inv;
    order_group[1].r12 = group1_r12;
    order_group[1].r22 = group1_r22;
    order_group[1].r11 = group1_r11;
    order_group[0].r22 = group0_r22;
    order_group[0].r12 = group0_r12;
    order_group[0].r11 = group0_r11;
  end

  // Output
  iad_pkg::order_t order [2];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      order[o] = order_group[o];
      order[o].z1 = order_re[o].z1;
      order[o].z2 = order_re[o].z2;
    end
  end

  assign rec_valid = at[LATENCY];
  assign rec.first = marks[8][1];
  assign rec.last = marks[8][0];
  assign rec.llr_shift = mode[4].llr_shift;
  assign rec.cycles = mode[4].cycles;
  assign rec.two_layers = mode[4].two_layers;
  assign rec.enum_int = mode[4].enum_int;
  assign rec.qd = mode[4].qd;
  assign rec.qi = mode[4].qi;
  assign rec.order0 = order[0];
  assign rec.order1 = order[1];

endmodule

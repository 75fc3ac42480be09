// Covariance estimator
module iad_covariance #(
  parameter int CHANNEL_LATENCY = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cov_start,
  input  logic         cov_two_layers,
  input  logic [4:0]   cov_slot,
  input  logic [3:0]   cov_sym,
  input  logic [1:0]   cov_d,
  input  logic [15:0]  cov_nid,
  input  logic [5:0]   cov_rb_lo,
  input  logic [5:0]   cov_rb_hi,
  input  logic         cov_shared,
  input  logic [15:0]  cov_int_nid,
  input  logic [5:0]   cov_int_rb_lo,
  input  logic [5:0]   cov_int_rb_hi,
  output logic         cov_done,

  output logic         gs_rd_req,
  output logic [3:0]   gs_rd_sym,
  output logic [8:0]   gs_rd_pair,
  input  logic         gs_rd_gnt,
  input  logic         gs_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] gs_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         cvch_rd_req,
  output logic [1:0]   cvch_rd_des_d,
  output logic [1:0]   cvch_rd_int_d,
  output logic [8:0]   cvch_rd_pair,
  input  logic         cvch_rd_valid,
  input  logic [127:0] cvch_rd_des,
  input  logic [63:0]  cvch_rd_int,

  input  logic         cv_rd_req,
  input  logic [1:0]   cv_rd_d,
  input  logic [5:0]   cv_rd_rb,
  output logic         cv_rd_valid,
  output logic [63:0]  cv_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN
  } state_t;

  state_t      state;
  logic        job_two_layers;
  logic        job_shared;
  logic [8:0]  int_pair_lo;
  logic [8:0]  int_pair_hi;
  logic [1:0]  job_d;
  logic [3:0]  job_sym;
  logic [8:0]  pair_lo;
  logic [8:0]  pair_last;
  logic [7:0]  final_addr;
  logic [8:0]  skip_left;
  logic        skip_eight;
  logic        skip_any;
  logic        skip_one;
  logic        seq_ready;
  logic [1:0]  seq_bits;
  logic        seq_advance;
  logic        seq_advance8;
  logic        int_ready;
  logic [1:0]  int_bits;
  logic        in_int;
  logic        prepared;
  logic        resp_valid;
  logic [8:0]  resp_pair;

  logic [15:0] y_line [CHANNEL_LATENCY+1][4];
  logic [5:0]  s_line [CHANNEL_LATENCY-1];
  logic [1:0]  s_now;
  logic [1:0]  s_int;
  logic        odd;
  logic        int_now;
  logic [2:0]  rb_pair;

  logic signed [15:0] h0 [4];
  logic signed [15:0] h1 [4];
  logic signed [15:0] y_now [4];
  logic signed [18:0] y_clean_twice [4];
  logic [3:0]  negate [4];
  logic signed [18:0] t_minus_sum [4];
  logic [1:0]  negate_int [4];
  logic        int_on;
  logic signed [15:0] hi [4];
  logic signed [18:0] ti_minus_sum [4];

  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic signed [18:0] t_minus [4];
  logic signed [18:0] ti_minus [4];

  logic        e_valid;
  logic        e_first;
  logic        e_last;
  logic signed [18:0] t_minus_late [4];
  logic signed [18:0] y_twice [4];
  logic signed [17:0] y_diff [4];
  logic [15:0] y_clean [4];

  logic        r_valid;
  logic        r_first;
  logic        r_last;
  logic signed [17:0] r_diff [4];
  logic signed [15:0] r_sat [4];
  logic signed [16:0] root_sum [8];
  logic signed [16:0] root [8];

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic [31:0] n11;
  logic [31:0] n22;
  logic [32:0] square [4:7];

  logic        q_valid;
  logic        q_first;
  logic        q_last;
  logic [27:0] q11;
  logic [27:0] q22;
  logic signed [33:0] q21_i;
  logic signed [33:0] q21_q;

  logic        u_valid;
  logic        u_first;
  logic        u_last;
  logic [27:0] u11;
  logic [27:0] u22;
  logic signed [28:0] u21_i;
  logic signed [28:0] u21_q;

  logic        acc_last;
  logic        accumulator_clk;
  logic [29:0] acc11;
  logic [29:0] acc22;
  logic signed [30:0] acc21_i;
  logic signed [30:0] acc21_q;
  logic [8:0]  fits;
  logic [3:0]  exponent;

  logic        copy_last;
  logic [29:0] copy11;
  logic [29:0] copy22;
  logic signed [30:0] copy21_i;
  logic signed [30:0] copy21_q;
  logic [3:0]  copy_exponent;
  logic [15:0] dropped_mask;
  logic [13:0] word_a;
  logic [13:0] word_c;
  logic [14:0] word_bi;
  logic [14:0] word_bq;

  logic [7:0]  wr_addr;
  logic        final_write;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [2:0]  rd_valid_pipe;

  function automatic logic [7:0] base_addr(input logic [1:0] d);
    case (d)
      2'd0: base_addr = 8'd0;
      2'd1: base_addr = 8'd51;
      2'd2: base_addr = 8'd102;
      default: base_addr = 8'd153;
    endcase
  endfunction

  function automatic logic [14:0] toward_zero(input logic signed [30:0] sum, input logic [3:0] half_shift,
                                              input logic [15:0] mask);
    logic signed [30:0] shifted;
    shifted = (sum >>> {half_shift, 1'b0}) + signed'({30'd0, sum[30] && (|(16'(sum) & mask))});
    if (shifted > 31'sd16383) begin
      toward_zero = 15'h3fff;
    end else if (shifted < -31'sd16384) begin
      toward_zero = 15'h4000;
    end else begin
      toward_zero = 15'(shifted);
    end
  endfunction

  // Job control
  assign resp_valid = (state == RUN) && gs_rd_valid;
  assign prepared = seq_ready && int_ready && !skip_any;
  assign seq_advance8 = (state == PREPARE) && seq_ready && skip_eight;
  assign skip_one = (state == PREPARE) && seq_ready && skip_any;
  assign seq_advance = skip_one || resp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cov_done <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      case (state)
        IDLE: begin
          if (cov_start && (cov_rb_lo == cov_rb_hi)) begin
            cov_done <= 1'b1;
          end else if (cov_start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (prepared) begin
            state <= RUN;
          end
        end
        default: begin
          if (final_write) begin
            state <= IDLE;
            cov_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && cov_start) begin
      job_two_layers <= cov_two_layers;
      job_shared <= cov_shared;
      int_pair_lo <= {1'b0, cov_int_rb_lo, 2'd0} + {2'd0, cov_int_rb_lo, 1'b0};
      int_pair_hi <= {1'b0, cov_int_rb_hi, 2'd0} + {2'd0, cov_int_rb_hi, 1'b0};
      job_d <= cov_d;
      job_sym <= cov_sym;
      pair_lo <= {1'b0, cov_rb_lo, 2'd0} + {2'd0, cov_rb_lo, 1'b0};
      pair_last <= {1'b0, cov_rb_hi, 2'd0} + {2'd0, cov_rb_hi, 1'b0} - 9'd1;
      final_addr <= base_addr(cov_d) + {2'd0, cov_rb_hi} - 8'd1;
      skip_left <= {1'b0, cov_rb_lo, 2'd0} + {2'd0, cov_rb_lo, 1'b0};
    end else if (seq_advance8) begin
      skip_left <= skip_left - 9'd8;
    end else if (skip_one) begin
      skip_left <= skip_left - 9'd1;
    end
  end

  // Keep the skip tests in flops, off the path to the sequence's step select
  always_ff @(posedge clk) begin
    if ((state == IDLE) && cov_start) begin
      skip_eight <= cov_rb_lo >= 6'd2;
      skip_any <= cov_rb_lo != 6'd0;
    end else if (seq_advance8) begin
      skip_eight <= (skip_left[8:3] != 6'd1);
      skip_any <= (skip_left != 9'd8);
    end else if (skip_one) begin
      skip_any <= (skip_left != 9'd1);
    end
  end

  iad_dmrs_sequence u_sequence (
    .clk      (clk),
    .rst      (rst),
    .start    ((state == IDLE) && cov_start),
    .slot     (cov_slot),
    .sym      (cov_sym),
    .nid      (cov_nid),
    .advance  (seq_advance),
    .advance8 (seq_advance8),
    .ready    (seq_ready),
    .bits     (seq_bits)
  );

  // Generate the interferer's DMRS of a shared symbol alongside
  iad_dmrs_sequence u_int_sequence (
    .clk      (clk),
    .rst      (rst),
    .start    ((state == IDLE) && cov_start),
    .slot     (cov_slot),
    .sym      (cov_sym),
    .nid      (cov_int_nid),
    .advance  (seq_advance),
    .advance8 (seq_advance8),
    .ready    (int_ready),
    .bits     (int_bits)
  );

  // Request the span's grid words
  always_ff @(posedge clk) begin
    if (rst) begin
      gs_rd_req <= 1'b0;
      gs_rd_sym <= 4'd0;
      gs_rd_pair <= 9'd0;
    end else if ((state == PREPARE) && prepared) begin
      gs_rd_req <= 1'b1;
      gs_rd_sym <= job_sym;
      gs_rd_pair <= pair_lo;
    end else if (gs_rd_req && gs_rd_gnt && (gs_rd_pair == pair_last)) begin
      gs_rd_req <= 1'b0;
      gs_rd_sym <= 4'd0;
      gs_rd_pair <= 9'd0;
    end else if (gs_rd_req && gs_rd_gnt) begin
      gs_rd_pair <= gs_rd_pair + 9'd1;
    end
  end

  // Read the channel of each pair once its grid word is back, so that any grid latency works
  always_ff @(posedge clk) begin
    if ((state == PREPARE) && prepared) begin
      resp_pair <= pair_lo;
    end else if (resp_valid) begin
      resp_pair <= resp_pair + 9'd1;
    end
  end

  assign cvch_rd_req = resp_valid;
  assign cvch_rd_pair = resp_pair;
  assign cvch_rd_des_d = job_d;
  assign cvch_rd_int_d = job_d;

  // Delay the grid word and DMRS bits by the channel port's fixed latency.
  // A pair in the interferer's span of a shared symbol has the interferer's DMRS removed first.
  // The y line inverts at every stage: the flip-flops have only an inverted output, so a plain copy would cost an
  // inverter per bit and stage.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      y_line[0][i] <= gs_rd_data[16*i +: 16];
    end
    s_line[0] <= {in_int, int_bits, resp_pair[0], seq_bits};
    for (int k = 1; k <= CHANNEL_LATENCY; k++) begin
      for (int i = 0; i < 4; i++) begin
        y_line[k][i] <= ~y_line[k-1][i];
      end
    end
    for (int k = 1; k < CHANNEL_LATENCY - 1; k++) begin
      s_line[k] <= s_line[k-1];
    end
  end

  // Set the term signs a cycle ahead from the DMRS bits and the pair's cover, one copy per residual
  assign in_int = job_shared && (resp_pair >= int_pair_lo) && (resp_pair < int_pair_hi);
  assign s_now = s_line[CHANNEL_LATENCY-2][1:0];
  assign odd = s_line[CHANNEL_LATENCY-2][2];
  assign s_int = s_line[CHANNEL_LATENCY-2][4:3];
  assign int_now = s_line[CHANNEL_LATENCY-2][5];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      negate[2*a] <= {job_two_layers & (s_now[1] ^ odd), s_now[1], job_two_layers & ~(s_now[0] ^ odd), ~s_now[0]};
      negate[2*a+1] <= {job_two_layers & ~(s_now[1] ^ odd), ~s_now[1], job_two_layers & ~(s_now[0] ^ odd), ~s_now[0]};
      negate_int[2*a] <= {s_int[1], ~s_int[0]};
      negate_int[2*a+1] <= {~s_int[0], ~s_int[1]};
    end
    int_on <= int_now;
  end

  // Count the pairs of each RB
  always_ff @(posedge clk) begin
    if ((state == IDLE) && cov_start) begin
      rb_pair <= 3'd0;
    end else if (cvch_rd_valid) begin
      rb_pair <= (rb_pair == 3'd5) ? 3'd0 : rb_pair + 3'd1;
    end
  end

  // Sum the negated product of the estimate and the DMRS value.
  // Each negated term is its complement plus one, so that the layers, the cover and the DMRS signs make one
  // carry-save sum with no adder chain between them.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      h0[2*a] = cvch_rd_des[32*a +: 16];
      h0[2*a+1] = cvch_rd_des[32*a+16 +: 16];
      h1[2*a] = job_two_layers ? cvch_rd_des[64+32*a +: 16] : 16'd0;
      h1[2*a+1] = job_two_layers ? cvch_rd_des[64+32*a+16 +: 16] : 16'd0;
    end
    for (int a = 0; a < 2; a++) begin
      t_minus_sum[2*a] = (19'(h0[2*a]) ^ {19{negate[2*a][0]}})
                       + (19'(h1[2*a]) ^ {19{negate[2*a][1]}})
                       + (19'(h0[2*a+1]) ^ {19{negate[2*a][2]}})
                       + (19'(h1[2*a+1]) ^ {19{negate[2*a][3]}})
                       + 19'(negate[2*a][0]) + 19'(negate[2*a][1]) + 19'(negate[2*a][2]) + 19'(negate[2*a][3]);
      t_minus_sum[2*a+1] = (19'(h0[2*a+1]) ^ {19{negate[2*a+1][0]}})
                         + (19'(h1[2*a+1]) ^ {19{negate[2*a+1][1]}})
                         + (19'(h0[2*a]) ^ {19{negate[2*a+1][2]}})
                         + (19'(h1[2*a]) ^ {19{negate[2*a+1][3]}})
                         + 19'(negate[2*a+1][0]) + 19'(negate[2*a+1][1]) + 19'(negate[2*a+1][2]) + 19'(negate[2*a+1][3]);
    end
  end

  // Sum the negated product of the interferer's estimate and its DMRS value
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      hi[2*a] = int_on ? cvch_rd_int[32*a +: 16] : 16'd0;
      hi[2*a+1] = int_on ? cvch_rd_int[32*a+16 +: 16] : 16'd0;
    end
    for (int a = 0; a < 2; a++) begin
      ti_minus_sum[2*a] = (19'(hi[2*a]) ^ {19{negate_int[2*a][0]}}) + (19'(hi[2*a+1]) ^ {19{negate_int[2*a][1]}})
                        + 19'(negate_int[2*a][0]) + 19'(negate_int[2*a][1]);
      ti_minus_sum[2*a+1] = (19'(hi[2*a]) ^ {19{negate_int[2*a+1][0]}}) + (19'(hi[2*a+1]) ^ {19{negate_int[2*a+1][1]}})
                          + 19'(negate_int[2*a+1][0]) + 19'(negate_int[2*a+1][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= cvch_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_first <= (rb_pair == 3'd0);
    d_last <= (rb_pair == 3'd5);
    t_minus <= t_minus_sum;
    ti_minus <= ti_minus_sum;
  end

  // Remove the interferer's DMRS, y'' = sat_16((2*y + 1 - ti) >>> 1), a cycle ahead of the residual
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y_now[i] = y_line[CHANNEL_LATENCY][i] ^ {16{CHANNEL_LATENCY % 2 == 1}};
      y_twice[i] = {y_now[i][15], y_now[i][15], y_now[i], 1'b1};
      y_diff[i] = 18'((y_twice[i] + ti_minus[i]) >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_first <= d_first;
    e_last <= d_last;
    t_minus_late <= t_minus;
    for (int i = 0; i < 4; i++) begin
      if (y_diff[i] > 18'sd32767) begin
        y_clean[i] <= 16'h7fff;
      end else if (y_diff[i] < -18'sd32768) begin
        y_clean[i] <= 16'h8000;
      end else begin
        y_clean[i] <= y_diff[i][15:0];
      end
    end
  end

  // Form and saturate the residuals, and the sums whose squares give the cross products.
  // y - (t >>> 1) equals (2*y + 1 - t) >>> 1.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y_clean_twice[i] = {y_clean[i][15], y_clean[i][15], y_clean[i], 1'b1};
      r_diff[i] = 18'((y_clean_twice[i] + t_minus_late[i]) >>> 1);
      if (r_diff[i] > 18'sd32767) begin
        r_sat[i] = 16'sd32767;
      end else if (r_diff[i] < -18'sd32768) begin
        r_sat[i] = -16'sd32768;
      end else begin
        r_sat[i] = 16'(r_diff[i]);
      end
      root_sum[i] = 17'(r_sat[i]);
    end
    root_sum[4] = 17'(r_sat[0]) + 17'(r_sat[2]);
    root_sum[5] = 17'(r_sat[1]) + 17'(r_sat[3]);
    root_sum[6] = 17'(r_sat[0]) - 17'(r_sat[3]);
    root_sum[7] = 17'(r_sat[1]) + 17'(r_sat[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_first <= e_first;
    r_last <= e_last;
    root <= root_sum;
  end

  // Square the residual parts and their sums.
  // A square costs about half a multiplier, and four more squares give the cross products:
  // |r0 + r1|^2 = n11 + n22 + 2*P21I and |r0 + j*r1|^2 = n11 + n22 - 2*P21Q.
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_first <= r_first;
    p_last <= r_last;
    n11 <= 32'(34'(root[0]) * 34'(root[0]) + 34'(root[1]) * 34'(root[1]));
    n22 <= 32'(34'(root[2]) * 34'(root[2]) + 34'(root[3]) * 34'(root[3]));
    for (int k = 4; k < 8; k++) begin
      square[k] <= 33'(34'(root[k]) * 34'(root[k]));
    end
  end

  // Round the diagonal products up and take the doubled cross products apart
  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_first <= p_first;
    q_last <= p_last;
    q11 <= 28'((33'(n11) + 33'd15) >> 4);
    q22 <= 28'((33'(n22) + 33'd15) >> 4);
    q21_i <= 34'(35'(square[4]) + 35'(square[5]) - 35'(n11) - 35'(n22));
    q21_q <= 34'(35'(n11) + 35'(n22) - 35'(square[6]) - 35'(square[7]));
  end

  // Round the cross products toward zero, halving the doubled values with the shift
  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_first <= q_first;
    u_last <= q_last;
    u11 <= q11;
    u22 <= q22;
    u21_i <= 29'((q21_i + signed'({29'd0, {5{q21_i[33]}}})) >>> 5);
    u21_q <= 29'((q21_q + signed'({29'd0, {5{q21_q[33]}}})) >>> 5);
  end

  // Accumulate the RB, clearing on its first pair
  iad_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (u_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    acc11 <= (u_first ? 30'd0 : acc11) + 30'(u11);
    acc22 <= (u_first ? 30'd0 : acc22) + 30'(u22);
    acc21_i <= (u_first ? 31'sd0 : acc21_i) + 31'(u21_i);
    acc21_q <= (u_first ? 31'sd0 : acc21_q) + 31'(u21_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_last <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      acc_last <= u_valid && u_last;
      copy_last <= acc_last;
    end
  end

  // Find the word's exponent: the smallest x whose rounded-up diagonal stays below 2^14
  always_comb begin
    for (int x = 0; x < 9; x++) begin
      fits[x] = (32'(acc11) + (32'd1 << (2 * x)) - 32'd1) < (32'd1 << (14 + 2 * x))
             && (32'(acc22) + (32'd1 << (2 * x)) - 32'd1) < (32'd1 << (14 + 2 * x));
    end
    exponent = 4'd8;
    for (int x = 7; x >= 0; x--) begin
      if (fits[x]) begin
        exponent = 4'(x);
      end
    end
  end

  // Copy the RB's sums, so that the shifts and rounding have a cycle of their own
  always_ff @(posedge clk) begin
    if (acc_last) begin
      copy11 <= acc11;
      copy22 <= acc22;
      copy21_i <= acc21_i;
      copy21_q <= acc21_q;
      copy_exponent <= exponent;
    end
  end

  // Shift the sums, rounding the diagonal up and the cross term toward zero
  always_comb begin
    dropped_mask = 16'((17'd1 << {copy_exponent, 1'b0}) - 17'd1);
    word_a = 14'((copy11 >> {copy_exponent, 1'b0}) + 30'(|(copy11[15:0] & dropped_mask)));
    word_c = 14'((copy22 >> {copy_exponent, 1'b0}) + 30'(|(copy22[15:0] & dropped_mask)));
    word_bi = toward_zero(copy21_i, copy_exponent, dropped_mask);
    word_bq = toward_zero(copy21_q, copy_exponent, dropped_mask);
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && cov_start) begin
      wr_addr <= base_addr(cov_d) + {2'd0, cov_rb_lo};
    end else if (copy_last) begin
      wr_addr <= wr_addr + 8'd1;
    end
  end

  // Drive the macro inputs, writes first
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      final_write <= 1'b0;
    end else begin
      mem_ce <= copy_last || cv_rd_req;
      mem_we <= copy_last;
      final_write <= copy_last && (wr_addr == final_addr);
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= copy_last ? wr_addr : base_addr(cv_rd_d) + {2'd0, cv_rd_rb};
    if (copy_last) begin
      mem_wdata <= {2'd0, copy_exponent, word_bq, word_bi, word_c, word_a};
    end
  end

  iad_sram_256x64 u_cov (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Capture the read word, three cycles after the request
  always_ff @(posedge clk) begin
    cv_rd_data <= mem_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_pipe <= 3'd0;
    end else begin
      rd_valid_pipe <= {rd_valid_pipe[1:0], cv_rd_req};
    end
  end

  assign cv_rd_valid = rd_valid_pipe[2];

endmodule

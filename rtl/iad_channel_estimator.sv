// Channel estimator
module iad_channel_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         est_start,
  input  logic         est_two_layers,
  input  logic [4:0]   est_slot,
  input  logic [3:0]   est_sym,
  input  logic [1:0]   est_d,
  input  logic [15:0]  est_nid,
  input  logic [8:0]   est_pair_lo,
  input  logic [8:0]   est_pair_hi,
  input  logic         est_shared,
  input  logic [15:0]  est_int_nid,
  input  logic [8:0]   est_int_pair_lo,
  input  logic [8:0]   est_int_pair_hi,
  output logic         est_done,

  output logic         gs_rd_req,
  output logic [3:0]   gs_rd_sym,
  output logic [8:0]   gs_rd_pair,
  input  logic         gs_rd_gnt,
  input  logic         gs_rd_valid,
  input  logic [127:0] gs_rd_data,

  input  logic         ch_rd_req,
  input  logic [1:0]   ch_rd_des_d,
  input  logic [1:0]   ch_rd_int_d,
  input  logic [8:0]   ch_rd_pair,
  output logic         ch_rd_valid,
  output logic [127:0] ch_rd_des,
  output logic [63:0]  ch_rd_int,

  input  logic         cvch_rd_req,
  input  logic [1:0]   cvch_rd_des_d,
  input  logic [1:0]   cvch_rd_int_d,
  input  logic [8:0]   cvch_rd_pair,
  output logic         cvch_rd_valid,
  output logic [127:0] cvch_rd_des,
  output logic [63:0]  cvch_rd_int
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PREPARE,
    RUN
  } state_t;

  localparam logic [2:0] LAST_PASS = 3'd6;

  state_t      state;
  logic [2:0]  pass;
  logic        pass_start;
  logic        job_shared;
  logic        job_des_two_layers;
  logic [4:0]  job_slot;
  logic [3:0]  job_sym;
  logic [15:0] des_nid;
  logic [15:0] int_nid;
  logic [8:0]  des_pair_lo;
  logic [8:0]  des_pair_hi;
  logic [8:0]  int_pair_lo;
  logic [8:0]  int_pair_hi;
  logic [8:0]  own_pair_lo;
  logic [8:0]  own_pair_hi;
  logic        job_interferer;
  logic        job_two_layers;
  logic        other_two_layers;
  logic        subtract;
  logic [8:0]  other_lo;
  logic [8:0]  other_hi;
  logic [8:0]  pair_last;
  logic [8:0]  skip_left;
  logic        skip_eight;
  logic        skip_any;
  logic        seq_ready;
  logic [1:0]  seq_bits;
  logic        seq_advance;
  logic        seq_advance8;
  logic        other_ready;
  logic [1:0]  other_bits;
  logic        other_advance;
  logic        skip_one;
  logic        prepared;

  logic [8:0]  req_pair;
  logic        word_valid;
  logic        word_valid1;
  logic        resp_valid;
  logic [8:0]  resp_pair;

  logic        granted;
  logic        in_other;
  logic [2:0]  rq_mac;
  logic [7:0]  rq_addr;
  logic        own_rd_valid;
  logic [2:0]  own_rd_mac;
  logic [7:0]  own_rd_addr;
  logic [3:0]  grant_pipe;
  logic [3:0]  other_on;
  logic [3:0]  other_odd;
  logic        term_on;
  logic [3:0]  term_negate_i [2];
  logic [3:0]  term_negate_q [2];
  logic        int_into_des;
  logic [127:0] other_word;
  logic signed [15:0] other_h0 [4];
  logic signed [15:0] other_h1 [4];
  logic signed [18:0] term_sum [4];
  logic signed [17:0] term_half [4];
  logic signed [15:0] y_delay [4];
  logic signed [18:0] y_diff [4];
  logic [15:0] y_clean [4];

  logic        a_valid;
  logic        a_odd;
  logic        a_last;
  logic signed [15:0] y_part [4][2];
  logic [1:0]  y_carry [4];
  logic signed [15:0] a_part [4][2];
  logic [1:0]  a_carry [4];

  logic        b_valid;
  logic        b_odd;
  logic        b_last;
  logic signed [17:0] b_d [4];
  logic        even_clk;
  logic signed [17:0] d_even [4];

  logic        group_clk;
  logic        c_valid;
  logic        c_last;
  logic signed [17:0] c_e [8];

  logic        window_empty;
  logic        window_start;
  logic [3:0]  flush_pipe;
  logic        flush;
  logic        emit;
  logic        step_clk;
  logic signed [17:0] e_mid [8];
  logic        partial_clk;
  logic signed [19:0] partial [8];
  logic signed [19:0] smooth_sum [8];
  logic signed [17:0] smooth_shift [8];
  logic [15:0] h [8];

  logic        second_write;
  logic        write_now;
  logic        final_write;
  logic [1:0]  job_d;
  logic [5:0]  wr_quot;
  logic [2:0]  wr_pair_low;
  logic [2:0]  wr_rem;
  logic [2:0]  wr_sum;
  logic        wr_wrap;
  logic        placing;
  logic [2:0]  wr_mac_first;
  logic [7:0]  wr_addr_first;
  logic [2:0]  wr_mac;
  logic [7:0]  wr_addr;

  logic        port_read;
  logic        des_write;
  logic        int_write;
  logic        des_read;
  logic        int_read;
  logic [4:0]  des_ce;
  logic [4:0]  int_ce;
  logic        des_we;
  logic        int_we;
  logic [7:0]  des_addr;
  logic [7:0]  int_addr;
  logic        word_clk;
  logic [127:0] mem_wdata;
  logic [127:0] des_rdata [5];
  logic [63:0]  int_rdata [5];

  logic [8:0]  rd1_pair;
  logic [1:0]  rd1_des_d;
  logic [1:0]  rd1_int_d;
  logic [5:0]  rd2_quot;
  logic [2:0]  rd2_pair_low;
  logic [1:0]  rd2_des_d;
  logic [1:0]  rd2_int_d;
  logic [2:0]  rd2_rem;
  logic [2:0]  des_sum;
  logic [2:0]  int_sum;
  logic        des_wrap;
  logic        int_wrap;
  logic [2:0]  rd_des_mac;
  logic [2:0]  rd_int_mac;
  logic [7:0]  rd_des_addr;
  logic [7:0]  rd_int_addr;
  logic [5:0]  rd_valid_pipe_ch;
  logic [5:0]  rd_valid_pipe_cv;
  logic [2:0]  des_mac3;
  logic [2:0]  int_mac3;
  logic [2:0]  des_mac4;
  logic [2:0]  int_mac4;
  logic [1:0]  des_mac5;
  logic [1:0]  int_mac5;
  logic [127:0] des_cap01;
  logic [127:0] des_cap23;
  logic [127:0] des_cap4;
  logic [63:0]  int_cap01;
  logic [63:0]  int_cap23;
  logic [63:0]  int_cap4;
  logic [127:0] des_out_inverted;
  logic [63:0]  int_out_inverted;

  function automatic logic [7:0] base_addr(input logic [1:0] d);
    case (d)
      2'd0: base_addr = 8'd0;
      2'd1: base_addr = 8'd61;
      2'd2: base_addr = 8'd122;
      default: base_addr = 8'd183;
    endcase
  endfunction

  // Job control
  // A shared symbol runs seven passes at one d: the desired transmitter, then three rounds of the interferer less
  // the desired DMRS and the desired transmitter less the interferer's. Odd passes are the interferer's.
  assign pass_start = state == LOAD;
  assign word_valid = (state == RUN) && gs_rd_valid;
  assign prepared = seq_ready && other_ready && !skip_any;
  assign seq_advance8 = (state == PREPARE) && seq_ready && skip_eight;
  assign skip_one = (state == PREPARE) && seq_ready && skip_any;
  assign seq_advance = skip_one || resp_valid;
  assign other_advance = skip_one || grant_pipe[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass <= 3'd0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      case (state)
        IDLE: begin
          pass <= 3'd0;
          if (est_start && (est_pair_lo == est_pair_hi)) begin
            est_done <= 1'b1;
          end else if (est_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= PREPARE;
        end
        PREPARE: begin
          if (prepared) begin
            state <= RUN;
          end
        end
        default: begin
          if (final_write && (!job_shared || (pass == LAST_PASS))) begin
            state <= IDLE;
            est_done <= 1'b1;
          end else if (final_write) begin
            state <= LOAD;
            pass <= pass + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && est_start) begin
      job_shared <= est_shared && (est_int_pair_lo != est_int_pair_hi);
      job_des_two_layers <= est_two_layers;
      job_slot <= est_slot;
      job_sym <= est_sym;
      job_d <= est_d;
      des_nid <= est_nid;
      int_nid <= est_int_nid;
      des_pair_lo <= est_pair_lo;
      des_pair_hi <= est_pair_hi;
      int_pair_lo <= est_int_pair_lo;
      int_pair_hi <= est_int_pair_hi;
    end
  end

  // Set up each pass from the job
  assign own_pair_lo = pass[0] ? int_pair_lo : des_pair_lo;
  assign own_pair_hi = pass[0] ? int_pair_hi : des_pair_hi;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      job_interferer <= pass[0];
      job_two_layers <= job_des_two_layers && !pass[0];
      other_two_layers <= job_des_two_layers && pass[0];
      subtract <= pass != 3'd0;
      other_lo <= pass[0] ? des_pair_lo : int_pair_lo;
      other_hi <= pass[0] ? des_pair_hi : int_pair_hi;
      pair_last <= own_pair_hi - 9'd1;
      req_pair <= own_pair_lo;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      skip_left <= own_pair_lo;
    end else if (seq_advance8) begin
      skip_left <= skip_left - 9'd8;
    end else if (skip_one) begin
      skip_left <= skip_left - 9'd1;
    end
  end

  // Keep the skip tests in flops, off the path to the sequence's step select
  always_ff @(posedge clk) begin
    if (pass_start) begin
      skip_eight <= own_pair_lo >= 9'd8;
      skip_any <= own_pair_lo != 9'd0;
    end else if (seq_advance8) begin
      skip_eight <= (skip_left[8:3] != 6'd1);
      skip_any <= (skip_left != 9'd8);
    end else if (skip_one) begin
      skip_any <= (skip_left != 9'd1);
    end
  end

  // Generate the pass's own DMRS and the other transmitter's, skipped together to the span's first pair
  iad_dmrs_sequence u_sequence (
    .clk      (clk),
    .rst      (rst),
    .start    (pass_start),
    .slot     (job_slot),
    .sym      (job_sym),
    .nid      (pass[0] ? int_nid : des_nid),
    .advance  (seq_advance),
    .advance8 (seq_advance8),
    .ready    (seq_ready),
    .bits     (seq_bits)
  );

  iad_dmrs_sequence u_other_sequence (
    .clk      (clk),
    .rst      (rst),
    .start    (pass_start),
    .slot     (job_slot),
    .sym      (job_sym),
    .nid      (pass[0] ? des_nid : int_nid),
    .advance  (other_advance),
    .advance8 (seq_advance8),
    .ready    (other_ready),
    .bits     (other_bits)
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
      gs_rd_pair <= req_pair;
    end else if (gs_rd_req && gs_rd_gnt && (gs_rd_pair == pair_last)) begin
      gs_rd_req <= 1'b0;
      gs_rd_sym <= 4'd0;
      gs_rd_pair <= 9'd0;
    end else if (gs_rd_req && gs_rd_gnt) begin
      gs_rd_pair <= gs_rd_pair + 9'd1;
    end
  end

  // Read the other transmitter's word of each granted pair, from the same place in the other memory.
  // The read goes with the grant, not the request, so that a grant that waits behind a grid write keeps its pair.
  assign granted = (state == RUN) && gs_rd_req && gs_rd_gnt;
  assign in_other = subtract && (gs_rd_pair >= other_lo) && (gs_rd_pair < other_hi);

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      rq_mac <= wr_mac_first;
      rq_addr <= wr_addr_first;
    end else if (granted) begin
      rq_mac <= (rq_mac == 3'd4) ? 3'd0 : rq_mac + 3'd1;
      rq_addr <= rq_addr + ((rq_mac == 3'd4) ? 8'd1 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_rd_valid <= 1'b0;
      grant_pipe <= 4'd0;
    end else begin
      own_rd_valid <= granted && in_other;
      grant_pipe <= {grant_pipe[2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    own_rd_mac <= rq_mac;
    own_rd_addr <= rq_addr;
    other_on <= {other_on[2:0], granted && in_other};
    other_odd <= {other_odd[2:0], gs_rd_pair[0]};
  end

  // Set the signs of the other transmitter's DMRS term a cycle ahead, from its DMRS bits and the pair's cover.
  // The term is x*s with x = h0 + w*h1, and each part sums four terms of the word. Each antenna has its own copy
  // of the signs, which keeps their fan-out off the term's path.
  always_ff @(posedge clk) begin
    term_on <= other_on[3];
    for (int a = 0; a < 2; a++) begin
      term_negate_i[a] <= {~(other_bits[1] ^ other_odd[3]), ~other_bits[1], other_bits[0] ^ other_odd[3], other_bits[0]};
      term_negate_q[a] <= {other_bits[0] ^ other_odd[3], other_bits[0], other_bits[1] ^ other_odd[3], other_bits[1]};
    end
  end

  // Form the term from the captured word and halve it
  assign other_word = ch_rd_des;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      other_h0[2*a] = other_word[32*a +: 16];
      other_h0[2*a+1] = other_word[32*a+16 +: 16];
      other_h1[2*a] = other_two_layers ? other_word[64+32*a +: 16] : 16'd0;
      other_h1[2*a+1] = other_two_layers ? other_word[64+32*a+16 +: 16] : 16'd0;
    end
    for (int a = 0; a < 2; a++) begin
      term_sum[2*a] = (19'(other_h0[2*a]) ^ {19{term_negate_i[a][0]}})
                    + (19'(other_h1[2*a]) ^ {19{term_negate_i[a][1]}})
                    + (19'(other_h0[2*a+1]) ^ {19{term_negate_i[a][2]}})
                    + (19'(other_h1[2*a+1]) ^ {19{term_negate_i[a][3]}})
                    + 19'(term_negate_i[a][0]) + 19'(term_negate_i[a][1]) + 19'(term_negate_i[a][2]) + 19'(term_negate_i[a][3]);
      term_sum[2*a+1] = (19'(other_h0[2*a]) ^ {19{term_negate_q[a][0]}})
                      + (19'(other_h1[2*a]) ^ {19{term_negate_q[a][1]}})
                      + (19'(other_h0[2*a+1]) ^ {19{term_negate_q[a][2]}})
                      + (19'(other_h1[2*a+1]) ^ {19{term_negate_q[a][3]}})
                      + 19'(term_negate_q[a][0]) + 19'(term_negate_q[a][1]) + 19'(term_negate_q[a][2]) + 19'(term_negate_q[a][3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      term_half[i] <= term_on ? 18'(term_sum[i] >>> 1) : 18'sd0;
      y_delay[i] <= gs_rd_data[16*i +: 16];
    end
  end

  // Subtract the term and saturate, a cycle after it is formed, since the two together miss the clock
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y_diff[i] = 19'(y_delay[i]) - 19'(term_half[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (y_diff[i] > 19'sd32767) begin
        y_clean[i] <= 16'h7fff;
      end else if (y_diff[i] < -19'sd32768) begin
        y_clean[i] <= 16'h8000;
      end else begin
        y_clean[i] <= y_diff[i][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid1 <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      word_valid1 <= word_valid;
      resp_valid <= word_valid1;
    end
  end

  // Count the responses
  always_ff @(posedge clk) begin
    if ((state == PREPARE) && prepared) begin
      resp_pair <= req_pair;
    end else if (resp_valid) begin
      resp_pair <= resp_pair + 9'd1;
    end
  end

  // Capture the even subcarrier as the parts of its despread values.
  // A negated part is kept as its complement and a carry in, which puts the despreading XOR ahead of the capture
  // and leaves the next stage a plain sum.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      y_part[2*a][0] = y_clean[2*a] ^ {16{seq_bits[0]}};
      y_part[2*a][1] = y_clean[2*a+1] ^ {16{seq_bits[1]}};
      y_carry[2*a] = seq_bits;
      y_part[2*a+1][0] = y_clean[2*a+1] ^ {16{seq_bits[0]}};
      y_part[2*a+1][1] = y_clean[2*a] ^ {16{~seq_bits[1]}};
      y_carry[2*a+1] = {~seq_bits[1], seq_bits[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_odd <= resp_pair[0];
    a_last <= (resp_pair == pair_last);
    a_part <= y_part;
    a_carry <= y_carry;
  end

  // Despread both antennas
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_odd <= a_odd;
    b_last <= a_last;
    for (int i = 0; i < 4; i++) begin
      b_d[i] <= 18'(19'(a_part[i][0]) + 19'(a_part[i][1]) + {18'd0, a_carry[i][0]} + {18'd0, a_carry[i][1]});
    end
  end

  // Hold the even pair, then form the OCC group estimates with the odd one
  iad_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((b_valid & ~b_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    d_even <= b_d;
  end

  iad_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((b_valid & b_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int i = 0; i < 4; i++) begin
      c_e[i] <= 18'((19'(d_even[i]) + 19'(b_d[i])) >>> 1);
      c_e[4+i] <= job_two_layers ? 18'((19'(d_even[i]) - 19'(b_d[i])) >>> 1) : 18'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid && b_odd;
    end
  end

  always_ff @(posedge clk) begin
    c_last <= b_last;
  end

  // Smooth across the groups with edge replication.
  // The window keeps the middle group and the partial sum of the two older terms, e(n-1) + 2*e(n), and steps a
  // cycle after each group arrives. The first group steps into the middle at once, so that its own step counts
  // it three times.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pipe <= 4'd0;
      window_empty <= 1'b1;
      window_start <= 1'b0;
    end else begin
      flush_pipe <= {flush_pipe[2:0], c_valid && c_last};
      window_start <= c_valid && window_empty;
      if (pass_start) begin
        window_empty <= 1'b1;
      end else if (c_valid) begin
        window_empty <= 1'b0;
      end
    end
  end

  // Flush two cycles after the last group, so that its writes follow the second write of the group before.
  // The newest group still holds the last estimate then, which the last sum counts a second time.
  assign flush = flush_pipe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
    end else begin
      emit <= (c_valid && !window_empty) || flush;
    end
  end

  iad_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((c_valid & window_empty) | emit | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    e_mid <= c_e;
  end

  iad_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (emit | window_start | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < 8; i++) begin
      partial[i] <= 20'(e_mid[i]) + (20'(c_e[i]) <<< 1);
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      smooth_sum[i] = partial[i] + 20'(c_e[i]);
      smooth_shift[i] = 18'(smooth_sum[i] >>> 2);
      if (smooth_shift[i] > 18'sd32767) begin
        h[i] = 16'h7fff;
      end else if (smooth_shift[i] < -18'sd32768) begin
        h[i] = 16'h8000;
      end else begin
        h[i] = smooth_shift[i][15:0];
      end
    end
  end

  // Write both pairs of each group
  iad_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    mem_wdata <= {h[7], h[6], h[5], h[4], h[3], h[2], h[1], h[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_write <= 1'b0;
      final_write <= 1'b0;
    end else begin
      second_write <= emit;
      final_write <= second_write && flush_pipe[3];
    end
  end

  assign write_now = emit || second_write;

  // Place the span's first pair, then step with each write.
  // The placement takes two stages after the pass starts and is loaded until the first write, which comes long
  // after. The other transmitter's reads take the same placement before the first grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      placing <= 1'b0;
    end else if (pass_start) begin
      placing <= 1'b1;
    end else if (write_now) begin
      placing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    wr_quot <= 6'((18'(req_pair) * 18'd205) >> 10);
    wr_pair_low <= req_pair[2:0];
  end

  assign wr_rem = wr_pair_low - 3'(wr_quot[2:0] * 3'd5);
  assign wr_sum = wr_rem + {1'b0, job_d};
  assign wr_wrap = (wr_sum >= 3'd5);

  always_ff @(posedge clk) begin
    wr_mac_first <= wr_wrap ? wr_sum - 3'd5 : wr_sum;
    wr_addr_first <= base_addr(job_d) + {2'd0, wr_quot} + {7'd0, wr_wrap};
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_mac <= (wr_mac == 3'd4) ? 3'd0 : wr_mac + 3'd1;
      wr_addr <= wr_addr + ((wr_mac == 3'd4) ? 8'd1 : 8'd0);
    end else if (placing) begin
      wr_mac <= wr_mac_first;
      wr_addr <= wr_addr_first;
    end
  end

  // Take read requests from either port, answered six cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_pipe_ch <= 6'd0;
      rd_valid_pipe_cv <= 6'd0;
    end else begin
      rd_valid_pipe_ch <= {rd_valid_pipe_ch[4:0], ch_rd_req && !cvch_rd_req};
      rd_valid_pipe_cv <= {rd_valid_pipe_cv[4:0], cvch_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    rd1_pair <= cvch_rd_req ? cvch_rd_pair : ch_rd_pair;
    rd1_des_d <= cvch_rd_req ? cvch_rd_des_d : ch_rd_des_d;
    rd1_int_d <= cvch_rd_req ? cvch_rd_int_d : ch_rd_int_d;
  end

  // Divide the pair by five as a product with 205/1024, which is exact for every pair below 1024.
  always_ff @(posedge clk) begin
    rd2_quot <= 6'((18'(rd1_pair) * 18'd205) >> 10);
    rd2_pair_low <= rd1_pair[2:0];
    rd2_des_d <= rd1_des_d;
    rd2_int_d <= rd1_int_d;
  end

  // Place the words of both memories, or take the other transmitter's word of a pass
  assign rd2_rem = rd2_pair_low - 3'(rd2_quot[2:0] * 3'd5);
  assign des_sum = rd2_rem + {1'b0, rd2_des_d};
  assign int_sum = rd2_rem + {1'b0, rd2_int_d};
  assign des_wrap = (des_sum >= 3'd5);
  assign int_wrap = (int_sum >= 3'd5);
  assign rd_des_mac = own_rd_valid ? own_rd_mac : (des_wrap ? des_sum - 3'd5 : des_sum);
  assign rd_int_mac = own_rd_valid ? own_rd_mac : (int_wrap ? int_sum - 3'd5 : int_sum);
  assign rd_des_addr = own_rd_valid ? own_rd_addr : base_addr(rd2_des_d) + {2'd0, rd2_quot} + {7'd0, des_wrap};
  assign rd_int_addr = own_rd_valid ? own_rd_addr : base_addr(rd2_int_d) + {2'd0, rd2_quot} + {7'd0, int_wrap};

  // Drive the macro inputs, writes first.
  // A pass writes its own memory and reads the other, so the two never meet on a macro.
  assign port_read = rd_valid_pipe_ch[1] || rd_valid_pipe_cv[1];
  assign des_write = write_now && !job_interferer;
  assign int_write = write_now && job_interferer;
  assign des_read = port_read || (own_rd_valid && job_interferer);
  assign int_read = port_read || (own_rd_valid && !job_interferer);

  always_ff @(posedge clk) begin
    if (rst) begin
      des_ce <= 5'd0;
      int_ce <= 5'd0;
      des_we <= 1'b0;
      int_we <= 1'b0;
    end else begin
      des_ce <= des_write ? 5'(5'd1 << wr_mac) : (des_read ? 5'(5'd1 << rd_des_mac) : 5'd0);
      int_ce <= int_write ? 5'(5'd1 << wr_mac) : (int_read ? 5'(5'd1 << rd_int_mac) : 5'd0);
      des_we <= des_write;
      int_we <= int_write;
    end
  end

  always_ff @(posedge clk) begin
    des_addr <= des_write ? wr_addr : rd_des_addr;
    int_addr <= int_write ? wr_addr : rd_int_addr;
    des_mac3 <= rd_des_mac;
    int_mac3 <= rd_int_mac;
    des_mac4 <= des_mac3;
    int_mac4 <= int_mac3;
    des_mac5 <= des_mac4[2:1];
    int_mac5 <= int_mac4[2:1];
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    iad_sram_256x128 u_des (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (des_ce[m]),
      .we    (des_we),
      .addr  (des_addr),
      .wdata (mem_wdata),
      .rdata (des_rdata[m])
    );

    iad_sram_256x64 u_int (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (int_ce[m]),
      .we    (int_we),
      .addr  (int_addr),
      .wdata (mem_wdata[63:0]),
      .rdata (int_rdata[m])
    );
  end

  // Capture the read words behind one 2:1 selection
  always_ff @(posedge clk) begin
    des_cap01 <= des_mac4[0] ? des_rdata[1] : des_rdata[0];
    des_cap23 <= des_mac4[0] ? des_rdata[3] : des_rdata[2];
    des_cap4 <= des_rdata[4];
    int_cap01 <= int_mac4[0] ? int_rdata[1] : int_rdata[0];
    int_cap23 <= int_mac4[0] ? int_rdata[3] : int_rdata[2];
    int_cap4 <= int_rdata[4];
  end

  // Route the interferer's word of a desired pass into the desired answer, so that the DMRS term of every pass
  // starts from one flop with no select in front of its adders. Neither port reads during a pass.
  always_ff @(posedge clk) begin
    if (rst || (state == IDLE)) begin
      int_into_des <= 1'b0;
    end else if (pass_start) begin
      int_into_des <= (pass != 3'd0) && !pass[0];
    end
  end

  // Hold the answer inverted, so that the flip-flops' inverted outputs drive the ports with no inverter
  always_ff @(posedge clk) begin
    if (int_into_des) begin
      des_out_inverted <= ~{64'd0, int_mac5[1] ? int_cap4 : (int_mac5[0] ? int_cap23 : int_cap01)};
    end else begin
      des_out_inverted <= ~(des_mac5[1] ? des_cap4 : (des_mac5[0] ? des_cap23 : des_cap01));
    end
    int_out_inverted <= ~(int_mac5[1] ? int_cap4 : (int_mac5[0] ? int_cap23 : int_cap01));
  end

  assign ch_rd_valid = rd_valid_pipe_ch[5];
  assign cvch_rd_valid = rd_valid_pipe_cv[5];
  assign ch_rd_des = ~des_out_inverted;
  assign ch_rd_int = ~int_out_inverted;
  assign cvch_rd_des = ~des_out_inverted;
  assign cvch_rd_int = ~int_out_inverted;

endmodule

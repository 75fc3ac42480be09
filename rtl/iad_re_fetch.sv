// Per-RE fetch and issue
module iad_re_fetch (
  input  logic               clk,
  input  logic               rst,
  input  logic               tx_start,
  input  logic               start,
  input  logic [3:0]         sym,
  input  logic [8:0]         pair_lo,
  input  logic [8:0]         pair_count,
  input  logic [5:0]         rb_lo,
  input  logic               q0_detect,
  input  logic               last_symbol,
  input  logic [5:0]         des_pscch_end,
  input  logic [1:0]         des_d_in,
  input  logic [1:0]         des_d_out,
  input  logic               int_valid,
  input  logic [5:0]         int_lo,
  input  logic [5:0]         int_pscch_end,
  input  logic [5:0]         int_hi,
  input  logic               shared_in,
  input  logic               shared_out,
  input  logic               early_in,
  input  logic               early_out,
  input  logic               pscch_symbol,
  input  logic [3:0]         llr_shift,
  input  logic [9:0]         cycles,
  input  logic               two_layers,
  input  logic               fold,
  input  logic               enum_int,
  input  logic [1:0]         qd,
  input  logic [1:0]         qi,
  output logic               reads_done,
  output logic               idle,
  output logic               gs_rd_req,
  output logic [3:0]         gs_rd_sym,
  output logic [8:0]         gs_rd_pair,
  input  logic               gs_rd_gnt,
  input  logic               gs_rd_valid,
  input  logic [127:0]       gs_rd_data,
  output logic               ch_rd_req,
  output logic [1:0]         ch_rd_des_d,
  output logic [1:0]         ch_rd_int_d,
  output logic [8:0]         ch_rd_pair,
  input  logic               ch_rd_valid,
  input  logic [127:0]       ch_rd_des,
  input  logic [63:0]        ch_rd_int,
  output logic               cv_rd_req,
  output logic [1:0]         cv_rd_d,
  output logic [5:0]         cv_rd_rb,
  input  logic               cv_rd_valid,
  input  logic [63:0]        cv_rd_data,
  output logic               re_valid,
  output iad_pkg::re_t       re,
  input  logic               credit_return
);

  localparam int DEPTH = 4;
  localparam logic [4:0] CREDITS = 5'(iad_pkg::CREDITS);

  typedef struct packed {
    logic [1:0] des_d;
    logic       hi_zero;
    logic       fold;
  } rb_choice_t;

  // request side
  logic         busy;
  logic [8:0]   remaining;
  logic [2:0]   pair_in_rb;
  logic [5:0]   rb;
  logic [5:0]   rb_next;
  rb_choice_t   choice;
  rb_choice_t   choice_next;
  rb_choice_t   choice_start;
  logic         take;
  logic         last_take;
  logic         fresh_span;
  logic         busy_next;
  logic [2:0]   allocated;
  logic [2:0]   pending_grid;
  logic [2:0]   pending_channel;
  logic [2:0]   pending_covariance;

  // fetched pairs
  logic [1:0]   side_pointer;
  logic [DEPTH-1:0] grid_select;
  logic [1:0]   channel_pointer;
  logic [1:0]   covariance_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   grid_fill;
  logic [2:0]   channel_fill;
  logic [2:0]   covariance_fill;
  logic         side_q0 [DEPTH];
  logic         side_hi_zero [DEPTH];
  logic         side_fold [DEPTH];
  logic         side_last [DEPTH];
  logic         side_group [DEPTH];
  logic         side_new_rb [DEPTH];
  logic [127:0] grid_word [DEPTH];
  logic [127:0] channel_des [2];
  logic [63:0]  channel_int [2];
  logic         channel_write_slot;
  logic         channel_group;
  logic         channel_hi_zero;
  logic [1:0]   channel_target;
  logic         des_read_slot;
  logic         int_read_slot;
  logic [63:0]  covariance_next;

  // issue side
  logic         half_issued;
  logic         head_q0;
  logic [1:0]   read_target;
  logic         first_pending;
  logic [4:0]   credits;
  logic [9:0]   gap;
  logic         gap_zero;
  logic         head_complete;
  logic         issue;
  logic         issue_q1;
  logic         pop;
  logic [127:0] head_grid;
  logic         head_new_group;
  logic         issued_first;
  logic         issued_last;
  logic         issued_group;
  logic [63:0]  issued_cov;
  logic [63:0]  issued_int;
  logic         issued_fold;
  logic [127:0] issued_des;
  logic [63:0]  issued_grid;

  // Choose the estimates of an RB
  // The interferer's estimate is that of the desired transmitter's symbol, read at the same d, where both sent
  // DMRS on the RB. In the interferer's PSCCH that symbol's word holds no interferer, so the RE folds it in.
  function automatic rb_choice_t choose(input logic [5:0] at);
    rb_choice_t c;
    logic in_des_pscch;
    logic in_int;
    logic in_int_pscch;
    logic shared;
    logic early;
    logic int_dmrs;
    in_des_pscch = at < des_pscch_end;
    in_int = int_valid & (at >= int_lo) & (at < int_hi);
    in_int_pscch = at < int_pscch_end;
    shared = in_des_pscch ? shared_in : shared_out;
    early = in_des_pscch ? early_in : early_out;
    int_dmrs = in_int & shared & ~(in_int_pscch & early);
    c.des_d = in_des_pscch ? des_d_in : des_d_out;
    c.hi_zero = ~int_dmrs;
    c.fold = int_dmrs & in_int_pscch & pscch_symbol;
    return c;
  endfunction

  assign rb_next = rb + 6'd1;
  assign choice_next = choose(rb_next);
  assign choice_start = choose(rb_lo);

  // Take a pair when the grid port grants it
  assign take = gs_rd_req & gs_rd_gnt;
  assign last_take = take & (remaining == 9'd1);
  assign busy_next = start ? (pair_count != 9'd0) : (busy & ~last_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      gs_rd_req <= 1'b0;
    end else begin
      busy <= busy_next;
      gs_rd_req <= busy_next & ((allocated + {2'b00, take} - {2'b00, pop}) < 3'(DEPTH));
    end
  end

  // A span starts a new OCC group on its first pair even if that pair were odd.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_span <= 1'b0;
    end else if (start) begin
      fresh_span <= 1'b1;
    end else if (take) begin
      fresh_span <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gs_rd_sym <= sym;
      gs_rd_pair <= pair_lo;
      remaining <= pair_count;
      pair_in_rb <= 3'd0;
      rb <= rb_lo;
      choice <= choice_start;
    end else if (take) begin
      gs_rd_pair <= gs_rd_pair + 9'd1;
      remaining <= remaining - 9'd1;
      if (pair_in_rb == 3'd5) begin
        pair_in_rb <= 3'd0;
        rb <= rb_next;
        choice <= choice_next;
      end else begin
        pair_in_rb <= pair_in_rb + 3'd1;
      end
    end
  end

  // Read the channel and covariance of the pair in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_rd_req <= 1'b0;
      cv_rd_req <= 1'b0;
    end else begin
      ch_rd_req <= take;
      cv_rd_req <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ch_rd_des_d <= choice.des_d;
      ch_rd_int_d <= choice.des_d;
      ch_rd_pair <= gs_rd_pair;
      cv_rd_d <= choice.des_d;
      cv_rd_rb <= rb;
    end
  end

  // Note what the pair needs when it is taken
  always_ff @(posedge clk) begin
    if (take) begin
      side_q0[side_pointer] <= q0_detect;
      side_hi_zero[side_pointer] <= choice.hi_zero;
      side_fold[side_pointer] <= choice.fold;
      side_last[side_pointer] <= last_symbol & (remaining == 9'd1);
      side_group[side_pointer] <= fresh_span | ~gs_rd_pair[0];
      side_new_rb[side_pointer] <= pair_in_rb == 3'd0;
    end
  end

  // Follow the flags of the pair whose channel words come next in flops, so that the word enables leave flops
  assign channel_target = channel_pointer + {1'b0, ch_rd_valid};

  always_ff @(posedge clk) begin
    if (take & (side_pointer == channel_target)) begin
      channel_group <= fresh_span | ~gs_rd_pair[0];
      channel_hi_zero <= choice.hi_zero;
    end else begin
      channel_group <= side_group[channel_target];
      channel_hi_zero <= side_hi_zero[channel_target];
    end
  end

  // Queue the answers of each port in request order
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (gs_rd_valid & grid_select[i]) begin
        grid_word[i] <= gs_rd_data;
      end
    end
    // Keep only the channel words of an OCC group's first pair, and the covariance word of an RB's first pair.
    // The estimator writes one estimate for both pairs of a group and the covariance one word per RB, and neither
    // memory is written while a symbol's pairs are read. Four pairs in flight reach at most two groups past the
    // one being issued, and never past the first pair of the next RB.
    if (ch_rd_valid & channel_group) begin
      channel_des[channel_write_slot] <= ch_rd_des;
      channel_int[channel_write_slot] <= channel_hi_zero ? 64'd0 : ch_rd_int;
    end
    if (cv_rd_valid & side_new_rb[covariance_pointer]) begin
      covariance_next <= cv_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_pointer <= 2'd0;
      channel_write_slot <= 1'b0;
      des_read_slot <= 1'b0;
      int_read_slot <= 1'b0;
      grid_select <= DEPTH'(1);
      channel_pointer <= 2'd0;
      covariance_pointer <= 2'd0;
      read_pointer <= 2'd0;
      allocated <= 3'd0;
      grid_fill <= 3'd0;
      channel_fill <= 3'd0;
      covariance_fill <= 3'd0;
      pending_grid <= 3'd0;
      pending_channel <= 3'd0;
      pending_covariance <= 3'd0;
    end else begin
      side_pointer <= side_pointer + {1'b0, take};
      channel_write_slot <= channel_write_slot ^ (ch_rd_valid & channel_group);
      // The read slot is kept twice, so that each flop drives only one of the two word selects.
      des_read_slot <= des_read_slot ^ (issue & head_new_group);
      int_read_slot <= int_read_slot ^ (issue & head_new_group);
      if (gs_rd_valid) begin
        grid_select <= {grid_select[DEPTH-2:0], grid_select[DEPTH-1]};
      end
      channel_pointer <= channel_pointer + {1'b0, ch_rd_valid};
      covariance_pointer <= covariance_pointer + {1'b0, cv_rd_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      allocated <= allocated + {2'b00, take} - {2'b00, pop};
      grid_fill <= grid_fill + {2'b00, gs_rd_valid} - {2'b00, pop};
      channel_fill <= channel_fill + {2'b00, ch_rd_valid} - {2'b00, pop};
      covariance_fill <= covariance_fill + {2'b00, cv_rd_valid} - {2'b00, pop};
      pending_grid <= pending_grid + {2'b00, take} - {2'b00, gs_rd_valid};
      pending_channel <= pending_channel + {2'b00, take} - {2'b00, ch_rd_valid};
      pending_covariance <= pending_covariance + {2'b00, take} - {2'b00, cv_rd_valid};
    end
  end

  assign reads_done = ~busy & (pending_grid == 3'd0) & (pending_channel == 3'd0) & (pending_covariance == 3'd0);
  assign idle = ~busy & (allocated == 3'd0) & (credits == CREDITS);

  // Issue one RE every T cycles while a credit is left
  assign head_complete = (grid_fill != 3'd0) & (channel_fill != 3'd0) & (covariance_fill != 3'd0);
  assign issue = head_complete & (credits != 5'd0) & gap_zero;
  assign issue_q1 = half_issued | ~head_q0;
  assign pop = issue & issue_q1;

  // Follow the head pair's q0 flag in a flop, so that the RE's half select leaves a flop
  assign read_target = read_pointer + {1'b0, pop};

  always_ff @(posedge clk) begin
    if (take & (side_pointer == read_target)) begin
      head_q0 <= q0_detect;
    end else begin
      head_q0 <= side_q0[read_target];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_issued <= 1'b0;
      first_pending <= 1'b0;
      credits <= CREDITS;
      gap <= 10'd0;
      gap_zero <= 1'b1;
      re_valid <= 1'b0;
    end else begin
      if (pop) begin
        half_issued <= 1'b0;
      end else if (issue) begin
        half_issued <= 1'b1;
      end
      if (tx_start) begin
        first_pending <= 1'b1;
      end else if (issue) begin
        first_pending <= 1'b0;
      end
      credits <= credits - {4'd0, issue} + {4'd0, credit_return};
      if (issue) begin
        gap <= cycles - 10'd1;
      end else if (!gap_zero) begin
        gap <= gap - 10'd1;
      end
      gap_zero <= ~issue & (gap <= 10'd1);
      re_valid <= issue;
    end
  end

  // Build the RE from the head pair
  assign head_grid = grid_word[read_pointer];
  assign head_new_group = side_group[read_pointer] & ~half_issued;

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_first <= first_pending;
      issued_last <= side_last[read_pointer] & issue_q1;
      issued_group <= first_pending | head_new_group;
      issued_grid <= issue_q1 ? head_grid[127:64] : head_grid[63:0];
    end
    if (issue & head_new_group) begin
      issued_int <= channel_int[int_read_slot];
      issued_des <= channel_des[des_read_slot];
      issued_fold <= fold | side_fold[read_pointer];
    end
    if (issue & side_new_rb[read_pointer]) begin
      issued_cov <= covariance_next;
    end
  end

  // Take the transmission's settings from the scheduler, which holds them until the last RE has left the packer
  assign re.first = issued_first;
  assign re.last = issued_last;
  assign re.new_group = issued_group;
  assign re.llr_shift = llr_shift;
  assign re.cycles = cycles;
  assign re.two_layers = two_layers;
  assign re.fold = issued_fold;
  assign re.enum_int = enum_int;
  assign re.qd = qd;
  assign re.qi = qi;
  assign re.cov = issued_cov;
  assign re.hi1 = issued_int[63:32];
  assign re.hi0 = issued_int[31:0];
  assign re.h1a1 = issued_des[127:96];
  assign re.h1a0 = issued_des[95:64];
  assign re.h0a1 = issued_des[63:32];
  assign re.h0a0 = issued_des[31:0];
  assign re.y1 = issued_grid[63:32];
  assign re.y0 = issued_grid[31:0];

endmodule

// Scheduler
module iad_scheduler #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  iad_pkg::cfg_t      cfg,
  input  logic               cfg_valid,
  output logic               sched_idle,
  output logic [15:0]        drop_count,
  input  logic               head_valid,
  input  iad_pkg::desc_t     head,
  output logic               head_pop,
  input  logic [3:0]         entry_valid,
  input  logic [3:0][4:0]    entry_slot,
  input  logic [12:1]        tag_valid,
  input  logic [12:1][4:0]   tag_slot,
  input  logic               writer_valid,
  input  logic [4:0]         writer_slot,
  output logic               hold_valid,
  output logic [4:0]         hold_slot,
  output logic [3:0]         hold_from,
  output logic               est_start,
  output logic               est_two_layers,
  output logic [4:0]         est_slot,
  output logic [3:0]         est_sym,
  output logic [1:0]         est_d,
  output logic [15:0]        est_nid,
  output logic [8:0]         est_pair_lo,
  output logic [8:0]         est_pair_hi,
  output logic               est_shared,
  output logic [15:0]        est_int_nid,
  output logic [8:0]         est_int_pair_lo,
  output logic [8:0]         est_int_pair_hi,
  input  logic               est_done,
  output logic               cov_start,
  output logic               cov_two_layers,
  output logic [4:0]         cov_slot,
  output logic [3:0]         cov_sym,
  output logic [1:0]         cov_d,
  output logic [15:0]        cov_nid,
  output logic [5:0]         cov_rb_lo,
  output logic [5:0]         cov_rb_hi,
  output logic               cov_shared,
  output logic [15:0]        cov_int_nid,
  output logic [5:0]         cov_int_rb_lo,
  output logic [5:0]         cov_int_rb_hi,
  input  logic               cov_done,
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

  localparam logic [9:0] RB_LIMIT = 10'(iad_pkg::RBS);
  localparam int CALC_STEPS = 3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_LATCH,
    S_SETUP,
    S_DECIDE,
    S_CALC,
    S_JOB,
    S_JOB_WAIT_SYM,
    S_EST_START,
    S_EST_WAIT,
    S_COV_START,
    S_COV_WAIT,
    S_DETECT,
    S_DETECT_WAIT_SYM,
    S_FETCH_START,
    S_FETCH_WAIT,
    S_NEXT_SYM,
    S_DRAIN,
    S_END
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       interferer;
    logic [1:0] d;
    logic [3:0] sym;
  } job_t;

  typedef struct packed {
    logic       none;
    logic [1:0] d;
  } pick_t;

  // descriptor fields read after the pop
  typedef struct packed {
    logic        last;
    logic [15:0] int_nid;
    logic [15:0] des_nid;
    logic [1:0]  int_mod;
    logic [1:0]  des_mod;
    logic        two_layers;
    logic [4:0]  slot;
  } active_t;

  state_t          state;
  logic [2:0]      step;
  logic            at_latch;
  logic            at_setup;
  logic            at_est_start;
  active_t         active;
  logic            active_valid;

  // open slot and descriptor rules
  logic            slot_open;
  logic [4:0]      slot_d;
  logic            head_in_d;
  logic            head_in_w;
  logic            head_takes;
  logic            head_waits;
  logic            queue_has_d;
  logic            release_count;
  logic [7:0]      release_low;
  logic [15:0]     release_high;
  logic            release_due;
  logic            drop;
  logic [12:1]     symbol_ok;

  // transmission constants
  logic [3:0]      last_sym;
  logic [5:0]      rb0_wide;
  logic [9:0]      rb1_wide;
  logic [8:0]      ri0_wide;
  logic [9:0]      ri1_wide;
  logic [5:0]      rb0;
  logic [5:0]      rb1;
  logic [5:0]      ri0;
  logic [5:0]      ri1;
  logic [5:0]      des_pscch_length;
  logic [5:0]      int_pscch_length;
  logic [5:0]      des_pscch_end;
  logic [5:0]      int_pscch_end;
  logic            range_bad;
  logic            has_pscch;
  logic            has_int;
  logic            has_int_alloc;
  logic [3:0]      des_bits;
  logic [3:0]      int_bits;
  logic [4:0]      joint_bits;
  logic            fold;
  logic            enum_int;
  logic [3:0]      log2_candidates;
  logic [9:0]      cycles;
  logic [12:1]     des_remaining;
  logic [12:1]     int_remaining;
  logic [3:0]      des_s [4];
  logic [3:0]      int_s [4];
  logic [3:0]      des_v;
  logic [3:0]      int_v;
  logic [12:1]     up_to_last;
  logic [12:1]     des_pattern;
  logic [12:1]     int_pattern;
  logic [12:1]     pattern [4];
  logic [1:0]      pscch_sym;

  // symbol loop
  logic [3:0]      calc_sym;
  logic [3:0]      loop_sym;
  logic            prepass;
  logic [1:0]      job_index;
  job_t            job;
  logic [5:0]      job_rb_lo;
  logic [5:0]      job_rb_hi;
  logic [5:0]      job_int_rb_lo;
  logic [5:0]      job_int_rb_hi;
  logic            job_shared;
  logic [3:0]      des_used;
  logic [3:0]      des_done;
  logic [3:0]      hold_need;
  logic            fetch_start;
  logic            tx_start;
  logic            fetch_reads_done;
  logic            fetch_idle;

  // symbol calculation, stage 1
  logic [3:0][3:0] c1_des_dist;
  logic [3:0][3:0] c1_int_dist;
  logic [3:0]      c1_des_in;
  logic [3:0]      c1_int_in;
  logic            c1_des_dmrs;
  logic            c1_pscch_sym;
  logic [5:0]      c1_det_lo;
  logic [3:0]      c1_shared;
  logic [3:0]      c1_early;

  // symbol calculation, stage 2
  pick_t           c2_des_out;
  pick_t           c2_des_in;
  pick_t           c2_int_out;
  pick_t           c2_int_in;
  logic            c2_need_des_out;
  logic            c2_need_des_in;
  logic            c2_need_int_out;
  logic            c2_need_int_in;
  logic            c2_des_dmrs;
  logic            c2_pscch_sym;
  logic [5:0]      c2_det_lo;

  // symbol calculation, stage 3
  job_t            c3_job [4];
  logic            c3_empty;
  logic [5:0]      c3_det_lo;
  logic [8:0]      c3_pair_lo;
  logic [8:0]      c3_pair_count;
  logic            c3_q0_detect;
  logic            c3_last_symbol;
  logic [1:0]      c3_des_d_in;
  logic [1:0]      c3_des_d_out;
  logic            c3_shared_in;
  logic            c3_shared_out;
  logic            c3_early_in;
  logic            c3_early_out;
  logic            c3_pscch_sym;

  // Multiply a subchannel index by the subchannel size
  function automatic logic [9:0] times_size(input logic [3:0] n, input logic [5:0] size);
    logic [9:0] p0;
    logic [9:0] p1;
    logic [9:0] p2;
    logic [9:0] p3;
    p0 = n[0] ? 10'(size) : 10'd0;
    p1 = n[1] ? (10'(size) << 1) : 10'd0;
    p2 = n[2] ? (10'(size) << 2) : 10'd0;
    p3 = n[3] ? (10'(size) << 3) : 10'd0;
    return (p0 + p1) + (p2 + p3);
  endfunction

  function automatic logic [8:0] times_six(input logic [5:0] rb);
    return (9'(rb) << 2) + (9'(rb) << 1);
  endfunction

  function automatic logic [5:0] min6(input logic [5:0] a, input logic [5:0] b);
    return (a < b) ? a : b;
  endfunction

  // Lowest symbol of a mask, 0 when empty
  function automatic logic [3:0] lowest(input logic [12:1] mask);
    logic [3:0] index;
    index = 4'd0;
    for (int l = 12; l >= 1; l--) begin
      if (mask[l]) begin
        index = 4'(l);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] distance(input logic [3:0] a, input logic [3:0] b);
    return (a >= b) ? (a - b) : (b - a);
  endfunction

  // Nearest DMRS symbol, the earlier one on a tie
  function automatic pick_t nearest(input logic [3:0][3:0] far, input logic [3:0] ok);
    logic       low_ok;
    logic       high_ok;
    logic [1:0] low_d;
    logic [1:0] high_d;
    logic [3:0] low_dist;
    logic [3:0] high_dist;
    pick_t      pick;
    low_ok = ok[0] | ok[1];
    low_d = (ok[0] & (~ok[1] | (far[0] <= far[1]))) ? 2'd0 : 2'd1;
    low_dist = low_d[0] ? far[1] : far[0];
    high_ok = ok[2] | ok[3];
    high_d = (ok[2] & (~ok[3] | (far[2] <= far[3]))) ? 2'd2 : 2'd3;
    high_dist = high_d[0] ? far[3] : far[2];
    pick.none = ~low_ok & ~high_ok;
    pick.d = (low_ok & (~high_ok | (low_dist <= high_dist))) ? low_d : high_d;
    return pick;
  endfunction

  function automatic logic overlap(input logic [5:0] a_lo, input logic [5:0] a_hi, input logic [5:0] b_lo,
                                   input logic [5:0] b_hi);
    return (a_lo < a_hi) & (b_lo < b_hi) & (a_lo < b_hi) & (b_lo < a_hi);
  endfunction

  // Cycles of an RE for 2^n candidates
  function automatic logic [9:0] cycles_for(input int n);
    int t;
    t = ((1 << n) + LANES - 1) / LANES;
    if (t < 4) begin
      t = 4;
    end
    return 10'(t);
  endfunction

  // Judge the head of the queue against the open and the writer's slots
  assign head_in_d = head_valid & slot_open & (head.slot == slot_d);
  assign head_in_w = head_valid & writer_valid & (head.slot == writer_slot);
  assign head_takes = head_in_d | (~slot_open & head_in_w);
  assign head_waits = slot_open & head_in_w & ~head_in_d;

  always_comb begin
    head_pop = 1'b0;
    drop = 1'b0;
    if ((state == S_IDLE) & head_valid & cfg_valid & ~head_takes & ~head_waits) begin
      head_pop = 1'b1;
      drop = 1'b1;
    end else if (state == S_DECIDE) begin
      head_pop = ~head_waits;
      drop = ~head_waits & (~head_takes | range_bad);
    end
  end

  assign tx_start = (state == S_DECIDE) & head_takes & ~range_bad;

  // Count dropped descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
    end else if (drop & (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Time the open slot while nothing of it is active or at the head
  assign release_count = slot_open & (state == S_IDLE) & ~(head_valid & (head.slot == slot_d));

  always_ff @(posedge clk) begin
    if (rst) begin
      release_low <= 8'd0;
      release_high <= 16'd0;
      release_due <= 1'b0;
    end else if (!release_count) begin
      release_low <= 8'd0;
      release_high <= 16'd0;
      release_due <= 1'b0;
    end else begin
      release_low <= release_low + 8'd1;
      if (release_low == 8'hff) begin
        release_high <= release_high + 16'd1;
      end
      release_due <= release_high == cfg.release_wait;
    end
  end

  // Open and close the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 1'b0;
      slot_d <= 5'd0;
    end else if (tx_start & ~head_in_d) begin
      slot_open <= 1'b1;
      slot_d <= head.slot;
    end else if ((state == S_END) & active.last) begin
      slot_open <= 1'b0;
    end else if (release_count & release_due) begin
      slot_open <= 1'b0;
    end
  end

  // Register the slot compares
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_has_d <= 1'b0;
      symbol_ok <= '0;
    end else begin
      queue_has_d <= |(entry_valid & {entry_slot[3] == slot_d, entry_slot[2] == slot_d,
                                      entry_slot[1] == slot_d, entry_slot[0] == slot_d});
      for (int l = 1; l <= 12; l++) begin
        // A symbol that the writer can no longer bring is not waited for, or the slot would never close.
        symbol_ok[l] <= (tag_valid[l] & (tag_slot[l] == slot_d)) | (writer_valid & (writer_slot != slot_d));
      end
    end
  end

  // Keep the lowest DMRS symbol the active transmission still reads
  always_ff @(posedge clk) begin
    logic [3:0] lowest_des;
    lowest_des = 4'd15;
    for (int k = 3; k >= 0; k--) begin
      if (des_used[k] & ~des_done[k]) begin
        lowest_des = des_s[k];
      end
    end
    hold_need <= lowest_des;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_slot <= 5'd0;
      hold_from <= 4'd1;
    end else begin
      hold_valid <= slot_open;
      hold_slot <= slot_d;
      if (active_valid & active.last & ~queue_has_d) begin
        hold_from <= (hold_need < loop_sym) ? hold_need : loop_sym;
      end else begin
        hold_from <= 4'd1;
      end
    end
  end

  // Step through the transmission
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      step <= 3'd0;
      sched_idle <= 1'b1;
      active_valid <= 1'b0;
      prepass <= 1'b0;
      calc_sym <= 4'd1;
      loop_sym <= 4'd1;
      job_index <= 2'd0;
      est_start <= 1'b0;
      cov_start <= 1'b0;
      at_latch <= 1'b0;
      at_setup <= 1'b0;
      at_est_start <= 1'b0;
    end else begin
      est_start <= 1'b0;
      cov_start <= 1'b0;
      at_latch <= 1'b0;
      at_setup <= 1'b0;
      at_est_start <= 1'b0;
      unique case (state)
        S_IDLE: begin
          if (head_valid & cfg_valid & head_takes) begin
            state <= S_LATCH;
            at_latch <= 1'b1;
            sched_idle <= 1'b0;
          end
        end
        S_LATCH: begin
          if (!cfg_valid) begin
            state <= S_IDLE;
            sched_idle <= 1'b1;
          end else begin
            state <= S_SETUP;
            at_setup <= 1'b1;
            step <= 3'd0;
          end
        end
        S_SETUP: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= S_DECIDE;
          end else begin
            at_setup <= 1'b1;
          end
        end
        S_DECIDE: begin
          if (tx_start & (head.des_count != 3'd0)) begin
            state <= S_CALC;
            step <= 3'd0;
            active_valid <= 1'b1;
            prepass <= 1'b1;
            calc_sym <= 4'd1;
            loop_sym <= 4'd1;
          end else if (tx_start) begin
            state <= S_END;
            active_valid <= 1'b1;
          end else begin
            state <= S_IDLE;
            sched_idle <= 1'b1;
          end
        end
        S_CALC: begin
          step <= step + 3'd1;
          if (step == 3'(CALC_STEPS)) begin
            if (!prepass) begin
              state <= S_JOB;
              job_index <= 2'd0;
            end else if (calc_sym == last_sym) begin
              prepass <= 1'b0;
              calc_sym <= 4'd1;
              step <= 3'd0;
            end else begin
              calc_sym <= calc_sym + 4'd1;
              step <= 3'd0;
            end
          end
        end
        S_JOB: begin
          if (job.valid & ~job.interferer & ~des_done[job.d]) begin
            state <= S_JOB_WAIT_SYM;
          end else if (job_index == 2'd3) begin
            state <= S_DETECT;
          end else begin
            job_index <= job_index + 2'd1;
          end
        end
        S_JOB_WAIT_SYM: begin
          if (symbol_ok[job.sym]) begin
            state <= S_EST_START;
            at_est_start <= 1'b1;
          end
        end
        S_EST_START: begin
          est_start <= 1'b1;
          state <= S_EST_WAIT;
        end
        S_EST_WAIT: begin
          if (est_done) begin
            state <= S_COV_START;
          end
        end
        S_COV_START: begin
          cov_start <= 1'b1;
          state <= S_COV_WAIT;
        end
        S_COV_WAIT: begin
          if (cov_done & (job_index == 2'd3)) begin
            state <= S_DETECT;
          end else if (cov_done) begin
            state <= S_JOB;
            job_index <= job_index + 2'd1;
          end
        end
        S_DETECT: begin
          state <= c3_empty ? S_NEXT_SYM : S_DETECT_WAIT_SYM;
        end
        S_DETECT_WAIT_SYM: begin
          if (symbol_ok[calc_sym]) begin
            state <= S_FETCH_START;
          end
        end
        S_FETCH_START: begin
          state <= S_FETCH_WAIT;
        end
        S_FETCH_WAIT: begin
          if (fetch_reads_done) begin
            state <= S_NEXT_SYM;
          end
        end
        S_NEXT_SYM: begin
          if (calc_sym == last_sym) begin
            state <= S_DRAIN;
            loop_sym <= 4'd13;
          end else begin
            state <= S_CALC;
            step <= 3'd0;
            calc_sym <= calc_sym + 4'd1;
            loop_sym <= calc_sym + 4'd1;
          end
        end
        S_DRAIN: begin
          if (fetch_idle) begin
            state <= S_END;
          end
        end
        S_END: begin
          state <= S_IDLE;
          sched_idle <= 1'b1;
          active_valid <= 1'b0;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Latch the descriptor once the configuration can no longer change
  // The configuration is read straight from the core's copy, which changes only while the scheduler is idle. The
  // head of the queue is read until the pop in S_DECIDE, so only the fields used after it are latched.
  always_ff @(posedge clk) begin
    if (at_latch) begin
      active.last <= head.last;
      active.int_nid <= head.int_nid;
      active.des_nid <= head.des_nid;
      active.int_mod <= head.int_mod;
      active.des_mod <= head.des_mod;
      active.two_layers <= head.two_layers;
      active.slot <= head.slot;
    end
  end

  assign pattern[0] = cfg.pattern0;
  assign pattern[1] = cfg.pattern1;
  assign pattern[2] = cfg.pattern2;
  assign pattern[3] = cfg.pattern3;
  assign pscch_sym = cfg.pscch_sym;

  // Work out the transmission's constants
  // The bounds are read once the setup has clipped them, and they hold for the whole transmission.
  assign rb0 = rb0_wide;
  assign rb1 = rb1_wide[5:0];
  assign ri0 = ri0_wide[5:0];
  assign ri1 = ri1_wide[5:0];

  assign joint_bits = {4'd0, active.two_layers} + {1'b0, des_bits} + {1'b0, int_bits};

  always_comb begin
    up_to_last = '0;
    for (int l = 1; l <= 12; l++) begin
      up_to_last[l] = 4'(l) <= last_sym;
    end
    des_pattern = pattern[head.des_pattern];
    int_pattern = pattern[head.int_pattern];
  end

  always_ff @(posedge clk) begin
    if (at_setup) begin
      unique case (step)
        3'd0: begin
          last_sym <= cfg.pssch_len - (head.psfch ? 4'd3 : 4'd0);
          rb0_wide <= 6'(times_size({1'b0, head.des_first}, cfg.subch_size));
          rb1_wide <= times_size(4'(head.des_first) + 4'(head.des_count), cfg.subch_size);
          ri0_wide <= 9'(times_size({1'b0, head.int_first}, cfg.subch_size));
          ri1_wide <= times_size(4'(head.int_first) + 4'(head.int_count), cfg.subch_size);
          has_pscch <= (cfg.pscch_rb != 6'd0) & (pscch_sym != 2'd0);
          has_int <= head.int_count != 3'd0;
          des_bits <= {1'b0, head.des_mod, 1'b0} + 4'd2;
          int_bits <= {1'b0, head.int_mod, 1'b0} + 4'd2;
        end
        3'd1: begin
          range_bad <= rb1_wide > RB_LIMIT;
          ri1_wide <= (ri1_wide > RB_LIMIT) ? RB_LIMIT : ri1_wide;
          has_int_alloc <= has_int & (ri0_wide < 9'(RB_LIMIT));
          fold <= has_int & (joint_bits > 5'd9);
          enum_int <= has_int & (joint_bits <= 5'd9);
          des_remaining <= des_pattern & up_to_last;
          int_remaining <= int_pattern & up_to_last;
        end
        3'd2: begin
          des_pscch_length <= has_pscch ? min6(cfg.pscch_rb, rb1 - rb0) : 6'd0;
          int_pscch_length <= (has_pscch & has_int_alloc) ? min6(cfg.pscch_rb, ri1 - ri0) : 6'd0;
          log2_candidates <= {3'd0, active.two_layers} + des_bits + (enum_int ? int_bits : 4'd0);
        end
        3'd3: begin
          unique case (log2_candidates)
            4'd2:    cycles <= cycles_for(2);
            4'd3:    cycles <= cycles_for(3);
            4'd4:    cycles <= cycles_for(4);
            4'd5:    cycles <= cycles_for(5);
            4'd6:    cycles <= cycles_for(6);
            4'd7:    cycles <= cycles_for(7);
            4'd8:    cycles <= cycles_for(8);
            default: cycles <= cycles_for(9);
          endcase
        end
        3'd4: begin
          des_pscch_end <= rb0 + des_pscch_length;
          int_pscch_end <= ri0 + int_pscch_length;
        end
        default: begin
        end
      endcase
    end

    // Extract the four lowest DMRS symbols up to the last, one a cycle
    if (at_setup & (step >= 3'd2)) begin
      des_remaining <= des_remaining & ~(12'd1 << (lowest(des_remaining) - 4'd1));
      int_remaining <= int_remaining & ~(12'd1 << (lowest(int_remaining) - 4'd1));
      des_s[3] <= lowest(des_remaining);
      int_s[3] <= lowest(int_remaining);
      des_v[3] <= |des_remaining;
      int_v[3] <= |int_remaining;
      for (int k = 0; k < 3; k++) begin
        des_s[k] <= des_s[k+1];
        int_s[k] <= int_s[k+1];
        des_v[k] <= des_v[k+1];
        int_v[k] <= int_v[k+1];
      end
    end
  end

  // Calculate a symbol: distances to each DMRS symbol
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      c1_des_dist[k] <= distance(calc_sym, des_s[k]);
      c1_int_dist[k] <= distance(calc_sym, int_s[k]);
      c1_des_in[k] <= des_v[k] & ~(has_pscch & (des_s[k] <= {2'b00, pscch_sym}));
      c1_int_in[k] <= int_v[k] & ~(has_pscch & (int_s[k] <= {2'b00, pscch_sym}));
    end
    c1_des_dmrs <= (des_v[0] & (des_s[0] == calc_sym)) | (des_v[1] & (des_s[1] == calc_sym))
                 | (des_v[2] & (des_s[2] == calc_sym)) | (des_v[3] & (des_s[3] == calc_sym));
    c1_pscch_sym <= has_pscch & (calc_sym <= {2'b00, pscch_sym});
    c1_det_lo <= (has_pscch & (calc_sym <= {2'b00, pscch_sym})) ? des_pscch_end : rb0;
  end

  // Mark the desired DMRS symbols that the interferer shares, and those in the PSCCH symbols
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      c1_shared[k] <= des_v[k] & ((int_v[0] & (int_s[0] == des_s[k])) | (int_v[1] & (int_s[1] == des_s[k]))
                                | (int_v[2] & (int_s[2] == des_s[k])) | (int_v[3] & (int_s[3] == des_s[k])));
      c1_early[k] <= has_pscch & (des_s[k] <= {2'b00, pscch_sym});
    end
  end

  // Calculate a symbol: nearest DMRS symbols and what the detected REs need
  always_ff @(posedge clk) begin
    pick_t des_in;
    c2_des_out <= nearest(c1_des_dist, des_v);
    des_in = nearest(c1_des_dist, c1_des_in);
    // Without a DMRS symbol after the PSCCH, the PSCCH RBs take the nearest of all.
    c2_des_in <= des_in.none ? nearest(c1_des_dist, des_v) : des_in;
    c2_int_out <= nearest(c1_int_dist, int_v);
    c2_int_in <= nearest(c1_int_dist, c1_int_in);
    c2_need_des_out <= des_pscch_end < rb1;
    c2_need_des_in <= (des_pscch_length != 6'd0) & ~c1_pscch_sym;
    c2_need_int_out <= has_int_alloc & overlap(c1_det_lo, rb1, int_pscch_end, ri1);
    c2_need_int_in <= has_int_alloc & ~c1_pscch_sym & overlap(c1_det_lo, rb1, ri0, int_pscch_end);
    c2_des_dmrs <= c1_des_dmrs;
    c2_pscch_sym <= c1_pscch_sym;
    c2_det_lo <= c1_det_lo;
  end

  // Calculate a symbol: DMRS jobs in order and the fetch's settings
  always_ff @(posedge clk) begin
    job_t des_a;
    job_t des_b;
    job_t int_a;
    job_t int_b;
    des_a.valid = c2_need_des_out & ~c2_des_out.none;
    des_a.interferer = 1'b0;
    des_a.d = c2_des_out.d;
    des_a.sym = des_s[c2_des_out.d];
    des_b.valid = c2_need_des_in & ~c2_des_in.none;
    des_b.interferer = 1'b0;
    des_b.d = c2_des_in.d;
    des_b.sym = des_s[c2_des_in.d];
    int_a.valid = c2_need_int_out & ~c2_int_out.none;
    int_a.interferer = 1'b1;
    int_a.d = c2_int_out.d;
    int_a.sym = int_s[c2_int_out.d];
    int_b.valid = c2_need_int_in & ~c2_int_in.none;
    int_b.interferer = 1'b1;
    int_b.d = c2_int_in.d;
    int_b.sym = int_s[c2_int_in.d];
    // A desired DMRS symbol whose span is all PSCCH has nothing to estimate.
    if (has_pscch & (des_b.sym <= {2'b00, pscch_sym}) & ~(des_pscch_end < rb1)) begin
      des_b.valid = 1'b0;
    end
    if (des_a.valid & des_b.valid & (des_b.sym < des_a.sym)) begin
      c3_job[0] <= des_b;
      c3_job[1] <= des_a;
    end else begin
      c3_job[0] <= des_a;
      c3_job[1] <= des_b;
    end
    if (int_a.valid & int_b.valid & (int_b.sym < int_a.sym)) begin
      c3_job[2] <= int_b;
      c3_job[3] <= int_a;
    end else begin
      c3_job[2] <= int_a;
      c3_job[3] <= int_b;
    end
    c3_empty <= c2_det_lo >= rb1;
    c3_det_lo <= c2_det_lo;
    c3_q0_detect <= ~c2_des_dmrs;
    c3_last_symbol <= calc_sym == last_sym;
    c3_des_d_in <= c2_des_in.d;
    c3_des_d_out <= c2_des_out.d;
    c3_shared_in <= c1_shared[c2_des_in.d];
    c3_shared_out <= c1_shared[c2_des_out.d];
    c3_early_in <= c1_early[c2_des_in.d];
    c3_early_out <= c1_early[c2_des_out.d];
    c3_pscch_sym <= c2_pscch_sym;
  end

  // Mark desired DMRS symbols used in the first pass and processed in the second.
  // The interferer has no jobs of its own: its estimate of a shared symbol comes with the desired job's rounds.
  always_ff @(posedge clk) begin
    if (tx_start) begin
      des_used <= 4'd0;
      des_done <= 4'd0;
    end else if ((state == S_CALC) & prepass & (step == 3'(CALC_STEPS))) begin
      for (int k = 0; k < 4; k++) begin
        if (c3_job[k].valid & ~c3_job[k].interferer) begin
          des_used[c3_job[k].d] <= 1'b1;
        end
      end
    end else if ((state == S_COV_WAIT) & cov_done) begin
      des_done[job.d] <= 1'b1;
    end
  end

  // Pick the job and its span
  assign job = c3_job[job_index];

  // A symbol is shared where it is also one of the interferer's DMRS symbols and the interferer's span in it holds
  // a pair, so that no round runs over no pair.
  always_ff @(posedge clk) begin
    logic pscch_span;
    logic int_dmrs;
    logic [5:0] int_lo;
    pscch_span = has_pscch & (job.sym <= {2'b00, pscch_sym});
    int_dmrs = 1'b0;
    for (int k = 0; k < 4; k++) begin
      int_dmrs = int_dmrs | (int_v[k] & (int_s[k] == job.sym));
    end
    int_lo = pscch_span ? int_pscch_end : ri0;
    if (state == S_JOB) begin
      job_rb_lo <= pscch_span ? des_pscch_end : rb0;
      job_rb_hi <= rb1;
      job_int_rb_lo <= int_lo;
      job_int_rb_hi <= ri1;
      job_shared <= has_int_alloc & int_dmrs & (int_lo < ri1);
    end
  end

  // Drive the estimator and covariance jobs
  // Both units take a job's fields with its start pulse. Fields that the transmission or the job already holds in
  // a flop are driven from it, and a covariance job always follows the estimate of its own symbol.
  always_ff @(posedge clk) begin
    if (at_est_start) begin
      est_sym <= job.sym;
      est_d <= job.d;
      est_pair_lo <= times_six(job_rb_lo);
      est_pair_hi <= times_six(job_rb_hi);
      est_shared <= job_shared;
      est_int_pair_lo <= times_six(job_int_rb_lo);
      est_int_pair_hi <= times_six(job_int_rb_hi);
    end
  end

  assign est_two_layers = active.two_layers;
  assign est_slot = active.slot;
  assign est_nid = active.des_nid;
  assign est_int_nid = active.int_nid;
  assign cov_two_layers = active.two_layers;
  assign cov_slot = active.slot;
  assign cov_sym = est_sym;
  assign cov_d = est_d;
  assign cov_nid = active.des_nid;
  assign cov_rb_lo = job_rb_lo;
  assign cov_rb_hi = job_rb_hi;
  assign cov_shared = est_shared;
  assign cov_int_nid = active.int_nid;
  assign cov_int_rb_lo = job_int_rb_lo;
  assign cov_int_rb_hi = job_int_rb_hi;

  // Fetch and issue the symbol's REs
  assign c3_pair_lo = times_six(c3_det_lo);
  assign c3_pair_count = times_six(rb1 - c3_det_lo);
  assign fetch_start = state == S_FETCH_START;

  iad_re_fetch u_re_fetch (
    .clk            (clk),
    .rst            (rst),
    .tx_start       (tx_start),
    .start          (fetch_start),
    .sym            (calc_sym),
    .pair_lo        (c3_pair_lo),
    .pair_count     (c3_pair_count),
    .rb_lo          (c3_det_lo),
    .q0_detect      (c3_q0_detect),
    .last_symbol    (c3_last_symbol),
    .des_pscch_end  (des_pscch_end),
    .des_d_in       (c3_des_d_in),
    .des_d_out      (c3_des_d_out),
    .int_valid      (has_int_alloc),
    .int_lo         (ri0),
    .int_pscch_end  (int_pscch_end),
    .int_hi         (ri1),
    .shared_in      (c3_shared_in),
    .shared_out     (c3_shared_out),
    .early_in       (c3_early_in),
    .early_out      (c3_early_out),
    .pscch_symbol   (c3_pscch_sym),
    .llr_shift      (cfg.llr_shift),
    .cycles         (cycles),
    .two_layers     (active.two_layers),
    .fold           (fold),
    .enum_int       (enum_int),
    .qd             (active.des_mod),
    .qi             (active.int_mod),
    .reads_done     (fetch_reads_done),
    .idle           (fetch_idle),
    .gs_rd_req      (gs_rd_req),
    .gs_rd_sym      (gs_rd_sym),
    .gs_rd_pair     (gs_rd_pair),
    .gs_rd_gnt      (gs_rd_gnt),
    .gs_rd_valid    (gs_rd_valid),
    .gs_rd_data     (gs_rd_data),
    .ch_rd_req      (ch_rd_req),
    .ch_rd_des_d    (ch_rd_des_d),
    .ch_rd_int_d    (ch_rd_int_d),
    .ch_rd_pair     (ch_rd_pair),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_des      (ch_rd_des),
    .ch_rd_int      (ch_rd_int),
    .cv_rd_req      (cv_rd_req),
    .cv_rd_d        (cv_rd_d),
    .cv_rd_rb       (cv_rd_rb),
    .cv_rd_valid    (cv_rd_valid),
    .cv_rd_data     (cv_rd_data),
    .re_valid       (re_valid),
    .re             (re),
    .credit_return  (credit_return)
  );

endmodule

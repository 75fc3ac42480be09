// Control unit bench
`timescale 1ps / 1ps

module tb_control #(
  parameter int LANES = 16,
  parameter int CH_LATENCY = 6,
  parameter int CV_LATENCY = 3
);


  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #345 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the units
  logic [127:0]        grid_data = '0;
  logic                grid_valid = 1'b0;
  logic                grid_first = 1'b0;
  logic [4:0]          grid_slot = '0;
  logic                grid_ready_unit;
  logic                grid_ready;
  logic [63:0]         desc_data = '0;
  logic                desc_valid = 1'b0;
  logic                desc_ready_unit;
  logic                desc_ready;
  iad_pkg::cfg_t       cfg;
  logic                cfg_valid = 1'b0;
  logic                sched_idle;
  logic [15:0]         drop_count;

  logic                wr_valid;
  logic [3:0]          wr_macro;
  logic [7:0]          wr_addr;
  logic [127:0]        wr_data;
  logic [12:1]         tag_valid;
  logic [12:1][4:0]    tag_slot;
  logic                writer_valid;
  logic [4:0]          writer_slot;
  logic                hold_valid;
  logic [4:0]          hold_slot;
  logic [3:0]          hold_from;
  logic                head_valid;
  iad_pkg::desc_t      head;
  logic                head_pop;
  logic [3:0]          entry_valid;
  logic [3:0][4:0]     entry_slot;

  logic                a_rd_req;
  logic [3:0]          a_rd_sym;
  logic [8:0]          a_rd_pair;
  logic                a_rd_gnt;
  logic                a_rd_valid;
  logic [127:0]        a_rd_data;
  logic                b_rd_req;
  logic [3:0]          b_rd_sym;
  logic [8:0]          b_rd_pair;
  logic                b_rd_gnt;
  logic                b_rd_valid;
  logic [127:0]        b_rd_data;

  logic                est_start;
  logic                est_two_layers;
  logic [4:0]          est_slot;
  logic [3:0]          est_sym;
  logic [1:0]          est_d;
  logic [15:0]         est_nid;
  logic [8:0]          est_pair_lo;
  logic [8:0]          est_pair_hi;
  logic                est_shared;
  logic [15:0]         est_int_nid;
  logic [8:0]          est_int_pair_lo;
  logic [8:0]          est_int_pair_hi;
  logic                est_done = 1'b0;
  logic                cov_start;
  logic                cov_two_layers;
  logic [4:0]          cov_slot;
  logic [3:0]          cov_sym;
  logic [1:0]          cov_d;
  logic [15:0]         cov_nid;
  logic [5:0]          cov_rb_lo;
  logic [5:0]          cov_rb_hi;
  logic                cov_shared;
  logic [15:0]         cov_int_nid;
  logic [5:0]          cov_int_rb_lo;
  logic [5:0]          cov_int_rb_hi;
  logic                cov_done = 1'b0;

  logic                ch_rd_req;
  logic [1:0]          ch_rd_des_d;
  logic [1:0]          ch_rd_int_d;
  logic [8:0]          ch_rd_pair;
  logic                ch_rd_valid;
  logic [127:0]        ch_rd_des;
  logic [63:0]         ch_rd_int;
  logic                cv_rd_req;
  logic [1:0]          cv_rd_d;
  logic [5:0]          cv_rd_rb;
  logic                cv_rd_valid;
  logic [63:0]         cv_rd_data;
  logic                re_valid;
  iad_pkg::re_t        re;
  logic                credit_return = 1'b0;

  // bench state
  int                  errors = 0;
  int                  checks = 0;
  string               test_name = "";

  // Top-level gating of the ready outputs
  assign grid_ready = grid_ready_unit & ~rst;
  assign desc_ready = desc_ready_unit & ~rst;

  // Units under test
  iad_grid_writer u_writer (
    .clk          (clk),
    .rst          (rst),
    .grid_data    (grid_data),
    .grid_valid   (grid_valid),
    .grid_first   (grid_first),
    .grid_slot    (grid_slot),
    .grid_ready   (grid_ready_unit),
    .hold_valid   (hold_valid),
    .hold_slot    (hold_slot),
    .hold_from    (hold_from),
    .wr_valid     (wr_valid),
    .wr_macro     (wr_macro),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tag_valid    (tag_valid),
    .tag_slot     (tag_slot),
    .writer_valid (writer_valid),
    .writer_slot  (writer_slot)
  );

  iad_grid_store u_store (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_macro   (wr_macro),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .a_rd_req   (a_rd_req),
    .a_rd_sym   (a_rd_sym),
    .a_rd_pair  (a_rd_pair),
    .a_rd_gnt   (a_rd_gnt),
    .a_rd_valid (a_rd_valid),
    .a_rd_data  (a_rd_data),
    .b_rd_req   (b_rd_req),
    .b_rd_sym   (b_rd_sym),
    .b_rd_pair  (b_rd_pair),
    .b_rd_gnt   (b_rd_gnt),
    .b_rd_valid (b_rd_valid),
    .b_rd_data  (b_rd_data)
  );

  iad_descriptor_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready_unit),
    .head_valid  (head_valid),
    .head        (head),
    .head_pop    (head_pop),
    .entry_valid (entry_valid),
    .entry_slot  (entry_slot)
  );

  iad_scheduler #(
    .LANES (LANES)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .sched_idle     (sched_idle),
    .drop_count     (drop_count),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .entry_valid    (entry_valid),
    .entry_slot     (entry_slot),
    .tag_valid      (tag_valid),
    .tag_slot       (tag_slot),
    .writer_valid   (writer_valid),
    .writer_slot    (writer_slot),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .hold_from      (hold_from),
    .est_start      (est_start),
    .est_two_layers (est_two_layers),
    .est_slot       (est_slot),
    .est_sym        (est_sym),
    .est_d          (est_d),
    .est_nid        (est_nid),
    .est_pair_lo    (est_pair_lo),
    .est_pair_hi    (est_pair_hi),
    .est_shared     (est_shared),
    .est_int_nid    (est_int_nid),
    .est_int_pair_lo (est_int_pair_lo),
    .est_int_pair_hi (est_int_pair_hi),
    .est_done       (est_done),
    .cov_start      (cov_start),
    .cov_two_layers (cov_two_layers),
    .cov_slot       (cov_slot),
    .cov_sym        (cov_sym),
    .cov_d          (cov_d),
    .cov_nid        (cov_nid),
    .cov_rb_lo      (cov_rb_lo),
    .cov_rb_hi      (cov_rb_hi),
    .cov_shared     (cov_shared),
    .cov_int_nid    (cov_int_nid),
    .cov_int_rb_lo  (cov_int_rb_lo),
    .cov_int_rb_hi  (cov_int_rb_hi),
    .cov_done       (cov_done),
    .gs_rd_req      (b_rd_req),
    .gs_rd_sym      (b_rd_sym),
    .gs_rd_pair     (b_rd_pair),
    .gs_rd_gnt      (b_rd_gnt),
    .gs_rd_valid    (b_rd_valid),
    .gs_rd_data     (b_rd_data),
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

  // Report a failed check
  task automatic fail(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, what);
    end
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // ---------------------------------------------------------------- data encodings

  // Each 32-bit field names the slot, symbol, field and pair it came from.
  // The generation tells a slot from an earlier pass of the same slot number.
  int generation [32];
  int pass_base;

  function automatic logic [127:0] grid_word(input int slot, input int sym, input int pair);
    logic [127:0] w;
    for (int j = 0; j < 4; j++) begin
      w[32*j +: 32] = {5'(slot), 4'(sym), 2'(j), 12'(generation[slot]), 9'(pair)};
    end
    return w;
  endfunction

  // The estimator writes one estimate for both pairs of an OCC group.
  function automatic logic [127:0] des_word(input int d, input int sym, input int pair);
    logic [127:0] w;
    for (int j = 0; j < 4; j++) begin
      w[32*j +: 32] = {4'hA, 2'(d), 2'(j), 4'(sym), 11'h123, 9'(pair / 2)};
    end
    return w;
  endfunction

  function automatic logic [63:0] int_word(input int d, input int sym, input int pair);
    logic [63:0] w;
    for (int j = 0; j < 2; j++) begin
      w[32*j +: 32] = {4'hB, 2'(d), 2'(j), 4'(sym), 11'h321, 9'(pair / 2)};
    end
    return w;
  endfunction

  function automatic logic [63:0] cov_word(input int d, input int sym, input int rb);
    logic [63:0] w;
    for (int j = 0; j < 4; j++) begin
      w[16*j +: 16] = {4'(12 + j), 2'(d), 4'(sym), 6'(rb)};
    end
    return w;
  endfunction

  // ---------------------------------------------------------------- configuration

  function automatic iad_pkg::cfg_t default_cfg();
    iad_pkg::cfg_t c;
    c.subch_size = 6'd10;
    c.pssch_len = 4'd12;
    c.pscch_rb = 6'd10;
    c.pscch_sym = 2'd3;
    c.llr_shift = 4'd2;
    c.release_wait = 16'd1;
    c.pattern0 = 12'b0010_0000_0100;
    c.pattern1 = 12'b0100_0010_0001;
    c.pattern2 = 12'b0010_0100_1001;
    c.pattern3 = 12'b0000_1000_1000;
    return c;
  endfunction

  function automatic iad_pkg::desc_t make_desc(input int slot, input int first, input int count, input int two,
                                               input int dmod, input int ifirst, input int icount, input int imod,
                                               input int dpat, input int ipat, input int psfch, input int last);
    iad_pkg::desc_t d;
    d = '0;
    d.slot = 5'(slot);
    d.des_first = 3'(first);
    d.des_count = 3'(count);
    d.two_layers = 1'(two);
    d.des_mod = 2'(dmod);
    d.int_first = 3'(ifirst);
    d.int_count = 3'(icount);
    d.int_mod = 2'(imod);
    d.des_pattern = 2'(dpat);
    d.int_pattern = 2'(ipat);
    d.des_nid = 16'(1000 + slot);
    d.int_nid = 16'(2000 + slot);
    d.psfch = 1'(psfch);
    d.last = 1'(last);
    return d;
  endfunction

  // ---------------------------------------------------------------- reference

  iad_pkg::re_t expected_re [$];
  bit           expected_loose [$];
  bit           loose_predict = 1'b0;
  bit           active_loose = 1'b0;
  int           expected_job [$];
  int           started [$];
  int           tx_count = 0;

  // REs expected in each branch of the interferer's estimate choice
  typedef enum int {
    HI_NONE,
    HI_OUTSIDE,
    HI_NOT_SHARED,
    HI_PSCCH_EARLY,
    HI_SHARED,
    HI_PSCCH_FOLD
  } hi_case_t;

  int           hi_cases [6];

  function automatic int pattern_of(input iad_pkg::cfg_t c, input int index, input int l);
    logic [12:1] p;
    case (index)
      0: p = c.pattern0;
      1: p = c.pattern1;
      2: p = c.pattern2;
      default: p = c.pattern3;
    endcase
    return int'(p[l]);
  endfunction

  // Nearest listed symbol to l, earlier on a tie, skipping symbols up to skip_to; -1 if none
  function automatic int nearest_index(input int list [4], input int n, input int l, input int skip_to);
    int best;
    int best_dist;
    best = -1;
    best_dist = 100;
    for (int k = 0; k < n; k++) begin
      int far;
      if (list[k] <= skip_to) continue;
      far = (list[k] > l) ? list[k] - l : l - list[k];
      if (far < best_dist) begin
        best = k;
        best_dist = far;
      end
    end
    return best;
  endfunction

  // Expected REs and DMRS jobs of one descriptor, in issue order
  task automatic predict(input iad_pkg::desc_t d, input iad_pkg::cfg_t c);
    int last;
    int rb0;
    int rb1;
    int ri0;
    int ri1;
    int has_int;
    int has_int_alloc;
    int has_pscch;
    int pl_d;
    int pl_i;
    int dlist [4];
    int ilist [4];
    int dn;
    int in_;
    int done_d [4];
    int md;
    int mi;
    int fold;
    int enum_int;
    int lc;
    int t;
    int first_index;
    int group_key;
    int size;
    size = int'(c.subch_size);
    last = int'(c.pssch_len) - (d.psfch ? 3 : 0);
    rb0 = int'(d.des_first) * size;
    rb1 = (int'(d.des_first) + int'(d.des_count)) * size;
    ri0 = int'(d.int_first) * size;
    ri1 = (int'(d.int_first) + int'(d.int_count)) * size;
    if (ri1 > 51) ri1 = 51;
    has_int = d.int_count != 0;
    has_int_alloc = has_int && ri0 < 51;
    has_pscch = c.pscch_rb != 0 && c.pscch_sym != 0;
    pl_d = has_pscch ? ((int'(c.pscch_rb) < rb1 - rb0) ? int'(c.pscch_rb) : rb1 - rb0) : 0;
    pl_i = (has_pscch && has_int_alloc) ? ((int'(c.pscch_rb) < ri1 - ri0) ? int'(c.pscch_rb) : ri1 - ri0) : 0;
    dn = 0;
    in_ = 0;
    for (int l = 1; l <= last; l++) begin
      if (pattern_of(c, int'(d.des_pattern), l) != 0 && dn < 4) begin
        dlist[dn] = l;
        dn++;
      end
      if (pattern_of(c, int'(d.int_pattern), l) != 0 && in_ < 4) begin
        ilist[in_] = l;
        in_++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      done_d[k] = 0;
    end
    md = 2 * (int'(d.des_mod) + 1);
    mi = 2 * (int'(d.int_mod) + 1);
    fold = has_int && (int'(d.two_layers) + md + mi > 9);
    enum_int = has_int && !fold;
    lc = int'(d.two_layers) + md + (enum_int ? mi : 0);
    t = ((1 << lc) + LANES - 1) / LANES;
    if (t < 4) t = 4;
    first_index = expected_re.size();
    group_key = -1;
    if (d.des_count == 0) return;
    for (int l = 1; l <= last; l++) begin
      int use_d [4];
      int is_dmrs;
      for (int k = 0; k < 4; k++) begin
        use_d[k] = 0;
      end
      is_dmrs = 0;
      for (int k = 0; k < dn; k++) if (dlist[k] == l) is_dmrs = 1;
      for (int sc = 12 * rb0; sc < 12 * rb1; sc++) begin
        int rb;
        int p;
        int q;
        int in_dp;
        int dd;
        int di;
        int in_ip;
        iad_pkg::re_t r;
        rb = sc / 12;
        p = sc / 2;
        q = sc % 2;
        in_dp = has_pscch && rb < rb0 + pl_d;
        if (in_dp && l <= int'(c.pscch_sym)) continue;
        if (q == 0 && is_dmrs) continue;
        dd = nearest_index(dlist, dn, l, in_dp ? int'(c.pscch_sym) : 0);
        if (dd < 0) dd = nearest_index(dlist, dn, l, 0);
        di = -1;
        if (has_int_alloc && rb >= ri0 && rb < ri1) begin
          in_ip = has_pscch && rb < ri0 + pl_i;
          if (!(in_ip && l <= int'(c.pscch_sym))) begin
            di = nearest_index(ilist, in_, l, in_ip ? int'(c.pscch_sym) : 0);
          end
        end
        if (dd >= 0) use_d[dd] = 1;
        r = '0;
        r.llr_shift = c.llr_shift;
        r.cycles = 10'(t);
        r.two_layers = d.two_layers;
        r.fold = 1'(fold);
        r.enum_int = 1'(enum_int);
        r.qd = d.des_mod;
        r.qi = d.int_mod;
        r.new_group = 1'(l * 1024 + sc / 4 != group_key);
        group_key = l * 1024 + sc / 4;
        {r.y1, r.y0} = q ? grid_word(int'(d.slot), l, p)[127:64] : grid_word(int'(d.slot), l, p)[63:0];
        {r.h1a1, r.h1a0, r.h0a1, r.h0a0} = des_word(dd, dlist[dd], p);
        // The interferer's estimate is that of the desired symbol, at its d, where both sent DMRS on the RB
        begin
          int shared;
          int in_ipscch;
          hi_case_t hi_case;
          shared = 0;
          for (int k = 0; k < in_; k++) if (ilist[k] == dlist[dd]) shared = 1;
          in_ipscch = has_pscch && rb >= ri0 && rb < ri0 + pl_i;
          if (!has_int) hi_case = HI_NONE;
          else if (!has_int_alloc || rb < ri0 || rb >= ri1) hi_case = HI_OUTSIDE;
          else if (!shared) hi_case = HI_NOT_SHARED;
          else if (in_ipscch && dlist[dd] <= int'(c.pscch_sym)) hi_case = HI_PSCCH_EARLY;
          else if (in_ipscch && l <= int'(c.pscch_sym)) hi_case = HI_PSCCH_FOLD;
          else hi_case = HI_SHARED;
          hi_cases[hi_case]++;
          if (hi_case == HI_SHARED || hi_case == HI_PSCCH_FOLD) begin
            {r.hi1, r.hi0} = int_word(dd, dlist[dd], p);
          end
          if (hi_case == HI_PSCCH_FOLD) begin
            r.fold = 1'b1;
          end
        end
        r.cov = cov_word(dd, dlist[dd], rb);
        expected_re.push_back(r);
        expected_loose.push_back(loose_predict);
      end
      // DMRS jobs: desired symbols, ascending, each once. A symbol that is also the interferer's, with an
      // interferer span that holds a pair, is shared and carries that span.
      for (int k = 0; k < 4; k++) begin
        if (use_d[k] && !done_d[k]) begin
          int code;
          int ilo;
          bit shared;
          done_d[k] = 1;
          ilo = (has_pscch && dlist[k] <= int'(c.pscch_sym)) ? ri0 + pl_i : ri0;
          shared = 0;
          for (int j = 0; j < in_; j++) begin
            if (ilist[j] == dlist[k]) shared = has_int_alloc && ilo < ri1;
          end
          code = k * 16 + dlist[k];
          if (shared) code += 256 + 512 * (6 * ilo) + 512 * 512 * (6 * ri1);
          expected_job.push_back(code);
        end
      end
    end
    if (expected_re.size() > first_index) begin
      expected_re[first_index].first = 1'b1;
      expected_re[expected_re.size() - 1].last = 1'b1;
    end
  endtask

  // Check that the scheduler's enable flops follow its state.
  // These checks live here because the bench, unlike the block, starts in reset. They compare the state by name,
  // because Verilator 5.046 stops with an internal error on a reference to the enum's items once LANES differs
  // from the scheduler's default.
  always @(posedge clk) begin
    if (!rst) begin
      check(u_sched.at_latch == (u_sched.state.name() == "S_LATCH"), "at_latch follows the state");
      check(u_sched.at_setup == (u_sched.state.name() == "S_SETUP"), "at_setup follows the state");
      check(u_sched.at_est_start == (u_sched.state.name() == "S_EST_START"), "at_est_start follows the state");
    end
  end

  // Predict each transmission when the scheduler starts it
  always @(posedge clk) begin
    if (!rst && u_sched.tx_start) begin
      started.push_back(int'(head.slot) * 1000 + int'(head.des_first) * 10 + int'(head.des_count));
      tx_count++;
      active_loose = loose_predict;
      predict(head, cfg);
    end
  end

  // ---------------------------------------------------------------- estimator and covariance stand-ins

  int   des_sym [4];
  int   int_sym [4];
  int   cov_sym_of [4];
  bit   est_shared_of [4];
  int   est_int_of [4];
  logic est_req = 1'b0;
  logic [3:0] est_req_sym = '0;
  logic [8:0] est_req_pair = '0;
  logic cov_req = 1'b0;
  logic [3:0] cov_req_sym = '0;
  logic [8:0] cov_req_pair = '0;
  int   est_jobs = 0;
  int   cov_jobs = 0;

  assign a_rd_req = est_req | cov_req;
  assign a_rd_sym = est_req ? est_req_sym : cov_req_sym;
  assign a_rd_pair = est_req ? est_req_pair : cov_req_pair;

  always @(posedge clk) begin
    if (u_sched.tx_start) begin
      for (int k = 0; k < 4; k++) begin
        des_sym[k] = 0;
        int_sym[k] = 0;
        cov_sym_of[k] = 0;
      end
    end
  end

  // Read a span through port A and check every word against the slot's grid.
  // The bench drives on the falling edge and decides each handshake there, so it never races the units.
  task automatic read_span(input int is_cov, input int slot, input int sym, input int lo, input int hi);
    int next;
    int got;
    int pending [$];
    next = lo;
    got = 0;
    while (got < hi - lo) begin
      @(negedge clk);
      if (a_rd_valid) begin
        int p;
        p = pending.pop_front();
        check(active_loose || a_rd_data == grid_word(slot, sym, p),
              $sformatf("port A word of symbol %0d pair %0d is %h", sym, p, a_rd_data[31:0]));
        got++;
      end
      if (is_cov) begin
        cov_req = next < hi;
        cov_req_sym = 4'(sym);
        cov_req_pair = 9'(next);
      end else begin
        est_req = next < hi;
        est_req_sym = 4'(sym);
        est_req_pair = 9'(next);
      end
      #1;
      if (a_rd_req && a_rd_gnt) begin
        pending.push_back(next);
        next++;
      end
    end
    est_req = 1'b0;
    cov_req = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && est_start) begin
        int code;
        int expect_code;
        est_jobs++;
        code = int'(est_d) * 16 + int'(est_sym);
        if (est_shared) code += 256 + 512 * int'(est_int_pair_lo) + 512 * 512 * int'(est_int_pair_hi);
        expect_code = (expected_job.size() != 0) ? expected_job.pop_front() : -1;
        check(code == expect_code, $sformatf("estimator job %0h, expected %0h", code, expect_code));
        check(est_slot == head_slot_of_active(), "estimator job slot");
        check(est_nid == u_sched.active.des_nid && est_int_nid == u_sched.active.int_nid, "estimator job identities");
        est_shared_of[est_d] = est_shared;
        est_int_of[est_d] = 512 * int'(est_int_pair_lo) + int'(est_int_pair_hi);
        read_span(0, int'(est_slot), int'(est_sym), int'(est_pair_lo), int'(est_pair_hi));
        repeat (3) @(negedge clk);
        // A shared job writes the interferer's estimate at the desired d
        des_sym[est_d] = int'(est_sym);
        if (est_shared) begin
          int_sym[est_d] = int'(est_sym);
        end
        est_done = 1'b1;
        @(negedge clk);
        est_done = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && cov_start) begin
        cov_jobs++;
        check(cov_sym == 4'(des_sym[cov_d]), "covariance job follows the estimate of its symbol");
        check(cov_shared == est_shared_of[cov_d] && (!cov_shared || (cov_int_nid == u_sched.active.int_nid
              && 512 * 6 * int'(cov_int_rb_lo) + 6 * int'(cov_int_rb_hi) == est_int_of[cov_d])),
              "covariance job takes the shared test and interferer span of its estimate");
        read_span(1, int'(cov_slot), int'(cov_sym), 6 * int'(cov_rb_lo), 6 * int'(cov_rb_hi));
        cov_sym_of[cov_d] = int'(cov_sym);
        cov_done = 1'b1;
        @(negedge clk);
        cov_done = 1'b0;
      end
    end
  end

  function automatic int head_slot_of_active();
    return int'(u_sched.active.slot);
  endfunction

  // Channel and covariance read ports with fixed latencies
  logic [CH_LATENCY-1:0] ch_pipe_valid = '0;
  logic [127:0]          ch_pipe_des [CH_LATENCY];
  logic [63:0]           ch_pipe_int [CH_LATENCY];
  logic [CV_LATENCY-1:0] cv_pipe_valid = '0;
  logic [63:0]           cv_pipe_data [CV_LATENCY];

  always @(posedge clk) begin
    ch_pipe_valid <= {ch_pipe_valid[CH_LATENCY-2:0], ch_rd_req};
    ch_pipe_des[0] <= des_word(int'(ch_rd_des_d), des_sym[ch_rd_des_d], int'(ch_rd_pair));
    // The interferer's estimate of a shared symbol sits at the desired transmitter's d.
    ch_pipe_int[0] <= int_word(int'(ch_rd_int_d), des_sym[ch_rd_int_d], int'(ch_rd_pair));
    for (int i = 1; i < CH_LATENCY; i++) begin
      ch_pipe_des[i] <= ch_pipe_des[i-1];
      ch_pipe_int[i] <= ch_pipe_int[i-1];
    end
    cv_pipe_valid <= {cv_pipe_valid[CV_LATENCY-2:0], cv_rd_req};
    cv_pipe_data[0] <= cov_word(int'(cv_rd_d), cov_sym_of[cv_rd_d], int'(cv_rd_rb));
    for (int i = 1; i < CV_LATENCY; i++) begin
      cv_pipe_data[i] <= cv_pipe_data[i-1];
    end
  end

  assign ch_rd_valid = ch_pipe_valid[CH_LATENCY-1];
  assign ch_rd_des = ch_pipe_des[CH_LATENCY-1];
  assign ch_rd_int = ch_pipe_int[CH_LATENCY-1];
  assign cv_rd_valid = cv_pipe_valid[CV_LATENCY-1];
  assign cv_rd_data = cv_pipe_data[CV_LATENCY-1];

  // ---------------------------------------------------------------- lanes stand-in

  int      credit_delay = 20;
  bit      lanes_stall = 1'b0;
  longint  credit_due [$];
  longint  last_issue = -1;
  int      last_cycles = 0;
  int      issued = 0;
  int      paced = 0;
  int      held_credits = 0;
  int      max_in_flight = 0;
  int      in_flight = 0;

  always @(posedge clk) begin
    if (rst) begin
      credit_due.delete();
      in_flight = 0;
    end else begin
      if (re_valid) begin
        iad_pkg::re_t want;
        issued++;
        in_flight++;
        if (in_flight > max_in_flight) max_in_flight = in_flight;
        check(in_flight <= iad_pkg::CREDITS, $sformatf("%0d REs hold credits", in_flight));
        if (expected_re.size() == 0) begin
          fail("RE issued with none expected");
        end else begin
          want = expected_re.pop_front();
          // A transmission whose slot was cut short is only checked for its count and its first and last marks.
          if (expected_loose.pop_front()) begin
            want.y0 = re.y0;
            want.y1 = re.y1;
            want.h0a0 = re.h0a0;
            want.h0a1 = re.h0a1;
            want.h1a0 = re.h1a0;
            want.h1a1 = re.h1a1;
            want.hi0 = re.hi0;
            want.hi1 = re.hi1;
            want.cov = re.cov;
          end
          check(re == want, $sformatf("RE %0d: got y0 %h h0a0 %h hi0 %h cov %h first %0d last %0d T %0d fold %0d, want y0 %h h0a0 %h hi0 %h cov %h first %0d last %0d T %0d fold %0d",
                issued, re.y0, re.h0a0, re.hi0, re.cov[15:0], re.first, re.last, re.cycles, re.fold,
                want.y0, want.h0a0, want.hi0, want.cov[15:0], want.first, want.last, want.cycles, want.fold));
        end
        if (last_issue >= 0 && !re.first) begin
          check(cycle - last_issue >= longint'(last_cycles), $sformatf("RE spacing %0d below T %0d", cycle - last_issue, last_cycles));
          if (cycle - last_issue == longint'(last_cycles)) paced++;
        end
        last_issue = cycle;
        last_cycles = int'(re.cycles);
        credit_due.push_back(cycle + longint'(credit_delay));
      end
      credit_return <= 1'b0;
      if (!lanes_stall && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_return <= 1'b1;
        in_flight--;
      end
    end
  end

  // Log each transmission and the interferer estimate and fold flag of each RE, for the model's check
  int choice_file = 0;

  initial begin
    string choice_path;
    if ($value$plusargs("choice=%s", choice_path)) begin
      choice_file = $fopen(choice_path, "w");
    end
  end

  always @(posedge clk) begin
    if (!rst && choice_file != 0) begin
      if (u_sched.tx_start) begin
        $fwrite(choice_file, "tx %h %h %0d\n", cfg, head, loose_predict);
      end
      if (re_valid) begin
        $fwrite(choice_file, "re %0d %0d\n", (re.hi0 != '0) || (re.hi1 != '0), re.fold);
      end
    end
  end

  // ---------------------------------------------------------------- grid and descriptor drivers

  int      grid_stalls = 0;
  int      bad_stalls = 0;
  int      beat_sym = 0;
  int      beat_pair = 0;

  // Note the hold that the writer's ready flop saw
  bit hold_seen = 1'b0;

  always @(posedge clk) begin
    hold_seen <= hold_valid && (writer_slot != hold_slot);
  end

  // Send the beats of one slot, optionally cut short
  task automatic send_slot(input int slot, input int beats, input int gap_percent, input bit with_first = 1'b1);
    int b;
    b = 0;
    generation[slot]++;
    while (b < beats) begin
      @(negedge clk);
      if (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
        grid_valid = 1'b0;
        continue;
      end
      beat_sym = b / 306;
      beat_pair = b % 306;
      grid_valid = 1'b1;
      grid_first = with_first && b == 0;
      grid_slot = (b == 0) ? 5'(slot) : 5'($urandom);
      grid_data = grid_word(slot, b / 306, b % 306);
      #1;
      if (grid_ready) begin
        b++;
      end else if (!rst) begin
        grid_stalls++;
        // A hold is only right at the start of a symbol the open slot still needs.
        if (!(hold_seen && (beat_pair == 0 || beat_pair >= 304))) begin
          bad_stalls++;
        end
      end
    end
    @(negedge clk);
    grid_valid = 1'b0;
    grid_first = 1'b0;
  endtask

  task automatic send_desc(input iad_pkg::desc_t d);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data = 64'(d);
      #1;
      taken = desc_ready;
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // Offer descriptors back to back
  task automatic send_burst(input iad_pkg::desc_t list [$]);
    int i;
    i = 0;
    while (i < list.size()) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data = 64'(list[i]);
      #1;
      if (desc_ready) begin
        i++;
      end
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic reset_units();
    @(negedge clk);
    rst = 1'b1;
    grid_valid = 1'b0;
    desc_valid = 1'b0;
    repeat (10) @(negedge clk);
    expected_re.delete();
    expected_loose.delete();
    expected_job.delete();
    started.delete();
    grid_stalls = 0;
    bad_stalls = 0;
    issued = 0;
    paced = 0;
    last_issue = -1;
    rst = 1'b0;
    #1;
    check(grid_ready && desc_ready, "grid_ready and desc_ready high in the first cycle after reset");
  endtask

  // Wait until everything sent has been worked off
  // The limits were set at 16 lanes. Fewer lanes take up to 16/LANES times the cycles for an RE, so the limit grows
  // by that factor.
  task automatic settle(input int limit_at_16);
    int limit;
    int waited;
    limit = limit_at_16 * ((16 + LANES - 1) / LANES);
    waited = 0;
    while (waited < limit && !(sched_idle && !head_valid && expected_re.size() == 0 && credit_due.size() == 0
                              && u_sched.u_re_fetch.idle)) begin
      @(negedge clk);
      waited++;
    end
    repeat (5) @(negedge clk);
    check(waited < limit, $sformatf("settled within %0d cycles", limit));
    check(expected_re.size() == 0, $sformatf("%0d expected REs never issued", expected_re.size()));
    check(expected_job.size() == 0, $sformatf("%0d expected DMRS jobs never run", expected_job.size()));
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    $display("test %s: start at cycle %0d", name, cycle);
  endtask

  task automatic end_test(input int want_drops, input int want_started);
    check(int'(drop_count) == want_drops, $sformatf("drop count %0d, expected %0d", drop_count, want_drops));
    check(started.size() == want_started, $sformatf("%0d transmissions started, expected %0d", started.size(), want_started));
    $display("test %s: %0d REs, %0d paced at exactly T, %0d grid stalls (%0d unjustified), drops %0d, errors so far %0d",
             test_name, issued, paced, grid_stalls, bad_stalls, drop_count, errors);
    check(bad_stalls == 0, "every grid stall is at a held symbol");
    $display("test %s: interferer estimate by RE: none %0d, outside %0d, not shared %0d, PSCCH early %0d, shared %0d, PSCCH fold %0d",
             test_name, hi_cases[HI_NONE], hi_cases[HI_OUTSIDE], hi_cases[HI_NOT_SHARED], hi_cases[HI_PSCCH_EARLY],
             hi_cases[HI_SHARED], hi_cases[HI_PSCCH_FOLD]);
    for (int k = 0; k < 6; k++) begin
      hi_cases[k] = 0;
    end
    issued = 0;
    paced = 0;
    grid_stalls = 0;
    bad_stalls = 0;
  endtask

  // ---------------------------------------------------------------- tests

  initial begin
    iad_pkg::cfg_t c;
    c = default_cfg();
    cfg = c;
    for (int k = 0; k < 4; k++) begin
      des_sym[k] = 0;
      int_sym[k] = 0;
      cov_sym_of[k] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      generation[k] = 0;
    end

    // One transmission with an interferer, default pool
    begin_test("basic");
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(5, 4284, 0);
      begin
        repeat (200) @(negedge clk);
        send_desc(make_desc(5, 0, 2, 0, 0, 1, 2, 0, 0, 1, 0, 1));
      end
    join
    settle(200000);
    end_test(0, 1);
    check(grid_stalls == 0, "no hold under the planned load");

    // Several transmissions in one slot: PSFCH, two layers, folded and clipped interferers
    begin_test("slot");
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(7, 4284, 10);
      begin
        repeat (50) @(negedge clk);
        send_desc(make_desc(7, 1, 3, 1, 1, 0, 2, 1, 2, 3, 1, 0));
        send_desc(make_desc(7, 4, 1, 0, 3, 3, 4, 3, 1, 0, 1, 0));
        send_desc(make_desc(7, 0, 5, 1, 2, 2, 1, 0, 3, 2, 1, 0));
        send_desc(make_desc(7, 2, 2, 0, 0, 0, 0, 0, 0, 0, 1, 1));
      end
    join
    settle(400000);
    end_test(0, 4);

    // Other pools: no PSCCH, short PSSCH, wide subchannels, LANES pacing at 512 candidates
    begin_test("pool");
    c = default_cfg();
    c.subch_size = 6'd25;
    c.pssch_len = 4'd7;
    c.pscch_rb = 6'd0;
    c.pattern2 = 12'b0000_0101_0101;
    cfg = c;
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(9, 4284, 0);
      begin
        repeat (20) @(negedge clk);
        send_desc(make_desc(9, 0, 2, 1, 3, 1, 1, 3, 2, 1, 0, 0));
        send_desc(make_desc(9, 1, 1, 1, 1, 0, 1, 1, 0, 3, 0, 1));
      end
      begin
        int issued_before;
        // Hold the credits as a stopped LLR stream would
        wait (issued > 100);
        lanes_stall = 1'b1;
        for (int i = 0; i < 2000 && in_flight < iad_pkg::CREDITS; i++) begin
          @(negedge clk);
        end
        repeat (100) @(negedge clk);
        issued_before = issued;
        repeat (3000) @(negedge clk);
        check(issued == issued_before, "no RE is issued once the credits are spent");
        check(in_flight == iad_pkg::CREDITS, $sformatf("%0d credits spent while the lanes stall", in_flight));
        lanes_stall = 1'b0;
      end
    join
    settle(400000);
    end_test(0, 2);

    c = default_cfg();
    c.pscch_rb = 6'd25;
    c.subch_size = 6'd20;
    cfg = c;
    begin_test("pscch_all");
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(3, 4284, 0);
      begin
        repeat (20) @(negedge clk);
        send_desc(make_desc(3, 0, 1, 0, 0, 0, 2, 1, 2, 0, 1, 0));
        send_desc(make_desc(3, 1, 1, 0, 1, 0, 2, 0, 0, 2, 0, 1));
      end
    join
    settle(400000);
    end_test(0, 2);

    // Drops: before the slot, beyond RB 51, an old slot, and after the slot closed
    c = default_cfg();
    cfg = c;
    begin_test("drops");
    reset_units();
    cfg_valid = 1'b1;
    send_desc(make_desc(4, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1));
    repeat (20) @(negedge clk);
    fork
      send_slot(4, 4284, 0);
      begin
        repeat (100) @(negedge clk);
        send_desc(make_desc(4, 4, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0));
        send_desc(make_desc(4, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0));
        send_desc(make_desc(3, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0));
        send_desc(make_desc(4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1));
        repeat (20) @(negedge clk);
        send_desc(make_desc(4, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1));
      end
    join
    settle(100000);
    end_test(4, 2);

    // Queue full while no configuration is held
    begin_test("queue");
    reset_units();
    cfg_valid = 1'b0;
    fork
      send_slot(6, 4284, 0);
      begin
        iad_pkg::desc_t list [$];
        repeat (20) @(negedge clk);
        for (int i = 0; i < 5; i++) begin
          list.push_back(make_desc(6, i, 1, 0, 0, 0, 0, 0, 0, 0, 0, i == 4));
        end
        send_burst(list);
      end
      begin
        wait (u_queue.held == 4'hf);
        repeat (3) @(negedge clk);
        check(!desc_ready, "desc_ready low with four entries queued");
        check(sched_idle && head_valid, "nothing starts without a configuration");
        repeat (500) @(negedge clk);
        check(!desc_ready && u_queue.held == 4'hf, "queue still full without a configuration");
        cfg_valid = 1'b1;
      end
    join
    settle(400000);
    end_test(0, 5);

    // Slow lanes: the next slot must wait at the symbols the open slot still needs
    begin_test("hold");
    reset_units();
    cfg_valid = 1'b1;
    credit_delay = 400;
    fork
      begin
        send_slot(10, 4284, 0);
        send_slot(11, 4284, 0);
      end
      begin
        repeat (100) @(negedge clk);
        send_desc(make_desc(10, 0, 5, 1, 3, 0, 5, 3, 2, 1, 0, 1));
      end
    join
    settle(2000000);
    check(grid_stalls > 0, "the writer held the next slot");
    end_test(0, 1);
    credit_delay = 20;

    // Release wait: a slot without its last descriptor closes after RELEASE_WAIT*256 cycles
    begin_test("release");
    c = default_cfg();
    c.release_wait = 16'd4;
    cfg = c;
    reset_units();
    cfg_valid = 1'b1;
    fork
      begin
        send_slot(12, 4284, 0);
        send_slot(13, 4284, 0);
      end
      begin
        longint open_from;
        longint closed_at;
        repeat (100) @(negedge clk);
        send_desc(make_desc(12, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0));
        wait (started.size() == 1);
        wait (sched_idle);
        open_from = cycle;
        wait (u_writer.writer_slot == 5'd13);
        send_desc(make_desc(13, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1));
        wait (started.size() == 2);
        closed_at = cycle;
        $display("test release: slot 12 idle at %0d, slot 13 started at %0d (%0d cycles)", open_from, closed_at,
                 closed_at - open_from);
        check(closed_at - open_from >= 4 * 256, "the next slot waits for the release time");
        check(closed_at - open_from <= 4 * 256 + 40, "the open slot closes soon after the release time");
        send_desc(make_desc(12, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1));
      end
    join
    settle(400000);
    end_test(1, 2);

    // Stray beats before any slot are dropped
    begin_test("stray");
    c = default_cfg();
    cfg = c;
    reset_units();
    cfg_valid = 1'b1;
    send_slot(16, 700, 0, 1'b0);
    repeat (5) @(negedge clk);
    check(!writer_valid && tag_valid == '0, "beats before the first grid_first leave no slot and no tag");
    send_desc(make_desc(16, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1));
    settle(10000);
    end_test(1, 0);

    // A slot cut short by the next grid_first: its transmission must not hang
    begin_test("cut");
    reset_units();
    cfg_valid = 1'b1;
    loose_predict = 1'b1;
    fork
      begin
        send_slot(14, 1000, 0);
        send_slot(15, 4284, 0);
      end
      begin
        repeat (200) @(negedge clk);
        send_desc(make_desc(14, 0, 2, 0, 1, 1, 1, 0, 0, 1, 0, 1));
        wait (started.size() == 1);
        @(negedge clk);
        loose_predict = 1'b0;
        wait (u_writer.writer_slot == 5'd15);
        send_desc(make_desc(15, 1, 2, 1, 0, 0, 2, 1, 2, 0, 0, 1));
      end
    join
    settle(400000);
    end_test(0, 2);

    // A slot number that comes round again must not pass the old symbols for new ones
    begin_test("again");
    reset_units();
    cfg_valid = 1'b1;
    pass_base = generation[5];
    fork
      begin
        send_slot(5, 4284, 0);
        send_slot(5, 4284, 0);
      end
      begin
        wait (generation[5] == pass_base + 2 && u_writer.position_sym == 4'd1);
        send_desc(make_desc(5, 0, 2, 0, 0, 1, 2, 0, 0, 1, 0, 1));
      end
    join
    settle(400000);
    end_test(0, 1);

    // An interferer beyond RB 51 on the desired pattern shares no symbol, and its first RB of 70 must not wrap
    begin_test("beyond");
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(17, 4284, 0);
      begin
        repeat (50) @(negedge clk);
        send_desc(make_desc(17, 0, 2, 0, 0, 7, 1, 0, 0, 0, 0, 0));
        send_desc(make_desc(17, 2, 2, 1, 1, 1, 2, 1, 2, 2, 0, 1));
      end
    join
    settle(400000);
    end_test(0, 2);

    // Interferer estimates: shared symbols in and out of the interferer's span, symbols not shared, the
    // interferer's PSCCH before and after PSCCH_SYM, with and without a folded mode, and no interferer
    begin_test("estimates");
    reset_units();
    cfg_valid = 1'b1;
    fork
      send_slot(20, 4284, 0);
      begin
        repeat (50) @(negedge clk);
        send_desc(make_desc(20, 0, 2, 0, 0, 1, 2, 0, 2, 2, 0, 0));
        send_desc(make_desc(20, 0, 2, 1, 0, 0, 2, 0, 0, 0, 0, 0));
        send_desc(make_desc(20, 0, 3, 0, 1, 1, 2, 1, 0, 2, 0, 0));
        send_desc(make_desc(20, 0, 3, 1, 2, 1, 2, 2, 2, 2, 0, 0));
        send_desc(make_desc(20, 2, 2, 0, 2, 0, 0, 0, 1, 1, 0, 0));
        send_desc(make_desc(20, 3, 1, 0, 0, 6, 1, 0, 0, 0, 0, 1));
      end
      begin
        wait (started.size() == 6);
        for (int k = 0; k < 6; k++) begin
          check(hi_cases[k] != 0, $sformatf("interferer estimate branch %0d met", k));
        end
      end
    join
    settle(400000);
    end_test(0, 6);

    if (choice_file != 0) begin
      $fclose(choice_file);
    end
    $display("largest number of REs holding credits: %0d", max_in_flight);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // No control output is unknown once out of reset
  always @(posedge clk) begin
    if (!rst && $isunknown({grid_ready, desc_ready, sched_idle, drop_count, head_valid, head_pop, hold_valid, hold_slot,
                            hold_from, wr_valid, tag_valid, writer_valid, a_rd_gnt, a_rd_valid, b_rd_req, b_rd_gnt,
                            b_rd_valid, est_start, cov_start, ch_rd_req, cv_rd_req, re_valid})) begin
      fail("a control output is unknown");
    end
  end

  // Trace the scheduler on request
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && !rst && (u_sched.state != $past(u_sched.state))) begin
      $display("trace %0d: state %s sym %0d tags %b", cycle, u_sched.state.name(), u_sched.calc_sym, tag_valid);
    end
  end

  // Give up on a hang
  initial begin
    #(64'd690 * 64'd20000000);
    $display("ERROR timeout at cycle %0d", cycle);
    $display("FAIL");
    $finish;
  end

endmodule

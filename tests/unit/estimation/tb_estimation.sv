// Estimation unit bench
module tb;

  localparam int GRID_WORDS = 12 * 306;
  localparam int MAX_JOBS = 4096;
  localparam int MAX_LATENCY = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         est_start = 1'b0;
  logic         est_two_layers = 1'b0;
  logic [4:0]   est_slot = '0;
  logic [3:0]   est_sym = '0;
  logic [1:0]   est_d = '0;
  logic [15:0]  est_nid = '0;
  logic [8:0]   est_pair_lo = '0;
  logic [8:0]   est_pair_hi = '0;
  logic         est_shared = 1'b0;
  logic [15:0]  est_int_nid = '0;
  logic [8:0]   est_int_pair_lo = '0;
  logic [8:0]   est_int_pair_hi = '0;
  logic         est_done;

  logic         cov_start = 1'b0;
  logic         cov_two_layers = 1'b0;
  logic [4:0]   cov_slot = '0;
  logic [3:0]   cov_sym = '0;
  logic [1:0]   cov_d = '0;
  logic [15:0]  cov_nid = '0;
  logic [5:0]   cov_rb_lo = '0;
  logic [5:0]   cov_rb_hi = '0;
  logic         cov_shared = 1'b0;
  logic [15:0]  cov_int_nid = '0;
  logic [5:0]   cov_int_rb_lo = '0;
  logic [5:0]   cov_int_rb_hi = '0;
  logic         cov_done;

  logic         est_gs_req;
  logic [3:0]   est_gs_sym;
  logic [8:0]   est_gs_pair;
  logic         cov_gs_req;
  logic [3:0]   cov_gs_sym;
  logic [8:0]   cov_gs_pair;
  logic         gs_req;
  logic [3:0]   gs_sym;
  logic [8:0]   gs_pair;
  logic         gs_gnt;
  logic         gs_valid;
  logic [127:0] gs_data;

  logic         ch_rd_req = 1'b0;
  logic [1:0]   ch_rd_des_d = '0;
  logic [1:0]   ch_rd_int_d = '0;
  logic [8:0]   ch_rd_pair = '0;
  logic         ch_rd_valid;
  logic [127:0] ch_rd_des;
  logic [63:0]  ch_rd_int;

  logic         cvch_rd_req;
  logic [1:0]   cvch_rd_des_d;
  logic [1:0]   cvch_rd_int_d;
  logic [8:0]   cvch_rd_pair;
  logic         cvch_rd_valid;
  logic [127:0] cvch_rd_des;
  logic [63:0]  cvch_rd_int;

  logic         cv_rd_req = 1'b0;
  logic [1:0]   cv_rd_d = '0;
  logic [5:0]   cv_rd_rb = '0;
  logic         cv_rd_valid;
  logic [63:0]  cv_rd_data;

  logic [127:0] grid [GRID_WORDS];
  logic [127:0] jobs [MAX_JOBS + 1];
  logic [MAX_LATENCY-1:0] pipe_valid = '0;
  int           pipe_index [MAX_LATENCY];
  int           latency;
  int           job_latency;
  int           withhold;
  int           seed;
  int           out_file;
  int           errors = 0;
  longint       cycle = 0;
  logic         hold;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  iad_channel_estimator u_estimator (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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
    .gs_rd_req      (est_gs_req),
    .gs_rd_sym      (est_gs_sym),
    .gs_rd_pair     (est_gs_pair),
    .gs_rd_gnt      (gs_gnt),
    .gs_rd_valid    (gs_valid),
    .gs_rd_data     (gs_data),
    .ch_rd_req      (ch_rd_req),
    .ch_rd_des_d    (ch_rd_des_d),
    .ch_rd_int_d    (ch_rd_int_d),
    .ch_rd_pair     (ch_rd_pair),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_des      (ch_rd_des),
    .ch_rd_int      (ch_rd_int),
    .cvch_rd_req    (cvch_rd_req),
    .cvch_rd_des_d  (cvch_rd_des_d),
    .cvch_rd_int_d  (cvch_rd_int_d),
    .cvch_rd_pair   (cvch_rd_pair),
    .cvch_rd_valid  (cvch_rd_valid),
    .cvch_rd_des    (cvch_rd_des),
    .cvch_rd_int    (cvch_rd_int)
  );

  iad_covariance u_covariance (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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
    .gs_rd_req      (cov_gs_req),
    .gs_rd_sym      (cov_gs_sym),
    .gs_rd_pair     (cov_gs_pair),
    .gs_rd_gnt      (gs_gnt),
    .gs_rd_valid    (gs_valid),
    .gs_rd_data     (gs_data),
    .cvch_rd_req    (cvch_rd_req),
    .cvch_rd_des_d  (cvch_rd_des_d),
    .cvch_rd_int_d  (cvch_rd_int_d),
    .cvch_rd_pair   (cvch_rd_pair),
    .cvch_rd_valid  (cvch_rd_valid),
    .cvch_rd_des    (cvch_rd_des),
    .cvch_rd_int    (cvch_rd_int),
    .cv_rd_req      (cv_rd_req),
    .cv_rd_d        (cv_rd_d),
    .cv_rd_rb       (cv_rd_rb),
    .cv_rd_valid    (cv_rd_valid),
    .cv_rd_data     (cv_rd_data)
  );

  // Merge the requesters as the top does
  assign gs_req = est_gs_req | cov_gs_req;
  assign gs_sym = est_gs_sym | cov_gs_sym;
  assign gs_pair = est_gs_pair | cov_gs_pair;

  // Grid store with a fixed latency and random withheld grants.
  // The channel estimator reads the other transmitter's word with the grant and counts on the grid store's five
  // cycles, so its jobs run at that latency; covariance jobs take the seed's latency.
  always @(posedge clk) begin
    hold <= ($urandom % 100) < withhold;
  end

  assign gs_gnt = gs_req && !hold;

  always @(posedge clk) begin
    pipe_valid <= {pipe_valid[MAX_LATENCY-2:0], gs_gnt};
    for (int k = MAX_LATENCY - 1; k > 0; k--) begin
      pipe_index[k] <= pipe_index[k-1];
    end
    pipe_index[0] <= (int'(gs_sym) - 1) * 306 + int'(gs_pair);
  end

  assign gs_valid = pipe_valid[job_latency-1];
  assign gs_data = gs_valid ? grid[pipe_index[job_latency-1]] : {4{32'hdeadbeef}};

  // Check that an idle requester drives zeros and the requesters never overlap
  always @(posedge clk) begin
    if (!rst) begin
      if (!est_gs_req && (est_gs_sym != 0 || est_gs_pair != 0)) begin
        $display("ERROR cycle %0d: estimator request fields not zero while idle", cycle);
        errors++;
      end
      if (!cov_gs_req && (cov_gs_sym != 0 || cov_gs_pair != 0)) begin
        $display("ERROR cycle %0d: covariance request fields not zero while idle", cycle);
        errors++;
      end
      if (est_gs_req && cov_gs_req) begin
        $display("ERROR cycle %0d: both requesters active", cycle);
        errors++;
      end
      if (gs_req && (gs_sym < 1 || gs_sym > 12 || gs_pair > 305)) begin
        $display("ERROR cycle %0d: request out of the grid, sym %0d pair %0d", cycle, gs_sym, gs_pair);
        errors++;
      end
    end
  end

  // Check the channel macros' enables through the passes of a job.
  // No write may land once the next pass has started, and no pass may read the memory it writes.
  bit pass_reads_des = 1'b0;
  bit pass_reads_int = 1'b0;
  bit pass_writes_des = 1'b0;
  bit pass_writes_int = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if ((u_estimator.state == u_estimator.LOAD || u_estimator.state == u_estimator.PREPARE)
          && ((|u_estimator.des_ce && u_estimator.des_we) || (|u_estimator.int_ce && u_estimator.int_we))) begin
        $display("ERROR cycle %0d: a channel write after the next pass started", cycle);
        errors++;
      end
      if (u_estimator.state == u_estimator.LOAD) begin
        pass_reads_des = 1'b0;
        pass_reads_int = 1'b0;
        pass_writes_des = 1'b0;
        pass_writes_int = 1'b0;
      end else if (u_estimator.state != u_estimator.IDLE) begin
        pass_reads_des |= |u_estimator.des_ce && !u_estimator.des_we;
        pass_reads_int |= |u_estimator.int_ce && !u_estimator.int_we;
        pass_writes_des |= |u_estimator.des_ce && u_estimator.des_we;
        pass_writes_int |= |u_estimator.int_ce && u_estimator.int_we;
        if ((pass_reads_des && pass_writes_des) || (pass_reads_int && pass_writes_int)) begin
          $display("ERROR cycle %0d: pass %0d reads a memory that it writes", cycle, u_estimator.pass);
          errors++;
          pass_reads_des = 1'b0;
          pass_reads_int = 1'b0;
        end
      end
    end
  end

  // Reset the units in the middle of a job, and check that the estimator's passes return to idle
  task automatic reset_midway(input int after);
    repeat (after) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    if (u_estimator.state != u_estimator.IDLE || u_estimator.pass != 3'd0 || u_estimator.u_other_sequence.ready) begin
      $display("ERROR cycle %0d: estimator not idle after a reset", cycle);
      errors++;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_done(input bit is_cov, output int cycles);
    int count;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > 100000) begin
        $display("ERROR: job timed out");
        $fatal(1);
      end
    end while (!(is_cov ? cov_done : est_done));
    cycles = count;
    @(posedge clk);
    if (is_cov ? cov_done : est_done) begin
      $display("ERROR cycle %0d: done held for more than one cycle", cycle);
      errors++;
    end
  endtask

  // Read every channel and covariance word back and record it
  task automatic read_back(input int job);
    int expected;
    int received;
    logic [1:0] int_d;
    expected = 0;
    received = 0;
    fork
      begin
        for (int d = 0; d < 4; d++) begin
          for (int p = 0; p < 306; p++) begin
            @(negedge clk);
            ch_rd_req = 1'b1;
            ch_rd_des_d = 2'(d);
            ch_rd_int_d = 2'(d + p);
            ch_rd_pair = 9'(p);
          end
        end
        @(negedge clk);
        ch_rd_req = 1'b0;
        ch_rd_des_d = '0;
        ch_rd_int_d = '0;
        ch_rd_pair = '0;
      end
      begin
        for (int n = 0; n < 4 * 306; n++) begin
          @(posedge clk);
          while (!ch_rd_valid) begin
            @(posedge clk);
          end
          int_d = 2'((n / 306) + (n % 306));
          $fwrite(out_file, "D %0d %0d %0d %032x %016x\n", job, n, int_d, ch_rd_des, ch_rd_int);
        end
      end
    join
    fork
      begin
        for (int d = 0; d < 4; d++) begin
          for (int rb = 0; rb < 51; rb++) begin
            @(negedge clk);
            cv_rd_req = 1'b1;
            cv_rd_d = 2'(d);
            cv_rd_rb = 6'(rb);
          end
        end
        @(negedge clk);
        cv_rd_req = 1'b0;
      end
      begin
        for (int n = 0; n < 4 * 51; n++) begin
          @(posedge clk);
          while (!cv_rd_valid) begin
            @(posedge clk);
          end
          $fwrite(out_file, "C %0d %0d %016x\n", job, n, cv_rd_data);
        end
      end
    join
  endtask

  initial begin
    string grid_name;
    string jobs_name;
    string out_name;
    int job_count;
    int cycles;
    logic [127:0] job;

    if (!$value$plusargs("grid=%s", grid_name)) grid_name = "grid.hex";
    if (!$value$plusargs("jobs=%s", jobs_name)) jobs_name = "jobs.hex";
    if (!$value$plusargs("out=%s", out_name)) out_name = "out.txt";
    if (!$value$plusargs("latency=%d", latency)) latency = 3;
    if (!$value$plusargs("withhold=%d", withhold)) withhold = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    job_latency = latency;
    if (latency < 1 || latency > MAX_LATENCY) begin
      $display("ERROR: latency %0d out of range", latency);
      $fatal(1);
    end
    $readmemh(grid_name, grid);
    $readmemh(jobs_name, jobs);
    job_count = int'(jobs[0]);
    out_file = $fopen(out_name, "w");
    $display("bench: %0d jobs, grid latency %0d, grants withheld %0d%%", job_count, latency, withhold);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);

    for (int j = 1; j <= job_count; j++) begin
      job = jobs[j];
      @(negedge clk);
      if (job[0]) begin
        job_latency = latency;
        cov_start = 1'b1;
        cov_two_layers = job[2];
        cov_slot = job[7:3];
        cov_sym = job[11:8];
        cov_d = job[13:12];
        cov_nid = job[29:14];
        cov_rb_lo = job[35:30];
        cov_rb_hi = job[44:39];
        cov_shared = job[1];
        cov_int_nid = job[63:48];
        cov_int_rb_lo = job[69:64];
        cov_int_rb_hi = job[78:73];
        @(negedge clk);
        cov_start = 1'b0;
        cov_two_layers = 1'b0;
        cov_slot = '0;
        cov_sym = '0;
        cov_d = '0;
        cov_nid = '0;
        cov_rb_lo = '0;
        cov_rb_hi = '0;
        cov_shared = 1'b0;
        cov_int_nid = '0;
        cov_int_rb_lo = '0;
        cov_int_rb_hi = '0;
        if (job[95:84] != 0) begin
          reset_midway(int'(job[95:84]));
          cycles = 0;
        end else begin
          wait_done(1'b1, cycles);
        end
      end else begin
        job_latency = 5;
        est_start = 1'b1;
        est_shared = job[1];
        est_two_layers = job[2];
        est_slot = job[7:3];
        est_sym = job[11:8];
        est_d = job[13:12];
        est_nid = job[29:14];
        est_pair_lo = job[38:30];
        est_pair_hi = job[47:39];
        est_int_nid = job[63:48];
        est_int_pair_lo = job[72:64];
        est_int_pair_hi = job[81:73];
        @(negedge clk);
        est_start = 1'b0;
        est_shared = 1'b0;
        est_int_nid = '0;
        est_int_pair_lo = '0;
        est_int_pair_hi = '0;
        est_two_layers = 1'b0;
        est_slot = '0;
        est_sym = '0;
        est_d = '0;
        est_nid = '0;
        est_pair_lo = '0;
        est_pair_hi = '0;
        if (job[95:84] != 0) begin
          reset_midway(int'(job[95:84]));
          cycles = 0;
        end else begin
          wait_done(1'b0, cycles);
        end
      end
      $fwrite(out_file, "J %0d %0d\n", j, cycles);
      if (j % 10 == 0 || j == job_count) begin
        $display("job %0d of %0d done in %0d cycles", j, job_count, cycles);
      end
      read_back(j);
    end

    $fwrite(out_file, "E %0d\n", errors);
    $fclose(out_file);
    $display("bench finished: %0d protocol errors", errors);
    $finish;
  end

endmodule

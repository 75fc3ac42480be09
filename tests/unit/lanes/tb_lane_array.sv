// Lane array unit bench
module tb_lane_array;
  import iad_pkg::*;

  parameter int LANES = 16;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_BEATS = 16384;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rec_valid = 1'b0;
  rec_t         rec;
  logic [127:0] llr_data;
  logic         llr_valid;
  logic         llr_first;
  logic         llr_last;
  logic         llr_ready = 1'b0;
  logic         credit_return;

  iad_lane_array #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .rec_valid     (rec_valid),
    .rec           (rec),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .credit_return (credit_return)
  );

  always #1 clk = ~clk;

  // vectors
  logic [$bits(iad_pkg::rec_t)-1:0] records [MAX_RECORDS];
  logic [134:0] expected_recs [MAX_RECORDS];
  logic [129:0] expected_beats [MAX_BEATS];
  int           record_count;
  int           beat_count;
  string        prefix;
  string        mode;
  int           seed;
  int           ready_percent;

  // scoreboard
  int     cycle = 0;
  int     credits = CREDITS;
  int     issued = 0;
  int     recs_seen = 0;
  int     beats_seen = 0;
  int     failures = 0;
  int     checks = 0;
  int     credit_pulses = 0;
  int     issue_cycle [MAX_RECORDS];
  int     rec_cycle [MAX_RECORDS];
  int     beat_delay_min = 1000000;
  int     beat_delay_max = 0;
  logic   held_valid = 1'b0;
  logic [129:0] held_beat;

  // T from the mode fields, as the lanes take it
  function automatic int record_cycles(input int i);
    int count_log;
    int cycles;
    count_log = int'(records[i][453]) + 2 * int'(records[i][451:450]) + 2;
    if (records[i][452]) count_log += 2 * int'(records[i][449:448]) + 2;
    cycles = (1 << count_log) / LANES;
    return cycles < 4 ? 4 : cycles;
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // Stimulus and checks at the falling edge, away from every register update
  int gap = 0;
  int previous_cycles = 0;
  int want_gap = 0;

  initial begin
    int counts;
    if (!$value$plusargs("vectors=%s", prefix)) prefix = "lanes";
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    void'($urandom(seed));
    $readmemh({prefix, ".records.hex"}, records);
    $readmemh({prefix, ".llr_recs.hex"}, expected_recs);
    $readmemh({prefix, ".beats.hex"}, expected_beats);
    counts = $fopen({prefix, ".counts"}, "r");
    if (counts == 0 || $fscanf(counts, "%d %d", record_count, beat_count) != 2) begin
      $display("FAIL cannot read %s.counts", prefix);
      $finish;
    end
    $fclose(counts);
    $display("bench: LANES %0d, mode %s, seed %0d, %0d records, %0d beats", LANES, mode, seed, record_count,
             beat_count);
    rec = {15{$urandom}};
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_lane_array.vcd");
      $dumpvars(0, tb_lane_array);
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle == 5) rst = 1'b0;
    if (!rst) begin
      // credits returned at the edge just passed
      if (credit_return) begin
        credits++;
        credit_pulses++;
      end
      if (credits < 0 || credits > CREDITS) fail($sformatf("credits %0d out of range", credits));

      // LLR records from the merge
      if (dut.u_merge.llr_valid) begin
        checks++;
        rec_cycle[recs_seen] = cycle;
        if (recs_seen >= record_count) begin
          fail("more LLR records than REs");
        end else if (dut.u_merge.llr_rec !== expected_recs[recs_seen]) begin
          fail($sformatf("LLR record %0d: got %h want %h", recs_seen, dut.u_merge.llr_rec,
                         expected_recs[recs_seen]));
        end
        recs_seen++;
      end

      // a beat not taken must hold
      if (held_valid) begin
        if (!llr_valid || {llr_first, llr_last, llr_data} !== held_beat) fail("beat changed before it was taken");
      end

      // ready for the coming edge, and the beat it takes
      if (mode == "steady") llr_ready = 1'b1;
      else llr_ready = ($urandom % 100) < ready_percent;
      held_valid = llr_valid && !llr_ready;
      held_beat = {llr_first, llr_last, llr_data};
      if (llr_valid && llr_ready) begin
        checks++;
        if (recs_seen > 0 && cycle - rec_cycle[recs_seen - 1] < beat_delay_min) beat_delay_min = cycle - rec_cycle[recs_seen - 1];
        if (recs_seen > 0 && cycle - rec_cycle[recs_seen - 1] > beat_delay_max) beat_delay_max = cycle - rec_cycle[recs_seen - 1];
        if (beats_seen >= beat_count) begin
          fail("more beats than expected");
        end else if ({llr_first, llr_last, llr_data} !== expected_beats[beats_seen]) begin
          fail($sformatf("beat %0d: got %b %b %h want %h", beats_seen, llr_first, llr_last, llr_data,
                         expected_beats[beats_seen]));
        end
        beats_seen++;
      end

      // next RE once credits and the spacing allow
      rec_valid = 1'b0;
      rec = {15{$urandom}};
      if (issued < record_count && gap >= want_gap && credits > 0) begin
        rec = records[issued];
        rec_valid = 1'b1;
        issue_cycle[issued] = cycle;
        previous_cycles = record_cycles(issued);
        want_gap = previous_cycles;
        if (mode == "random" && $urandom % 4 == 0) want_gap = previous_cycles + $urandom % 12;
        credits--;
        issued++;
        gap = 1;
      end else begin
        gap++;
      end
    end
  end

  // Finish and report
  initial begin
    int timeout;
    int latency;
    int spacing_checked;
    int spacing_wrong;
    timeout = 0;
    wait (!rst);
    while ((beats_seen < beat_count || recs_seen < record_count) && timeout < 2000000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (40) @(negedge clk);
    if (beats_seen != beat_count) fail($sformatf("%0d of %0d beats arrived", beats_seen, beat_count));
    if (recs_seen != record_count) fail($sformatf("%0d of %0d LLR records arrived", recs_seen, record_count));
    if (credits != CREDITS) fail($sformatf("%0d credits at the end", credits));
    if (credit_pulses != record_count) fail($sformatf("%0d credit pulses for %0d REs", credit_pulses, record_count));

    // latency from issue to LLR record less T, and spacing of records issued back to back
    latency = rec_cycle[0] - issue_cycle[0] - record_cycles(0);
    spacing_checked = 0;
    spacing_wrong = 0;
    for (int i = 0; i < recs_seen; i++) begin
      if (rec_cycle[i] - issue_cycle[i] - record_cycles(i) != latency) begin
        fail($sformatf("RE %0d latency %0d + T, RE 0 had %0d + T", i, rec_cycle[i] - issue_cycle[i] - record_cycles(i),
                       latency));
      end
      if (i > 0 && issue_cycle[i] - issue_cycle[i - 1] == record_cycles(i - 1)
          && record_cycles(i) == record_cycles(i - 1)) begin
        spacing_checked++;
        if (rec_cycle[i] - rec_cycle[i - 1] != record_cycles(i - 1)) spacing_wrong++;
      end
    end
    if (spacing_wrong != 0) fail($sformatf("%0d REs issued T apart left the lanes at another spacing", spacing_wrong));
    $display("latency: issue to LLR record T + %0d cycles; latest record to a beat taken %0d to %0d cycles", latency,
             beat_delay_min, beat_delay_max);
    $display("steady state: %0d back-to-back REs left the lanes exactly T cycles apart, %0d did not",
             spacing_checked - spacing_wrong, spacing_wrong);
    $display("cycles: %0d", cycle);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule

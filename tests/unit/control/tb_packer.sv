// LLR packer bench
`timescale 1ps / 1ps

module tb_packer;

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #345 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the unit
  logic              rec_valid = 1'b0;
  iad_pkg::llr_rec_t rec = '0;
  logic [127:0]      llr_data;
  logic              llr_valid;
  logic              llr_first;
  logic              llr_last;
  logic              llr_ready = 1'b0;
  logic              credit_return;

  iad_llr_packer u_packer (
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

  // bench state
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Expected beats: 16 LLRs each, first and last marks in bits 129:128
  logic [129:0] expected [$];
  logic [127:0] building;
  int           building_fill = 0;
  bit           building_first = 1'b0;

  function automatic void append(input logic [7:0] llr, input bit first);
    if (first) begin
      building_first = 1'b1;
    end
    building[8*building_fill +: 8] = llr;
    building_fill++;
    if (building_fill == 16) begin
      expected.push_back({1'b0, building_first, building});
      building = '0;
      building_fill = 0;
      building_first = 1'b0;
    end
  endfunction

  function automatic void close_transmission();
    if (building_fill != 0) begin
      expected.push_back({1'b1, building_first, building});
    end else begin
      expected[expected.size() - 1][129] = 1'b1;
    end
    building = '0;
    building_fill = 0;
    building_first = 1'b0;
  endfunction

  // Check each beat taken and that a held beat does not change
  int           beats = 0;
  int           outstanding = 0;
  int           most_outstanding = 0;
  logic [129:0] held;
  bit           holding = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (holding) begin
        check(llr_valid && {llr_last, llr_first, llr_data} == held, "a beat changed before it was taken");
      end
      if (llr_valid && llr_ready) begin
        logic [129:0] want;
        beats++;
        if (expected.size() == 0) begin
          check(1'b0, "beat with none expected");
        end else begin
          want = expected.pop_front();
          check({llr_last, llr_first, llr_data} == want,
                $sformatf("beat %0d: got first %0d last %0d %h, want first %0d last %0d %h", beats, llr_first,
                          llr_last, llr_data, want[128], want[129], want[127:0]));
        end
      end
      holding = llr_valid && !llr_ready;
      held = {llr_last, llr_first, llr_data};
      if (credit_return) begin
        check(outstanding > 0, "credit returned with no record held");
        outstanding--;
      end
    end
  end

  // Send transmissions as the scheduler does: a record per credit, at most one every four cycles, and the next
  // transmission only once every credit of the one before is back
  int counts [6] = '{2, 4, 6, 8, 12, 16};
  int ready_mode = 0;
  bit draining = 1'b0;

  task automatic send_transmission(input int count, input int records);
    for (int r = 0; r < records; r++) begin
      @(negedge clk);
      while (outstanding >= iad_pkg::CREDITS) begin
        @(negedge clk);
      end
      rec_valid = 1'b1;
      rec.first = r == 0;
      rec.last = r == records - 1;
      rec.count = 5'(count);
      rec.llr = '0;
      for (int j = 0; j < count; j++) begin
        rec.llr[8*j +: 8] = 8'($urandom_range(1, 255));
        append(rec.llr[8*j +: 8], r == 0 && j == 0);
      end
      if (r == records - 1) begin
        close_transmission();
      end
      outstanding++;
      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
      end
      @(negedge clk);
      rec_valid = 1'b0;
      repeat ($urandom_range(2, 8)) @(negedge clk);
    end
    while (outstanding != 0) begin
      @(negedge clk);
    end
  endtask

  // Move llr_ready: always, at random, rarely, or in long stretches
  initial begin
    forever begin
      @(negedge clk);
      if (draining) begin
        ready_mode = 0;
      end else if (cycle % 4000 == 0) begin
        ready_mode = $urandom_range(0, 3);
      end
      case (ready_mode)
        0: llr_ready = 1'b1;
        1: llr_ready = $urandom_range(0, 99) < 50;
        2: llr_ready = $urandom_range(0, 999) < 20;
        default: llr_ready = (cycle / 300) % 2 == 0;
      endcase
    end
  end

  initial begin
    int transmissions;
    building = '0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    transmissions = 0;
    for (int t = 0; t < 600; t++) begin
      int records;
      records = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : $urandom_range(4, 60);
      send_transmission(counts[$urandom_range(0, 5)], records);
      transmissions++;
      if (t % 100 == 99) begin
        $display("packer: %0d transmissions, %0d beats, %0d errors", transmissions, beats, errors);
      end
    end
    draining = 1'b1;
    repeat (200) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d expected beats never sent", expected.size()));
    check(most_outstanding == iad_pkg::CREDITS, $sformatf("the queue reached %0d records, not all credits",
                                                         most_outstanding));
    $display("packer: %0d beats, at most %0d credits in use, %0d checks, %0d errors", beats, most_outstanding,
             checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

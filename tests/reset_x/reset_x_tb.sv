// Reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.6896ns;
  localparam realtime RING_PERIOD = 4ns;

  // Each reset is held for at least 20 ns and 8 cycles of each running clock, which the ring clock sets here.
  localparam realtime RESET_MINIMUM = 8 * RING_PERIOD;

  localparam realtime RUN_AFTER = 2us;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic [127:0] grid_data;
  logic         grid_valid;
  logic         grid_first;
  logic [4:0]   grid_slot;
  logic         grid_ready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] llr_data;
  logic         llr_valid;
  logic         llr_first;
  logic         llr_last;
  logic         llr_ready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  iad dut (.*);

  // Free-running clocks with a seeded phase
  realtime ring_phase;
  initial begin
    ring_phase = 1ps * ($urandom % 4000);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  initial begin
    #(ring_phase);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Each domain's window of checking, from the end of its reset's minimum hold
  bit      core_checked = 1'b0;
  bit      ring_checked = 1'b0;
  int      core_cycles = 0;
  int      ring_cycles = 0;
  int      core_unknown = 0;
  int      ring_unknown = 0;
  int      data_unknown = 0;
  realtime core_release;
  realtime ring_release;

  // Check the core's controls in every cycle
  always @(posedge clk_core) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({grid_ready, desc_ready, llr_valid, llr_first, llr_last})) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $display("reset-x: FAIL at %0t (%0s core reset release) grid_ready %b desc_ready %b llr_valid %b llr_first %b llr_last %b",
                   $realtime, $realtime < core_release ? "before" : "after", grid_ready, desc_ready, llr_valid, llr_first, llr_last);
        end
      end
      if (llr_valid === 1'b1 && $isunknown(llr_data)) data_unknown++;
    end
  end

  // Check the ring's controls in every cycle
  always @(posedge clk_ring) begin
    if (ring_checked) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) begin
        ring_unknown++;
        if (ring_unknown <= 10) begin
          $display("reset-x: FAIL at %0t (%0s ring reset release) ring_out_valid %b", $realtime,
                   $realtime < ring_release ? "before" : "after", ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) data_unknown++;
    end
  end

  // Hold the valid inputs low and the data unknown
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    grid_valid = 1'b0;
    desc_valid = 1'b0;
    ring_in_valid = 1'b0;
    grid_data = 'x;
    grid_first = 1'bx;
    grid_slot = 'x;
    desc_data = 'x;
    ring_in_data = 'x;
    llr_ready = 1'b0;
  end

  // Take llr_ready low, or at random with +llr_ready=random once the core reset has been held
  // A ready taken while the reset port is still unknown would let an RTL if on an unknown reset clear llr_valid, and hide a
  // register left out of the reset.
  bit ready_random;
  string ready_mode;
  initial ready_random = $value$plusargs("llr_ready=%s", ready_mode) && ready_mode == "random";
  always @(negedge clk_core) if (ready_random && core_checked) llr_ready = 1'($urandom);

  // Assert each reset from an unknown port, hold it for the minimum and release it
  task automatic reset_domain(input bit core, input realtime start, input realtime extra);
    #(start);
    if (core) rst_core_n = 1'b0;
    else rst_ring_n = 1'b0;
    #(RESET_MINIMUM);
    if (core) core_checked = 1'b1;
    else ring_checked = 1'b1;
    #(extra);
    if (core) begin
      rst_core_n = 1'b1;
      core_release = $realtime;
    end else begin
      rst_ring_n = 1'b1;
      ring_release = $realtime;
    end
    $display("reset-x: %0s reset held %0t from %0t, released at %0t", core ? "core" : "ring", RESET_MINIMUM + extra, $realtime - RESET_MINIMUM - extra,
             $realtime);
  endtask

  realtime core_start;
  realtime ring_start;
  realtime core_extra;
  realtime ring_extra;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    core_release = 1s;
    ring_release = 1s;

    // Pick the order and the overlap of the two resets from the seed
    core_start = 1ps * (1000 + $urandom % 20000);
    ring_start = 1ps * (1000 + $urandom % 20000);
    core_extra = ($urandom % 2) ? 0ns : 1ps * ($urandom % 40000);
    ring_extra = ($urandom % 2) ? 0ns : 1ps * ($urandom % 40000);
    $display("reset-x: ring clock phase %0t, llr_ready %0s", ring_phase, ready_random ? "random" : "low");

    fork
      reset_domain(1'b1, core_start, core_extra);
      reset_domain(1'b0, ring_start, ring_extra);
    join
    #(RUN_AFTER);

    $display("reset-x: %0d core cycles checked, %0d with an unknown control output", core_cycles, core_unknown);
    $display("reset-x: %0d ring cycles checked, %0d with an unknown control output", ring_cycles, ring_unknown);
    $display("reset-x: %0d valid beats or words with unknown data", data_unknown);
    if (core_unknown != 0 || ring_unknown != 0) begin
      $display("reset-x: 0 passed, 1 failed");
      $fatal(1, "reset-x: control outputs unknown after a reset of the minimum length");
    end
    $display("reset-x: 1 passed, 0 failed");
    $finish;
  end

endmodule

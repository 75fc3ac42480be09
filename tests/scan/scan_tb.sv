// Scan shift bench
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int WINDOW = 256;
  localparam realtime PERIOD = 10ns;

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

  // Both clocks from the tester, in phase
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_ring = ~clk_ring;
  end

  int longest;
  int shifts;
  bit pattern [16][$];
  int mismatches [16];
  int unknowns [16];
  int first_error [16];
  int first_known [16];
  int changes [16];
  int failed;
  logic [31:0] lfsr [16];

  initial begin
    longest = 0;
    for (int chain = 0; chain < 16; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      lfsr[chain] = 32'h1d0f_5a3c ^ (32'h0101_0101 * (chain + 1));
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
      changes[chain] = 0;
    end
    shifts = longest + WINDOW;

    // Hold shift mode with both resets released
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_in = 'x;
    $timeformat(-9, 1, " ns", 0);
    $display("scan-sim: shifting %0d cycles at %0t per cycle, longest chain %0d flops", shifts, PERIOD, longest);

    // Drive each cycle at the falling edge and sample the outputs there first
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 16; chain++) begin
        int age;
        logic expected;
        age = cycle - CHAIN_LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (age >= 0) begin
          expected = pattern[chain][age] ^ CHAIN_INVERTS[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        if (cycle > 0 && lfsr[chain][0] != pattern[chain][cycle - 1]) changes[chain]++;
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end

      // Keep the functional inputs moving, which the shift must ignore
      grid_data = {$urandom, $urandom, $urandom, $urandom};
      grid_valid = 1'($urandom);
      grid_first = 1'($urandom);
      grid_slot = 5'($urandom);
      desc_data = {$urandom, $urandom};
      desc_valid = 1'($urandom);
      llr_ready = 1'($urandom);
      ring_in_data = 16'($urandom);
      ring_in_valid = 1'($urandom);
      if (cycle % 500 == 0) $display("scan-sim: cycle %0d of %0d", cycle, shifts);
    end

    // Report each chain
    // From an unknown start the output turns known exactly when the pattern's first bit arrives, which also times the chain.
    // A two-state run is known from cycle 0 and is timed by the comparison alone.
    failed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      int compared;
      compared = shifts - CHAIN_LENGTH[chain];
      if (changes[chain] < shifts / 4) begin
        failed++;
        $display("scan-sim: chain %2d  FAIL  the pattern changes only %0d times", chain, changes[chain]);
      end else if (first_known[chain] > 0 && first_known[chain] != CHAIN_LENGTH[chain]) begin
        failed++;
        $display("scan-sim: chain %2d  %4d flops  FAIL  the output turned known at cycle %0d, not %0d", chain, CHAIN_LENGTH[chain],
                 first_known[chain], CHAIN_LENGTH[chain]);
      end else if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("scan-sim: chain %2d  %4d flops  %s  %0d bits out as shifted in, known from cycle %0d  pass", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverts" : "keeps polarity", compared, first_known[chain]);
      end else begin
        failed++;
        $display("scan-sim: chain %2d  %4d flops  FAIL  %0d of %0d bits wrong and %0d unknown, the first at cycle %0d", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], compared, unknowns[chain], first_error[chain]);
      end
    end
    $display("scan-sim: %0d passed, %0d failed", 16 - failed, failed);
    if (failed != 0) $fatal(1, "scan-sim: %0d chains failed", failed);
    $finish;
  end

endmodule

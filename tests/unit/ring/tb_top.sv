// Top-level wiring bench
`timescale 1ps / 100fs

module tb_top;

  localparam realtime CORE_HALF = 344.8;
  localparam realtime RING_HALF = 2000.0;
  localparam logic [6:0] NODE = 7'h2A;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [127:0] grid_data = '0;
  logic         grid_valid = 1'b0;
  logic         grid_first = 1'b0;
  logic [4:0]   grid_slot = '0;
  logic         grid_ready;
  logic [63:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] llr_data;
  logic         llr_valid;
  logic         llr_first;
  logic         llr_last;
  logic         llr_ready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  int errors = 0;
  int checks = 0;

  initial begin
    #($urandom_range(0, 4000) * 1.0);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  initial begin
    #($urandom_range(0, 700) * 1.0);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  iad dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .grid_data      (grid_data),
    .grid_valid     (grid_valid),
    .grid_first     (grid_first),
    .grid_slot      (grid_slot),
    .grid_ready     (grid_ready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime / 1000.0, what);
    end
  endtask

  // Ring access
  task automatic ring_word(input logic [15:0] word);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_word({1'b1, NODE, address});
    ring_word(value);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_word({1'b0, NODE, address});
    ring_word(16'hFFFF);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    value = ring_out_data;
    check(ring_out_valid === 1'b1, "read word not valid");
  endtask

  // Count LLR beats and check their framing
  int  beats = 0;
  int  firsts = 0;
  int  lasts = 0;
  bit  in_transmission = 1'b0;
  bit  watching = 1'b0;

  always @(posedge clk_core) begin
    llr_ready <= ($urandom_range(0, 3) != 0);
    if (watching && llr_valid && llr_ready) begin
      beats++;
      if (llr_first) begin
        firsts++;
        if (in_transmission) begin
          errors++;
          $display("ERROR %0.1f ns: llr_first inside a transmission", $realtime / 1000.0);
        end
        in_transmission = 1'b1;
      end else if (!in_transmission) begin
        errors++;
        $display("ERROR %0.1f ns: beat outside a transmission", $realtime / 1000.0);
      end
      if (llr_last) begin
        lasts++;
        in_transmission = 1'b0;
      end
    end
  end

  // Ready and valid stay low while the core is held in reset
  always @(posedge clk_core) begin
    if (dut.rst) begin
      checks++;
      if (grid_ready || desc_ready || llr_valid) begin
        errors++;
        $display("ERROR %0.1f ns: ready or valid high in reset", $realtime / 1000.0);
      end
    end
  end

  // Send one slot of random beats
  task automatic send_slot(input logic [4:0] slot);
    int beat;
    beat = 0;
    while (beat < 14 * 306) begin
      @(negedge clk_core);
      grid_valid = 1'b1;
      grid_first = (beat == 0);
      grid_slot = slot;
      for (int i = 0; i < 8; i++) begin
        grid_data[16*i +: 16] = 16'($signed($urandom_range(0, 4095)) - 2048);
      end
      @(posedge clk_core);
      if (grid_ready) begin
        beat++;
      end
    end
    @(negedge clk_core);
    grid_valid = 1'b0;
    grid_first = 1'b0;
  endtask

  task automatic send_descriptor(input iad_pkg::desc_t descriptor);
    @(negedge clk_core);
    desc_valid = 1'b1;
    desc_data = 64'(descriptor);
    do begin
      @(posedge clk_core);
    end while (!desc_ready);
    @(negedge clk_core);
    desc_valid = 1'b0;
  endtask

  initial begin
    logic [15:0] value;
    iad_pkg::desc_t descriptor;

    $display("top bench: reset from a random state");
    // Hold the units' assertions until the reset synchronizer has taken the power-up reset.
    $assertoff;
    repeat (3) @(posedge clk_core);
    $asserton;
    #(60000.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    watching = 1'b1;
    repeat (4) @(posedge clk_ring);

    $display("top bench: ring access through the top");
    ring_read(8'h00, value);
    check(value === 16'h1AD1, $sformatf("IDENT reads 0x%04h", value));
    ring_write(8'h03, 16'd0);
    ring_write(8'h04, 16'd0);
    ring_write(8'h0F, 16'd1);
    repeat (20) @(posedge clk_ring);
    ring_read(8'h0F, value);
    check(value === 16'h0005, $sformatf("COMMIT reads 0x%04h", value));

    $display("top bench: a descriptor before its slot is dropped and counted");
    descriptor = '0;
    descriptor.slot = 5'd7;
    descriptor.des_count = 3'd1;
    descriptor.last = 1'b1;
    send_descriptor(descriptor);
    repeat (20) @(posedge clk_ring);
    ring_read(8'h10, value);
    check(value === 16'd1, $sformatf("DROP_COUNT reads %0d, expected 1", value));

    $display("top bench: one slot, one subchannel, QPSK, one layer");
    send_slot(5'd3);
    descriptor = '0;
    descriptor.slot = 5'd3;
    descriptor.des_first = 3'd1;
    descriptor.des_count = 3'd1;
    descriptor.des_nid = 16'h1234;
    descriptor.last = 1'b1;
    send_descriptor(descriptor);
    fork
      wait (lasts == 1);
      #(2_000_000_000.0);
      forever begin
        #(1_000_000.0);
        $display("top bench: %0.1f ns state %0d idle %0b cfg_valid %0b head_valid %0b beats %0d drops %0d",
                 $realtime / 1000.0, dut.u_scheduler.state, dut.sched_idle, dut.cfg_valid, dut.head_valid, beats, dut.drop_count);
      end
    join_any
    repeat (100) @(posedge clk_core);
    // 10 RBs in symbols 1 to 12 less half of DMRS symbols 3 and 10 give 1,320 REs and 2,640 LLRs.
    check(firsts == 1 && lasts == 1, $sformatf("%0d first and %0d last beats", firsts, lasts));
    check(beats == 165, $sformatf("%0d beats, expected 165", beats));

    $display("top bench: core reset resends the snapshot");
    rst_core_n = 1'b0;
    #(40000.0);
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_ring);
    ring_read(8'h0F, value);
    check(value === 16'h0005, $sformatf("COMMIT reads 0x%04h after a core reset", value));
    ring_read(8'h10, value);
    check(value === 16'd0, $sformatf("DROP_COUNT reads %0d after a core reset", value));
    check(dut.cfg_valid === 1'b1, "core holds no configuration after a core reset");

    $display("top bench: %0d beats, %0d checks, %0d errors", beats, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

// Ring node and configuration crossings bench
`timescale 1ps / 100fs

module tb_ring;

  localparam realtime CORE_HALF = 344.8;
  localparam realtime RING_HALF = 2000.0;
  localparam logic [6:0] NODE = 7'h2A;

  logic          clk_core = 1'b0;
  logic          clk_ring = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_out_data;
  logic          ring_out_valid;
  logic          sched_idle = 1'b1;
  logic [15:0]   drop_count = '0;
  iad_pkg::cfg_t cfg;
  logic          cfg_valid;

  logic          rst;
  logic          rst_ring;
  logic          core_rst_ring;
  logic          ring_rst_core;
  logic          ring_valid;
  logic          cfg_req;
  iad_pkg::cfg_t cfg_data;
  logic          cfg_ack;
  logic          status_req;
  logic [15:0]   status_data;
  logic          status_ack;

  int            errors = 0;
  int            checks = 0;

  // Clocks with a random phase between them
  initial begin
    #($urandom_range(0, 4000) * 1.0);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  initial begin
    #($urandom_range(0, 700) * 1.0);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  // Crossing part of the top level
  iad_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  iad_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (1'b0),
    .rst       (rst_ring)
  );

  iad_reset_sync u_core_reset_in_ring (
    .clk       (clk_ring),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .rst       (core_rst_ring)
  );

  iad_reset_sync u_ring_reset_in_core (
    .clk       (clk_core),
    .rst_n     (rst_ring_n),
    .scan_mode (1'b0),
    .rst       (ring_rst_core)
  );

  iad_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .core_rst       (core_rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_valid),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  iad_config_sync u_config_sync (
    .clk         (clk_core),
    .rst         (rst),
    .ring_rst    (ring_rst_core),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack),
    .sched_idle  (sched_idle),
    .drop_count  (drop_count),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid)
  );

  assign ring_out_valid = ring_valid & ~rst_ring;

  // Register model
  logic [15:0]   model_reg [0:255];
  iad_pkg::cfg_t model_snapshot;
  logic          model_committed;

  function automatic logic [15:0] reg_mask(input logic [7:0] address);
    case (address)
      8'h01: return 16'h003F;
      8'h02: return 16'h000F;
      8'h03: return 16'h003F;
      8'h04: return 16'h0003;
      8'h05: return 16'h000F;
      8'h06: return 16'hFFFF;
      8'h08: return 16'h1FFE;
      8'h09: return 16'h1FFE;
      8'h0A: return 16'h1FFE;
      8'h0B: return 16'h1FFE;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic static_register(input logic [7:0] address);
    return (address != 8'h0F) && (address != 8'h10);
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
      model_reg[i] = '0;
    end
    model_reg[8'h00] = 16'h1AD1;
    model_reg[8'h01] = 16'd10;
    model_reg[8'h02] = 16'd12;
    model_reg[8'h03] = 16'd10;
    model_reg[8'h04] = 16'd3;
    model_reg[8'h05] = 16'd2;
    model_reg[8'h06] = 16'd256;
    model_reg[8'h08] = (16'd1 << 3) | (16'd1 << 10);
    model_reg[8'h09] = (16'd1 << 1) | (16'd1 << 6) | (16'd1 << 11);
    model_reg[8'h0A] = (16'd1 << 1) | (16'd1 << 4) | (16'd1 << 7) | (16'd1 << 10);
    model_reg[8'h0B] = (16'd1 << 4) | (16'd1 << 8);
    model_committed = 1'b0;
  endtask

  function automatic iad_pkg::cfg_t model_cfg();
    iad_pkg::cfg_t value;
    value.subch_size = model_reg[8'h01][5:0];
    value.pssch_len = model_reg[8'h02][3:0];
    value.pscch_rb = model_reg[8'h03][5:0];
    value.pscch_sym = model_reg[8'h04][1:0];
    value.llr_shift = model_reg[8'h05][3:0];
    value.release_wait = model_reg[8'h06];
    value.pattern0 = model_reg[8'h08][12:1];
    value.pattern1 = model_reg[8'h09][12:1];
    value.pattern2 = model_reg[8'h0A][12:1];
    value.pattern3 = model_reg[8'h0B][12:1];
    return value;
  endfunction

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime / 1000.0, what);
    end
  endtask

  // Ring driver
  int gap_max = 2;

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endtask

  task automatic ring_word(input logic [15:0] word);
    ring_idle($urandom_range(0, gap_max));
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge clk_ring);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_word({1'b1, NODE, address});
    ring_word(value);
    if (reg_mask(address) != 0) begin
      model_reg[address] = value & reg_mask(address);
    end
    if ((address == 8'h0F) && value[0]) begin
      model_snapshot = model_cfg();
      model_committed = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_word({1'b0, NODE, address});
    ring_word(16'($urandom));
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    value = ring_out_data;
    check(ring_out_valid, "read word not valid on ring_out");
  endtask

  task automatic check_static_registers(input string when);
    logic [15:0] value;
    for (int address = 0; address < 32; address++) begin
      if (static_register(8'(address))) begin
        ring_read(8'(address), value);
        check(value == model_reg[address],
              $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", when, address, value, model_reg[address]));
      end
    end
  endtask

  // Pass-through checker: every word one cycle later, read data replaced only in our frames
  logic        expect_valid = 1'b0;
  logic        expect_compare = 1'b0;
  logic [15:0] expect_data;
  logic        expect_static_read = 1'b0;
  logic [7:0]  expect_address;
  logic        phase = 1'b0;
  logic        header_ours;
  logic        header_write;
  logic [7:0]  header_address;
  int          words_seen = 0;
  event        commit_taken;

  // Start checking once the reset synchronizer has taken the power-up reset
  bit          ring_checking = 1'b0;

  initial begin
    repeat (3) @(posedge clk_ring);
    ring_checking = 1'b1;
  end

  always @(posedge clk_ring) begin
    if (!ring_checking) begin
    end else if (expect_valid & ~rst_ring) begin
      checks++;
      if (!ring_out_valid) begin
        errors++;
        $display("ERROR %0.1f ns: ring word lost", $realtime / 1000.0);
      end else if (expect_compare && (ring_out_data != expect_data)) begin
        errors++;
        $display("ERROR %0.1f ns: ring word 0x%04h passed as 0x%04h", $realtime / 1000.0, expect_data, ring_out_data);
      end else if (expect_static_read && (ring_out_data != model_reg[expect_address])) begin
        errors++;
        $display("ERROR %0.1f ns: read of 0x%02h gave 0x%04h", $realtime / 1000.0, expect_address, ring_out_data);
      end
    end else if (ring_out_valid) begin
      errors++;
      $display("ERROR %0.1f ns: ring_out_valid without a word", $realtime / 1000.0);
    end
    expect_valid = ring_in_valid & ~rst_ring;
    expect_data = ring_in_data;
    expect_compare = 1'b1;
    expect_static_read = 1'b0;
    if (rst_ring) begin
      phase = 1'b0;
    end else if (ring_in_valid) begin
      words_seen++;
      if (!phase) begin
        header_ours = (ring_in_data[14:8] == NODE);
        header_write = ring_in_data[15];
        header_address = ring_in_data[7:0];
      end else if (header_ours && header_write && (header_address == 8'h0F) && ring_in_data[0]) begin
        -> commit_taken;
      end else if (header_ours && !header_write) begin
        expect_compare = 1'b0;
        expect_static_read = static_register(header_address);
        expect_address = header_address;
      end
      phase = ~phase;
    end
  end

  // Configuration monitor: cfg moves only after an idle cycle, cfg_valid falls only in reset
  iad_pkg::cfg_t previous_cfg;
  logic          previous_valid = 1'b0;
  logic          previous_idle = 1'b0;
  logic          previous_reset = 1'b1;
  int            applied = 0;

  always @(posedge clk_core) begin
    if (!previous_reset || !(rst || ring_rst_core)) begin
      if (cfg_valid && ((cfg != previous_cfg) || !previous_valid)) begin
        applied++;
        checks++;
        if (!previous_idle) begin
          errors++;
          $display("ERROR %0.1f ns: configuration applied while the scheduler was busy", $realtime / 1000.0);
        end
      end
      if (cfg_valid && !previous_valid && !model_committed) begin
        errors++;
        $display("ERROR %0.1f ns: cfg_valid rose with nothing committed since the ring reset", $realtime / 1000.0);
      end
      if (!cfg_valid && previous_valid && !previous_reset) begin
        errors++;
        $display("ERROR %0.1f ns: cfg_valid fell outside a reset", $realtime / 1000.0);
      end
    end
    previous_cfg = cfg;
    previous_valid = cfg_valid;
    previous_idle = sched_idle;
    previous_reset = rst | ring_rst_core;
  end

  // Count resets that meet a transfer under way
  int  core_resets_in_transfer = 0;
  int  ring_resets_in_transfer = 0;
  int  status_resets_in_transfer = 0;
  int  status_core_resets_in_transfer = 0;
  logic previous_core_rst_ring = 1'b0;
  logic previous_rst = 1'b0;
  logic previous_ring_rst_core = 1'b0;

  always @(posedge clk_ring) begin
    if (core_rst_ring && !previous_core_rst_ring && (cfg_req || u_ring_node.cfg_ack_sync)) begin
      core_resets_in_transfer++;
    end
    previous_core_rst_ring = core_rst_ring;
  end

  always @(posedge clk_core) begin
    if (ring_rst_core && !previous_ring_rst_core && (u_config_sync.cfg_req_sync || cfg_ack)) begin
      ring_resets_in_transfer++;
    end
    if (ring_rst_core && !previous_ring_rst_core && (status_req || u_config_sync.status_ack_sync)) begin
      status_resets_in_transfer++;
    end
    if (rst && !previous_rst && (status_req || u_config_sync.status_ack_sync)) begin
      status_core_resets_in_transfer++;
    end
    previous_ring_rst_core = ring_rst_core;
    previous_rst = rst;
  end

  // Check that a reset of either domain leaves the core's handshake side clear, as the interface states
  // The flops took their reset at the edge before, so their values ahead of this edge are the reset values.
  int   handshake_reset_cycles = 0;
  logic previous_handshake_rst = 1'b0;

  always @(posedge clk_core) begin
    if (previous_handshake_rst) begin
      handshake_reset_cycles++;
      check(!u_config_sync.cfg_req_sync && !cfg_ack && !status_req && !u_config_sync.status_ack_sync,
            $sformatf("core handshake side not clear in reset: cfg_req_sync %b, cfg_ack %b, status_req %b, status_ack_sync %b",
                      u_config_sync.cfg_req_sync, cfg_ack, status_req, u_config_sync.status_ack_sync));
    end
    previous_handshake_rst = rst | ring_rst_core;
  end

  // Scheduler stand-in: idle pattern and a saturating drop count
  int  busy_percent = 0;
  bit  count_enable = 1'b1;

  always @(negedge clk_core) begin
    sched_idle = ($urandom_range(0, 99) >= busy_percent);
    if (rst) begin
      drop_count = '0;
    end else if (count_enable && ($urandom_range(0, 199) == 0) && (drop_count != 16'hFFFF)) begin
      drop_count = drop_count + 16'd1;
    end
  end

  // Helpers for the scenarios
  task automatic settle(input int ring_cycles);
    busy_percent = 0;
    repeat (ring_cycles) @(posedge clk_ring);
  endtask

  task automatic expect_delivered(input string when);
    logic [15:0] value;
    settle(40);
    check(cfg_valid === 1'b1, $sformatf("%s: cfg_valid low", when));
    check(cfg === model_snapshot,
          $sformatf("%s: cfg %h, committed %h", when, cfg, model_snapshot));
    ring_read(8'h0F, value);
    check(value === 16'h0005, $sformatf("%s: COMMIT reads 0x%04h, expected 0x0005", when, value));
  endtask

  task automatic expect_empty(input string when);
    logic [15:0] value;
    settle(40);
    check(cfg_valid === 1'b0, $sformatf("%s: cfg_valid high without a commit", when));
    ring_read(8'h0F, value);
    check(value === 16'h0000, $sformatf("%s: COMMIT reads 0x%04h, expected 0x0000", when, value));
  endtask

  task automatic expect_drop_count(input string when);
    logic [15:0] value;
    count_enable = 1'b0;
    settle(30);
    ring_read(8'h10, value);
    check(value === drop_count, $sformatf("%s: DROP_COUNT reads %0d, core holds %0d", when, value, drop_count));
    count_enable = 1'b1;
  endtask

  task automatic random_writes(input int count);
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      address = 8'($urandom_range(1, 11));
      ring_write(address, 16'($urandom));
    end
  endtask

  // Pull one reset low for 32 to 60 ns, at least eight ring cycles
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #($urandom_range(32000, 60000) * 1.0);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    rst_ring_n = 1'b0;
    #($urandom_range(32000, 60000) * 1.0);
    rst_ring_n = 1'b1;
    model_reset();
  endtask

  // Commit, then start a reset a given number of core cycles after the commit word
  task automatic commit_with_reset(input int offset, input bit core, input bit ring, input int skew);
    random_writes(2);
    fork
      begin
        ring_write(8'h0F, 16'h0001);
      end
      begin
        @(commit_taken);
        repeat (offset) @(posedge clk_core);
        #(($urandom_range(0, 689)) * 1.0);
        fork
          if (core) pulse_core_reset();
          if (ring) begin
            #(skew * 1000.0);
            pulse_ring_reset();
          end
        join
      end
    join
  endtask

  // Scenarios
  initial begin
    logic [15:0] value;
    int seed_offset;
    string name;

    model_reset();
    $display("ring bench: both resets from a random state");
    #(50000.0);
    rst_core_n = 1'b1;
    #($urandom_range(0, 9000) * 1.0);
    rst_ring_n = 1'b1;
    settle(10);

    $display("ring bench: reset values");
    check_static_registers("after power-up");
    expect_empty("after power-up");
    expect_drop_count("after power-up");

    $display("ring bench: register writes and reads");
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 32; address++) begin
        value = 16'($urandom);
        if (address == 8'h0F) begin
          value[0] = 1'b0;
        end
        ring_write(8'(address), value);
      end
      check_static_registers($sformatf("write round %0d", round));
    end
    expect_empty("after writes without commit");

    $display("ring bench: foreign frames pass unchanged");
    gap_max = 3;
    for (int node = 0; node < 128; node++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (node != NODE) begin
          value = 16'($urandom);
          value[15] = kind[0];
          value[14:8] = 7'(node);
          if (kind[1]) begin
            value[7:0] = 8'($urandom_range(0, 16));
          end
          ring_word(value);
          ring_word(16'($urandom));
        end
      end
    end
    ring_idle(2);
    check_static_registers("after foreign frames");
    gap_max = 0;
    for (int i = 0; i < 100; i++) begin
      value = 16'($urandom);
      value[14:8] = 7'($urandom_range(0, 127));
      if (value[14:8] == NODE) begin
        value[15] = 1'b0;
      end
      ring_word(value);
      ring_word(16'($urandom));
    end
    ring_idle(2);
    check_static_registers("after back-to-back frames");
    gap_max = 2;
    $display("ring bench: %0d ring words checked", words_seen);

    $display("ring bench: commit waits for an idle scheduler");
    busy_percent = 100;
    random_writes(6);
    ring_write(8'h0F, 16'h0001);
    repeat (60) @(posedge clk_ring);
    check(cfg_valid === 1'b0, "configuration applied while the scheduler stayed busy");
    ring_read(8'h0F, value);
    check(value === 16'h0003, $sformatf("COMMIT reads 0x%04h while waiting, expected 0x0003", value));
    expect_delivered("first commit");

    $display("ring bench: writes during a transfer stay out of the snapshot");
    busy_percent = 100;
    random_writes(3);
    ring_write(8'h0F, 16'h0001);
    name = "writes during transfer";
    begin
      iad_pkg::cfg_t sent;
      sent = model_snapshot;
      random_writes(8);
      ring_write(8'h0F, 16'h0000);
      check(model_snapshot === sent, "bench model took a snapshot on COMMIT bit 0 clear");
      expect_delivered(name);
    end

    $display("ring bench: a commit queued behind a transfer keeps its snapshot");
    for (int i = 0; i < 10; i++) begin
      iad_pkg::cfg_t first;
      busy_percent = 100;
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      first = model_snapshot;
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      random_writes(4);
      repeat (10) @(posedge clk_ring);
      busy_percent = 0;
      repeat (10) @(posedge clk_core);
      busy_percent = 100;
      repeat (20) @(posedge clk_ring);
      check(cfg_valid && (cfg === first), $sformatf("queued commit %0d: first snapshot not applied", i));
      ring_read(8'h0F, value);
      check(value === 16'h0003, $sformatf("queued commit %0d: COMMIT reads 0x%04h, expected 0x0003", i, value));
      expect_delivered($sformatf("queued commit %0d", i));
    end

    $display("ring bench: commits during a transfer");
    for (int i = 0; i < 20; i++) begin
      busy_percent = $urandom_range(0, 95);
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      repeat ($urandom_range(0, 12)) @(posedge clk_ring);
      random_writes(1);
      ring_write(8'h0F, 16'hFFFF);
      busy_percent = 70;
      for (int poll = 0; poll < 12; poll++) begin
        ring_read(8'h0F, value);
        check(value[0] && !(value[1] && value[2]) && (value[15:3] == 0),
              $sformatf("double commit %0d: COMMIT reads 0x%04h", i, value));
      end
      expect_delivered($sformatf("double commit %0d", i));
    end
    expect_drop_count("after commits");

    $display("ring bench: DROP_COUNT during and after a long core reset");
    for (int i = 0; i < 4; i++) begin
      count_enable = 1'b0;
      drop_count = 16'($urandom_range(1, 16'hFFFF));
      settle(30);
      ring_read(8'h10, value);
      check(value === drop_count, $sformatf("long core reset %0d: DROP_COUNT reads %0d before, core holds %0d", i, value, drop_count));
      rst_core_n = 1'b0;
      repeat (20) @(posedge clk_ring);
      ring_read(8'h10, value);
      check(value === 16'h0000, $sformatf("long core reset %0d: DROP_COUNT reads %0d in reset", i, value));
      ring_read(8'h0F, value);
      check(value === 16'h0003, $sformatf("long core reset %0d: COMMIT reads 0x%04h in reset", i, value));
      rst_core_n = 1'b1;
      count_enable = 1'b1;
      expect_delivered($sformatf("long core reset %0d", i));
      expect_drop_count($sformatf("long core reset %0d", i));
    end

    $display("ring bench: DROP_COUNT after a ring reset with a still count");
    for (int i = 0; i < 4; i++) begin
      count_enable = 1'b0;
      drop_count = 16'($urandom_range(1, 16'hFFFF));
      settle(30);
      pulse_ring_reset();
      settle(30);
      ring_read(8'h10, value);
      check(value === drop_count, $sformatf("ring reset %0d: DROP_COUNT reads %0d, core holds %0d", i, value, drop_count));
      count_enable = 1'b1;
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      expect_delivered($sformatf("commit after still ring reset %0d", i));
    end

    $display("ring bench: core reset at each core cycle of a transfer");
    for (int offset = 0; offset < 120; offset++) begin
      busy_percent = (offset % 3 == 0) ? 0 : 50;
      commit_with_reset(offset, 1'b1, 1'b0, 0);
      expect_delivered($sformatf("core reset at %0d", offset));
      if (offset % 10 == 0) begin
        expect_drop_count($sformatf("core reset at %0d", offset));
      end
    end

    $display("ring bench: ring reset at each core cycle of a transfer");
    for (int offset = 0; offset < 120; offset++) begin
      busy_percent = (offset % 3 == 0) ? 0 : 50;
      commit_with_reset(offset, 1'b0, 1'b1, 0);
      expect_empty($sformatf("ring reset at %0d", offset));
      if (offset % 10 == 0) begin
        check_static_registers($sformatf("ring reset at %0d", offset));
        expect_drop_count($sformatf("ring reset at %0d", offset));
      end
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      expect_delivered($sformatf("commit after ring reset at %0d", offset));
    end

    $display("ring bench: both resets at each core cycle of a transfer");
    for (int offset = 0; offset < 120; offset++) begin
      busy_percent = (offset % 3 == 0) ? 0 : 50;
      seed_offset = (offset % 4 == 0) ? 0 : $urandom_range(0, 40);
      commit_with_reset(offset, 1'b1, 1'b1, seed_offset);
      expect_empty($sformatf("both resets at %0d", offset));
      if (offset % 10 == 0) begin
        expect_drop_count($sformatf("both resets at %0d", offset));
      end
      random_writes(2);
      ring_write(8'h0F, 16'h0001);
      expect_delivered($sformatf("commit after both resets at %0d", offset));
    end

    $display("ring bench: reads of DROP_COUNT while it moves");
    for (int i = 0; i < 50; i++) begin
      ring_read(8'h10, value);
    end
    expect_drop_count("final");

    $display("ring bench: %0d configurations applied, %0d ring words", applied, words_seen);
    $display("ring bench: resets within a configuration transfer: core %0d, ring %0d",
             core_resets_in_transfer, ring_resets_in_transfer);
    $display("ring bench: resets within a status transfer: core %0d, ring %0d",
             status_core_resets_in_transfer, status_resets_in_transfer);
    $display("ring bench: core handshake side checked in %0d reset cycles", handshake_reset_cycles);
    check(handshake_reset_cycles > 0, "no reset cycle checked the core handshake side");
    $display("ring bench: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Give up if the scenarios stall
  initial begin
    #(50_000_000_000.0);
    $display("ERROR timeout");
    $display("FAIL");
    $finish;
  end

endmodule

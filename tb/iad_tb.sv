// Blencathra-IAD top-level testbench
`timescale 1ns/1ps

module iad_tb;

  // case file limits
  localparam int RING_MAX = 256;
  localparam int GRID_MAX = 65536;
  localparam int DESC_MAX = 256;
  localparam int LLR_MAX = 65536;
  localparam int TXN_MAX = 1024;

  localparam logic [6:0] NODE = 7'h2A;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int MAX_ERRORS = 20;

  // DROP_COUNT shows a drop by these clk_ring edges after it (interface, Registers)
  localparam int DROP_EDGES_QUIET = 5;
  localparam int DROP_EDGES_ANY = 11;
  localparam int DROP_QUIET_CYCLES = 14;

  // Inputs change this long after a clock edge, so that no edge sees them change.
  localparam real DRIVE_NS = 0.1;

  // register addresses
  localparam logic [7:0] A_IDENT = 8'h00;
  localparam logic [7:0] A_SUBCH_SIZE = 8'h01;
  localparam logic [7:0] A_PSSCH_LEN = 8'h02;
  localparam logic [7:0] A_LLR_SHIFT = 8'h05;
  localparam logic [7:0] A_RELEASE_WAIT = 8'h06;
  localparam logic [7:0] A_COMMIT = 8'h0F;
  localparam logic [7:0] A_DROP_COUNT = 8'h10;
  localparam logic [15:0] IDENT_VALUE = 16'h1AD1;

  // llr_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  // clocks, resets and ports
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [127:0] grid_data;
  logic grid_valid;
  logic grid_first;
  logic [4:0] grid_slot;
  logic grid_ready;
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] llr_data;
  logic llr_valid;
  logic llr_first;
  logic llr_last;
  logic llr_ready;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  string case_dir;
  real core_period_ns;
  real reset_ns;
  int lanes_arg;
  int seed;
  int stall_limit;
  real timeout_us;
  real window_ns;
  real step_ns;

  // case data
  string case_name;
  logic [31:0] meta [0:7];
  logic [23:0] ring_words [0:RING_MAX-1];
  logic [135:0] grid_beats [0:GRID_MAX-1];
  logic [95:0] desc_words [0:DESC_MAX-1];
  logic [129:0] llr_beats [0:LLR_MAX-1];
  logic [31:0] txn_words [0:TXN_MAX-1];
  int n_ring;
  int n_grid;
  int n_desc;
  int n_llr;
  int n_txn;
  int meta_drops;
  int expected_drops;
  int case_subch_size;
  int case_pssch_len;
  int txn_start [0:TXN_MAX-1];
  int txn_beats [0:TXN_MAX-1];
  int txn_desc [0:TXN_MAX-1];
  bit txn_mapped;
  int desc_slot_beat [0:DESC_MAX-1];
  int txn_slot [0:TXN_MAX-1];
  int slot_start [0:255];
  int n_slots;
  int desc_epoch [0:DESC_MAX-1];
  bit desc_taken [0:DESC_MAX-1];
  int grid_epoch [0:GRID_MAX-1];
  longint beat_cycle [0:LLR_MAX-1];
  longint grid_cycle [0:GRID_MAX-1];
  longint desc_cycle [0:DESC_MAX-1];

  // register model
  logic [15:0] reg_value [0:255];

  // progress and checks
  longint core_cycle;
  longint ring_cycle;
  longint last_progress;
  int errors;
  int core_epoch;
  int core_low_edges;
  int core_high_edges;
  bit core_reset_acted;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_reset_acted;

  // stream state
  int grid_sent;
  int grid_stop;
  bit grid_busy;
  int desc_sent;
  bit desc_busy;
  bit desc_present_now;
  int desc_stall_cycles;
  int grid_stall_cycles;
  int desc_before_stall;
  int first_grid_edge;
  int first_desc_edge;
  int ready_mode;
  int ready_hold;
  bit ready_force_low;
  bit ready_state;
  int beats_taken;

  // scoreboard
  bit sb_active;
  int sb_txn;
  int sb_beat;
  bit sb_resync;
  int sb_resync_from;
  int sb_cut;
  int sb_skipped;
  bit sb_held_valid;
  logic [129:0] sb_held_beat;

  // ring driver and monitor
  logic [15:0] ring_expect_word [$];
  int ring_expect_capture [$];
  longint ring_expect_sent [$];
  logic [15:0] ring_captured [$];
  longint ring_words_sent;
  longint ring_words_out;
  bit ring_lock;
  int ring_wanted;
  int ring_latency;
  bit ring_mid_frame;
  bit ring_aborted;
  int ring_data_gap;
  bit ring_background;
  int ring_background_reads;

  // drop timing: descriptors taken since the last core reset, in queue order
  bit drop_watch;
  bit drop_timed;
  string drop_label;
  bit drop_poller_running;
  bit desc_offer_drop;
  int desc_offer_index;
  bit drop_plan [$];
  int drop_plan_desc [$];
  longint drop_plan_taken_ps [$];
  int drop_left;
  int drop_ordinal;
  longint drop_previous_ps;
  longint drop_check_at [$];
  int drop_check_count [$];
  int drop_check_edges [$];
  bit drop_check_exact [$];
  int drop_check_seen [$];
  longint drop_poll_at [$];
  int drop_poll_epoch [$];
  bit drop_poll_usable [$];
  logic [15:0] drop_last_value;
  int drop_reads;
  int drop_checked_quiet;
  int drop_checked_any;
  int drop_seen_quiet;
  int drop_seen_any;
  int drop_judged_quiet;
  bit desc_ready_seen;
  longint core_edge_ps;
  longint previous_core_edge_ps;
  longint ring_first_edge_ps;
  longint ring_release_ps;

  // Checkers wait for this, because a run may start from random or all-ones state.
  bit checks_on = 1'b0;
  bit quiet_load;
  int drain_cycles;
  int queue_taken;
  int junk_beats;
  bit ring_monitor_off = 1'b0;

  // random numbers
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // errors end the run once there are too many
  function automatic void fail(input string message);
    errors++;
    $display("ERROR: [%0.3f us] %s: %s", now_us(), test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us] %s", now_us(), message);
  endfunction

  // clocks
  initial begin
    string text;
    core_period_ns = 0.6896;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start the ring clock off the core grid so that the two keep drifting.
  initial begin
    clk_ring = 1'b0;
    #(1.371);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_first_edge_ps < 0)
      ring_first_edge_ps = now_ps();
  end

  // clk_ring edges in (from, to], from the edge times of the ring clock
  function automatic longint ring_edges_upto(input longint at_ps);
    if (ring_first_edge_ps < 0 || at_ps < ring_first_edge_ps)
      return 0;
    return (at_ps - ring_first_edge_ps) / longint'(RING_PERIOD_NS * 1000.0) + 1;
  endfunction

  function automatic int ring_edges_between(input longint from_ps, input longint to_ps);
    return int'(ring_edges_upto(to_ps) - ring_edges_upto(from_ps));
  endfunction

  // reset state as each domain sees it
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_high_edges <= 0;
      if (core_low_edges < 1000000)
        core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 2)
        core_reset_acted <= 1'b1;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
      if (core_high_edges > 3)
        core_reset_acted <= 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_high_edges <= 0;
      if (ring_low_edges < 1000000)
        ring_low_edges <= ring_low_edges + 1;
      if (ring_low_edges >= 2)
        ring_reset_acted <= 1'b1;
    end else begin
      ring_low_edges <= 0;
      if (ring_high_edges < 1000000)
        ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges > 3)
        ring_reset_acted <= 1'b0;
    end
  end

  // Check the core's ready and valid outputs from the third edge of a reset until the
  // synchronizer has released, and that both readies are up by the third edge after it.
  always @(negedge clk_core) begin
    if (checks_on) begin
      if (core_low_edges >= 3 || (core_reset_acted && rst_core_n && core_high_edges <= 1)) begin
        if (grid_ready !== 1'b0 || desc_ready !== 1'b0 || llr_valid !== 1'b0)
          fail($sformatf("core in reset but grid_ready %b desc_ready %b llr_valid %b", grid_ready, desc_ready,
                         llr_valid));
      end
      if (core_reset_acted && rst_core_n && core_high_edges == 3) begin
        if (grid_ready !== 1'b1 || desc_ready !== 1'b1)
          fail($sformatf("third cycle after a core reset but grid_ready %b desc_ready %b", grid_ready, desc_ready));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checks_on) begin
      if (ring_low_edges >= 3 || (ring_reset_acted && rst_ring_n && ring_high_edges <= 1)) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring in reset but ring_out_valid %b", ring_out_valid));
      end
    end
  end

  // Check that the writer holds grid_ready low only at the first beat of a stored symbol, or one beat before it.
  // The position is the number of beats taken since the latest grid_first, unknown after a core reset.
  int slot_position = -1;

  always @(posedge clk_core) begin
    if (!rst_core_n || core_low_edges != 0) begin
      slot_position = -1;
    end else if (grid_valid === 1'b1 && grid_ready === 1'b1) begin
      if (grid_first === 1'b1)
        slot_position = 1;
      else if (slot_position >= 0)
        slot_position++;
    end else if (checks_on && grid_valid === 1'b1 && grid_ready === 1'b0 && grid_first !== 1'b1 && slot_position >= 0
                 && core_high_edges > 3) begin
      if (slot_position < 305 || slot_position > 12 * 306 || (slot_position % 306 != 0 && slot_position % 306 != 305))
        fail($sformatf("grid_ready low at beat %0d of a slot (symbol %0d, pair %0d), not at the start of a stored symbol",
                       slot_position, slot_position / 306, slot_position % 306));
    end
  end

  // count epochs of the core reset for the scoreboard
  always @(posedge rst_core_n) begin
    core_epoch++;
    drop_plan.delete();
    drop_plan_desc.delete();
    drop_plan_taken_ps.delete();
    drop_left = 0;
    drop_ordinal = 0;
    drop_previous_ps = -1;
    drop_last_value = 16'd0;
    drop_checks_clear();
    if (sb_active) begin
      if (!sb_resync) begin
        sb_resync_from = (sb_beat > 0) ? sb_txn + 1 : sb_txn;
        if (sb_beat > 0)
          sb_cut++;
      end
      sb_resync = 1'b1;
    end
  end

  always @(negedge rst_ring_n) begin
    ring_expect_word.delete();
    ring_expect_capture.delete();
    ring_expect_sent.delete();
    ring_words_out = ring_words_sent;
    drop_poll_at.delete();
    drop_poll_epoch.delete();
    drop_poll_usable.delete();
    drop_last_value = 16'd0;
    drop_checks_clear();
  end

  always @(posedge rst_ring_n)
    ring_release_ps = now_ps();

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle - last_progress > longint'(stall_limit)) begin
      $display("BENCH FAIL %s: nothing moved for %0d cycles (grid %0d/%0d, descriptors %0d/%0d, transmissions %0d/%0d)",
               test_name, stall_limit, grid_sent, n_grid, desc_sent, n_desc, sb_txn, n_txn);
      $finish;
    end
    if (now_us() > timeout_us) begin
      $display("BENCH FAIL %s: run longer than %0.1f us", test_name, timeout_us);
      $finish;
    end
  end

  // llr_ready pattern
  function automatic bit next_ready();
    if (ready_force_low)
      return 1'b0;
    if (ready_mode == READY_HIGH)
      return 1'b1;
    if (ready_hold > 0) begin
      ready_hold--;
      return ready_state;
    end
    if (ready_mode == READY_RANDOM) begin
      ready_state = (rand32() % 4) != 0;
      ready_hold = 0;
      return ready_state;
    end
    if (ready_state) begin
      ready_state = 1'b0;
      ready_hold = (rand32() % 8 == 0) ? rand_range(2000, 5000) : rand_range(1, 40);
    end else begin
      ready_state = 1'b1;
      ready_hold = rand_range(1, 300);
    end
    return ready_state;
  endfunction

  // Hold the offered beat until it is taken, unless the core is reset meanwhile.
  always @(posedge clk_core) begin
    if (sb_held_valid && rst_core_n && core_low_edges == 0) begin
      if (llr_valid !== 1'b1 || {llr_first, llr_last, llr_data} !== sb_held_beat)
        fail("LLR beat changed or dropped while llr_ready was low");
    end
    sb_held_valid <= (llr_valid === 1'b1) && (llr_ready !== 1'b1) && rst_core_n;
    sb_held_beat <= {llr_first, llr_last, llr_data};
  end

  // Leave out beats taken while the reset port is low, because that reset cuts their transmission
  // anyway, and before the power-up reset has acted the outputs mean nothing.
  always @(posedge clk_core) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && rst_core_n === 1'b1)
      take_beat(llr_first, llr_last, llr_data);
    llr_ready <= next_ready();
  end

  // Transmission i may be missing after a core reset when its descriptor or its slot's
  // first grid beat was taken before the latest release.
  function automatic bit droppable(input int i);
    int k;
    int g;
    if (!txn_mapped)
      return 1'b1;
    k = txn_desc[i];
    if (!desc_taken[k])
      return 1'b0;
    if (desc_epoch[k] < core_epoch)
      return 1'b1;
    g = desc_slot_beat[k];
    if (g < 0)
      return 1'b1;
    if (g >= grid_sent)
      return 1'b0;
    return grid_epoch[g] < core_epoch;
  endfunction

  function automatic bit remaining_droppable();
    int from;
    from = sb_resync ? sb_resync_from : sb_txn;
    for (int i = from; i < n_txn; i++) begin
      if (!droppable(i))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void take_beat(input logic first, input logic last, input logic [127:0] data);
    logic [129:0] got;
    logic [129:0] expected;
    int line;
    int found;
    got = {first, last, data};
    beats_taken++;
    last_progress = core_cycle;
    if (!sb_active) begin
      fail($sformatf("LLR beat while no transmission is expected: first %b last %b data %032h", first, last, data));
      return;
    end
    if (sb_resync) begin
      if (first !== 1'b1) begin
        fail($sformatf("first LLR beat after a core reset has no llr_first: last %b data %032h", last, data));
        return;
      end
      found = -1;
      for (int i = sb_resync_from; i < n_txn && found < 0; i++) begin
        if (llr_beats[txn_start[i]] === got)
          found = i;
      end
      if (found < 0) begin
        fail($sformatf("after a core reset, no expected transmission from %0d on starts with data %032h last %b",
                       sb_resync_from, data, last));
        return;
      end
      for (int i = sb_resync_from; i < found; i++) begin
        if (!droppable(i))
          fail($sformatf("transmission %0d is missing, but its descriptor and slot came after the core reset", i));
      end
      sb_skipped += found - sb_resync_from;
      note($sformatf("%s: resynchronized at transmission %0d after a core reset (%0d skipped)", case_name, found,
                     found - sb_resync_from));
      sb_txn = found;
      sb_beat = 0;
      sb_resync = 1'b0;
    end
    if (sb_txn >= n_txn) begin
      fail($sformatf("%s: LLR beat after the last expected transmission: first %b last %b data %032h", case_name,
                     first, last, data));
      return;
    end
    line = txn_start[sb_txn] + sb_beat;
    expected = llr_beats[line];
    if (got !== expected)
      fail($sformatf("%s: transmission %0d beat %0d (llr.hex line %0d): expected first %b last %b data %032h, got first %b last %b data %032h",
                     case_name, sb_txn, sb_beat, line, expected[129], expected[128], expected[127:0], first, last, data));
    beat_cycle[line] = core_cycle;
    if (sb_beat == 0)
      drop_follow_start(sb_txn);
    sb_beat++;
    if (sb_beat >= txn_beats[sb_txn]) begin
      sb_txn++;
      sb_beat = 0;
    end
  endfunction

  // Drop timing
  // Every descriptor leaves the queue in the order taken, so a port event that shows one leaving bounds the time of
  // each predicted drop before it. Each bound becomes a check on the DROP_COUNT reads that follow.
  function automatic void drop_checks_clear();
    drop_check_at.delete();
    drop_check_count.delete();
    drop_check_edges.delete();
    drop_check_exact.delete();
    drop_check_seen.delete();
  endfunction

  // The first count descriptors have left by at_ps; the one at exact left at that very edge.
  function automatic void leave_known(input int count, input longint at_ps, input int exact);
    longint quiet_ps;
    longint earliest_ps;
    bit quiet;
    quiet_ps = longint'(DROP_QUIET_CYCLES * RING_PERIOD_NS * 1000.0);
    for (int i = drop_left; i < count && i < drop_plan.size(); i++) begin
      if (!drop_plan[i])
        continue;
      drop_ordinal++;
      earliest_ps = (i == exact) ? at_ps : drop_plan_taken_ps[i];
      quiet = i == exact && (drop_previous_ps < 0 || at_ps - drop_previous_ps >= quiet_ps);
      if (drop_watch && rst_ring_n === 1'b1 && earliest_ps - ring_release_ps >= quiet_ps) begin
        drop_check_at.push_back(at_ps);
        drop_check_count.push_back(drop_ordinal);
        drop_check_edges.push_back(quiet ? DROP_EDGES_QUIET : DROP_EDGES_ANY);
        drop_check_exact.push_back(i == exact);
        drop_check_seen.push_back(-1);
      end
      drop_previous_ps = at_ps;
    end
    if (count > drop_left)
      drop_left = count;
  endfunction

  // A transmission's first LLR beat shows that its descriptor and all before it have left.
  function automatic void drop_follow_start(input int t);
    int k;
    if (!txn_mapped || t >= n_txn)
      return;
    k = txn_desc[t];
    for (int i = drop_left; i < drop_plan_desc.size(); i++) begin
      if (drop_plan_desc[i] == k) begin
        leave_known(i + 1, now_ps(), -1);
        return;
      end
    end
  endfunction

  // With four descriptors held, desc_ready rises in the cycle after one leaves the queue.
  always @(posedge clk_core) begin
    previous_core_edge_ps = core_edge_ps;
    core_edge_ps = now_ps();
    if (rst_core_n === 1'b1) begin
      if (desc_ready === 1'b1 && !desc_ready_seen && drop_plan.size() >= 4)
        leave_known(drop_plan.size() - 3, previous_core_edge_ps, drop_plan.size() - 4);
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        drop_plan.push_back(desc_offer_drop);
        drop_plan_desc.push_back(desc_offer_index);
        drop_plan_taken_ps.push_back(core_edge_ps);
      end
    end
    desc_ready_seen = desc_ready === 1'b1;
  end

  // Judge one DROP_COUNT read against the pending checks.
  function automatic void drop_read(input logic [15:0] value);
    longint at_ps;
    int epoch;
    bit usable;
    int edges;
    int i;
    string how;
    at_ps = drop_poll_at.pop_front();
    epoch = drop_poll_epoch.pop_front();
    usable = drop_poll_usable.pop_front();
    if (!usable || epoch != core_epoch || rst_core_n !== 1'b1)
      return;
    drop_reads++;
    if ($isunknown(value)) begin
      fail($sformatf("DROP_COUNT reads %04h", value));
      return;
    end
    if (value < drop_last_value)
      fail($sformatf("DROP_COUNT reads %0d after %0d with no reset between", value, drop_last_value));
    drop_last_value = value;
    i = 0;
    while (i < drop_check_at.size()) begin
      edges = ring_edges_between(drop_check_at[i], at_ps);
      if (value >= drop_check_count[i] && drop_check_seen[i] < 0)
        drop_check_seen[i] = edges;
      if (edges < drop_check_edges[i]) begin
        i++;
        continue;
      end
      if (value < drop_check_count[i]) begin
        how = drop_check_exact[i] ? "" : " at the latest";
        fail($sformatf("%s: DROP_COUNT reads %0d at clk_ring edge %0d after drop %0d left the queue%s, limit %0d",
                       drop_label, value, edges, drop_check_count[i], how, drop_check_edges[i]));
      end
      if (drop_check_edges[i] == DROP_EDGES_QUIET) begin
        drop_checked_quiet++;
        if (edges > drop_judged_quiet)
          drop_judged_quiet = edges;
        if (drop_check_seen[i] > drop_seen_quiet)
          drop_seen_quiet = drop_check_seen[i];
      end else begin
        drop_checked_any++;
        if (drop_check_exact[i] && drop_check_seen[i] > drop_seen_any)
          drop_seen_any = drop_check_seen[i];
      end
      drop_check_at.delete(i);
      drop_check_count.delete(i);
      drop_check_edges.delete(i);
      drop_check_exact.delete(i);
      drop_check_seen.delete(i);
    end
  endfunction

  // Read DROP_COUNT back to back while drop_watch is set, giving way to other frames.
  task automatic drop_poller();
    longint last;
    drop_poller_running = 1'b1;
    ring_edge();
    while (drop_watch) begin
      if (ring_lock || ring_wanted > 0 || rst_ring_n !== 1'b1) begin
        ring_edge();
        continue;
      end
      ring_lock = 1'b1;
      ring_put({1'b0, NODE, A_DROP_COUNT}, 3);
      ring_put(16'hA5C3, 2);
      drop_poll_at.push_back(now_ps() - longint'(DRIVE_NS * 1000.0));
      drop_poll_epoch.push_back(core_epoch);
      drop_poll_usable.push_back(rst_core_n === 1'b1);
      ring_lock = 1'b0;
    end
    last = ring_words_sent;
    while (ring_words_out < last)
      ring_edge();
    drop_poller_running = 1'b0;
  endtask

  // Wait until the poller has read the expected count, or for 20 us, with the descriptors all offered.
  task automatic wait_polled_drops(input logic [15:0] expected);
    real started;
    started = now_us();
    while ((desc_busy || drop_last_value !== expected) && now_us() - started < 20.0)
      @(posedge clk_ring);
  endtask

  // Fail a watch that judged no drop, or judged a drop at the shorter bound only from a late read.
  task automatic check_drop_timing(input int quiet_needed);
    if (drop_checked_quiet + drop_checked_any == 0)
      fail($sformatf("%s: no drop was timed on DROP_COUNT", drop_label));
    if (drop_checked_quiet < quiet_needed)
      fail($sformatf("%s: %0d drops judged against %0d clk_ring edges, %0d needed", drop_label, drop_checked_quiet,
                     DROP_EDGES_QUIET, quiet_needed));
    if (drop_judged_quiet > DROP_EDGES_QUIET + 1)
      fail($sformatf("%s: a drop judged against %0d clk_ring edges by a read at edge %0d", drop_label,
                     DROP_EDGES_QUIET, drop_judged_quiet));
  endtask

  task automatic drop_watch_start(input string label);
    drop_label = label;
    drop_reads = 0;
    drop_checked_quiet = 0;
    drop_checked_any = 0;
    drop_seen_quiet = 0;
    drop_seen_any = 0;
    drop_judged_quiet = 0;
    drop_watch = 1'b1;
    fork
      drop_poller();
    join_none
  endtask

  task automatic drop_watch_stop();
    drop_watch = 1'b0;
    while (drop_poller_running)
      @(posedge clk_ring);
    note($sformatf("%s: DROP_COUNT read %0d times; %0d drops judged against %0d clk_ring edges (shown by edge %0d, judged by edge %0d), %0d against %0d (exact ones shown by edge %0d), %0d left unjudged",
                   drop_label, drop_reads, drop_checked_quiet, DROP_EDGES_QUIET, drop_seen_quiet, drop_judged_quiet,
                   drop_checked_any, DROP_EDGES_ANY, drop_seen_any, drop_check_at.size()));
  endtask

  // ring monitor
  always @(posedge clk_ring) begin
    logic [15:0] word;
    int capture;
    longint sent;
    if (ring_out_valid === 1'b1 && rst_ring_n && ring_low_edges == 0 && !ring_monitor_off) begin
      if (ring_expect_word.size() == 0) begin
        fail($sformatf("ring word %04h out with nothing sent", ring_out_data));
      end else begin
        word = ring_expect_word.pop_front();
        capture = ring_expect_capture.pop_front();
        sent = ring_expect_sent.pop_front();
        ring_words_out++;

        // DROP_COUNT polls run on their own, so they must not keep the watchdog quiet.
        if (capture < 2)
          last_progress = core_cycle;
        if (ring_latency < 0) begin
          ring_latency = int'(ring_cycle - sent);
          note($sformatf("ring words pass the node in %0d clk_ring cycles", ring_latency));
          if (ring_latency < 1 || ring_latency > 2)
            fail($sformatf("ring latency %0d cycles", ring_latency));
        end else if (ring_cycle - sent != longint'(ring_latency)) begin
          fail($sformatf("ring word %04h out after %0d cycles, not %0d", ring_out_data, ring_cycle - sent, ring_latency));
        end
        if (capture == 1)
          ring_captured.push_back(ring_out_data);
        else if (capture == 2)
          drop_read(ring_out_data);
        else if (ring_out_data !== word)
          fail($sformatf("ring word out %04h, expected %04h", ring_out_data, word));
      end
    end
  end

  // ring driver; callers stand just after a clk_ring edge
  task automatic ring_edge();
    @(posedge clk_ring);
    #(DRIVE_NS);
  endtask

  // capture: 0 compare the word, 1 keep it for ring_frame, 2 a DROP_COUNT poll's data word, 3 its header
  task automatic ring_put(input logic [15:0] word, input int capture);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    ring_expect_word.push_back(word);
    ring_expect_capture.push_back(capture);
    ring_expect_sent.push_back(ring_cycle);
    ring_words_sent++;
    ring_edge();
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  // Take the ring for one frame; the DROP_COUNT poller gives way to waiting frames.
  task automatic ring_acquire();
    ring_wanted++;
    while (ring_lock)
      ring_edge();
    ring_lock = 1'b1;
    ring_wanted--;
  endtask

  task automatic ring_frame(input bit write, input logic [6:0] node, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] value, output bit ok);
    bit capture;
    int waited;
    longint last;
    capture = !write && node == NODE;
    ok = 1'b1;
    value = 16'h0000;
    ring_acquire();
    ring_edge();
    if (!rst_ring_n) begin
      ring_lock = 1'b0;
      ok = 1'b0;
      return;
    end
    ring_put({write, node, address}, 0);
    ring_mid_frame = 1'b1;
    for (int i = 0; i < ring_data_gap; i++)
      ring_edge();
    if (!rst_ring_n || ring_aborted) begin
      ring_mid_frame = 1'b0;
      ring_lock = 1'b0;
      ok = 1'b0;
      return;
    end
    ring_put(capture ? 16'hA5C3 : data, capture);
    ring_mid_frame = 1'b0;
    ring_lock = 1'b0;
    last = ring_words_sent;
    waited = 0;
    while (ring_words_out < last && waited < 12) begin
      ring_edge();
      waited++;
    end
    if (!rst_ring_n || ring_aborted) begin
      ok = 1'b0;
      return;
    end
    if (ring_words_out < last) begin
      fail($sformatf("ring frame %s %02h:%02h not returned within %0d cycles", write ? "write" : "read", node, address,
                     waited));
      ring_expect_word.delete();
      ring_expect_capture.delete();
      ring_expect_sent.delete();
      ring_words_out = ring_words_sent;
      drop_poll_at.delete();
      drop_poll_epoch.delete();
      drop_poll_usable.delete();
      ok = 1'b0;
      return;
    end
    if (capture)
      value = ring_captured.pop_front();
  endtask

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

  function automatic void reg_defaults();
    for (int a = 0; a < 256; a++)
      reg_value[a] = 16'h0000;
    reg_value[8'h00] = IDENT_VALUE;
    reg_value[8'h01] = 16'd10;
    reg_value[8'h02] = 16'd12;
    reg_value[8'h03] = 16'd10;
    reg_value[8'h04] = 16'd3;
    reg_value[8'h05] = 16'd2;
    reg_value[8'h06] = 16'd256;
    reg_value[8'h08] = 16'h0408;
    reg_value[8'h09] = 16'h0842;
    reg_value[8'h0A] = 16'h0492;
    reg_value[8'h0B] = 16'h0110;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit ok;
    ring_frame(1'b1, NODE, address, data, value, ok);
    if (ok && reg_mask(address) != 16'h0000)
      reg_value[address] = data & reg_mask(address);
  endtask

  // The monitor checks that both words of a frame for another node come out unchanged.
  task automatic other_node_frame(input bit write, input logic [6:0] node, input logic [7:0] address,
                                  input logic [15:0] data);
    logic [15:0] value;
    bit ok;
    ring_frame(write, node, address, data, value, ok);
    if (!ok)
      fail($sformatf("frame for node %02h did not pass", node));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    bit ok;
    ring_frame(1'b0, NODE, address, 16'h0000, value, ok);
    if (!ok)
      value = 16'hxxxx;
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== reg_value[address])
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, reg_value[address]));
  endtask

  task automatic check_working_registers();
    for (int a = 0; a <= 8'h0B; a++)
      reg_check(a[7:0]);
  endtask

  // Poll COMMIT until it reads committed, not pending and held by the core.
  task automatic wait_committed();
    logic [15:0] value;
    int tries;
    real started;
    tries = 0;
    value = 16'h0000;
    started = now_us();
    while (now_us() - started < 200.0) begin
      reg_read(A_COMMIT, value);
      if (value[15:3] !== 13'd0)
        fail($sformatf("COMMIT reads %04h with unused bits set", value));
      if (value[2:0] === 3'b101)
        break;
      tries++;
    end
    if (value[2:0] !== 3'b101)
      fail($sformatf("COMMIT still reads %04h after %0d reads in 200 us", value, tries));
  endtask

  task automatic commit();
    reg_write(A_COMMIT, 16'h0001);
  endtask

  // Write the case's registers, read them back, then commit and wait for the core.
  task automatic write_registers(input bit readback);
    logic [7:0] address;
    for (int i = 0; i < n_ring; i++) begin
      address = ring_words[i][23:16];
      if (address != A_COMMIT)
        reg_write(address, ring_words[i][15:0]);
    end
    if (readback)
      check_working_registers();
  endtask

  task automatic configure(input bit with_commit);
    write_registers(1'b1);
    if (with_commit) begin
      commit();
      wait_committed();
    end
  endtask

  // resets
  task automatic reset_pulse(input bit core, input bit ring, input real length_ns);
    if (core)
      rst_core_n = 1'b0;
    if (ring)
      rst_ring_n = 1'b0;
    if (ring)
      reg_defaults();
    #(length_ns);
    if (core)
      rst_core_n = 1'b1;
    if (ring)
      rst_ring_n = 1'b1;
  endtask

  // Let both synchronizers release before using either side.
  task automatic settle();
    repeat (4) @(posedge clk_ring);
    repeat (4) @(posedge clk_core);
  endtask

  // case loading
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void decode(input logic [63:0] d, output int nl, output int md, output int candidates);
    int qd;
    int qi;
    int qe;
    nl = d[11] ? 2 : 1;
    md = 2 * (int'(d[13:12]) + 1);
    qd = 1 << md;
    qi = 1 << (2 * (int'(d[21:20]) + 1));
    if (d[19:17] == 3'd0 || nl * qd * qi > 512)
      qe = 1;
    else
      qe = qi;
    candidates = nl * qd * qe;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {case_dir, "/", name, "/"};
    case_name = name;
    foreach (meta[i])
      meta[i] = 32'd0;
    if (!file_exists({base, "meta.hex"}) || !file_exists({base, "ring.hex"}) || !file_exists({base, "grid.hex"}) ||
        !file_exists({base, "desc.hex"}) || !file_exists({base, "llr.hex"}) || !file_exists({base, "txn.hex"})) begin
      $display("BENCH FAIL %s: case %s is incomplete or missing under tests/cases", test_name, name);
      $finish;
    end
    $readmemh({base, "meta.hex"}, meta);
    n_ring = meta[0];
    n_grid = meta[1];
    n_desc = meta[2];
    n_llr = meta[3];
    n_txn = meta[4];
    meta_drops = meta[5];
    if (n_ring > RING_MAX || n_grid > GRID_MAX || n_desc > DESC_MAX || n_llr > LLR_MAX || n_txn > TXN_MAX) begin
      $display("BENCH FAIL %s: case %s is larger than the bench holds", test_name, name);
      $finish;
    end
    if (n_ring > 0)
      $readmemh({base, "ring.hex"}, ring_words, 0, n_ring - 1);
    if (n_grid > 0)
      $readmemh({base, "grid.hex"}, grid_beats, 0, n_grid - 1);
    if (n_desc > 0)
      $readmemh({base, "desc.hex"}, desc_words, 0, n_desc - 1);
    if (n_llr > 0)
      $readmemh({base, "llr.hex"}, llr_beats, 0, n_llr - 1);
    if (n_txn > 0)
      $readmemh({base, "txn.hex"}, txn_words, 0, n_txn - 1);
    map_case();
  endtask

  // Find each transmission's descriptor and slot, and the drops, from the loaded or edited case.
  task automatic map_case();
    int listed;
    int list [0:DESC_MAX-1];
    int open_start;
    int writer_start;
    logic [63:0] d;

    // configuration that shapes the allocation
    case_subch_size = 10;
    case_pssch_len = 12;
    for (int i = 0; i < n_ring; i++) begin
      if (ring_words[i][23:16] == A_SUBCH_SIZE)
        case_subch_size = int'(ring_words[i][5:0]);
      if (ring_words[i][23:16] == A_PSSCH_LEN)
        case_pssch_len = int'(ring_words[i][3:0]);
    end

    // expected transmissions
    for (int i = 0; i < n_txn; i++) begin
      txn_start[i] = int'(txn_words[i][15:0]);
      txn_beats[i] = int'(txn_words[i][31:16]);
      if (txn_beats[i] == 0 || txn_start[i] + txn_beats[i] > n_llr) begin
        $display("BENCH FAIL %s: case %s has a bad txn.hex line %0d", test_name, case_name, i);
        $finish;
      end
    end

    // Replay the slot rules under the planned load to find each transmission's descriptor and slot.
    n_slots = 0;
    for (int g = 0; g < n_grid; g++) begin
      grid_epoch[g] = 0;
      if (grid_beats[g][135]) begin
        slot_start[n_slots] = g;
        n_slots++;
      end
    end
    listed = 0;
    open_start = -1;
    for (int k = 0; k < n_desc; k++) begin
      d = desc_words[k][63:0];
      desc_slot_beat[k] = -1;
      desc_taken[k] = 1'b0;
      desc_epoch[k] = 0;
      writer_start = -1;
      for (int g = 0; g < n_grid && g < int'(desc_words[k][95:64]); g++) begin
        if (grid_beats[g][135])
          writer_start = g;
      end
      if ((int'(d[7:5]) + int'(d[10:8])) * case_subch_size > 51)
        continue;
      if (open_start >= 0 && grid_beats[open_start][132:128] == d[4:0]) begin
        desc_slot_beat[k] = open_start;
      end else if (writer_start >= 0 && grid_beats[writer_start][132:128] == d[4:0]) begin
        open_start = writer_start;
        desc_slot_beat[k] = open_start;
      end else begin
        continue;
      end
      if (d[10:8] != 3'd0 && listed < TXN_MAX) begin
        list[listed] = k;
        listed++;
      end
      if (d[59])
        open_start = -1;
    end
    txn_mapped = listed == n_txn;
    expected_drops = 0;
    for (int k = 0; k < n_desc; k++) begin
      if (desc_slot_beat[k] < 0)
        expected_drops++;
    end
    if (meta_drops != 0 && meta_drops != expected_drops)
      fail($sformatf("case %s: meta.hex gives %0d drops, the slot rules %0d", case_name, meta_drops, expected_drops));
    for (int i = 0; i < n_txn; i++) begin
      txn_desc[i] = txn_mapped ? list[i] : -1;
      txn_slot[i] = -1;
      if (txn_mapped) begin
        for (int s = 0; s < n_slots; s++) begin
          if (slot_start[s] == desc_slot_beat[list[i]])
            txn_slot[i] = s;
        end
      end
    end
    if (!quiet_load)
      note($sformatf("case %s: %0d register writes, %0d grid beats in %0d slots, %0d descriptors, %0d transmissions of %0d beats",
                     case_name, n_ring, n_grid, n_slots, n_desc, n_txn, n_llr));
    if (!txn_mapped)
      note($sformatf("case %s: the slot rules give %0d transmissions, not %0d; the FFT runs unpaced", case_name, listed,
                     n_txn));
  endtask

  // scoreboard control
  task automatic scoreboard_start();
    beats_taken = 0;
    grid_stall_cycles = 0;
    desc_stall_cycles = 0;
    sb_txn = 0;
    sb_beat = 0;
    sb_resync = 1'b0;
    sb_resync_from = 0;
    sb_cut = 0;
    sb_skipped = 0;
    sb_active = 1'b1;
  endtask

  // Transmission i is over once the scoreboard has passed it or a core reset may have lost it.
  function automatic bit txn_done(input int i);
    return i < sb_txn && !(sb_resync && i >= sb_resync_from) || droppable(i);
  endfunction

  function automatic bit txn_started(input int i);
    return i < sb_txn || (i == sb_txn && sb_beat > 0 && !sb_resync) || droppable(i);
  endfunction

  // Hold a slot's first beat until the slot before the last is detected and the last one has
  // started, which is the planned load; otherwise a late slot's descriptors are dropped by rule.
  function automatic bit grid_paced(input int g);
    int s;
    bit first_seen;
    if (!txn_mapped || !sb_active)
      return 1'b1;
    s = -1;
    for (int i = 0; i < n_slots; i++) begin
      if (slot_start[i] == g)
        s = i;
    end
    if (s < 1)
      return 1'b1;
    first_seen = 1'b0;
    for (int i = 0; i < n_txn; i++) begin
      if (txn_slot[i] <= s - 2 && !txn_done(i))
        return 1'b0;
      if (txn_slot[i] == s - 1 && !first_seen) begin
        first_seen = 1'b1;
        if (!txn_started(i))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // FFT model: beats back to back, holding only on grid_ready and the slot pace
  task automatic send_grid();
    grid_busy = 1'b1;
    grid_sent = 0;
    first_grid_edge = -1;
    @(posedge clk_core);
    #(DRIVE_NS);
    while (grid_sent < grid_stop) begin
      // Send beats past the end of a slot, which the writer must take and drop.
      if (grid_beats[grid_sent][135] && grid_sent > 0) begin
        for (int j = 0; j < junk_beats; j++) begin
          grid_valid = 1'b1;
          grid_first = 1'b0;
          grid_data = {rand32(), rand32(), rand32(), rand32()};
          @(posedge clk_core);
          while (grid_ready !== 1'b1)
            @(posedge clk_core);
          #(DRIVE_NS);
        end
      end
      if (grid_beats[grid_sent][135] && !grid_paced(grid_sent)) begin
        grid_valid = 1'b0;
        while (!grid_paced(grid_sent)) begin
          @(posedge clk_core);
          #(DRIVE_NS);
        end
      end
      grid_valid = 1'b1;
      grid_data = grid_beats[grid_sent][127:0];
      grid_first = grid_beats[grid_sent][135];
      grid_slot = grid_beats[grid_sent][132:128];
      @(posedge clk_core);
      while (grid_ready !== 1'b1) begin
        if (rst_core_n && core_low_edges == 0 && core_high_edges > 3)
          grid_stall_cycles++;
        @(posedge clk_core);
      end
      if (first_grid_edge < 0)
        first_grid_edge = core_reset_acted ? core_high_edges + 1 : -2;
      grid_epoch[grid_sent] = core_epoch;
      grid_cycle[grid_sent] = core_cycle;
      grid_sent++;
      last_progress = core_cycle;
      #(DRIVE_NS);
    end
    grid_valid = 1'b0;
    grid_first = 1'b0;
    grid_busy = 1'b0;
  endtask

  task automatic send_descriptors();
    desc_busy = 1'b1;
    desc_sent = 0;
    desc_stall_cycles = 0;
    desc_before_stall = -1;
    first_desc_edge = -1;
    @(posedge clk_core);
    #(DRIVE_NS);
    while (desc_sent < n_desc) begin
      while (!desc_present_now && grid_sent < int'(desc_words[desc_sent][95:64])) begin
        @(posedge clk_core);
        #(DRIVE_NS);
      end
      desc_present_now = 1'b0;
      desc_offer_drop = desc_slot_beat[desc_sent] < 0;
      desc_offer_index = desc_sent;
      desc_valid = 1'b1;
      desc_data = desc_words[desc_sent][63:0];
      @(posedge clk_core);
      while (desc_ready !== 1'b1) begin
        if (rst_core_n && core_low_edges == 0 && core_high_edges > 3) begin
          desc_stall_cycles++;
          if (desc_before_stall < 0)
            desc_before_stall = desc_sent;
        end
        @(posedge clk_core);
      end
      if (first_desc_edge < 0)
        first_desc_edge = core_reset_acted ? core_high_edges + 1 : -2;
      desc_taken[desc_sent] = 1'b1;
      desc_cycle[desc_sent] = core_cycle;
      desc_epoch[desc_sent] = core_epoch;
      desc_sent++;
      last_progress = core_cycle;
      #(DRIVE_NS);
      desc_valid = 1'b0;
    end
    desc_busy = 1'b0;
  endtask

  // Start the streams; descriptors with beat index 0 go before the first grid beat.
  task automatic start_streams(input int beats);
    int early;
    grid_stop = beats;
    early = 0;
    while (early < n_desc && desc_words[early][95:64] == 32'd0)
      early++;
    grid_busy = 1'b1;
    desc_busy = 1'b1;
    fork
      send_descriptors();
      begin
        if (early > 0) begin
          while (desc_sent < early)
            @(posedge clk_core);
          repeat (100) @(posedge clk_core);
        end
        send_grid();
      end
    join_none
  endtask

  // Wait until every expected transmission is in, or only droppable ones are left.
  task automatic wait_case_done();
    longint quiet_since;
    quiet_since = core_cycle;
    forever begin
      @(posedge clk_core);
      if (grid_busy || desc_busy || llr_valid === 1'b1)
        quiet_since = core_cycle;
      if (!grid_busy && !desc_busy && !sb_resync && sb_txn >= n_txn && sb_beat == 0)
        break;
      if (!grid_busy && !desc_busy && sb_resync && remaining_droppable() && core_cycle - quiet_since > 20000)
        break;
    end
    repeat (drain_cycles) @(posedge clk_core);
  endtask

  task automatic check_drops();
    logic [15:0] value;
    int tries;
    tries = 0;
    value = 16'hxxxx;
    while (tries < 20) begin
      reg_read(A_DROP_COUNT, value);
      if (value === expected_drops[15:0])
        break;
      tries++;
      repeat (20) @(posedge clk_core);
    end
    if (value !== expected_drops[15:0])
      fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", case_name, value, expected_drops));
    else
      note($sformatf("%s: DROP_COUNT %0d as expected", case_name, value));
  endtask

  // Reset both sides, configure and play one case to its end.
  task automatic play_case(input string name, input int ready);
    load_case(name);
    play_current(ready);
  endtask

  task automatic play_current(input int ready);
    string name;
    name = case_name;
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);
    if (drop_timed)
      drop_watch_start(name);
    ready_mode = ready;
    scoreboard_start();
    note($sformatf("%s: configured, streaming", name));
    start_streams(n_grid);
    wait_case_done();
    note($sformatf("%s: %0d transmissions checked, %0d beats taken, grid held %0d cycles, descriptors held %0d cycles",
                   name, sb_txn, beats_taken, grid_stall_cycles, desc_stall_cycles));
    if (sb_cut == 0 && sb_skipped == 0)
      check_drops();
    if (drop_timed)
      drop_watch_stop();
    sb_active = 1'b0;
  endtask

  // throughput
  task automatic measure(input int t, output real re_cycles, output int candidates, output int res);
    int nl;
    int md;
    int count;
    longint gaps [$];
    longint sorted [$];
    longint median;
    longint total;
    int used;
    real res_per_beat;
    decode(desc_words[txn_desc[t]][63:0], nl, md, candidates);
    res_per_beat = 16.0 / real'(nl * md);
    count = txn_beats[t];
    for (int b = 1; b < count; b++)
      gaps.push_back(beat_cycle[txn_start[t] + b] - beat_cycle[txn_start[t] + b - 1]);
    sorted = gaps;
    sorted.sort();
    median = sorted[sorted.size() / 2];
    total = 0;
    used = 0;
    foreach (gaps[i]) begin
      if (gaps[i] <= 3 * median) begin
        total += gaps[i];
        used++;
      end
    end
    re_cycles = real'(total) / (real'(used) * res_per_beat);
    res = int'(real'(count) * res_per_beat);
    note($sformatf("%s: transmission %0d, %0d candidates, %0d beats, %0d gaps used of %0d, %0.3f cycles per RE",
                   case_name, t, candidates, count, used, gaps.size(), re_cycles));
  endtask

  function automatic int lanes_from(input real re_cycles_512);
    int allowed [8] = '{1, 2, 4, 8, 11, 13, 16, 19};
    int best;
    real distance;
    real best_distance;
    best = allowed[0];
    best_distance = 1.0e9;
    foreach (allowed[i]) begin
      distance = 512.0 / real'(allowed[i]) - re_cycles_512;
      if (distance < 0.0)
        distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = allowed[i];
      end
    end
    return best;
  endfunction

  function automatic int settle_lanes(input real re_cycles_512);
    int lanes;
    lanes = lanes_from(re_cycles_512);
    if (lanes_arg > 0 && lanes_arg != lanes)
      fail($sformatf("+lanes=%0d disagrees with %0d lanes measured (%0.3f cycles per RE at 512 candidates)",
                     lanes_arg, lanes, re_cycles_512));
    return lanes;
  endfunction

  // runs
  task automatic run_workload();
    real re_cycles;
    real weighted;
    int candidates;
    int res;
    int total_res;
    int lanes;
    longint start;
    start = core_cycle;
    play_case("workload", READY_HIGH);
    if (!txn_mapped)
      fail("workload: transmissions do not map onto descriptors");
    weighted = 0.0;
    total_res = 0;
    for (int t = 0; t < n_txn; t++) begin
      measure(t, re_cycles, candidates, res);
      if (candidates != 512)
        fail($sformatf("workload transmission %0d has %0d candidates, not 512", t, candidates));
      weighted += re_cycles * real'(res);
      total_res += res;
    end
    re_cycles = weighted / real'(total_res);
    lanes = settle_lanes(re_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE re_cycles_512 %0.3f", re_cycles);
    $display("FIGURE cycles %0d", core_cycle - start);
    if (re_cycles > 1.05 * (512.0 / real'(lanes)))
      fail($sformatf("%0.3f cycles per RE at 512 candidates, above 1.05 x %0.3f", re_cycles, 512.0 / real'(lanes)));
  endtask

  task automatic run_sweep();
    real measured [int];
    real re_cycles;
    real bound;
    int candidates;
    int res;
    int lanes;
    play_case("sweep", READY_HIGH);
    if (!txn_mapped)
      fail("sweep: transmissions do not map onto descriptors");
    for (int t = 0; t < n_txn; t++) begin
      measure(t, re_cycles, candidates, res);
      measured[candidates] = re_cycles;
      if (res < 100)
        fail($sformatf("sweep transmission %0d has %0d REs, too few to measure", t, res));
    end
    for (int c = 4; c <= 512; c = c * 2) begin
      if (!measured.exists(c))
        fail($sformatf("sweep has no transmission at %0d candidates", c));
    end
    if (!measured.exists(512))
      return;
    lanes = settle_lanes(measured[512]);
    note($sformatf("sweep: %0d lanes from %0.3f cycles per RE at 512 candidates", lanes, measured[512]));
    foreach (measured[c]) begin
      bound = real'(c) / real'(lanes);
      if (bound < 4.0)
        bound = 4.0;
      note($sformatf("sweep: %0d candidates, %0.3f cycles per RE, limit %0.3f", c, measured[c], 1.05 * bound));
      if (measured[c] > 1.05 * bound)
        fail($sformatf("%0d candidates take %0.3f cycles per RE, above 1.05 x %0.3f", c, measured[c], bound));
    end
    if (measured.exists(32))
      $display("FIGURE re_cycles_32 %0.3f", measured[32]);
  endtask

  // Split a transmission's time at the LLR port into DMRS time and detection time
  // The first beat's delay and every gap above three regular gaps, each less one regular gap, count as DMRS time,
  // so the set-up and the pipeline's latency land there too.
  task automatic count_transmission(input int res, input int dmrs_cycles, input int stalls_expected);
    int nl;
    int md;
    int candidates;
    int first;
    int count;
    int stalls;
    longint gaps [$];
    longint sorted [$];
    longint regular;
    longint total;
    longint dmrs;
    longint detection;
    longint detection_cycles;
    longint sum;
    longint margin;
    if (!txn_mapped || n_txn != 1) begin
      fail($sformatf("%s: %0d transmissions, or not mapped onto descriptors; one is counted", case_name, n_txn));
      return;
    end
    if (sb_txn != 1) begin
      fail($sformatf("%s: the transmission did not arrive, nothing to count", case_name));
      return;
    end
    decode(desc_words[txn_desc[0]][63:0], nl, md, candidates);
    first = txn_start[0];
    count = txn_beats[0];
    if (candidates != 4 || count != (res * nl * md + 15) / 16) begin
      fail($sformatf("%s: %0d candidates and %0d beats, not 4 candidates and the beats of %0d REs", case_name,
                     candidates, count, res));
      return;
    end

    // Gaps between beats, the median one regular
    for (int b = 1; b < count; b++)
      gaps.push_back(beat_cycle[first + b] - beat_cycle[first + b - 1]);
    sorted = gaps;
    sorted.sort();
    regular = sorted[sorted.size() / 2];

    // DMRS time and detection time
    total = beat_cycle[first + count - 1] - desc_cycle[txn_desc[0]];
    dmrs = beat_cycle[first] - desc_cycle[txn_desc[0]] - regular;
    stalls = 0;
    foreach (gaps[i]) begin
      if (gaps[i] > 3 * regular) begin
        dmrs += gaps[i] - regular;
        stalls++;
      end
    end
    detection = total - dmrs;
    detection_cycles = 4 * longint'(res);
    sum = longint'(dmrs_cycles) + detection_cycles;
    margin = sum / 100;
    note($sformatf("%s: %0d cycles from descriptor to last beat against %0d, DMRS %0d against %0d, detection %0d against %0d",
                   case_name, total, sum, dmrs, dmrs_cycles, detection, detection_cycles));
    note($sformatf("%s: margin %0d cycles each", case_name, margin));
    note($sformatf("%s: %0d beats, regular gap %0d cycles, %0d stalls, %0.3f cycles per RE", case_name, count, regular,
                   stalls, real'(total) / real'(res)));

    // Hold each figure to its bound
    if (regular != 4 * 16 / (nl * md))
      fail($sformatf("%s: regular gap %0d cycles, not %0d (4 cycles an RE)", case_name, regular, 4 * 16 / (nl * md)));
    if (stalls != stalls_expected)
      fail($sformatf("%s: %0d stalls in the LLR stream, expected %0d", case_name, stalls, stalls_expected));
    if (total > sum + margin || total < sum - margin)
      fail($sformatf("%s: %0d cycles from descriptor to last beat, outside %0d +- %0d", case_name, total, sum, margin));
    if (dmrs > dmrs_cycles + margin || dmrs < dmrs_cycles - margin)
      fail($sformatf("%s: DMRS time %0d cycles, outside %0d +- %0d", case_name, dmrs, dmrs_cycles, margin));
    if (detection > detection_cycles + margin || detection < detection_cycles - margin)
      fail($sformatf("%s: detection time %0d cycles, outside %0d +- %0d", case_name, detection, detection_cycles,
                     margin));
  endtask

  // Count whole transmissions at 4 candidates over the full band
  task automatic run_transmission();
    play_case("transmission_none", READY_HIGH);
    count_transmission(6432, 1214, 1);

    // An interferer that starts at RB 51 has no span, so no symbol is shared and the count stays.
    load_case("transmission_none");
    note("transmission: transmission_none again with a folded interferer from subchannel 3 (RB 51) on pattern 0");
    desc_words[0][16:14] = 3'd3;
    desc_words[0][19:17] = 3'd2;
    desc_words[0][21:20] = 2'd3;
    desc_words[0][25:24] = 2'd0;
    desc_words[0][57:42] = 16'h0BAD;
    map_case();
    play_current(READY_HIGH);
    count_transmission(6432, 1214, 1);

    play_case("transmission_shared", READY_HIGH);
    count_transmission(5820, 10032, 3);
  endtask

  task automatic run_cases(input string names [$], input int ready);
    foreach (names[i])
      play_case(names[i], ready);
  endtask

  // An interferer that starts beyond RB 51 has an empty allocation after clipping, so its estimate is zero
  // everywhere. At 256QAM it is folded, which then adds nothing, and the LLRs are those of no interferer.
  task automatic run_interferer_beyond();
    load_case("mod_none");
    note("modulations: mod_none again with a folded interferer from subchannel 7 (beyond RB 51)");
    for (int k = 0; k < n_desc; k++) begin
      desc_words[k][16:14] = 3'd7;
      desc_words[k][19:17] = 3'(k % 7 + 1);
      desc_words[k][21:20] = 2'd3;
      desc_words[k][25:24] = 2'(k % 4);
      desc_words[k][57:42] = 16'h0BAD ^ 16'(k);
    end
    map_case();
    play_current(READY_HIGH);
  endtask

  task automatic run_slots();
    drop_timed = 1'b1;
    play_case("slots", READY_RANDOM);
    check_drop_timing(0);
    if (desc_stall_cycles == 0)
      fail("slots: desc_ready never went low, so the queue was never full");
    else if (desc_before_stall < 4)
      fail($sformatf("slots: desc_ready went low after %0d descriptors, the queue holds four", desc_before_stall));
    if (grid_stall_cycles == 0)
      fail("slots: grid_ready never went low, so the writer never waited");
    if (expected_drops == 0)
      fail("slots: the case drops no descriptor");
    run_dropped_last();
  endtask

  // Drop the last-flagged descriptor of a slot for its allocation, so that the slot stays open until RELEASE_WAIT
  // runs out. Until then the writer must hold the next slot at its symbol 1, because the slot still needs symbol 1.
  task automatic run_dropped_last();
    int first_beats;
    int slot_number;
    int last_line;
    longint gap;
    longint least;
    load_case("cfg_default");
    note("slots: cfg_default with its last descriptor dropped beyond RB 51, then its grid again as the next slot");
    ring_words[n_ring] = {A_RELEASE_WAIT, 16'd2};
    n_ring++;
    desc_words[1] = desc_words[0];
    desc_words[0][59] = 1'b0;
    desc_words[1][7:5] = 3'd5;
    desc_words[1][10:8] = 3'd2;
    desc_words[1][59] = 1'b1;
    n_desc = 2;
    first_beats = n_grid;
    slot_number = int'(grid_beats[0][132:128]);
    for (int g = 0; g < first_beats; g++) begin
      grid_beats[first_beats + g] = grid_beats[g];
      grid_beats[first_beats + g][132:128] = 5'((slot_number + 1) % 20);
    end
    n_grid = 2 * first_beats;
    meta_drops = 0;
    map_case();
    play_current(READY_HIGH);
    last_line = txn_start[n_txn - 1] + txn_beats[n_txn - 1] - 1;
    gap = grid_cycle[first_beats + 306] - beat_cycle[last_line];
    least = 2 * 256 - 32;
    note($sformatf("slots: symbol 1 of the next slot taken %0d cycles after the last LLR beat (at least %0d)", gap,
                   least));
    if (gap < least)
      fail($sformatf("slots: the writer took symbol 1 of the next slot %0d cycles after the open slot's last LLR beat, before RELEASE_WAIT closed it",
                     gap));
  endtask

  // Register map, commit rules and the ring's pass-through
  task automatic run_registers();
    int taken;
    logic [15:0] shift_b;
    logic [23:0] words_b [$];
    load_case("cfg_a");
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    note("registers: reset values");
    check_working_registers();
    reg_check(A_COMMIT);
    reg_check(A_DROP_COUNT);

    note("registers: masks, read-only and unlisted addresses");
    for (int a = 1; a <= 8'h0B; a++)
      reg_write(a[7:0], 16'hFFFF);
    reg_write(A_IDENT, 16'h0000);
    reg_write(A_DROP_COUNT, 16'h1234);
    reg_write(8'h07, 16'hFFFF);
    reg_write(8'h0C, 16'hFFFF);
    reg_write(8'h3F, 16'hFFFF);
    check_working_registers();
    reg_check(8'h07);
    reg_check(8'h0C);
    reg_check(8'h3F);
    reg_check(8'hFF);
    reg_check(A_DROP_COUNT);
    for (int a = 1; a <= 8'h0B; a++)
      reg_write(a[7:0], 16'h0000);
    check_working_registers();

    note("registers: frames for other nodes pass unchanged");
    other_node_frame(1'b1, 7'h2B, A_LLR_SHIFT, 16'h0007);
    other_node_frame(1'b0, 7'h15, A_IDENT, 16'h5A5A);
    other_node_frame(1'b1, 7'h00, A_SUBCH_SIZE, 16'h0011);
    check_working_registers();

    note("registers: COMMIT without bit 0 does not commit");
    reg_write(A_COMMIT, 16'h0006);
    repeat (20) @(posedge clk_ring);
    reg_check(A_COMMIT);

    // Write LLR_SHIFT right behind the commit, while the snapshot is in transfer.
    note("registers: a write during a transfer waits for the next commit");
    reset_pulse(1'b0, 1'b1, reset_ns);
    settle();
    configure(1'b0);
    ring_edge();
    ring_put({1'b1, NODE, A_COMMIT}, 1'b0);
    ring_put(16'h0001, 1'b0);
    ring_put({1'b1, NODE, A_LLR_SHIFT}, 1'b0);
    ring_put(reg_value[A_LLR_SHIFT] ^ 16'h0005, 1'b0);
    reg_value[A_LLR_SHIFT] = reg_value[A_LLR_SHIFT] ^ 16'h0005;
    wait_committed();
    reg_check(A_LLR_SHIFT);
    play_loaded(READY_RANDOM);

    // Commit cfg_b with another LLR_SHIFT, then the right one right behind it.
    note("registers: a commit during a transfer is sent after it");
    load_case("cfg_b");
    configure(1'b0);
    shift_b = reg_value[A_LLR_SHIFT];
    reg_write(A_LLR_SHIFT, shift_b ^ 16'h0003);
    ring_edge();
    ring_put({1'b1, NODE, A_COMMIT}, 1'b0);
    ring_put(16'h0001, 1'b0);
    ring_put({1'b1, NODE, A_LLR_SHIFT}, 1'b0);
    ring_put(shift_b, 1'b0);
    ring_put({1'b1, NODE, A_COMMIT}, 1'b0);
    ring_put(16'h0001, 1'b0);
    reg_value[A_LLR_SHIFT] = shift_b;
    wait_committed();
    play_loaded(READY_HIGH);

    // Commit cfg_b during a cfg_a transmission, with the frames back to back; cfg_a's LLRs must not change.
    note("registers: a commit during a transmission applies to the next");
    for (int i = 0; i < n_ring; i++)
      words_b.push_back(ring_words[i]);
    load_case("cfg_a");
    configure(1'b1);
    scoreboard_start();
    ready_mode = READY_RANDOM;
    start_streams(n_grid);
    while (sb_txn == 0 && sb_beat < 2)
      @(posedge clk_core);
    ring_edge();
    foreach (words_b[i]) begin
      ring_put({1'b1, NODE, words_b[i][23:16]}, 1'b0);
      ring_put(words_b[i][15:0], 1'b0);
      if (reg_mask(words_b[i][23:16]) != 16'h0000)
        reg_value[words_b[i][23:16]] = words_b[i][15:0] & reg_mask(words_b[i][23:16]);
    end
    if (sb_txn != 0)
      fail("registers: the cfg_a transmission ended before cfg_b was committed");
    wait_committed();
    wait_case_done();
    note($sformatf("%s: %0d transmissions checked", case_name, sb_txn));
    sb_active = 1'b0;
    load_case("cfg_b");
    check_working_registers();
    play_loaded(READY_RANDOM);

    // A ring reset brings back the reset values, and nothing leaves the queue until they are committed.
    note("registers: ring reset; the queue holds four descriptors until the next commit");
    reset_pulse(1'b0, 1'b1, reset_ns);
    settle();
    check_working_registers();
    reg_check(A_COMMIT);
    drop_watch_start("registers, queue released by a commit");
    fill_queue(6, taken);
    if (taken != 4)
      fail($sformatf("registers: %0d descriptors taken while no configuration was committed, the queue holds four", taken));
    commit();
    wait_polled_drops(16'd6);
    drop_watch_stop();
    check_drop_timing(1);
    wait_committed();
    wait_drop_count(16'd6);

    // A core reset alone clears DROP_COUNT and gets the committed reset values again.
    note("registers: core reset alone clears DROP_COUNT");
    reset_pulse(1'b1, 1'b0, reset_ns);
    settle();
    wait_drop_count(16'd0);
    wait_committed();
    load_case("cfg_default");
    play_loaded(READY_HIGH);

    // Fill the queue as a core reset ends. The snapshot sent again releases it, and the first drop finds the
    // status transfer idle, since the reset cleared both of its sides.
    note("registers: core reset with descriptors waiting as it ends; the first drop is timed");
    drop_watch_start("registers, queue filled as a core reset ends");
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    offer_dropped(6, 0);
    #(reset_ns);
    rst_core_n = 1'b1;
    wait_polled_drops(16'd6);
    drop_watch_stop();
    check_drop_timing(1);
    wait_drop_count(16'd6);
  endtask

  // Offer descriptors for slot 17, which never comes, gap cycles apart.
  task automatic offer_dropped(input int count, input int gap);
    queue_taken = 0;
    desc_busy = 1'b1;
    fork
      begin
        @(posedge clk_core);
        #(DRIVE_NS);
        for (int i = 0; i < count; i++) begin
          repeat (gap) @(posedge clk_core);
          #(DRIVE_NS);
          desc_offer_drop = 1'b1;
          desc_offer_index = -1;
          desc_valid = 1'b1;
          desc_data = 64'h0000_0000_0000_0111;
          @(posedge clk_core);
          while (desc_ready !== 1'b1)
            @(posedge clk_core);
          queue_taken++;
          #(DRIVE_NS);
          desc_valid = 1'b0;
        end
        desc_busy = 1'b0;
      end
    join_none
  endtask

  // Count the descriptors taken before desc_ready stays low. They go out ten cycles apart, so that the queue
  // also stands still with three entries.
  task automatic fill_queue(input int count, output int taken);
    int idle;
    offer_dropped(count, 10);
    idle = 0;
    while (idle < 300) begin
      @(posedge clk_core);
      idle = (desc_ready === 1'b1) ? 0 : idle + 1;
    end
    taken = queue_taken;
    note($sformatf("registers: %0d of %0d descriptors taken before desc_ready stayed low", taken, count));
  endtask

  task automatic wait_drop_count(input logic [15:0] expected);
    logic [15:0] value;
    real started;
    started = now_us();
    value = 16'hxxxx;
    while (now_us() - started < 20.0) begin
      reg_read(A_DROP_COUNT, value);
      if (value === expected)
        break;
    end
    if (value !== expected)
      fail($sformatf("DROP_COUNT reads %0d for 20 us, expected %0d", value, expected));
  endtask

  // Play the loaded case on the current configuration, without a reset.
  task automatic play_loaded(input int ready);
    ready_mode = ready;
    scoreboard_start();
    start_streams(n_grid);
    wait_case_done();
    note($sformatf("%s: %0d transmissions checked", case_name, sb_txn));
    if (sb_txn != n_txn)
      fail($sformatf("%s: %0d of %0d transmissions", case_name, sb_txn, n_txn));
    sb_active = 1'b0;
  endtask

  // R5: each reset in each cycle of a configuration transfer
  // Commit and read COMMIT back to back to find how long a transfer takes.
  task automatic measure_transfer(output real length_ns);
    logic [15:0] value;
    int reads;
    int first_done;
    reads = 16;
    ring_edge();
    ring_put({1'b1, NODE, A_COMMIT}, 1'b0);
    ring_put(16'h0001, 1'b0);
    for (int i = 0; i < reads; i++) begin
      ring_put({1'b0, NODE, A_COMMIT}, 1'b0);
      ring_put(16'h0000, 1'b1);
    end
    repeat (6) ring_edge();
    first_done = -1;
    for (int i = 0; i < reads; i++) begin
      value = ring_captured.pop_front();
      if (first_done < 0 && value[2:0] === 3'b101)
        first_done = i;
    end
    if (first_done < 0) begin
      fail("reset_transfer: a transfer takes longer than 32 clk_ring cycles");
      length_ns = 32.0 * 2.0 * RING_PERIOD_NS;
      wait_committed();
    end else begin
      length_ns = real'(2 * first_done + 2) * RING_PERIOD_NS;
    end
  endtask

  task automatic run_reset_transfer();
    string names [2] = '{"cfg_a", "cfg_b"};
    string kinds [3] = '{"core", "ring", "both"};
    real offset;
    real length_ns;
    real window;
    int iteration;
    int beats;
    load_case("cfg_b");
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);

    // Cover the measured transfer and one clk_ring cycle more, unless +window_ns says otherwise.
    measure_transfer(length_ns);
    window = window_ns > 0.0 ? window_ns : length_ns + RING_PERIOD_NS;
    note($sformatf("reset_transfer: a transfer ends within %0.1f ns of the COMMIT data word; resets from 0 to %0.1f ns in steps of %0.3f ns",
                   length_ns, window, step_ns));
    quiet_load = 1'b1;
    drain_cycles = 100;
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      offset = 0.0;
      while (offset <= window) begin
        load_case(names[iteration % 2]);
        beats = 306 * (case_pssch_len + 1);
        if (beats > n_grid)
          beats = n_grid;
        write_registers(iteration < 2);

        // Write COMMIT and reset at the offset after its data word was taken.
        ring_edge();
        ring_put({1'b1, NODE, A_COMMIT}, 1'b0);
        ring_put(16'h0001, 1'b0);
        #(offset);
        reset_pulse(kind != 1, kind != 0, reset_ns);
        settle();
        scoreboard_start();
        ready_mode = READY_HIGH;
        if (kind != 0) begin
          if (iteration % 4 == 0)
            check_working_registers();
          reg_check(A_COMMIT);

          // Write the registers again while the grid streams in; nothing may start before the commit.
          start_streams(beats);
          write_registers(1'b0);
          while (grid_busy || desc_busy)
            @(posedge clk_core);
          repeat (200) @(posedge clk_core);
          if (beats_taken != 0 || sb_txn != 0 || sb_beat != 0)
            fail($sformatf("%s reset at %0.3f ns: LLRs before the configuration was committed again", kinds[kind], offset));
          commit();
          wait_committed();
        end else begin
          wait_committed();
          if (iteration % 4 == 0)
            check_working_registers();
          start_streams(beats);
        end
        wait_case_done();
        if (sb_txn != n_txn)
          fail($sformatf("%s reset at %0.3f ns: %0d of %0d transmissions", kinds[kind], offset, sb_txn, n_txn));
        sb_active = 1'b0;
        beats_taken = 0;
        iteration++;
        offset += step_ns;
      end
      note($sformatf("reset_transfer: %s resets done, %0d iterations so far", kinds[kind], iteration));
    end
    quiet_load = 1'b0;
    drain_cycles = 300;
  endtask

  // R6: an access in the first cycle after each reset ends
  task automatic run_first_cycle();
    string kinds [3] = '{"core", "ring", "both"};
    logic [15:0] header;
    logic [15:0] seen [$];
    int waited;
    int first_out;
    int quiet;
    header = {1'b0, NODE, A_IDENT};
    load_case("cfg_a");
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);

    for (int kind = 0; kind < 3; kind++) begin
      load_case(kind == 1 ? "cfg_b" : "cfg_a");
      note($sformatf("first_cycle: %s reset with accesses waiting", kinds[kind]));
      if (kind != 1)
        rst_core_n = 1'b0;
      if (kind != 0) begin
        rst_ring_n = 1'b0;
        reg_defaults();
      end

      // Offer a grid beat, a descriptor and a ring header inside the reset.
      fork
        begin
          #(reset_ns);
        end
        begin
          repeat (4) @(posedge clk_core);
          ready_mode = READY_HIGH;
          beats_taken = 0;
          if (kind != 1) begin
            desc_present_now = 1'b1;
            start_streams(n_grid);
          end
          if (kind != 0) begin
            ring_monitor_off = 1'b1;
            ring_edge();
            ring_in_valid = 1'b1;
            ring_in_data = header;
          end
        end
      join
      if (kind != 1)
        rst_core_n = 1'b1;
      if (kind != 0)
        rst_ring_n = 1'b1;
      @(posedge clk_core);
      scoreboard_start();

      // The node must take the first word after the reset as a header.
      if (kind != 0) begin
        waited = 0;
        seen.delete();
        @(posedge clk_ring);
        while (ring_out_valid !== 1'b1 && waited < 12) begin
          @(posedge clk_ring);
          waited++;
        end
        first_out = ring_high_edges + 1;
        quiet = 0;
        while (quiet < 6) begin
          if (ring_out_valid === 1'b1) begin
            seen.push_back(ring_out_data);
            quiet = 0;
          end else begin
            quiet++;
          end
          #(DRIVE_NS);
          ring_in_valid = 1'b0;
          if (quiet == 3 && seen.size() % 2 == 1) begin
            ring_in_valid = 1'b1;
            ring_in_data = 16'h0000;
          end
          @(posedge clk_ring);
        end
        note($sformatf("first_cycle: first ring word out at clk_ring edge %0d after the ring reset, %0d words",
                       first_out, seen.size()));
        if (seen.size() < 2 || seen.size() % 2 == 1)
          fail($sformatf("first_cycle: %0d ring words out after the ring reset", seen.size()));
        if (first_out > 6)
          fail($sformatf("first_cycle: the first ring word came out at edge %0d after the ring reset", first_out));
        foreach (seen[i]) begin
          if (i % 2 == 0 && seen[i] !== header)
            fail($sformatf("first_cycle: ring word %0d after the reset is %04h, expected the header %04h", i, seen[i],
                           header));
          if (i % 2 == 1 && seen[i] !== IDENT_VALUE)
            fail($sformatf("first_cycle: ring word %0d after the reset is %04h, expected IDENT", i, seen[i]));
        end
        ring_monitor_off = 1'b0;
        check_working_registers();
        reg_check(A_COMMIT);
        configure(1'b1);
        if (kind == 1)
          start_streams(n_grid);
      end

      if (kind != 1) begin
        while (first_grid_edge == -1 || first_desc_edge == -1)
          @(posedge clk_core);
        note($sformatf("first_cycle: grid beat taken at clk_core edge %0d and descriptor at edge %0d after the core reset",
                       first_grid_edge, first_desc_edge));
        if (first_grid_edge != first_desc_edge || first_grid_edge < 1 || first_grid_edge > 4)
          fail($sformatf("first_cycle: grid beat at edge %0d, descriptor at edge %0d after the core reset",
                         first_grid_edge, first_desc_edge));
      end
      wait_case_done();
      if (sb_txn != n_txn)
        fail($sformatf("first_cycle: %0d of %0d transmissions", sb_txn, n_txn));
      sb_active = 1'b0;
    end
  endtask

  // R7 and R8: resets while the streams run
  task automatic core_reset_when_grid(input int beat);
    while (grid_sent < beat)
      @(posedge clk_core);
    #(0.1);
    note($sformatf("core reset at grid beat %0d, grid_valid %b", grid_sent, grid_valid));
    reset_pulse(1'b1, 1'b0, reset_ns);
  endtask

  task automatic run_reset_core();
    load_case("stream");
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);
    if (n_slots < 4)
      fail("reset_core: the stream case needs four slots or more");
    junk_beats = 37;
    ready_mode = READY_RANDOM;
    scoreboard_start();
    start_streams(n_grid);
    core_reset_when_grid(slot_start[1] + 2000);
    core_reset_when_grid(slot_start[2] + 700);
    wait_case_done();
    note($sformatf("reset_core: %0d transmissions, %0d cut, %0d skipped", n_txn, sb_cut, sb_skipped));
    if (sb_txn != n_txn)
      fail($sformatf("reset_core: stopped at transmission %0d of %0d", sb_txn, n_txn));
    sb_active = 1'b0;
  endtask

  task automatic background_reads();
    logic [15:0] value;
    bit ok;
    while (ring_background) begin
      ring_frame(1'b0, NODE, (ring_background_reads % 2 == 0) ? A_IDENT : A_RELEASE_WAIT, 16'h0000, value, ok);
      if (ok && ring_background_reads % 2 == 0 && value !== IDENT_VALUE)
        fail($sformatf("IDENT reads %04h during traffic", value));
      ring_background_reads++;
      repeat (3) @(posedge clk_ring);
    end
  endtask

  function automatic int slot_of_txn(input int t);
    if (!txn_mapped || t >= n_txn)
      return -1;
    return int'(desc_words[txn_desc[t]][4:0]);
  endfunction

  // Wait until a transmission of the given slot is leaving the block, at its third beat.
  task automatic wait_llr_of_slot(input int slot);
    while (!(sb_active && !sb_resync && slot_of_txn(sb_txn) == slot && sb_beat >= 2 && llr_valid === 1'b1))
      @(posedge clk_core);
  endtask

  task automatic run_reset_streams();
    int target;
    load_case("stream");
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);
    if (n_slots < 5 || !txn_mapped) begin
      fail("reset_streams: the stream case needs five slots and one transmission per descriptor");
      return;
    end
    ready_mode = READY_RANDOM;
    scoreboard_start();
    start_streams(n_grid);

    // both resets with a grid beat on offer
    while (grid_sent < slot_start[0] + 1500)
      @(posedge clk_core);
    #(0.1);
    note($sformatf("both resets at grid beat %0d, grid_valid %b", grid_sent, grid_valid));
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);

    // core reset as a descriptor is offered
    target = -1;
    for (int k = 0; k < n_desc && target < 0; k++) begin
      if (int'(desc_words[k][95:64]) > slot_start[1])
        target = k;
    end
    while (!(desc_sent == target && grid_sent + 2 >= int'(desc_words[target][95:64])))
      @(posedge clk_core);
    #(0.1);
    note($sformatf("core reset as descriptor %0d is offered", target));
    reset_pulse(1'b1, 1'b0, reset_ns);

    // core reset with an LLR beat held by llr_ready low
    wait_llr_of_slot(int'(grid_beats[slot_start[2]][132:128]));
    ready_force_low = 1'b1;
    repeat (3) @(posedge clk_core);
    #(0.1);
    note($sformatf("core reset with an LLR beat held, transmission %0d beat %0d", sb_txn, sb_beat));
    reset_pulse(1'b1, 1'b0, reset_ns);
    ready_force_low = 1'b0;

    // Reset the ring between a header and its data word while slot 3 is detected; nothing may be lost.
    wait_llr_of_slot(int'(grid_beats[slot_start[3]][132:128]));
    ring_data_gap = 6;
    ring_background = 1'b1;
    fork
      background_reads();
    join_none
    repeat (2) @(posedge clk_ring);
    while (!ring_mid_frame)
      @(posedge clk_ring);
    @(posedge clk_ring);
    #(0.3);
    note($sformatf("ring reset between a header and its data word, transmission %0d beat %0d", sb_txn, sb_beat));
    ring_background = 1'b0;
    ring_aborted = 1'b1;
    reset_pulse(1'b0, 1'b1, reset_ns);
    settle();
    ring_aborted = 1'b0;
    ring_data_gap = 0;
    ring_captured.delete();
    check_working_registers();
    reg_check(A_COMMIT);
    configure(1'b1);

    wait_case_done();
    note($sformatf("reset_streams: %0d transmissions, %0d cut, %0d skipped", n_txn, sb_cut, sb_skipped));
    if (sb_txn != n_txn)
      fail($sformatf("reset_streams: stopped at transmission %0d of %0d", sb_txn, n_txn));
    sb_active = 1'b0;
  endtask

  // Keep the first slots of the loaded case only.
  task automatic keep_slots(input int count);
    int kept;
    if (count >= n_slots)
      return;
    kept = 0;
    for (int i = 0; i < n_txn; i++) begin
      if (txn_slot[i] >= 0 && txn_slot[i] < count)
        kept = i + 1;
    end
    n_txn = kept;
    kept = 0;
    for (int k = 0; k < n_desc; k++) begin
      if (int'(desc_words[k][95:64]) < slot_start[count])
        kept = k + 1;
    end
    n_desc = kept;
    n_grid = slot_start[count];
    n_slots = count;
    expected_drops = 0;
    note($sformatf("%s: first %0d slots, %0d transmissions", case_name, count, n_txn));
  endtask

  task automatic run_backpressure();
    junk_beats = 37;
    load_case("stream");
    keep_slots(3);
    reset_pulse(1'b1, 1'b1, reset_ns);
    settle();
    configure(1'b1);
    play_loaded(READY_LONG);
    note($sformatf("backpressure: grid held %0d cycles", grid_stall_cycles));
    check_drops();
  endtask

  // main sequence
  initial begin
    string text;
    string review_cases [$];
    string modulation_cases [$];

    // Set every bench variable, because a run may start from random or all-ones state.
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    grid_data = '0;
    grid_valid = 1'b0;
    grid_first = 1'b0;
    grid_slot = '0;
    desc_data = '0;
    desc_valid = 1'b0;
    llr_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    ring_cycle = 0;
    last_progress = 0;
    errors = 0;
    core_epoch = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 1'b0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_reset_acted = 1'b0;
    grid_sent = 0;
    grid_stop = 0;
    grid_busy = 1'b0;
    desc_sent = 0;
    desc_busy = 1'b0;
    desc_present_now = 1'b0;
    desc_stall_cycles = 0;
    grid_stall_cycles = 0;
    desc_before_stall = -1;
    first_grid_edge = -1;
    first_desc_edge = -1;
    ready_mode = READY_HIGH;
    ready_hold = 0;
    ready_force_low = 1'b0;
    ready_state = 1'b1;
    beats_taken = 0;
    sb_active = 1'b0;
    sb_txn = 0;
    sb_beat = 0;
    sb_resync = 1'b0;
    sb_resync_from = 0;
    sb_cut = 0;
    sb_skipped = 0;
    sb_held_valid = 1'b0;
    sb_held_beat = '0;
    ring_latency = -1;
    ring_mid_frame = 1'b0;
    ring_aborted = 1'b0;
    ring_data_gap = 0;
    ring_background = 1'b0;
    ring_background_reads = 0;
    ring_words_sent = 0;
    ring_words_out = 0;
    ring_lock = 1'b0;
    ring_wanted = 0;
    drop_watch = 1'b0;
    drop_timed = 1'b0;
    drop_label = "";
    drop_poller_running = 1'b0;
    desc_offer_drop = 1'b0;
    desc_offer_index = -1;
    drop_left = 0;
    drop_ordinal = 0;
    drop_previous_ps = -1;
    drop_last_value = 16'd0;
    drop_reads = 0;
    drop_checked_quiet = 0;
    drop_checked_any = 0;
    drop_seen_quiet = 0;
    drop_seen_any = 0;
    drop_judged_quiet = 0;
    desc_ready_seen = 1'b1;
    core_edge_ps = 0;
    previous_core_edge_ps = 0;
    ring_first_edge_ps = -1;
    ring_release_ps = 0;
    n_ring = 0;
    n_grid = 0;
    n_desc = 0;
    n_llr = 0;
    n_txn = 0;
    meta_drops = 0;
    expected_drops = 0;
    txn_mapped = 1'b0;
    reg_defaults();
    quiet_load = 1'b0;
    drain_cycles = 300;
    queue_taken = 0;
    junk_beats = 0;
    checks_on = 1'b1;

    // plusargs
    test_name = "workload";
    if ($value$plusargs("test=%s", text))
      test_name = text;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng_state = 32'h9E3779B9 ^ unsigned'(seed);
    if (rng_state == 0)
      rng_state = 1;
    case_dir = "tests/cases";
    if ($value$plusargs("cases=%s", text))
      case_dir = text;
    lanes_arg = 0;
    if ($value$plusargs("lanes=%d", lanes_arg))
      ;
    stall_limit = 300000;
    if ($value$plusargs("stall=%d", stall_limit))
      ;
    timeout_us = 3000.0;
    if ($value$plusargs("timeout_us=%s", text))
      timeout_us = text.atoreal();
    window_ns = 0.0;
    if ($value$plusargs("window_ns=%s", text))
      window_ns = text.atoreal();
    step_ns = 0.7;
    if ($value$plusargs("step_ns=%s", text))
      step_ns = text.atoreal();

    // The minimum reset is 20 ns and eight cycles of each clock.
    #0.01;
    reset_ns = 20.0;
    if (reset_ns < 8.0 * RING_PERIOD_NS)
      reset_ns = 8.0 * RING_PERIOD_NS;
    if (reset_ns < 8.0 * core_period_ns)
      reset_ns = 8.0 * core_period_ns;
    note($sformatf("test %s, clk_core %0.4f ns, clk_ring %0.1f ns, resets of %0.1f ns, seed %0d", test_name,
                   core_period_ns, RING_PERIOD_NS, reset_ns, seed));

    // power-up reset
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    settle();

    case (test_name)
      "workload": run_workload();
      "sweep": run_sweep();
      "review": begin
        review_cases = '{"review_r1", "review_r2", "review_r3", "review_pscch", "basic", "dmrs4", "review_r13",
                         "full_scale"};
        run_cases(review_cases, READY_RANDOM);
      end
      "modulations": begin
        modulation_cases = '{"mod_none", "mod_fold", "mod_int", "alloc_edges", "cand32"};
        run_cases(modulation_cases, READY_RANDOM);
        run_interferer_beyond();
      end
      "transmission": run_transmission();
      "slots": run_slots();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "reset_transfer": run_reset_transfer();
      "first_cycle": run_first_cycle();
      "reset_core": run_reset_core();
      "reset_streams": run_reset_streams();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      note($sformatf("%s: done after %0d core cycles", test_name, core_cycle));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Descriptor queue
module iad_descriptor_queue (
  input  logic                clk,
  input  logic                rst,
  input  logic [63:0]         desc_data,
  input  logic                desc_valid,
  output logic                desc_ready,
  output logic                port_held,
  output logic                head_valid,
  output iad_pkg::desc_t      head,
  input  logic                head_pop,
  output logic [3:0]          entry_valid,
  output logic [3:0][4:0]     entry_slot
);

  localparam int ENTRIES = 4;

  logic [63:0]        entry [ENTRIES];
  logic [ENTRIES-1:0] held;
  logic [63:0]        port_word;
  logic               port_held_next;
  logic               take;
  logic               ready_port;
  logic [ENTRIES-1:0] at_count;
  logic [ENTRIES-2:0] at_count_above;
  logic               ready;
  logic               push;
  logic               pop;
  logic               grow;
  logic               shrink;
  logic [ENTRIES:0]   fill;
  logic [ENTRIES:0]   fill_next;

  // Capture the port in a register of its own
  // The port then drives one register near its pins, and the queue is fed from there a cycle later. The port's
  // ready counts the captured word, so the queue and the capture register together hold four descriptors.
  assign desc_ready = ready_port;
  assign take = desc_valid & ready_port;
  assign push = port_held & ready;
  assign port_held_next = take | (port_held & ~push);

  always_ff @(posedge clk) begin
    if (take) begin
      port_word <= desc_data;
    end
  end

  assign pop = head_pop & held[0];
  assign grow = push & ~pop;
  assign shrink = pop & ~push;

  // Shift towards the head on a pop and write the captured word into the first free entry.
  // The free entry takes the captured word whether or not it is held, so only the fill waits for port_held.
  // Both outcomes are formed first and the pop picks one, because it arrives late from the scheduler.
  // The entry selects come straight from flops of the fill: at_count[i] is set while i entries are held, and
  // at_count_above[i] while i+1 are held, so that each drives only one entry's 64 bits.
  // at_count_above[0] is also set while the queue is empty: the head then takes the port's word on a pop as well,
  // so the entries can take the pop unguarded.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [63:0] kept_word;
    logic [63:0] shifted_word;

    assign kept_word = at_count[i] ? port_word : entry[i];
    if (i < ENTRIES - 1) begin : g_shift
      assign shifted_word = at_count_above[i] ? port_word : entry[i+1];
    end else begin : g_last
      assign shifted_word = entry[i];
    end

    always_ff @(posedge clk) begin
      entry[i] <= head_pop ? shifted_word : kept_word;
    end
  end

  // Step the fill, one-hot by the number of entries held.
  // The port's ready has a flop of its own, which drives nothing else.
  assign fill = {~ready, at_count};

  always_comb begin
    for (int k = 0; k <= ENTRIES; k++) begin
      if (grow) begin
        fill_next[k] = (k > 0) ? fill[k-1] : 1'b0;
      end else if (shrink) begin
        fill_next[k] = (k < ENTRIES) ? fill[k+1] : 1'b0;
      end else begin
        fill_next[k] = fill[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_count <= 4'b0001;
      at_count_above <= 3'b001;
      ready <= 1'b1;
      held <= 4'b0000;
      ready_port <= 1'b1;
      port_held <= 1'b0;
    end else begin
      ready_port <= ~fill_next[ENTRIES] & ~(fill_next[ENTRIES-1] & port_held_next);
      port_held <= port_held_next;
      at_count <= fill_next[ENTRIES-1:0];
      at_count_above <= {fill_next[ENTRIES-1:2], fill_next[1] | fill_next[0]};
      ready <= ~fill_next[ENTRIES];
      if (grow) begin
        held <= {held[ENTRIES-2:0], 1'b1};
      end else if (shrink) begin
        held <= {1'b0, held[ENTRIES-1:1]};
      end
    end
  end

  assign head_valid = held[0];
  assign head = iad_pkg::desc_t'(entry[0]);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_status
    assign entry_valid[i] = held[i];
    assign entry_slot[i] = entry[i][4:0];
  end

endmodule

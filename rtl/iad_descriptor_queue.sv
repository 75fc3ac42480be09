// Descriptor queue
module iad_descriptor_queue (
  input  logic                clk,
  input  logic                rst,
  input  logic [63:0]         desc_data,
  input  logic                desc_valid,
  output logic                desc_ready,
  output logic                head_valid,
  output iad_pkg::desc_t      head,
  input  logic                head_pop,
  output logic [3:0]          entry_valid,
  output logic [3:0][4:0]     entry_slot
);

  localparam int ENTRIES = 4;

  logic [63:0] entry [ENTRIES];
  logic [2:0]  count;
  logic        ready;
  logic        push;
  logic        pop;

  assign desc_ready = ready;
  assign push = desc_valid & ready;
  assign pop = head_pop & (count != 3'd0);

  // Shift towards the head on a pop and write the port into the first free entry.
  // The free entry takes the port's word whether or not it is valid, so only the count waits for desc_valid.
  // Both outcomes are formed first and the pop picks one, because it arrives late from the scheduler.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [63:0] kept_word;
    logic [63:0] shifted_word;

    assign kept_word = (ready & (count == 3'(i))) ? desc_data : entry[i];
    if (i < ENTRIES - 1) begin : g_shift
      assign shifted_word = (ready & (count == 3'(i + 1))) ? desc_data : entry[i+1];
    end else begin : g_last
      assign shifted_word = entry[i];
    end

    always_ff @(posedge clk) begin
      entry[i] <= pop ? shifted_word : kept_word;
    end
  end

  // Count entries and keep ready from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      ready <= 1'b1;
    end else begin
      count <= count + {2'b00, push} - {2'b00, pop};
      ready <= pop | (count <= 3'd2) | ((count == 3'd3) & ~push);
    end
  end

  assign head_valid = count != 3'd0;
  assign head = iad_pkg::desc_t'(entry[0]);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_status
    assign entry_valid[i] = count > 3'(i);
    assign entry_slot[i] = entry[i][4:0];
  end

endmodule

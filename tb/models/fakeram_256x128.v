// Behavioural model of the 256x128 SRAM macro
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // Power intent: the wrapper's clock gate passes an edge only in a cycle that accesses the macro, so an edge
  // with ce_in at 0 is an error. The first two edges are not judged, since the gate's latch may hold a power-up
  // value that no low phase has set yet. A scan shift clocks the macros through the gate's test pin, so a
  // bench that shifts gives +sram_clock_free.
  // Synthesis reads this model only to elaborate, and leaves the check out.
`ifndef SYNTHESIS
  integer edges = 0;
  reg     judge_edges = 1'b1;
  initial if ($test$plusargs("sram_clock_free")) judge_edges = 1'b0;

  always @(posedge clk) begin
    if (edges < 2)
      edges <= edges + 1;
    else if (judge_edges && ce_in === 1'b0)
      $error("%m: clock edge with ce_in low at %0t", $time);
  end
`endif

  always @(posedge clk) begin
    // Read the old word, then store the new one; the output holds while disabled.
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule

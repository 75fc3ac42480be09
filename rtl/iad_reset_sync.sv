// Reset synchronizer
module iad_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Assert and release at clock edges, so every register can reset synchronously.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // In test mode the reset comes straight from the port.
  assign rst = scan_mode ? ~rst_n : stage2;

endmodule

// 256x64 SRAM wrapper
module iad_sram_256x64 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // Clock the macro only in cycles that access it
  // The macro's clock pin draws its internal power on every edge, enabled or not, and most cycles access no
  // macro. ce comes straight from a register in every unit, so the gate's enable has nearly a whole period.
  iad_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

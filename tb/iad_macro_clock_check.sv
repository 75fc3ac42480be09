// SRAM macro clock check
`timescale 1ns/1ps

package iad_macro_clock_check_pkg;
  int macros = 0;
endpackage

module iad_macro_clock_check (
  input logic clk,
  input logic gated_clk,
  input logic ce,
  input logic test_enable
);

  string path;
  int    dot;
  string macro;
  logic  settled = 1'b0;

  // Name the macro beside this checker
  initial begin
    path = $sformatf("%m");
    dot = path.len() - 1;
    while (dot > 0 && path[dot] != ".") dot--;
    macro = {path.substr(0, dot), "u_macro"};
    iad_macro_clock_check_pkg::macros++;
  end

  // Judge no edge before the first low phase, which is when the gate's latch first takes its enable
  always @(negedge clk) settled <= 1'b1;

  // Flag an edge that the gate passed with the access enable and the test pin both low
  always @(posedge gated_clk) begin
    if (settled && ce === 1'b0 && test_enable === 1'b0)
      $error("macro clock check: %s clocked with ce low at %0.3f ns", macro, $realtime);
  end

endmodule

module iad_macro_clock_count (
  input logic clk
);

  localparam int MACROS = 27;

  logic reported = 1'b0;

  // Report how many macros are watched, once, and fail if the binds missed one
  always @(posedge clk) begin
    if (!reported) begin
      reported <= 1'b1;
      if (iad_macro_clock_check_pkg::macros == MACROS)
        $display("macro clock check: watching %0d SRAM macros", iad_macro_clock_check_pkg::macros);
      else
        $error("macro clock check: watching %0d SRAM macros, expected %0d",
               iad_macro_clock_check_pkg::macros, MACROS);
    end
  end

endmodule

bind iad_sram_256x128 iad_macro_clock_check u_macro_clock_check (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .ce          (ce),
  .test_enable (test_enable)
);

bind iad_sram_256x64 iad_macro_clock_check u_macro_clock_check (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .ce          (ce),
  .test_enable (test_enable)
);

bind iad iad_macro_clock_count u_macro_clock_count (
  .clk (clk_core)
);

// SRAM macro clock check
`timescale 1ns/1ps

package iad_macro_clock_check_pkg;
  int macros = 0;
endpackage

module iad_macro_clock_check (
  input logic clk,
  input logic ce
);

  string path;
  int    dot;
  string macro;
  bit    judge = 1'b1;
  int    edges = 0;

  // Name the macro that holds this checker
  initial begin
    path = $sformatf("%m");
    dot = path.len() - 1;
    while (dot > 0 && path[dot] != ".") dot--;
    macro = path.substr(0, dot - 1);
    iad_macro_clock_check_pkg::macros++;
    if ($test$plusargs("sram_clock_free")) judge = 1'b0;
  end

  // Flag an edge that comes with ce low
  // The first edge is not judged, because the gate's latch may still hold its power-up value. By the second edge the
  // clock has been low, so the latch has taken its enable.
  always @(posedge clk) begin
    if (edges < 1)
      edges <= edges + 1;
    else if (judge && ce === 1'b0)
      $error("macro clock check: %s clocked with ce low at %0.3f ns", macro, $realtime);
  end

endmodule

module iad_macro_clock_count (
  input logic clk
);

  localparam int MACROS = 27;

  bit reported = 1'b0;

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

bind fakeram_256x128 iad_macro_clock_check u_macro_clock_check (
  .clk (clk),
  .ce  (ce_in)
);

bind fakeram_256x64 iad_macro_clock_check u_macro_clock_check (
  .clk (clk),
  .ce  (ce_in)
);

bind iad iad_macro_clock_count u_macro_clock_count (
  .clk (clk_core)
);

// Reciprocal square root
module iad_rsqrt #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      mantissa,
  output logic [4:0]       shift_half
);

  localparam int PAIRS = (WIDTH + 1) / 2;

  logic [2*PAIRS-1:0] even_value;
  logic [2*PAIRS+6:0] scaled;
  logic [4:0]         top_pair;
  logic [8:0]         window;
  logic [8:0]         index_q;

  // find the highest nonzero bit pair
  assign even_value = (2 * PAIRS)'(value);

  always_comb begin
    top_pair = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (|even_value[2*k +: 2]) begin
        top_pair = 5'(k);
      end
    end
  end

  // take nine bits from the top pair down
  assign scaled = {even_value, 7'b0};
  assign window = scaled[2*top_pair +: 9];

  always_ff @(posedge clk) begin
    index_q <= window - 9'd128;
    shift_half <= top_pair;
  end

  iad_rsqrt_rom u_rom (
    .index (index_q),
    .value (mantissa)
  );

endmodule

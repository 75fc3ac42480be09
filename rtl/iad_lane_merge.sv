// Lane merge and LLRs
module iad_lane_merge (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // last lane of the chain
  input  logic [15:0]                best,
  input  logic [1:0][7:0]            best_bits,
  input  logic [1:0][7:0][15:0]      other,
  input  logic [8:0]                 re,
  input  logic                       slice_last,
  input  logic                       minima_last,

  // one LLR record per RE
  output logic                       llr_valid,
  output iad_pkg::llr_rec_t          llr_rec
);

  // Keep the RE fields until the minima are final
  // The fields pass through two registers, because the next RE's slicing can end before this RE's minima are final.
  logic       sliced_first;
  logic       sliced_last;
  logic [3:0] sliced_shift;
  logic       sliced_two_layers;
  logic [1:0] sliced_qd;
  logic       held_first;
  logic       held_last;
  logic [3:0] held_shift;
  logic       held_two_layers;
  logic [1:0] held_qd;
  logic       final_minima;

  always_ff @(posedge clk) begin
    if (slice_last) begin
      sliced_first <= re[8];
      sliced_last <= re[7];
      sliced_shift <= re[6:3];
      sliced_two_layers <= re[2];
      sliced_qd <= re[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (minima_last) begin
      held_first <= sliced_first;
      held_last <= sliced_last;
      held_shift <= sliced_shift;
      held_two_layers <= sliced_two_layers;
      held_qd <= sliced_qd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_minima <= 1'b0;
    end else begin
      final_minima <= minima_last;
    end
  end

  // Form the LLR of each layer and bit
  // With d = other - best, a best of bit 1 gives (-d) >>> s = ~((d - 1) >>> s), so one subtraction serves both signs.
  logic [1:0][7:0][7:0] layer_llr;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar k = 0; k < 8; k++) begin : g_bit
      logic               bit_one;
      logic signed [16:0] distance;
      logic signed [16:0] shifted;
      logic signed [7:0]  limit;
      logic signed [7:0]  magnitude;

      assign bit_one = best_bits[layer][k];
      assign distance = $signed({1'b0, other[layer][k]}) - $signed({1'b0, best}) - 17'(bit_one);
      assign shifted = distance >>> held_shift;
      assign limit = bit_one ? 8'sd126 : 8'sd127;
      assign magnitude = shifted > 17'(limit) ? limit : shifted[7:0];
      assign layer_llr[layer][k] = bit_one ? ~magnitude : magnitude;
    end
  end

  // Order the LLRs: layer 0's bits, then layer 1's
  logic [3:0]       desired_bits;
  logic [15:0][7:0] ordered;

  assign desired_bits = {1'b0, held_qd, 1'b0} + 4'd2;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ordered[j] = 8'd0;
      if (j < 8 && 4'(j) < desired_bits) begin
        ordered[j] = layer_llr[0][j % 8];
      end else if (held_two_layers && 5'(j) < {desired_bits, 1'b0}) begin
        for (int qd = 0; qd < 4; qd++) begin
          if (held_qd == 2'(qd) && j >= 2 * qd + 2) begin
            ordered[j] = layer_llr[1][(j - 2 * qd - 2) % 8];
          end
        end
      end
    end
  end

  // Register the record
  logic             record_clk;
  logic [15:0][7:0] record_llr;
  logic             record_first;
  logic             record_last;
  logic [4:0]       record_count;

  iad_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (final_minima | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_llr <= ordered;
    record_first <= held_first;
    record_last <= held_last;
    record_count <= held_two_layers ? {desired_bits, 1'b0} : {1'b0, desired_bits};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= final_minima;
    end
  end

  assign llr_rec.first = record_first;
  assign llr_rec.last = record_last;
  assign llr_rec.count = record_count;
  assign llr_rec.llr = record_llr;

endmodule

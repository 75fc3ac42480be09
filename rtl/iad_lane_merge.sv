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

  // Step through the four quarters of the minima, one a cycle from the cycle after the last slot
  // The last lane's minima hold for that one cycle only, so quarter 0 is taken from them at once and the other three
  // from a copy. The RE fields hold until the last quarter, because the next RE's last slot is T >= 4 cycles later.
  logic [3:0] quarter;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter <= 4'd0;
    end else begin
      quarter <= {quarter[2:0], minima_last};
    end
  end

  // Copy the minima for quarters 1 to 3
  logic                  copy_clk;
  logic [15:0]           copy_best;
  logic [1:0][7:0]       copy_bits;
  logic [2:0][3:0][15:0] copy_other;

  iad_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (quarter[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_best <= best;
    copy_bits <= best_bits;
    copy_other <= {other[1], other[0][7:4]};
  end

  // Select the quarter's least metric, bits and other minima
  logic [15:0]      quarter_best;
  logic [3:0]       quarter_bits;
  logic [3:0][15:0] quarter_other;

  always_comb begin
    quarter_best = copy_best;
    quarter_bits = copy_bits[1][7:4];
    quarter_other = copy_other[2];
    if (quarter[0]) begin
      quarter_best = best;
      quarter_bits = best_bits[0][3:0];
      quarter_other = other[0][3:0];
    end else if (quarter[1]) begin
      quarter_bits = copy_bits[0][7:4];
      quarter_other = copy_other[0];
    end else if (quarter[2]) begin
      quarter_bits = copy_bits[1][3:0];
      quarter_other = copy_other[1];
    end
  end

  // Form four LLRs
  // With d = other - best, a best of bit 1 gives (-d) >>> s = ~((d - 1) >>> s), so one subtraction serves both signs.
  logic [3:0][7:0] quarter_llr;

  for (genvar k = 0; k < 4; k++) begin : g_bit
    logic               bit_one;
    logic signed [16:0] distance;
    logic signed [16:0] shifted;
    logic signed [7:0]  limit;
    logic signed [7:0]  magnitude;

    assign bit_one = quarter_bits[k];
    assign distance = $signed({1'b0, quarter_other[k]}) - $signed({1'b0, quarter_best}) - 17'(bit_one);
    assign shifted = distance >>> held_shift;
    assign limit = bit_one ? 8'sd126 : 8'sd127;
    assign magnitude = shifted > 17'(limit) ? limit : shifted[7:0];
    assign quarter_llr[k] = bit_one ? ~magnitude : magnitude;
  end

  // Collect the LLRs by layer and bit, and the RE fields with the last quarter
  logic                 record_clk;
  logic [3:0][3:0][7:0] record_llr;
  logic                 record_first;
  logic                 record_last;
  logic                 record_two_layers;
  logic [1:0]           record_qd;

  iad_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((|quarter) | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (quarter[q]) begin
        record_llr[q] <= quarter_llr;
      end
    end
    if (quarter[3]) begin
      record_first <= held_first;
      record_last <= held_last;
      record_two_layers <= held_two_layers;
      record_qd <= held_qd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= quarter[3];
    end
  end

  // Order the LLRs: layer 0's bits, then layer 1's
  logic [3:0]       desired_bits;
  logic [15:0][7:0] ordered;

  assign desired_bits = {1'b0, record_qd, 1'b0} + 4'd2;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ordered[j] = 8'd0;
      if (j < 8 && 4'(j) < desired_bits) begin
        ordered[j] = record_llr[j / 4][j % 4];
      end else if (record_two_layers && 5'(j) < {desired_bits, 1'b0}) begin
        for (int qd = 0; qd < 4; qd++) begin
          if (record_qd == 2'(qd) && j >= 2 * qd + 2) begin
            ordered[j] = record_llr[2 + (j - 2 * qd - 2) / 4][(j - 2 * qd - 2) % 4];
          end
        end
      end
    end
  end

  assign llr_rec.first = record_first;
  assign llr_rec.last = record_last;
  assign llr_rec.count = record_two_layers ? {desired_bits, 1'b0} : {1'b0, desired_bits};
  assign llr_rec.llr = ordered;

endmodule

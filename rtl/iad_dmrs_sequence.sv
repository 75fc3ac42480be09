// DMRS Gold sequence
module iad_dmrs_sequence (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [4:0]  slot,
  input  logic [3:0]  sym,
  input  logic [15:0] nid,
  input  logic        advance,
  input  logic        advance8,
  output logic        ready,
  output logic [1:0]  bits
);

  import iad_dmrs_jump_pkg::*;

  logic [8:0]  line_index;
  logic [13:0] scramble;
  logic [15:0] nid_hold;
  logic [13:0] product_low;
  logic [11:0] product_mid;
  logic [9:0]  product_upper;
  logic [7:0]  product_high;
  logic [13:0] product;
  logic        load_product;
  logic        load_state;
  logic [30:0] c_init;
  logic [30:0] x2_start;
  logic        step_one;
  logic        step_eight;
  logic [3:0]  select [2];
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next2;
  logic [30:0] x2_next2;
  logic [30:0] x1_next16;
  logic [30:0] x2_next16;

  // Latch the c_init factors
  always_ff @(posedge clk) begin
    if (start) begin
      line_index <= {slot, 4'd0} - {3'd0, slot, 1'b0} + {5'd0, sym} + 9'd1;
      nid_hold <= nid;
    end
  end

  // Multiply modulo 2^14, the only part that reaches c_init.
  // The partial products meet in the next cycle ahead of the jump, which leaves that cycle time for the add.
  // Both factors hold from the start on, so the partial products need no load enable.
  assign scramble = {nid_hold[12:0], 1'b1};

  always_ff @(posedge clk) begin
    product_low <= 14'(line_index[1:0] * scramble);
    product_mid <= 12'(line_index[3:2] * scramble[11:0]);
    product_upper <= 10'(line_index[5:4] * scramble[9:0]);
    product_high <= 8'(line_index[8:6] * scramble[7:0]);
  end

  assign product = product_low + {product_mid, 2'd0} + {product_upper, 4'd0} + {product_high, 6'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_product <= 1'b0;
      load_state <= 1'b0;
      ready <= 1'b0;
    end else begin
      load_product <= start;
      load_state <= load_product;
      if (start) begin
        ready <= 1'b0;
      end else if (load_state) begin
        ready <= 1'b1;
      end
    end
  end

  // Jump x2 by 1600 steps
  assign c_init = {product, nid_hold, 1'b0};

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_start[i] = ^(X2_JUMP[i] & c_init);
    end
  end

  // Step one pair
  assign x1_next2 = {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
  assign x2_next2 = {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};

  // Step eight pairs
  always_comb begin
    x1_next16[14:0] = x1[30:16];
    x2_next16[14:0] = x2[30:16];
    for (int j = 0; j < 16; j++) begin
      x1_next16[15 + j] = x1[j + 3] ^ x1[j];
      x2_next16[15 + j] = x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j];
    end
  end

  // Apply each step a cycle late, from flops, and give the bits of the stepped state meanwhile.
  // The selects fan out to every state bit, so each state register has its own one-hot copy of them, straight
  // from flops: load, eight pairs, one pair, hold. A load and a step never meet, since steps wait for ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_one <= 1'b0;
      step_eight <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        select[k] <= 4'b1000;
      end
    end else begin
      step_one <= advance && !advance8;
      step_eight <= advance8;
      for (int k = 0; k < 2; k++) begin
        select[k] <= {!(load_product || advance), advance && !advance8, advance8, load_product};
      end
    end
  end

  always_ff @(posedge clk) begin
    x1 <= (X1_START & {31{select[0][0]}})
        | (x1_next16 & {31{select[0][1]}})
        | (x1_next2 & {31{select[0][2]}})
        | (x1 & {31{select[0][3]}});
    x2 <= (x2_start & {31{select[1][0]}})
        | (x2_next16 & {31{select[1][1]}})
        | (x2_next2 & {31{select[1][2]}})
        | (x2 & {31{select[1][3]}});
  end

  always_comb begin
    if (step_eight) begin
      bits = x1_next16[1:0] ^ x2_next16[1:0];
    end else if (step_one) begin
      bits = x1_next2[1:0] ^ x2_next2[1:0];
    end else begin
      bits = x1[1:0] ^ x2[1:0];
    end
  end

endmodule

// Grid writer
module iad_grid_writer (
  input  logic               clk,
  input  logic               rst,
  input  logic [127:0]       grid_data,
  input  logic               grid_valid,
  input  logic               grid_first,
  input  logic [4:0]         grid_slot,
  output logic               grid_ready,
  input  logic               hold_valid,
  input  logic [4:0]         hold_slot,
  input  logic [3:0]         hold_from,
  output logic               wr_valid,
  output logic [3:0]         wr_macro,
  output logic [7:0]         wr_addr,
  output logic [127:0]       wr_data,
  output logic [12:1]        tag_valid,
  output logic [12:1][4:0]   tag_slot,
  output logic               writer_valid,
  output logic [4:0]         writer_slot
);

  // boundary registers
  logic         beat;
  logic         beat_first;
  logic [4:0]   beat_slot;
  logic [127:0] beat_data;

  // position of the next beat in the slot
  logic         in_slot;
  logic [3:0]   position_sym;
  logic [8:0]   position_pair;
  logic         position_stored;
  logic         pair_is_0;
  logic         pair_is_304;
  logic         pair_is_305;
  logic [11:0]  word;

  // completed symbols on their way to the tags
  logic         done_valid [2];
  logic [3:0]   done_sym [2];
  logic [4:0]   done_slot [2];

  logic         ready;
  logic         store;
  logic         advance;
  logic         last_sym;
  logic         next_sym_stored;
  logic         need_this;
  logic         need_next;
  logic         start_at_0;
  logic         start_at_1;
  logic         start_at_2;
  logic         hazard;

  assign grid_ready = ready;

  // Capture the beat at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 1'b0;
    end else begin
      beat <= grid_valid & ready;
    end
  end

  // Take the port every cycle, so that grid_valid drives only one flop.
  always_ff @(posedge clk) begin
    beat_first <= grid_first;
    beat_slot <= grid_slot;
    beat_data <= grid_data;
  end

  // Write beats of symbols 1 to 12
  assign store = beat & ~beat_first & in_slot & position_stored;
  assign advance = beat & ~beat_first & in_slot;
  assign last_sym = position_sym == 4'd13;
  assign next_sym_stored = position_sym <= 4'd11;

  assign wr_valid = store;
  assign wr_macro = word[3:0];
  assign wr_addr = word[11:4];
  assign wr_data = beat_data;

  // Count pairs, symbols and stored words
  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
      position_sym <= 4'd0;
      position_pair <= 9'd0;
      position_stored <= 1'b0;
      pair_is_0 <= 1'b0;
      pair_is_304 <= 1'b0;
      pair_is_305 <= 1'b0;
      word <= 12'd0;
      writer_valid <= 1'b0;
      writer_slot <= 5'd0;
    end else if (beat & beat_first) begin
      in_slot <= 1'b1;
      position_sym <= 4'd0;
      position_pair <= 9'd1;
      position_stored <= 1'b0;
      pair_is_0 <= 1'b0;
      pair_is_304 <= 1'b0;
      pair_is_305 <= 1'b0;
      word <= 12'd0;
      writer_valid <= 1'b1;
      writer_slot <= beat_slot;
    end else if (advance) begin
      if (pair_is_305) begin
        in_slot <= ~last_sym;
        position_sym <= position_sym + 4'd1;
        position_pair <= 9'd0;
        position_stored <= next_sym_stored;
      end else begin
        position_pair <= position_pair + 9'd1;
      end
      pair_is_0 <= pair_is_305;
      pair_is_304 <= ~pair_is_305 & (position_pair == 9'd303);
      pair_is_305 <= pair_is_304;
      if (position_stored) begin
        word <= word + 12'd1;
      end
    end
  end

  // Pass each completed symbol on once its last word is in the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid[0] <= 1'b0;
      done_valid[1] <= 1'b0;
    end else begin
      done_valid[0] <= store & pair_is_305;
      done_valid[1] <= done_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    done_sym[0] <= position_sym;
    done_slot[0] <= writer_slot;
    done_sym[1] <= done_sym[0];
    done_slot[1] <= done_slot[0];
  end

  // Clear a tag at the first beat of its symbol and set it after the last.
  // A slot number that comes round again also clears the tags it left, so no stale symbol passes for a new one.
  for (genvar l = 1; l <= 12; l++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[l] <= 1'b0;
        tag_slot[l] <= 5'd0;
      end else if (beat & beat_first & (tag_slot[l] == beat_slot)) begin
        tag_valid[l] <= 1'b0;
      end else if (store & pair_is_0 & (position_sym == 4'(l))) begin
        tag_valid[l] <= 1'b0;
      end else if (done_valid[1] & (done_sym[1] == 4'(l))) begin
        tag_valid[l] <= 1'b1;
        tag_slot[l] <= done_slot[1];
      end
    end
  end

  // Find whether a beat that may still be accepted starts a held symbol
  assign need_this = hold_valid & (writer_slot != hold_slot) & (position_sym >= hold_from) & position_stored;
  assign need_next = hold_valid & (writer_slot != hold_slot) & (position_sym + 4'd1 >= hold_from) & next_sym_stored;
  assign start_at_0 = in_slot & pair_is_0 & need_this;
  assign start_at_1 = in_slot & pair_is_305 & need_next;
  assign start_at_2 = in_slot & pair_is_304 & need_next;

  // Decide ready a beat ahead, because the beat in the boundary register is not counted yet
  always_comb begin
    if (beat & beat_first) begin
      hazard = 1'b0;
    end else if (beat) begin
      hazard = start_at_1 | (ready & start_at_2);
    end else begin
      hazard = start_at_0 | (ready & start_at_1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= ~hazard;
    end
  end

endmodule

// LLR packer
module iad_llr_packer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // records from the merge
  input  logic              rec_valid,
  input  iad_pkg::llr_rec_t rec,

  // LLR stream
  output logic [127:0]      llr_data,
  output logic              llr_valid,
  output logic              llr_first,
  output logic              llr_last,
  input  logic              llr_ready,

  output logic              credit_return
);

  localparam int DEPTH = iad_pkg::CREDITS;

  // Queue of records, one clock gate per entry
  iad_pkg::llr_rec_t queue [DEPTH];
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    iad_pkg::llr_rec_t entry;
    logic              entry_clk;

    iad_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rec_valid && write_pointer[3:0] == 4'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rec;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
    end else if (rec_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Partial beat: fill LLRs held, zero above them
  iad_pkg::llr_rec_t head;
  logic              empty;
  logic [119:0]      partial;
  logic [3:0]        fill;
  logic              flush;
  logic              opening;

  assign head = queue[read_pointer[3:0]];
  assign empty = read_pointer == write_pointer;

  // Append the head record to the partial beat
  logic [247:0] combined;
  logic [4:0]   total;
  logic         spill;

  assign combined = {128'd0, partial} | ({120'd0, head.llr} << {fill, 3'b000});
  assign total = {1'b0, fill} + head.count;
  assign spill = total[4];

  // Next beat and partial beat
  logic         emit;
  logic         take;
  logic [127:0] beat;
  logic         beat_first;
  logic         beat_last;
  logic [119:0] next_partial;
  logic [3:0]   next_fill;
  logic         next_flush;
  logic         next_opening;

  always_comb begin
    emit = 1'b0;
    take = 1'b0;
    beat = combined[127:0];
    beat_first = opening | head.first;
    beat_last = 1'b0;
    next_partial = partial;
    next_fill = fill;
    next_flush = 1'b0;
    next_opening = opening;
    if (flush) begin
      emit = 1'b1;
      beat = {8'd0, partial};
      beat_first = opening;
      beat_last = 1'b1;
      next_partial = 120'd0;
      next_fill = 4'd0;
      next_opening = 1'b0;
    end else if (!empty) begin
      take = 1'b1;
      if (spill) begin
        emit = 1'b1;
        beat_last = head.last && total[3:0] == 4'd0;
        next_partial = combined[247:128];
        next_fill = total[3:0];
        next_flush = head.last && total[3:0] != 4'd0;
        next_opening = 1'b0;
      end else if (head.last) begin
        emit = 1'b1;
        beat_last = 1'b1;
        next_partial = 120'd0;
        next_fill = 4'd0;
        next_opening = 1'b0;
      end else begin
        next_partial = combined[119:0];
        next_fill = total[3:0];
        next_opening = opening | head.first;
      end
    end
  end

  // Advance when the output register is free or being taken
  logic advance;

  assign advance = !llr_valid || llr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 5'd0;
      fill <= 4'd0;
      flush <= 1'b0;
      opening <= 1'b0;
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= advance && take;
      if (advance) begin
        read_pointer <= read_pointer + {4'd0, take};
        fill <= next_fill;
        flush <= next_flush;
        opening <= next_opening;
        llr_valid <= emit;
      end
      if (advance && emit) begin
        llr_first <= beat_first;
        llr_last <= beat_last;
      end
    end
  end

  // Partial and output beats behind clock gates
  logic partial_clk;
  logic beat_clk;

  iad_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((advance && (flush || !empty)) || rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  iad_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance && emit),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (rst) begin
      partial <= 120'd0;
    end else begin
      partial <= next_partial;
    end
  end

  always_ff @(posedge beat_clk) begin
    llr_data <= beat;
  end

endmodule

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

  // Queue of LLRs, one clock gate per entry
  logic [127:0] queue [DEPTH];
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [DEPTH-1:0] read_select;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [127:0] entry;
    logic         entry_clk;

    iad_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rec_valid && write_pointer[3:0] == 4'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rec.llr;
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

  // Marks and count of the queued records
  logic [4:1]   record_pairs;
  logic         first_queued;
  logic         last_queued;
  logic         taken;

  // Partial beat: the lowest fill pairs of LLRs are held, and the lanes above them are free
  // Every record holds an even number of LLRs (nl * md), so the fill moves in pairs.
  logic [127:0] head_llr;
  logic         head_first;
  logic         head_last;
  logic         empty;
  logic [6:0][15:0] partial;
  logic [2:0]   fill;
  logic         flush;
  logic         opening;

  // Select the head entry by a one-hot copy of the read pointer
  always_comb begin
    head_llr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_llr = head_llr | (queue[i] & {128{read_select[i]}});
    end
  end
  assign empty = read_pointer == write_pointer;
  assign head_first = first_queued;
  assign head_last = last_queued && (write_pointer == read_pointer + 5'd1);

  // Rotate the head record up to the fill and join it to the partial beat below the fill
  logic [7:0][15:0] head_pairs;
  logic [7:0][15:0] rotated;
  logic [7:0]       below_fill;
  logic [7:0][15:0] joined;
  logic [3:0]       total;
  logic             spill;

  assign head_pairs = head_llr;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rotated[k] = head_pairs[3'(k) - fill];
      below_fill[k] = 3'(k) < fill;
    end
    for (int k = 0; k < 7; k++) begin
      joined[k] = below_fill[k] ? partial[k] : (flush ? 16'd0 : rotated[k]);
    end
    joined[7] = flush ? 16'd0 : rotated[7];
  end

  assign total = {1'b0, fill} + record_pairs;
  assign spill = total[3];

  // Next beat and partial beat
  logic         emit;
  logic         take;
  logic [127:0] beat;
  logic         beat_first;
  logic         beat_last;
  logic [6:0][15:0] next_partial;
  logic [2:0]   next_fill;
  logic         next_flush;
  logic         next_opening;

  always_comb begin
    emit = 1'b0;
    take = 1'b0;
    beat = joined;
    beat_first = opening | head_first;
    beat_last = 1'b0;
    next_fill = fill;
    next_flush = 1'b0;
    next_opening = opening;
    if (flush) begin
      emit = 1'b1;
      beat_first = opening;
      beat_last = 1'b1;
      next_fill = 3'd0;
      next_opening = 1'b0;
    end else if (!empty) begin
      take = 1'b1;
      if (spill) begin
        emit = 1'b1;
        beat_last = head_last && total[2:0] == 3'd0;
        next_fill = total[2:0];
        next_flush = head_last && total[2:0] != 3'd0;
        next_opening = 1'b0;
      end else if (head_last) begin
        emit = 1'b1;
        beat_last = 1'b1;
        next_fill = 3'd0;
        next_opening = 1'b0;
      end else begin
        next_fill = total[2:0];
        next_opening = opening | head_first;
      end
    end
  end

  // Keep the lanes below the fill, or after a spill the record's pairs that passed the beat
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      next_partial[k] = (spill | ~below_fill[k]) ? rotated[k] : partial[k];
    end
  end

  // Advance when the output register is free or being taken
  logic advance;

  assign advance = !llr_valid || llr_ready;

  // Keep the marks and the count of the queued records
  // The scheduler starts a transmission only after the last record of the one before has left the queue, so
  // the queue holds records of one transmission: they share a count, the first record arrives at an empty queue,
  // and the last one is the only record left when it reaches the head.
  assign taken = advance && take;

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      record_pairs <= rec.count[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_queued <= 1'b0;
      last_queued <= 1'b0;
    end else begin
      if (rec_valid && rec.first) begin
        first_queued <= 1'b1;
      end else if (taken) begin
        first_queued <= 1'b0;
      end
      if (rec_valid && rec.last) begin
        last_queued <= 1'b1;
      end else if (taken && head_last) begin
        last_queued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 5'd0;
      read_select <= DEPTH'(1);
      fill <= 3'd0;
      flush <= 1'b0;
      opening <= 1'b0;
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= taken;
      if (advance) begin
        read_pointer <= read_pointer + {4'd0, take};
        if (take) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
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
      partial <= '0;
    end else begin
      partial <= next_partial;
    end
  end

  always_ff @(posedge beat_clk) begin
    llr_data <= beat;
  end

endmodule

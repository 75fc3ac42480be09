// Per-RE unit testbench
module tb_whitening;

  localparam int MAX_RES = 20000;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          re_valid = 1'b0;
  iad_pkg::re_t  re = '0;
  logic          rec_valid;
  iad_pkg::rec_t rec;

  iad_pkg::re_t  vectors [MAX_RES];
  logic [7:0]    gaps [MAX_RES];
  int            input_cycle [MAX_RES];
  int            cycle = 0;
  int            count = 0;
  int            received = 0;
  int            observed_file;
  string         directory;

  iad_whitening dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .re_valid  (re_valid),
    .re        (re),
    .rec_valid (rec_valid),
    .rec       (rec)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // log every output with its latency
  always @(negedge clk) begin
    if (rec_valid) begin
      if (received < count) begin
        $fwrite(observed_file, "%0d %h\n", cycle - input_cycle[received], rec);
      end else begin
        $fwrite(observed_file, "0 %h\n", rec);
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir=");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "missing +count=");
    end
    $readmemh({directory, "/re.hex"}, vectors, 0, count - 1);
    $readmemh({directory, "/gap.hex"}, gaps, 0, count - 1);
    observed_file = $fopen({directory, "/observed.txt"}, "w");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < count; i++) begin
      re_valid = 1'b1;
      re = vectors[i];
      input_cycle[i] = cycle;
      @(negedge clk);
      // scramble the inputs between REs
      re_valid = 1'b0;
      re = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom};
      repeat (int'(gaps[i]) - 1) @(negedge clk);
      if (i % 1000 == 999) begin
        $display("issued %0d REs", i + 1);
      end
    end
    repeat (40) @(negedge clk);
    $fclose(observed_file);
    $display("received %0d records for %0d REs", received, count);
    $finish;
  end

endmodule

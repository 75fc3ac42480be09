// Grid store
module iad_grid_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [3:0]   wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         a_rd_req,
  input  logic [3:0]   a_rd_sym,
  input  logic [8:0]   a_rd_pair,
  output logic         a_rd_gnt,
  output logic         a_rd_valid,
  output logic [127:0] a_rd_data,
  input  logic         b_rd_req,
  input  logic [3:0]   b_rd_sym,
  input  logic [8:0]   b_rd_pair,
  output logic         b_rd_gnt,
  output logic         b_rd_valid,
  output logic [127:0] b_rd_data
);

  localparam int MACROS = 16;
  localparam int PAIRS_OF_MACROS = 8;

  logic [3:0]   a_sym;
  logic [3:0]   b_sym;
  logic [11:1]  a_base;
  logic [11:1]  b_base;
  logic         a_base_ok;
  logic         b_base_ok;
  logic [3:0]   a_gap;
  logic [3:0]   b_gap;
  logic         a_hits_write;
  logic         b_hits_write;
  logic [11:0]  a_word;
  logic [11:0]  b_word;
  logic         read;
  logic         read_port;

  // write stage
  logic         write_valid;
  logic [3:0]   write_macro;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  // macro inputs
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];
  logic [127:0]      macro_wdata;
  logic [127:0]      macro_rdata [MACROS];

  // read pipeline
  logic         issue_valid;
  logic         issue_port;
  logic         issue_a;
  logic [11:0]  issue_a_word;
  logic [11:0]  issue_b_word;
  logic [3:0]   issue_macro;
  logic [7:0]   issue_addr;
  logic         macro_valid;
  logic         macro_port;
  logic [3:0]   macro_index;
  logic         access_valid;
  logic         access_port;
  logic [2:0]   access_pair;
  logic         capture_valid;
  logic         capture_port;
  logic [2:0]   capture_pair;
  logic [PAIRS_OF_MACROS-1:0][1:0] access_odd;
  logic [127:0] capture [PAIRS_OF_MACROS];
  logic         out_valid;
  logic         out_port;
  logic [127:0] out_data;

  // Offset of symbol l, 306*(l-1)
  function automatic logic [11:0] symbol_base(input logic [3:0] sym);
    logic [11:0] base;
    unique case (sym)
      4'd1:    base = 12'd0;
      4'd2:    base = 12'd306;
      4'd3:    base = 12'd612;
      4'd4:    base = 12'd918;
      4'd5:    base = 12'd1224;
      4'd6:    base = 12'd1530;
      4'd7:    base = 12'd1836;
      4'd8:    base = 12'd2142;
      4'd9:    base = 12'd2448;
      4'd10:   base = 12'd2754;
      4'd11:   base = 12'd3060;
      4'd12:   base = 12'd3366;
      default: base = 12'd0;
    endcase
    return base;
  endfunction

  // Keep each port's symbol offset in a flop.
  // A request for another symbol waits one cycle while the offset loads, which keeps the lookup off the address path.
  // Both load only with a request, so an idle port's symbol field is never taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_sym <= 4'd0;
      b_sym <= 4'd0;
    end else begin
      if (a_rd_req) begin
        a_sym <= a_rd_sym;
      end
      if (b_rd_req) begin
        b_sym <= b_rd_sym;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_rd_req) begin
      a_base <= symbol_base(a_rd_sym)[11:1];
    end
    if (b_rd_req) begin
      b_base <= symbol_base(b_rd_sym)[11:1];
    end
  end

  assign a_base_ok = a_sym == a_rd_sym;
  assign b_base_ok = b_sym == b_rd_sym;

  // Find whether the write of this cycle takes a port's macro.
  // The pair's low bits meet the gap between the write's macro and the symbol offset, so no adder sits before the grant.
  assign a_gap = wr_macro - {a_base[3:1], 1'b0};
  assign b_gap = wr_macro - {b_base[3:1], 1'b0};
  assign a_hits_write = wr_valid & (a_rd_pair[3:0] == a_gap);
  assign b_hits_write = wr_valid & (b_rd_pair[3:0] == b_gap);

  // Grant a read unless the writer takes its macro; port A goes first
  assign a_rd_gnt = a_rd_req & a_base_ok & ~a_hits_write;
  assign b_rd_gnt = b_rd_req & b_base_ok & ~a_rd_req & ~b_hits_write;
  assign read = a_rd_gnt | b_rd_gnt;
  assign read_port = ~a_rd_gnt;

  // Map both requests to a word; each port has its own adder and flops, so the port choice waits a cycle.
  // Every symbol offset is even, so the pair's low bit passes the adder.
  assign a_word = {a_base + 11'(a_rd_pair[8:1]), a_rd_pair[0]};
  assign b_word = {b_base + 11'(b_rd_pair[8:1]), b_rd_pair[0]};

  // Register the read and the write a cycle before the macro inputs.
  // Both take the same extra cycle, so the grant still weighs the read against the write that meets it at the macros.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= read;
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_port <= read_port;
    issue_a <= a_rd_req;
    issue_a_word <= a_word;
    issue_b_word <= b_word;
    write_macro <= wr_macro;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  assign issue_macro = issue_a ? issue_a_word[3:0] : issue_b_word[3:0];
  assign issue_addr = issue_a ? issue_a_word[11:4] : issue_b_word[11:4];

  // Register every macro input.
  // An address flop takes the read address whether or not a read is issued: only ce depends on the read.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro_input
    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= (write_valid & (write_macro == 4'(m))) | (issue_valid & (issue_macro == 4'(m)));
        macro_we[m] <= write_valid & (write_macro == 4'(m));
      end
    end

    always_ff @(posedge clk) begin
      macro_addr[m] <= (write_valid & (write_macro == 4'(m))) ? write_addr : issue_addr;
    end

    iad_sram_256x128 u_sram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    macro_wdata <= write_data;
  end

  // Follow each read through the macro.
  // A read granted in cycle c has its word in the output flop in cycle c+5: issue in c+1, macro inputs in c+2,
  // macro output in c+3, pair capture in c+4.
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      macro_valid <= issue_valid;
      access_valid <= macro_valid;
      capture_valid <= access_valid;
      out_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_port <= issue_port;
    macro_index <= issue_macro;
    access_port <= macro_port;
    access_pair <= macro_index[3:1];
    access_odd <= {PAIRS_OF_MACROS{{2{macro_index[0]}}}};
    capture_port <= access_port;
    capture_pair <= access_pair;
    out_port <= capture_port;
  end

  // Capture the word beside each face-to-face pair of macros, every cycle.
  // A macro holds its read word while idle, so only the pair read last cycle matters, and each pair has two copies
  // of the select flop to keep its fan-out at 64.
  for (genvar k = 0; k < PAIRS_OF_MACROS; k++) begin : g_capture
    always_ff @(posedge clk) begin
      capture[k][63:0] <= access_odd[k][0] ? macro_rdata[2*k+1][63:0] : macro_rdata[2*k][63:0];
      capture[k][127:64] <= access_odd[k][1] ? macro_rdata[2*k+1][127:64] : macro_rdata[2*k][127:64];
    end
  end

  // Select the pair's word
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      out_data <= capture[capture_pair];
    end
  end

  assign a_rd_valid = out_valid & ~out_port;
  assign b_rd_valid = out_valid & out_port;
  assign a_rd_data = out_data;
  assign b_rd_data = out_data;

endmodule

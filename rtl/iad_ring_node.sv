// Configuration ring node
module iad_ring_node (
  input  logic           clk,
  input  logic           rst,
  input  logic           core_rst,
  input  logic [15:0]    ring_in_data,
  input  logic           ring_in_valid,
  output logic [15:0]    ring_out_data,
  output logic           ring_out_valid,
  output logic           cfg_req,
  output iad_pkg::cfg_t  cfg_data,
  input  logic           cfg_ack,
  input  logic           status_req,
  input  logic [15:0]    status_data,
  output logic           status_ack
);

  localparam logic [6:0] NODE = 7'h2A;
  localparam logic [15:0] IDENT = 16'h1AD1;

  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_SUBCH_SIZE = 8'h01;
  localparam logic [7:0] ADDR_PSSCH_LEN = 8'h02;
  localparam logic [7:0] ADDR_PSCCH_RB = 8'h03;
  localparam logic [7:0] ADDR_PSCCH_SYM = 8'h04;
  localparam logic [7:0] ADDR_LLR_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_RELEASE_WAIT = 8'h06;
  localparam logic [7:0] ADDR_PATTERN0 = 8'h08;
  localparam logic [7:0] ADDR_PATTERN1 = 8'h09;
  localparam logic [7:0] ADDR_PATTERN2 = 8'h0A;
  localparam logic [7:0] ADDR_PATTERN3 = 8'h0B;
  localparam logic [7:0] ADDR_COMMIT = 8'h0F;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h10;

  localparam iad_pkg::cfg_t RESET_CFG = '{
    subch_size:   6'd10,
    pssch_len:    4'd12,
    pscch_rb:     6'd10,
    pscch_sym:    2'd3,
    llr_shift:    4'd2,
    release_wait: 16'd256,
    pattern3:     12'b0000_1000_1000,
    pattern2:     12'b0010_0100_1001,
    pattern1:     12'b0100_0010_0001,
    pattern0:     12'b0010_0000_0100
  };

  logic          data_phase;
  logic          header_ours;
  logic          header_write;
  logic [7:0]    header_register;
  logic          data_word;
  logic          write_strobe;
  logic          read_strobe;
  logic          commit;
  logic [15:0]   read_value;

  iad_pkg::cfg_t working;
  iad_pkg::cfg_t snapshot;
  logic          committed;
  logic          pending;
  logic          loaded;
  logic          core_holds;
  logic          cfg_ack_sync;
  logic          status_req_sync;
  logic [15:0]   drop_count;
  logic          handshake_rst;
  logic          launch;

  // Decode the frame
  assign data_word = ring_in_valid & data_phase;
  assign write_strobe = data_word & header_ours & header_write;
  assign read_strobe = data_word & header_ours & ~header_write;
  assign commit = write_strobe & (header_register == ADDR_COMMIT) & ring_in_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase <= 1'b0;
    end else if (ring_in_valid) begin
      data_phase <= ~data_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid & ~data_phase) begin
      header_write <= ring_in_data[15];
      header_ours <= (ring_in_data[14:8] == NODE);
      header_register <= ring_in_data[7:0];
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (header_register)
      ADDR_IDENT:        read_value = IDENT;
      ADDR_SUBCH_SIZE:   read_value[5:0] = working.subch_size;
      ADDR_PSSCH_LEN:    read_value[3:0] = working.pssch_len;
      ADDR_PSCCH_RB:     read_value[5:0] = working.pscch_rb;
      ADDR_PSCCH_SYM:    read_value[1:0] = working.pscch_sym;
      ADDR_LLR_SHIFT:    read_value[3:0] = working.llr_shift;
      ADDR_RELEASE_WAIT: read_value = working.release_wait;
      ADDR_PATTERN0:     read_value[12:1] = working.pattern0;
      ADDR_PATTERN1:     read_value[12:1] = working.pattern1;
      ADDR_PATTERN2:     read_value[12:1] = working.pattern2;
      ADDR_PATTERN3:     read_value[12:1] = working.pattern3;
      ADDR_COMMIT:       read_value[2:0] = {core_holds, pending | loaded | cfg_req, committed};
      ADDR_DROP_COUNT:   read_value = drop_count;
      default:           read_value = '0;
    endcase
  end

  // Pass every word on
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Write the working registers
  always_ff @(posedge clk) begin
    if (rst) begin
      working <= RESET_CFG;
    end else if (write_strobe) begin
      case (header_register)
        ADDR_SUBCH_SIZE:   working.subch_size <= ring_in_data[5:0];
        ADDR_PSSCH_LEN:    working.pssch_len <= ring_in_data[3:0];
        ADDR_PSCCH_RB:     working.pscch_rb <= ring_in_data[5:0];
        ADDR_PSCCH_SYM:    working.pscch_sym <= ring_in_data[1:0];
        ADDR_LLR_SHIFT:    working.llr_shift <= ring_in_data[3:0];
        ADDR_RELEASE_WAIT: working.release_wait <= ring_in_data;
        ADDR_PATTERN0:     working.pattern0 <= ring_in_data[12:1];
        ADDR_PATTERN1:     working.pattern1 <= ring_in_data[12:1];
        ADDR_PATTERN2:     working.pattern2 <= ring_in_data[12:1];
        ADDR_PATTERN3:     working.pattern3 <= ring_in_data[12:1];
        default:           ;
      endcase
    end
  end

  // Take the snapshot
  always_ff @(posedge clk) begin
    if (commit) begin
      snapshot <= working;
    end
  end

  // Send snapshots to the core
  assign handshake_rst = rst | core_rst;

  iad_sync u_cfg_ack_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  assign launch = pending & ~loaded & ~cfg_req & ~cfg_ack_sync & ~core_rst;

  // A core reset drops the transfer under way and queues the committed snapshot again.
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 1'b0;
      pending <= 1'b0;
      loaded <= 1'b0;
      cfg_req <= 1'b0;
      core_holds <= 1'b0;
    end else begin
      if (core_rst) begin
        pending <= committed;
        loaded <= 1'b0;
        cfg_req <= 1'b0;
        core_holds <= 1'b0;
      end else begin
        if (launch) begin
          pending <= 1'b0;
          loaded <= 1'b1;
        end
        if (loaded) begin
          loaded <= 1'b0;
          cfg_req <= 1'b1;
        end
        if (cfg_req & cfg_ack_sync) begin
          cfg_req <= 1'b0;
          core_holds <= ~pending;
        end
      end
      if (commit) begin
        committed <= 1'b1;
        pending <= 1'b1;
        core_holds <= 1'b0;
      end
    end
  end

  // Hold the transfer word from the cycle before the request until the acknowledge
  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_data <= snapshot;
    end
  end

  // Receive the drop count
  iad_sync u_status_req_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (status_req),
    .q   (status_req_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      status_ack <= 1'b0;
    end else if (status_req_sync & ~status_ack) begin
      status_ack <= 1'b1;
    end else if (~status_req_sync & status_ack) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      drop_count <= '0;
    end else if (status_req_sync & ~status_ack) begin
      drop_count <= status_data;
    end
  end

endmodule

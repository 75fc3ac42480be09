// Configuration and status crossings, core side
module iad_config_sync (
  input  logic           clk,
  input  logic           rst,
  input  logic           ring_rst,
  input  logic           cfg_req,
  input  iad_pkg::cfg_t  cfg_data,
  output logic           cfg_ack,
  output logic           status_req,
  output logic [15:0]    status_data,
  input  logic           status_ack,
  input  logic           sched_idle,
  input  logic [15:0]    drop_count,
  output iad_pkg::cfg_t  cfg,
  output logic           cfg_valid
);

  logic handshake_rst;
  logic cfg_req_sync;
  logic status_ack_sync;
  logic take;
  logic status_idle;
  logic status_fresh;

  assign handshake_rst = rst | ring_rst;

  // Take a snapshot between transmissions
  iad_sync u_cfg_req_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // The acknowledge waits for an idle scheduler, so the ring holds the word until it is applied.
  assign take = cfg_req_sync & ~cfg_ack & sched_idle;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (~cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      cfg_valid <= 1'b0;
    end else if (take) begin
      cfg_valid <= 1'b1;
    end
  end

  // Send the drop count whenever it changed
  iad_sync u_status_ack_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_idle = ~status_req & ~status_ack_sync;

  // A ring reset clears the ring's copy, so the count is sent again once the reset ends. A core
  // reset clears both copies.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_fresh <= 1'b0;
    end else if (ring_rst) begin
      status_fresh <= 1'b1;
    end else if (status_idle & status_fresh) begin
      status_fresh <= 1'b0;
    end else if (status_idle & (drop_count != status_data)) begin
      status_fresh <= 1'b1;
    end
  end

  // A core reset also clears the ring's copy before the ring can take the held count again.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_data <= '0;
    end else if (ring_rst) begin
      status_data <= drop_count;
    end else if (~handshake_rst & status_idle & ~status_fresh & (drop_count != status_data)) begin
      status_data <= drop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      status_req <= 1'b0;
    end else if (status_idle & status_fresh) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

endmodule

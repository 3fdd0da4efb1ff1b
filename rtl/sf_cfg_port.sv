// Register port

module sf_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        port_request,
  input  logic        port_ack,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic [31:0] port_rdata
);

  logic acknowledged;
  logic start;
  logic finish;
  logic release_request;

  // Synchronize the clk side's acknowledge
  sf_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (port_ack),
    .q   (acknowledged)
  );

  // Start only once the last handshake has closed
  assign start = cfg_req & ~port_request & ~cfg_ack & ~acknowledged;
  assign finish = port_request & ~cfg_ack & acknowledged;

  // Keep the request up until cfg_req falls
  assign release_request = port_request & cfg_ack & ~cfg_req;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_request <= 1'b0;
    end else if (start) begin
      port_request <= 1'b1;
    end else if (release_request) begin
      port_request <= 1'b0;
    end
  end

  // Hold the access while it crosses
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      port_write <= cfg_write;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // Answer, then wait for both sides to drop
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else if (finish) begin
      cfg_ack <= 1'b1;
    end else if (!port_request && !acknowledged) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (finish) begin
      cfg_rdata <= port_rdata;
    end
  end

endmodule

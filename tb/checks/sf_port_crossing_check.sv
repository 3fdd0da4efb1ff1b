// Register port crossing checks

`timescale 1ns/1ps

// Check that cfg_rdata loads a port_rdata steady since the cfg_clk edge before
// finish depends only on cfg_clk registers, so it is sampled at the falling edge to avoid a race with the
// rising edge. The check waits 1 ps after the edge, so that a change in the same time step counts.
module sf_rdata_check (
  input logic        cfg_clk,
  input logic        finish,
  input logic        acknowledged,
  input logic [31:0] port_rdata
);

  realtime changed = 0.0;
  realtime edge_time = 0.0;
  logic [31:0] current = '0;
  logic [31:0] previous = '0;
  bit finish_next = 1'b0;

  initial sf_crossing::cfg_bound = 1'b1;

  // Record each change of the read data
  // A process rather than an always block with a plain sensitivity list, since the simulator takes such a
  // block as combinational logic and may run it at another time.
  initial forever begin
    @(port_rdata);
    previous = current;
    current = port_rdata;
    changed = $realtime;
  end

  always @(posedge acknowledged) begin
    if (sf_crossing::record) sf_crossing::acknowledged_rises.push_back($realtime);
  end

  always @(negedge cfg_clk) finish_next = finish;

  always @(posedge cfg_clk) begin
    realtime window;
    window = edge_time;
    edge_time = $realtime;
    if (finish_next && sf_crossing::judging) begin
      #(0.001);
      sf_crossing::rdata_loads++;
      sf_crossing::rdata_steady = edge_time - changed;
      if (changed > window) begin
        sf_crossing::failures++;
        $display("BENCH FAIL: cfg_rdata loaded port_rdata at %0.3f ns, %0.3f ns after it changed from %h to %h, within the cfg_clk cycle from %0.3f ns",
                 edge_time, edge_time - changed, previous, current, window);
      end
    end
  end

endmodule

// Check that the register file copies a held access steady since the clk edge before
module sf_access_check (
  input logic        clk,
  input logic        capture,
  input logic        request_seen,
  input logic        port_ack,
  input logic        port_write,
  input logic [7:0]  port_addr,
  input logic [31:0] port_wdata
);

  realtime changed = 0.0;
  realtime edge_time = 0.0;
  bit capture_next = 1'b0;

  initial sf_crossing::clk_bound = 1'b1;

  // Record each change of the held access
  initial forever begin
    @(port_write or port_addr or port_wdata);
    changed = $realtime;
  end

  always @(posedge request_seen) -> sf_crossing::request_seen_rise;

  always @(posedge port_ack) begin
    if (sf_crossing::record) sf_crossing::port_ack_rises.push_back($realtime);
  end

  always @(negedge clk) capture_next = capture;

  always @(posedge clk) begin
    realtime window;
    window = edge_time;
    edge_time = $realtime;
    if (capture_next && sf_crossing::judging) begin
      #(0.001);
      sf_crossing::access_copies++;
      if (changed > window) begin
        sf_crossing::failures++;
        $display("BENCH FAIL: the register file copied port_write %b, port_addr %h and port_wdata %h at %0.3f ns, %0.3f ns after they changed",
                 port_write, port_addr, port_wdata, edge_time, edge_time - changed);
      end
    end
  end

endmodule

bind sf_cfg_port sf_rdata_check u_rdata_check (
  .cfg_clk      (cfg_clk),
  .finish       (finish),
  .acknowledged (acknowledged),
  .port_rdata   (port_rdata)
);

bind sf_regfile sf_access_check u_access_check (
  .clk          (clk),
  .capture      (capture),
  .request_seen (request_seen),
  .port_ack     (port_ack),
  .port_write   (port_write),
  .port_addr    (port_addr),
  .port_wdata   (port_wdata)
);

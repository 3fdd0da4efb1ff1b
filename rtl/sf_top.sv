// Snoop filter top

module sf_top
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic [CORES-1:0]            req_valid,
  output logic [CORES-1:0]            req_ready,
  input  logic [CORES*REQ_BITS-1:0]   req_data,
  output logic [SLICES-1:0]           res_valid,
  input  logic [SLICES-1:0]           res_ready,
  output logic [SLICES*RES_BITS-1:0]  res_data,
  input  logic                        cfg_req,
  output logic                        cfg_ack,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                 scan_out
);

  logic reset_n;
  logic regfile_reset;
  logic [15:0] slice_scan_out;
  logic slices_ready;
  logic [CORES-1:0][SLICES-1:0] head_target;
  logic [CORES-1:0][REQ_BITS-1:0] head_data;
  logic [CORES-1:0] pop;
  logic [SLICES-1:0] slice_valid;
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0][2:0] slice_core;
  logic [SLICES-1:0][REQ_BITS-1:0] slice_data;
  logic [SLICES-1:0] ctl_enable;
  logic [SLICES-1:0] ctl_clear_log;
  logic [SLICES-1:0] ctl_clear_count;
  logic [SLICES-1:0] ctl_inject;
  logic [SLICES-1:0] stat_ready;
  logic [SLICES-1:0][LOG_BITS-1:0] stat_log;
  logic [SLICES-1:0][COUNT_BITS-1:0] stat_count;
  logic port_request;
  logic port_ack;
  logic port_write;
  logic [7:0] port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;

  // Reset and ready
  sf_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .stat_ready    (stat_ready),
    .reset_n       (reset_n),
    .regfile_reset (regfile_reset),
    .slices_ready  (slices_ready)
  );

  // Request queues
  for (genvar q = 0; q < CORES; q++) begin : g_core
    sf_req_queue u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .slices_ready (slices_ready),
      .req_valid    (req_valid[q]),
      .req_ready    (req_ready[q]),
      .req_data     (req_data[q*REQ_BITS +: REQ_BITS]),
      .head_target  (head_target[q]),
      .head_data    (head_data[q]),
      .pop          (pop[q])
    );
  end

  // Crossbar and arbiters
  sf_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (reset_n),
    .head_target (head_target),
    .head_data   (head_data),
    .pop         (pop),
    .slice_valid (slice_valid),
    .slice_ready (slice_ready),
    .slice_core  (slice_core),
    .slice_data  (slice_data)
  );

  // Slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sf_slice u_slice (
      .clk             (clk),
      .rst_n           (reset_n),
      .req_valid       (slice_valid[s]),
      .req_ready       (slice_ready[s]),
      .req_core        (slice_core[s]),
      .req_data        (slice_data[s]),
      .res_valid       (res_valid[s]),
      .res_ready       (res_ready[s]),
      .res_data        (res_data[s*RES_BITS +: RES_BITS]),
      .ctl_enable      (ctl_enable[s]),
      .ctl_clear_log   (ctl_clear_log[s]),
      .ctl_clear_count (ctl_clear_count[s]),
      .ctl_inject      (ctl_inject[s]),
      .stat_ready      (stat_ready[s]),
      .stat_log        (stat_log[s]),
      .stat_count      (stat_count[s]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*s +: 2]),
      .scan_out        (slice_scan_out[2*s +: 2])
    );
  end

  // Register file
  sf_regfile u_regfile (
    .clk             (clk),
    .rst_n           (!regfile_reset),
    .port_request    (port_request),
    .port_ack        (port_ack),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .port_rdata      (port_rdata),
    .ctl_enable      (ctl_enable),
    .ctl_clear_log   (ctl_clear_log),
    .ctl_clear_count (ctl_clear_count),
    .ctl_inject      (ctl_inject),
    .stat_ready      (stat_ready),
    .stat_log        (stat_log),
    .stat_count      (stat_count)
  );

  // Register port
  sf_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .port_request (port_request),
    .port_ack     (port_ack),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_rdata   (port_rdata)
  );

  // The flow stitches the top's own chains 16 to 19, so their outputs are tied low here.
  // Gate the slices' chain outputs with scan_en
  // The pins then stay low in functional operation, where they would otherwise follow the last register of
  // each chain across the stack to the south edge.
  assign scan_out[15:0] = slice_scan_out & {16{scan_en}};
  assign scan_out[19:16] = '0;

endmodule

// Gerfalcon-SF four-state reset check

`timescale 1ns/1ps

module sf_reset4_tb;

  // Ports
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [7:0] req_valid = 8'h00;
  wire [7:0] req_ready;
  reg [383:0] req_data = 384'h0;
  wire [7:0] res_valid;
  reg [7:0] res_ready = 8'h00;
  wire [479:0] res_data;
  reg cfg_clk = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg cfg_req = 1'b0;
  wire cfg_ack;
  reg cfg_write = 1'b0;
  reg [7:0] cfg_addr = 8'h00;
  reg [31:0] cfg_wdata = 32'h0;
  wire [31:0] cfg_rdata;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'h0;
  wire [19:0] scan_out;

  sf_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data (req_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data (res_data),
    .cfg_req (cfg_req),
    .cfg_ack (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Clocks, 1.111 ns and 10 ns
  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #2.7;
    forever begin
      cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
      #5.0;
    end
  end

  // Control outputs are judged from the fourth edge of each reset on
  integer errors = 0;
  integer clk_edges = 0;
  integer cfg_edges = 0;
  integer results = 0;
  reg [7:0] accepted = 8'h00;
  integer slot;

  // Edges of rst_n low, and edges since the first with rst_n high
  integer low_edges = 0;
  integer since = -1;
  integer cfg_low_edges = 0;
  integer ready_checked = 0;

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("BENCH FAIL: %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // req_ready is 0 from the second edge of a reset until just after edge 67,
  // and res_valid from the third
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges = low_edges + 1;
      since = -1;
      if (low_edges > 1 && req_ready !== 8'h00) fail("req_ready is not 0 during rst_n");
      if (low_edges > 2 && res_valid !== 8'h00) fail("res_valid is not 0 during rst_n");
    end else if (low_edges > 0 || since >= 0) begin
      low_edges = 0;
      since = since + 1;
      if (since <= 67 && req_ready !== 8'h00) begin
        $display("BENCH FAIL: %0.3f ns: req_ready is %b at edge %0d after rst_n", $realtime, req_ready, since);
        errors = errors + 1;
      end
      if (since == 68) begin
        if (req_ready !== 8'hFF) begin
          $display("BENCH FAIL: %0.3f ns: req_ready is %b at edge 68 after rst_n", $realtime, req_ready);
          errors = errors + 1;
        end
        ready_checked = ready_checked + 1;
        since = -1;
      end
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges > 3) begin
      if (^req_ready === 1'bx) fail("req_ready is unknown");
      if (^res_valid === 1'bx) fail("res_valid is unknown");
      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (res_valid[slot] === 1'b1 && res_ready[slot] === 1'b1) results = results + 1;
      end
      if (^(req_valid & req_ready) !== 1'bx) accepted = accepted | (req_valid & req_ready);
    end
  end

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : result_watch
      always @(posedge clk) begin
        if (clk_edges > 3 && res_valid[s] === 1'b1 && ^res_data[60 * s +: 60] === 1'bx) fail("res_data is unknown while res_valid is high");
      end
    end
  endgenerate

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    cfg_low_edges = cfg_rst_n === 1'b0 ? cfg_low_edges + 1 : 0;
    if (cfg_low_edges > 1 && cfg_ack !== 1'b0) fail("cfg_ack is not 0 during cfg_rst_n");
    if (cfg_edges > 3) begin
      if (^cfg_ack === 1'bx) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && ^cfg_rdata === 1'bx) fail("cfg_rdata is unknown while cfg_ack is high");
    end
  end

  // Register read of READY
  task read_ready;
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_addr = 8'h02;
      cfg_write = 1'b0;
      cfg_req = 1'b1;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 40) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b1) fail("no cfg_ack for a read of READY");
      $display("reset4: READY reads %h", cfg_rdata);
      if (cfg_rdata !== 32'h0000_00FF) fail("READY does not read ff once req_ready is high");
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 40) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b0) fail("cfg_ack stayed high after cfg_req fell");
    end
  endtask

  // Both resets, rst_n until two cfg_clk cycles after cfg_rst_n, then traffic
  integer waited;
  integer q;
  initial begin
    $display("reset4: both resets low from an unknown start");
    fork
      begin
        repeat (4) @(negedge clk);
        repeat (2) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    $display("reset4: waiting for req_ready");
    waited = 0;
    while (req_ready !== 8'hFF && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (req_ready !== 8'hFF) fail("req_ready did not rise after the reset");
    read_ready;

    $display("reset4: one request per core with res_ready low, then high");
    @(negedge clk);
    for (q = 0; q < 8; q = q + 1) begin
      req_data[48 * q +: 48] = {30'h0, 9'(q * 37), 3'(q), 3'(q % 6), 3'(q)};
    end
    req_valid = 8'hFF;
    waited = 0;
    while (waited < 40) begin
      @(negedge clk);
      req_valid = req_valid & ~accepted;
      waited = waited + 1;
    end
    if (req_valid !== 8'h00) fail("requests were not accepted");
    res_ready = 8'hFF;
    repeat (40) @(negedge clk);
    if (results != 8) begin
      errors = errors + 1;
      $display("BENCH FAIL: %0d results, expected 8", results);
    end

    // Leave one result per slice in flight, then reset
    $display("reset4: rst_n again with results held by res_ready low");
    res_ready = 8'h00;
    accepted = 8'h00;
    @(negedge clk);
    req_valid = 8'hFF;
    waited = 0;
    while (waited < 12) begin
      @(negedge clk);
      req_valid = req_valid & ~accepted;
      waited = waited + 1;
    end
    if (req_valid !== 8'h00) fail("requests were not accepted before the second reset");
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);
    read_ready;

    // Results in flight at the reset are lost
    results = 0;
    res_ready = 8'hFF;
    repeat (20) @(negedge clk);
    if (results != 0) begin
      errors = errors + 1;
      $display("BENCH FAIL: %0d results after the reset, expected none", results);
    end
    if (ready_checked != 2) begin
      errors = errors + 1;
      $display("BENCH FAIL: req_ready timing checked after %0d resets, expected 2", ready_checked);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

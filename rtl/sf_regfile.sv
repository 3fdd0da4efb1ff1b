// Register file

module sf_regfile
  import sf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_request,
  output logic                               port_ack,
  input  logic                               port_write,
  input  logic [7:0]                         port_addr,
  input  logic [31:0]                        port_wdata,
  output logic [31:0]                        port_rdata,
  output logic [SLICES-1:0]                  ctl_enable,
  output logic [SLICES-1:0]                  ctl_clear_log,
  output logic [SLICES-1:0]                  ctl_clear_count,
  output logic [SLICES-1:0]                  ctl_inject,
  input  logic [SLICES-1:0]                  stat_ready,
  input  logic [SLICES-1:0][LOG_BITS-1:0]    stat_log,
  input  logic [SLICES-1:0][COUNT_BITS-1:0]  stat_count
);

  localparam logic [7:0] ADDR_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_INJECT = 8'h01;
  localparam logic [7:0] ADDR_READY = 8'h02;
  localparam logic [7:0] ADDR_LOG = 8'h08;
  localparam logic [7:0] ADDR_COUNT = 8'h10;
  localparam int LOG_VALID = 12;

  logic request;
  logic request_seen;
  logic capture;
  logic access;
  logic answered;
  logic write;
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic request_decoded;
  logic request_gathered;
  logic [SLICES-1:0] local_value;
  logic [SLICES-1:0][COUNT_BITS-1:0] slice_value;
  logic select_enable;
  logic select_inject;
  logic select_ready;
  logic [SLICES-1:0] select_log;
  logic [SLICES-1:0] select_count;
  logic [31:0] read_value;

  // Synchronize the port's request
  sf_sync u_request_sync (
    .clk (clk),
    .d   (port_request),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // Copy the held access into clk registers on the request's rising
  // The copy keeps the crossing to one register stage, so that the read multiplexer over the whole stack
  // is timed as an ordinary clk path.
  assign capture = request & ~request_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= port_write;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  // Decode the copied index into registered selects
  // The selects fan out to the status of all eight slices over the height of the stack, so they start
  // from flops.
  always_ff @(posedge clk) begin
    select_enable <= held_addr == ADDR_ENABLE;
    select_inject <= held_addr == ADDR_INJECT;
    select_ready <= held_addr == ADDR_READY;
    for (int s = 0; s < SLICES; s++) begin
      select_log[s] <= held_addr == ADDR_LOG + 8'(s);
      select_count[s] <= held_addr == ADDR_COUNT + 8'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_decoded <= 1'b0;
      request_gathered <= 1'b0;
    end else begin
      request_decoded <= request_seen;
      request_gathered <= request_decoded;
    end
  end

  // Take each slice's selected status into a register of its own
  // The selects reach down the stack in one cycle and the selected values come back in the next, because
  // both ways together missed the clk period at placement.
  always_ff @(posedge clk) begin
    local_value <= ({SLICES{select_enable}} & ctl_enable) | ({SLICES{select_ready}} & stat_ready);
    for (int s = 0; s < SLICES; s++) begin
      slice_value[s] <= ({COUNT_BITS{select_log[s]}} & COUNT_BITS'(stat_log[s])) | ({COUNT_BITS{select_count[s]}} & stat_count[s]);
    end
  end

  // Do each access once, three cycles after the copy
  // The access is not gated by the reset, which reaches this logic from the far end of the stack. Every
  // register that a write changes is reset with priority, and a read that overlaps a reset may return the
  // value from before it.
  assign access = request_gathered & ~port_ack & ~answered;
  assign write = access & held_write;

  // Remember the answered request until it falls
  // A reset clears port_ack but not this flag, so a request held across the reset is acknowledged again
  // without a second access. port_rdata then stays as the cfg_clk side may already be taking it, and a
  // write done before the reset is lost with the other register values.
  always_ff @(posedge clk) begin
    if (!request) begin
      answered <= 1'b0;
    end else if (access) begin
      answered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ack <= 1'b0;
    end else begin
      port_ack <= request_gathered;
    end
  end

  // Combine the read data
  always_comb begin
    read_value = '0;
    read_value[SLICES-1:0] = local_value;
    for (int s = 0; s < SLICES; s++) begin
      read_value[COUNT_BITS-1:0] = read_value[COUNT_BITS-1:0] | slice_value[s];
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      port_rdata <= read_value;
    end
  end

  // Write the enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable <= '1;
    end else if (write && select_enable) begin
      ctl_enable <= held_wdata[SLICES-1:0];
    end
  end

  // Pulse the slice controls for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_clear_log <= '0;
      ctl_clear_count <= '0;
      ctl_inject <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        ctl_clear_log[s] <= write && select_log[s] && held_wdata[LOG_VALID];
        ctl_clear_count[s] <= write && select_count[s];
        ctl_inject[s] <= write && select_inject && held_wdata[2:0] == 3'(s);
      end
    end
  end

endmodule

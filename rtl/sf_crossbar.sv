// Request crossbar

module sf_crossbar
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CORES-1:0][SLICES-1:0]     head_target,
  input  logic [CORES-1:0][REQ_BITS-1:0]   head_data,
  output logic [CORES-1:0]                 pop,
  output logic [SLICES-1:0]                slice_valid,
  input  logic [SLICES-1:0]                slice_ready,
  output logic [SLICES-1:0][2:0]           slice_core,
  output logic [SLICES-1:0][REQ_BITS-1:0]  slice_data
);

  logic [SLICES-1:0][CORES-1:0] granted;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [CORES-1:0] request;
    logic free;
    logic load;
    logic [CORES-1:0] grant;
    logic [REQ_BITS-1:0] selected;
    logic [2:0] core;
    logic valid_q;
    logic [2:0] core_q;
    logic [REQ_BITS-1:0] data_q;

    // Gather the heads aimed at this slice
    for (genvar c = 0; c < CORES; c++) begin : g_request
      assign request[c] = head_target[c][s];
    end

    // Grant only into an empty or draining register
    assign free = ~valid_q | slice_ready[s];

    // Load on any request while free, to keep the grant off the enable path.
    // A request that is not granted leaves valid low, so its data is unused.
    assign load = free & (|request);

    sf_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (free),
      .grant   (grant),
      .granted (granted[s])
    );

    // Select the granted head
    always_comb begin
      selected = '0;
      core = '0;
      for (int c = 0; c < CORES; c++) begin
        selected = selected | (head_data[c] & {REQ_BITS{grant[c]}});
        core = core | (3'(c) & {3{grant[c]}});
      end
    end

    // Register the request beside the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (free) begin
        valid_q <= |grant;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        core_q <= core;
        data_q <= selected;
      end
    end

    assign slice_valid[s] = valid_q;
    assign slice_core[s] = core_q;
    assign slice_data[s] = data_q;
  end

  // Return each grant to its queue
  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | granted[s];
    end
  end

endmodule

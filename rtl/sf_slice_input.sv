// Slice input stage

module sf_slice_input
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [2:0]           req_core,
  input  logic [REQ_BITS-1:0]  req_data,
  input  logic                 head_pop,
  output logic                 head_valid,
  output logic [2:0]           head_core,
  output logic [ADDR_BITS-1:0] head_line_addr,
  output logic [2:0]           head_opcode,
  output logic [2:0]           head_way,
  output logic [PTAG_BITS-1:0] head_ptag
);

  localparam int REQUEST_WIDTH = 3 + ADDR_BITS + 3 + 3 + PTAG_BITS;

  logic [REQUEST_WIDTH-1:0] incoming;
  logic [REQUEST_WIDTH-1:0] head_request;
  logic [REQUEST_WIDTH-1:0] skid_request;
  logic                     skid_valid;
  logic                     push;
  logic                     load_head;
  logic                     load_skid;
  logic                     head_valid_next;
  logic                     skid_valid_next;
  logic                     head_clk;
  logic                     skid_clk;

  // Add the partial tag to the request
  assign incoming = {req_core, req_data[47:6], req_data[5:3], req_data[2:0], partial_tag(req_data[47:6])};

  // Choose where the request goes
  assign push = req_valid & req_ready;
  assign load_head = (push & (~head_valid | head_pop)) | (head_pop & skid_valid);
  assign load_skid = push & head_valid & ~head_pop;
  assign head_valid_next = load_head | (head_valid & ~head_pop);
  assign skid_valid_next = load_skid | (skid_valid & ~head_pop);

  // Track occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      req_ready <= accept & ~skid_valid_next;
    end
  end

  // Hold the head request
  sf_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_request <= skid_valid ? skid_request : incoming;
  end

  // Hold the second request
  sf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= incoming;
  end

  assign {head_core, head_line_addr, head_opcode, head_way, head_ptag} = head_request;

endmodule

// Request queue

module sf_req_queue
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slices_ready,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_BITS-1:0] req_data,
  output logic [SLICES-1:0]   head_target,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][REQ_BITS-1:0] entry;
  logic push;
  logic ready_held;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0][REQ_BITS-1:0] moved;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0][REQ_BITS-1:0] entry_next;
  logic [2:0] head_slice;
  logic [SLICES-1:0] target_next;

  assign push = req_valid & req_ready;

  // Shift toward the head on a pop
  assign kept = pop ? {1'b0, valid[DEPTH-1:1]} : valid;
  assign moved = pop ? {entry[DEPTH-1], entry[DEPTH-1:1]} : entry;

  // Write into the first free slot
  assign write_slot = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};
  assign valid_next = kept | write_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = write_slot[i] ? req_data : moved[i];
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  assign head_data = entry[0];

  // Decode the head's slice (line_addr[2:0]) ahead of the crossbar
  assign head_slice = entry_next[0][8:6];

  for (genvar s = 0; s < SLICES; s++) begin : g_target
    assign target_next[s] = valid_next[0] && head_slice == 3'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
    end else begin
      head_target <= target_next;
    end
  end

  // Offer room for the next cycle only
  // The registered reset also masks the output, so that no request is taken in the cycle after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= slices_ready & ~valid_next[DEPTH-1];
    end
  end

  assign req_ready = ready_held & rst_n;

endmodule

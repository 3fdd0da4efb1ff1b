// Result queue

module sf_result_queue
  import sf_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [RES_BITS-1:0] push_data,
  output logic [DEPTH-1:0]    occupied,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data
);

  logic [DEPTH-1:0][RES_BITS-1:0] entry;
  logic [DEPTH:0]                 valid_above;
  logic                           pop;
  logic [DEPTH-1:0]               write_here;
  logic [DEPTH-1:0]               shift_here;
  logic [DEPTH-1:0]               entry_clk;

  assign valid_above = {1'b0, occupied};
  assign pop = occupied[0] & res_ready;

  // Place a new result behind the last one left after the pop
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        write_here[i] = push & occupied[i] & ~valid_above[i+1];
      end else if (i == 0) begin
        write_here[i] = push & ~occupied[i];
      end else begin
        write_here[i] = push & ~occupied[i] & occupied[i-1];
      end
      shift_here[i] = pop & valid_above[i+1];
    end
  end

  // Move entries toward the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= write_here[i] | (pop ? valid_above[i+1] : occupied[i]);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_here[i] | shift_here[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [RES_BITS-1:0] entry_next;
    logic [RES_BITS-1:0] entry_data;

    if (i == DEPTH - 1) begin : g_last
      assign entry_next = push_data;
    end else begin : g_inner
      assign entry_next = write_here[i] ? push_data : entry[i+1];
    end

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= entry_next;
    end

    assign entry[i] = entry_data;
  end

  assign res_valid = occupied[0];
  assign res_data = entry[0];

endmodule

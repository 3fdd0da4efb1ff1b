// Round-robin arbiter

module sf_arbiter
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [CORES-1:0] request,
  input  logic             enable,
  output logic [CORES-1:0] grant,
  output logic [CORES-1:0] granted
);

  logic [CORES-1:0] eligible;
  logic [CORES-1:0] upper;
  logic [CORES-1:0] after_grant;
  logic [CORES-1:0] priority_upper;

  // Set every bit above the lowest set one
  function automatic logic [CORES-1:0] above(input logic [CORES-1:0] bits);
    logic [CORES-1:0] higher;
    higher[0] = 1'b0;
    for (int c = 1; c < CORES; c++) begin
      higher[c] = higher[c-1] | bits[c-1];
    end
    return higher;
  endfunction

  // Skip the core whose last grant is popping now
  assign eligible = request & ~granted & {CORES{enable}};

  // Prefer the cores after the last grant
  assign upper = eligible & priority_upper;
  assign grant = (|upper) ? upper & ~above(upper) : eligible & ~above(eligible);

  // Move the priority past the granted core
  assign after_grant = above(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      priority_upper <= '0;
    end else begin
      granted <= grant;
      if (|grant) begin
        priority_upper <= after_grant;
      end
    end
  end

endmodule

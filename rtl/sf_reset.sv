// Reset and request gate

module sf_reset
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] stat_ready,
  output logic              reset_n,
  output logic              slices_ready
);

  logic all_ready;

  // Register the reset pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the AND of the slices' ready bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &stat_ready;
    end
  end

  assign slices_ready = all_ready;

endmodule

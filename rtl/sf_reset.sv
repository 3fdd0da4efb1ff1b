// Reset and request gate

module sf_reset
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] stat_ready,
  output logic              reset_n,
  output logic              regfile_reset,
  output logic              slices_ready
);

  logic all_ready;

  // Register the reset pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register a copy for the register file
  // The copy is placed beside the register file's decode at the column's foot, since the one register
  // that also reaches every slice sits at the pin at mid-height. It is held active high, so that synthesis
  // does not merge it with reset_n.
  always_ff @(posedge clk) begin
    regfile_reset <= !rst_n;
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

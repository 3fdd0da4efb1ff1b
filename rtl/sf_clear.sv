// Entry clear sequencer

module sf_clear
  import sf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic [5:0] clear_address,
  output logic       stat_ready
);

  // Walk every word once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      stat_ready <= 1'b0;
    end else if (!stat_ready) begin
      clear_address <= clear_address + 1'b1;
      stat_ready <= clear_address == 6'(SETS - 1);
    end
  end

  assign clearing = ~stat_ready;

endmodule

// Entry check of one macro word

module sf_entry_check
  import sf_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  input  logic [PTAG_BITS-1:0] ptag,
  output logic [2*WAYS-1:0]    fail,
  output logic [2*WAYS-1:0]    tag_hit
);

  // Check the parity and compare the tag of every entry
  always_comb begin
    for (int e = 0; e < 2 * WAYS; e++) begin
      fail[e] = ~^word[ENTRY_BITS*e +: ENTRY_BITS];
      tag_hit[e] = word[ENTRY_BITS*e + PTAG_BITS] & (word[ENTRY_BITS*e +: PTAG_BITS] == ptag);
    end
  end

endmodule

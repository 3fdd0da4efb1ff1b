// Macro lookup

module sf_lookup
  import sf_pkg::*;
#(
  parameter int PUB_DEPTH = 4
) (
  input  logic [WORD_BITS-1:0]                read_word,
  input  logic [PUB_DEPTH-1:0][WORD_BITS-1:0] pub_word,
  input  logic [PUB_DEPTH-1:0]                forward,
  input  logic                                forward_read,
  input  logic [PTAG_BITS-1:0]                ptag,
  input  logic [1:0]                          others,
  input  logic                                disabled,
  input  logic                                requester,
  input  logic [2*WAYS-1:0]                   entry_select,
  output logic [WORD_BITS-1:0]                merged_word,
  output logic [1:0]                          present,
  output logic                                extra,
  output logic                                fail_any,
  output logic [3:0]                          fail_first,
  output logic                                requester_hit
);

  logic [2*WAYS-1:0]       fail;
  logic [2*WAYS-1:0]       tag_hit;
  logic [2*WAYS-1:0]       match;
  logic [2*WAYS-1:0]       hit;
  logic [1:0]              core_fail;
  logic [1:0]              core_match;
  logic [1:0]              core_hit;
  logic [1:0]              core_extra;

  // Take the youngest pending word of the set, or the macro's
  always_comb begin
    merged_word = {WORD_BITS{forward_read}} & read_word;
    for (int k = 0; k < PUB_DEPTH; k++) begin
      merged_word = merged_word | ({WORD_BITS{forward[k]}} & pub_word[k]);
    end
  end

  // Check and compare every entry
  always_comb begin
    for (int e = 0; e < 2 * WAYS; e++) begin
      fail[e] = ~^merged_word[ENTRY_BITS*e +: ENTRY_BITS];
      tag_hit[e] = merged_word[ENTRY_BITS*e + PTAG_BITS] & (merged_word[ENTRY_BITS*e +: PTAG_BITS] == ptag);
      match[e] = tag_hit[e] & ~fail[e];
      hit[e] = tag_hit[e] | fail[e];
    end
  end

  // Combine the entries of each core
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      core_fail[i] = |fail[WAYS*i +: WAYS];
      core_match[i] = |match[WAYS*i +: WAYS];
      core_hit[i] = |hit[WAYS*i +: WAYS];
      present[i] = others[i] & (core_hit[i] | disabled);
      core_extra[i] = others[i] & ~core_match[i] & (core_fail[i] | disabled);
    end
  end

  assign extra = |core_extra;
  assign fail_any = |fail;
  assign requester_hit = requester & |(entry_select & hit);

  // Find the first failing entry
  always_comb begin
    fail_first = '0;
    for (int e = 2 * WAYS - 1; e >= 0; e--) begin
      if (fail[e]) begin
        fail_first = 4'(e);
      end
    end
  end

endmodule

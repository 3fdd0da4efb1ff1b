// Presence of one macro's cores

module sf_lookup
  import sf_pkg::*;
(
  input  logic [2*WAYS-1:0] fail,
  input  logic [2*WAYS-1:0] tag_hit,
  input  logic [1:0]        others,
  input  logic              disabled,
  input  logic              requester,
  input  logic [2*WAYS-1:0] entry_select,
  output logic [1:0]        present,
  output logic              extra,
  output logic              fail_any,
  output logic [3:0]        fail_first,
  output logic              requester_hit
);

  logic [2*WAYS-1:0] match;
  logic [2*WAYS-1:0] hit;
  logic [1:0]        core_fail;
  logic [1:0]        core_match;
  logic [1:0]        core_hit;
  logic [1:0]        core_extra;

  // A failing entry counts as a hit, and only a correct one as a match
  assign match = tag_hit & ~fail;
  assign hit = tag_hit | fail;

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

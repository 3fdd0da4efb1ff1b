// Pending-update buffer

module sf_pub
  import sf_pkg::*;
#(
  parameter int PUB_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 ctl_inject,
  input  logic [5:0]                           head_set,
  input  logic                                 stage_valid,
  input  logic                                 stage_fill,
  input  logic                                 stage_evict,
  input  logic                                 stage_may_update,
  input  logic [1:0]                           stage_macro_index,
  input  logic [5:0]                           stage_set,
  input  logic [PTAG_BITS-1:0]                 stage_ptag,
  input  logic [MACROS-1:0]                    stage_macro,
  input  logic [2*WAYS-1:0]                    stage_entry,
  input  logic [WORD_BITS-1:0]                 requester_word,
  input  logic [MACROS-1:0]                    requester_hit,
  input  logic                                 pub_write,
  output logic [MACROS-1:0][PUB_DEPTH-1:0]     forward,
  output logic [MACROS-1:0]                    forward_read,
  output logic [PUB_DEPTH-1:0][WORD_BITS-1:0]  pub_word,
  output logic [$clog2(PUB_DEPTH+1)-1:0]       pub_count,
  output logic                                 oldest_valid,
  output logic [5:0]                           oldest_set,
  output logic [1:0]                           oldest_macro,
  output logic [WORD_BITS-1:0]                 oldest_word
);

  localparam int POINTER_BITS = $clog2(PUB_DEPTH);

  logic [PUB_DEPTH-1:0]               pub_valid;
  logic [PUB_DEPTH-1:0][5:0]          pub_set;
  logic [PUB_DEPTH-1:0][1:0]          pub_macro;
  logic [POINTER_BITS-1:0]            head_pointer;
  logic [POINTER_BITS-1:0]            tail_pointer;
  logic [PUB_DEPTH-1:0][POINTER_BITS-1:0] age;
  logic                               stage_same_set;
  logic                               inject_armed;
  logic                               load_update;
  logic                               entry_update;
  logic                               evict_clears;
  logic [PUB_DEPTH-1:0]               load_slot;
  logic [ENTRY_BITS-1:0]              base_entry;
  logic [ENTRY_BITS-1:0]              new_entry;
  logic [PUB_DEPTH-1:0]               slot_clk;

  // Step a pointer around the ring
  function automatic logic [POINTER_BITS-1:0] next_slot(input logic [POINTER_BITS-1:0] slot);
    if (slot == POINTER_BITS'(PUB_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // Count each slot's age from the oldest
  always_comb begin
    for (int k = 0; k < PUB_DEPTH; k++) begin
      if (POINTER_BITS'(k) >= head_pointer) begin
        age[k] = POINTER_BITS'(k) - head_pointer;
      end else begin
        age[k] = POINTER_BITS'(k + PUB_DEPTH) - head_pointer;
      end
    end
  end

  // The lookup ahead loads the tail slot at the edge that ends this read, so select that slot when it
  // loads. Every EVICT takes its slot, even one that leaves its entry unchanged, so that the selects
  // never wait for the compare.
  assign stage_same_set = stage_valid & (stage_set == head_set);

  for (genvar m = 0; m < MACROS; m++) begin : g_forward
    logic [PUB_DEPTH-1:0] candidate;
    logic [PUB_DEPTH-1:0] youngest;
    logic [PUB_DEPTH-1:0] tail;
    logic                 ahead_same;
    logic                 ahead_taken;

    // Find entries of the head lookup's set
    always_comb begin
      for (int k = 0; k < PUB_DEPTH; k++) begin
        candidate[k] = pub_valid[k] & (pub_set[k] == head_set) & (pub_macro[k] == 2'(m));
      end
    end

    // Keep the youngest candidate
    always_comb begin
      for (int k = 0; k < PUB_DEPTH; k++) begin
        youngest[k] = candidate[k];
        for (int j = 0; j < PUB_DEPTH; j++) begin
          if (candidate[j] && age[j] > age[k]) begin
            youngest[k] = 1'b0;
          end
        end
      end
    end

    // Prefer the slot of the lookup ahead
    for (genvar k = 0; k < PUB_DEPTH; k++) begin : g_tail
      assign tail[k] = tail_pointer == POINTER_BITS'(k);
    end

    assign ahead_same = stage_same_set & stage_macro[m];
    assign ahead_taken = ahead_same & stage_may_update;
    assign forward[m] = ahead_taken ? tail : youngest;
    assign forward_read[m] = ~ahead_taken & ~|youngest;
  end

  // Build the new entry
  // A slot keeps the merged word and the new entry apart and puts the entry in at its output, where the
  // word has time to spare. Only the slot's insert bit waits for the compare, which decides an EVICT. An
  // EVICT whose entry does not match writes its word back unchanged and leaves the inject armed.
  assign load_update = stage_valid & stage_may_update;
  assign evict_clears = stage_evict & |requester_hit;
  assign entry_update = stage_valid & (stage_fill | evict_clears);

  assign base_entry = stage_fill ? valid_entry(stage_ptag) : ENTRY_CLEAR;
  assign new_entry = base_entry ^ {inject_armed, {(ENTRY_BITS - 1){1'b0}}};

  // Track slots, pointers and the inject arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
      inject_armed <= 1'b0;
    end else begin
      for (int k = 0; k < PUB_DEPTH; k++) begin
        if (load_update && tail_pointer == POINTER_BITS'(k)) begin
          pub_valid[k] <= 1'b1;
        end else if (pub_write && head_pointer == POINTER_BITS'(k)) begin
          pub_valid[k] <= 1'b0;
        end
      end
      if (load_update) begin
        tail_pointer <= next_slot(tail_pointer);
      end
      if (pub_write) begin
        head_pointer <= next_slot(head_pointer);
      end
      inject_armed <= ctl_inject | (inject_armed & ~entry_update);
    end
  end

  // Load a slot for every lookup that may update, so that the gate does not wait for the compare.
  for (genvar k = 0; k < PUB_DEPTH; k++) begin : g_slot
    assign load_slot[k] = stage_valid & stage_may_update & (tail_pointer == POINTER_BITS'(k));

    sf_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load_slot[k] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [5:0]           slot_set;
    logic [1:0]           slot_macro;
    logic [WORD_BITS-1:0] slot_word;
    logic [2*WAYS-1:0]    slot_position;
    logic [ENTRY_BITS-1:0] slot_entry;
    logic                 slot_insert;

    always_ff @(posedge slot_clk[k]) begin
      slot_set <= stage_set;
      slot_macro <= stage_macro_index;
      slot_word <= requester_word;
      slot_position <= stage_entry;
      slot_entry <= new_entry;
      slot_insert <= stage_fill | evict_clears;
    end

    // Put the new entry into the held word
    always_comb begin
      for (int e = 0; e < 2 * WAYS; e++) begin
        if (slot_insert && slot_position[e]) begin
          pub_word[k][ENTRY_BITS*e +: ENTRY_BITS] = slot_entry;
        end else begin
          pub_word[k][ENTRY_BITS*e +: ENTRY_BITS] = slot_word[ENTRY_BITS*e +: ENTRY_BITS];
        end
      end
    end

    assign pub_set[k] = slot_set;
    assign pub_macro[k] = slot_macro;
  end

  // Count the held updates
  always_comb begin
    pub_count = '0;
    for (int k = 0; k < PUB_DEPTH; k++) begin
      pub_count = pub_count + pub_valid[k];
    end
  end

  // Offer the oldest entry for writing
  assign oldest_valid = pub_valid[head_pointer];
  assign oldest_set = pub_set[head_pointer];
  assign oldest_macro = pub_macro[head_pointer];
  assign oldest_word = pub_word[head_pointer];

endmodule

// Macro port control

module sf_port_control
  import sf_pkg::*;
#(
  parameter int PUB_DEPTH = 4,
  parameter int RESULT_DEPTH = 4
) (
  input  logic                               clearing,
  input  logic [5:0]                         clear_address,
  input  logic                               head_valid,
  input  logic [2:0]                         head_opcode,
  input  logic [5:0]                         head_set,
  input  logic                               stage_valid,
  input  logic                               stage_may_update,
  input  logic [$clog2(PUB_DEPTH+1)-1:0]     pub_count,
  input  logic                               oldest_valid,
  input  logic [5:0]                         oldest_set,
  input  logic [1:0]                         oldest_macro,
  input  logic [WORD_BITS-1:0]               oldest_word,
  input  logic [RESULT_DEPTH-1:0]            result_occupied,
  output logic                               read_issue,
  output logic                               pub_write,
  output logic [MACROS-1:0]                  sram_enable,
  output logic [MACROS-1:0]                  sram_write,
  output logic [5:0]                         sram_address,
  output logic [WORD_BITS-1:0]               sram_write_data
);

  logic       head_may_update;
  logic [3:0] updates_in_flight;
  logic       pub_room;
  logic       result_room;

  // Reserve a slot for every lookup in flight that may update
  assign head_may_update = (head_opcode <= OP_CLEAN_UNIQUE) | (head_opcode == OP_EVICT);
  assign updates_in_flight = 4'(pub_count) + 4'(stage_valid & stage_may_update) + 4'(head_may_update);
  assign pub_room = updates_in_flight <= 4'(PUB_DEPTH);

  // Leave room for every result in flight
  assign result_room = ~result_occupied[RESULT_DEPTH-1] & ~(stage_valid & result_occupied[RESULT_DEPTH-2]);

  // Read when both have room, else drain the oldest update
  assign read_issue = head_valid & pub_room & result_room;
  assign pub_write = oldest_valid & ~read_issue;

  // Drive the macro pins
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      sram_write[m] = clearing | (pub_write & (oldest_macro == 2'(m)));
      sram_enable[m] = sram_write[m] | read_issue;
    end
  end

  always_comb begin
    if (clearing) begin
      sram_address = clear_address;
    end else if (read_issue) begin
      sram_address = head_set;
    end else begin
      sram_address = oldest_set;
    end
  end

  assign sram_write_data = clearing ? {(WORD_BITS / ENTRY_BITS){ENTRY_CLEAR}} : oldest_word;

endmodule

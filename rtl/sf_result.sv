// Presence, snoop and result build

module sf_result
  import sf_pkg::*;
(
  input  logic                   stage_valid,
  input  logic [ADDR_BITS-1:0]   stage_line_addr,
  input  logic [2:0]             stage_core,
  input  logic [2:0]             stage_opcode,
  input  logic                   stage_reserved,
  input  logic [CORES-1:0]       present,
  input  logic [MACROS-1:0]      extra,
  input  logic [MACROS-1:0]      fail_any,
  input  logic [MACROS-1:0][3:0] fail_first,
  output logic [RES_BITS-1:0]    result,
  output logic                   event_fail,
  output logic                   event_extra,
  output logic [5:0]             event_index
);

  logic [2:0] snoop_command;
  logic [2:0] snoop;
  logic       error;

  // Choose the snoop for the opcode
  always_comb begin
    case (stage_opcode)
      OP_READ_SHARED: snoop_command = SNOOP_SHARED;
      OP_READ_ONCE: snoop_command = SNOOP_ONCE;
      default: snoop_command = SNOOP_INVALIDATE;
    endcase
  end

  // Send no snoop to an empty presence
  assign snoop = (|present) ? snoop_command : SNOOP_NONE;
  assign error = stage_reserved | (|fail_any);
  assign result = {stage_line_addr, stage_core, stage_opcode, present, snoop, error};

  // Report events to the status registers
  assign event_fail = stage_valid & (|fail_any);
  assign event_extra = stage_valid & (|extra);

  always_comb begin
    event_index = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_any[m]) begin
        event_index = {2'(m), fail_first[m]};
      end
    end
  end

endmodule

// Compare stage register

module sf_compare_stage
  import sf_pkg::*;
#(
  parameter int PUB_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                read_issue,
  input  logic                                ctl_enable,
  input  logic [2:0]                          head_core,
  input  logic [ADDR_BITS-1:0]                head_line_addr,
  input  logic [2:0]                          head_opcode,
  input  logic [2:0]                          head_way,
  input  logic [PTAG_BITS-1:0]                head_ptag,
  input  logic [MACROS-1:0][PUB_DEPTH-1:0]    forward,
  input  logic [MACROS-1:0]                   forward_read,
  output logic                                stage_valid,
  output logic [2:0]                          stage_core,
  output logic [ADDR_BITS-1:0]                stage_line_addr,
  output logic [2:0]                          stage_opcode,
  output logic [PTAG_BITS-1:0]                stage_ptag,
  output logic [CORES-1:0]                    stage_others,
  output logic                                stage_disabled,
  output logic                                stage_fill,
  output logic                                stage_evict,
  output logic                                stage_may_update,
  output logic                                stage_reserved,
  output logic [MACROS-1:0]                   stage_macro,
  output logic [2*WAYS-1:0]                   stage_entry,
  output logic [MACROS-1:0][PUB_DEPTH-1:0]    stage_forward,
  output logic [MACROS-1:0]                   stage_forward_read
);

  logic                   fill;
  logic                   evict;
  logic                   reserved;
  logic [CORES-1:0]       others;
  logic [MACROS-1:0]      macro;
  logic [2*WAYS-1:0]      entry;
  logic                   stage_clk;

  // Decode the opcode
  assign fill = head_opcode <= OP_CLEAN_UNIQUE;
  assign evict = head_opcode == OP_EVICT;
  assign reserved = head_opcode[2] & head_opcode[1];

  // Mark the cores that may be reported present
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      others[c] = ~evict & ~reserved & (head_core != 3'(c));
    end
  end

  // Decode the requester's macro and entry
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign macro[m] = head_core[2:1] == 2'(m);
  end

  for (genvar e = 0; e < 2 * WAYS; e++) begin : g_entry
    assign entry[e] = {head_core[0], head_way} == 4'(e);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_issue;
    end
  end

  // Capture the lookup at its read
  sf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(read_issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_core <= head_core;
    stage_line_addr <= head_line_addr;
    stage_opcode <= head_opcode;
    stage_ptag <= head_ptag;
    stage_others <= others;
    stage_disabled <= ~ctl_enable;
    stage_fill <= fill;
    stage_evict <= evict;
    stage_reserved <= reserved;
    stage_macro <= macro;
    stage_entry <= entry;
    stage_forward <= forward;
    stage_forward_read <= forward_read;
  end

  assign stage_may_update = stage_fill | stage_evict;

endmodule

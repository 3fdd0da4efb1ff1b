// Snoop filter definitions

package sf_pkg;

  localparam int CORES = 8;
  localparam int SLICES = 8;
  localparam int WAYS = 8;
  localparam int MACROS = 4;
  localparam int SETS = 64;

  localparam int ADDR_BITS = 42;
  localparam int REQ_BITS = 48;
  localparam int RES_BITS = 60;
  localparam int PTAG_BITS = 14;
  localparam int ENTRY_BITS = 16;
  localparam int WORD_BITS = 256;
  localparam int LOG_BITS = 14;
  localparam int COUNT_BITS = 16;

  // Opcodes
  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] OP_READ_ONCE = 3'd3;
  localparam logic [2:0] OP_WRITE_UNIQUE = 3'd4;
  localparam logic [2:0] OP_EVICT = 3'd5;

  // Snoop commands
  localparam logic [2:0] SNOOP_NONE = 3'd0;
  localparam logic [2:0] SNOOP_SHARED = 3'd1;
  localparam logic [2:0] SNOOP_INVALIDATE = 3'd2;
  localparam logic [2:0] SNOOP_ONCE = 3'd4;

  // Entry after the clear: invalid with odd parity
  localparam logic [ENTRY_BITS-1:0] ENTRY_CLEAR = 16'h8000;

  // Fold the 33-bit tag into the partial tag
  function automatic logic [PTAG_BITS-1:0] partial_tag(input logic [ADDR_BITS-1:0] line_addr);
    logic [32:0] tag;
    tag = line_addr[41:9];
    return tag[13:0] ^ tag[27:14] ^ {9'b0, tag[32:28]};
  endfunction

  // Build a valid entry with odd parity
  function automatic logic [ENTRY_BITS-1:0] valid_entry(input logic [PTAG_BITS-1:0] ptag);
    return {~(^{1'b1, ptag}), 1'b1, ptag};
  endfunction

endpackage

package uoc_pkg;

  // sizes
  localparam int SET_BITS = 6;
  localparam int OFFSET_BITS = 5;
  localparam int ADDR_BITS = 48;
  localparam int WINDOW_BITS = ADDR_BITS - OFFSET_BITS;
  localparam int TAG_BITS = ADDR_BITS - OFFSET_BITS - SET_BITS;
  localparam int UOP_BITS = 64;
  localparam int LINE_UOPS = 6;
  localparam int SLOTS = 2;
  localparam int SRAM_BITS = 256;
  localparam int ENTRY_BITS = 54;
  localparam int SLOT_BITS = 58;
  localparam int UQ_DEPTH = 8;
  localparam int MISS_IDS = 8;
  localparam int QUEUE_DEPTH = 8;

  // branch kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_CONDITIONAL = 2'd1;
  localparam logic [1:0] KIND_UNCONDITIONAL = 2'd2;
  localparam logic [1:0] KIND_INDIRECT = 2'd3;

  // redirect causes
  localparam logic [1:0] CAUSE_NOT_IN_LINE = 2'd0;
  localparam logic [1:0] CAUSE_UNPREDICTED = 2'd1;
  localparam logic [1:0] CAUSE_WRONG_TARGET = 2'd2;

  // data sram b
  localparam int B_UOP4 = 0;
  localparam int B_UOP5 = 64;
  localparam int B_SLOT0 = 128;
  localparam int B_SLOT1 = 186;
  localparam int B_UOP_PARITY = 244;
  localparam int B_SLOT_PARITY = 250;
  localparam int B_HELD_BITS = 252;
  localparam int B_MARK = 252;
  localparam int B_MARK_PARITY = 253;
  localparam int B_USED_BITS = 254;

  typedef struct packed {
    logic parity;
    logic [SLOTS-1:0] slot_valid;
    logic [2:0] count;
    logic [OFFSET_BITS-1:0] end_offset;
    logic [OFFSET_BITS-1:0] start;
    logic [TAG_BITS-1:0] tag;
    logic valid;
  } entry_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] target;
    logic [2:0] index;
    logic [1:0] kind;
    logic [OFFSET_BITS-1:0] end_offset;
  } slot_t;

  typedef struct packed {
    logic [WINDOW_BITS-1:0] window;
    logic [OFFSET_BITS-1:0] start;
    logic [OFFSET_BITS-1:0] end_offset;
    logic taken;
    logic [ADDR_BITS-1:0] target;
  } window_t;

  // per-way result of the slot checks
  typedef struct packed {
    logic redirect;
    logic [1:0] cause;
    logic [ADDR_BITS-1:0] redirect_addr;
    logic [SET_BITS-1:0] redirect_set;
    logic proceed;
    logic bad;
    logic error;
    logic [2:0] count;
    logic [SLOTS-1:0] branch_valid;
    logic [SLOTS-1:0] branch_taken;
    logic [SLOTS-1:0][ADDR_BITS-1:0] branch_target;
  } way_result_t;

  function automatic int row_bits(int ways);
    return ENTRY_BITS * ways + ways - 1;
  endfunction

  function automatic int tag_srams(int ways);
    return (row_bits(ways) > SRAM_BITS) ? 2 : 1;
  endfunction

endpackage

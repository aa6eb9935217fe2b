package lsu_pkg;

  // Sizing
  parameter int LANES = 32;
  parameter int LANES_PER_PASS = 32;
  parameter int LANE_GROUPS = LANES / LANES_PER_PASS;
  parameter int GROUP_W = (LANE_GROUPS > 1) ? $clog2(LANE_GROUPS) : 1;

  parameter int ADDR_W = 40;
  parameter int DATA_W = 32;
  parameter int PARTITIONS = 4;
  parameter int BANKS_PER_PARTITION = 8;
  parameter int BANKS = PARTITIONS * BANKS_PER_PARTITION;
  parameter int ROW_W = 9;
  parameter int SRAM_ADDR_W = 8;

  parameter int WARP_W = 6;
  parameter int REG_W = 8;
  parameter int L1_ID_W = 6;
  parameter int LINE_W = 33;
  parameter int LINE_BITS = 1024;
  parameter int SLICE_BITS = LINE_BITS / PARTITIONS;
  parameter int CREDIT_W = 7;

  parameter int INPUT_QUEUE_DEPTH = 3;
  parameter int REQUEST_QUEUE_DEPTH = 6;
  parameter int PENDING_ENTRIES = 64;

  // Request opcodes
  typedef enum logic [4:0] {
    OP_LOAD_SHARED        = 5'h00,
    OP_STORE_SHARED       = 5'h01,
    OP_LOAD_GLOBAL        = 5'h02,
    OP_STORE_GLOBAL       = 5'h03,
    OP_LOAD_SHARED_SIGNED = 5'h04,
    OP_LOAD_GLOBAL_SIGNED = 5'h06,
    OP_ATOMIC_ADD         = 5'h08,
    OP_ATOMIC_SMIN        = 5'h09,
    OP_ATOMIC_SMAX        = 5'h0A,
    OP_ATOMIC_UMIN        = 5'h0B,
    OP_ATOMIC_UMAX        = 5'h0C,
    OP_ATOMIC_AND         = 5'h0D,
    OP_ATOMIC_OR          = 5'h0E,
    OP_ATOMIC_XOR         = 5'h0F,
    OP_ATOMIC_EXCH        = 5'h10,
    OP_ATOMIC_CAS         = 5'h11,
    OP_CAS_OPERAND        = 5'h12,
    OP_CONFIG_WRITE       = 5'h18,
    OP_CONFIG_READ        = 5'h19
  } op_e;

  // Access sizes
  parameter logic [1:0] SIZE_BYTE = 2'd0;
  parameter logic [1:0] SIZE_HALF = 2'd1;
  parameter logic [1:0] SIZE_WORD = 2'd2;

  // Partition pass kinds
  typedef enum logic [2:0] {
    PASS_LOAD        = 3'd0,
    PASS_STORE       = 3'd1,
    PASS_STORE_RMW   = 3'd2,
    PASS_ATOMIC      = 3'd3,
    PASS_CAS_OPERAND = 3'd4,
    PASS_ALIGN       = 3'd5,
    PASS_LINE_RETURN = 3'd6
  } pass_kind_e;

  // Atomic functions
  typedef enum logic [3:0] {
    ATOMIC_ADD  = 4'd0,
    ATOMIC_SMIN = 4'd1,
    ATOMIC_SMAX = 4'd2,
    ATOMIC_UMIN = 4'd3,
    ATOMIC_UMAX = 4'd4,
    ATOMIC_AND  = 4'd5,
    ATOMIC_OR   = 4'd6,
    ATOMIC_XOR  = 4'd7,
    ATOMIC_EXCH = 4'd8,
    ATOMIC_CAS  = 4'd9
  } atomic_e;

  // Configuration registers
  parameter logic [4:0] CFG_ID              = 5'd0;
  parameter logic [4:0] CFG_CONTROL         = 5'd1;
  parameter logic [4:0] CFG_STATUS          = 5'd2;
  parameter logic [4:0] CFG_CREDITS         = 5'd3;
  parameter logic [4:0] CFG_INSTRUCTIONS    = 5'd4;
  parameter logic [4:0] CFG_PASSES          = 5'd5;
  parameter logic [4:0] CFG_CONFLICT_PASSES = 5'd6;
  parameter logic [4:0] CFG_LINE_REQUESTS   = 5'd7;
  parameter logic [31:0] ID_VALUE = 32'h4C53_5501;

  // Lane pairs of the compare stage, indexed by pair_index(lower, upper) with lower < upper
  parameter int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return upper * (upper - 1) / 2 + lower;
  endfunction

  // Lanes that belong to one lane group
  function automatic logic [LANES-1:0] group_lanes(int group);
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = (lane / LANES_PER_PASS) == group;
    end
    return result;
  endfunction

  // Decoded instruction held by the compare stage
  typedef struct packed {
    logic              cas_operand;
    logic              global_load;
    logic              global_store;
    logic              config_write;
    logic              config_read;
    logic              reserved;
    logic              sram_pass;
    logic              rmw;
    logic              reserves_beat;
    logic              beat;
    logic              metadata_beat;
    logic              cas_out_of_order;
    pass_kind_e        kind;
    atomic_e           atomic_function;
    logic [1:0]        size;
    logic              sign_extend;
    logic [WARP_W-1:0] warp;
    logic [REG_W-1:0]  register_tag;
    logic [4:0]        config_index;
  } instruction_t;

endpackage

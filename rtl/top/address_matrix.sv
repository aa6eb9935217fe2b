// Compare stage. For the instruction that issues next we compare the addresses of all 496 lane
// pairs, clear the byte enables that a higher lane of the same word overwrites, and decode the
// op. Only the pair bits, the cleared enables and the decoded fields are registered, and the
// addresses and data stay in the input queue, where the issue stage reads them from the head.
module address_matrix
  import lsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    rst_pin_n,

  input  logic                    load,
  input  logic                    entry_present,
  input  logic                    global_class,
  input  logic                    atomic_class,
  input  logic                    cas_operand_class,
  input  logic                    lane_class,
  input  logic [4:0]              op,
  input  logic [1:0]              size,
  input  logic [WARP_W-1:0]       warp,
  input  logic [REG_W-1:0]        register_tag,
  input  logic [LANES-1:0]        mask,
  input  logic [LANES*ADDR_W-1:0] addr,

  output logic [LANES-1:0]        start_pending,

  output logic                    valid,
  output instruction_t            instruction,
  output logic [LANES-1:0]        lanes,
  output logic [PAIRS-1:0]        pair_conflict,
  output logic [PAIRS-1:0]        pair_split,
  output logic [4*LANES-1:0]      byte_enable
);

  localparam int GATE_LANES = 4;
  localparam int GATES = LANES / GATE_LANES;

  // Op decode
  instruction_t      decoded;
  logic              shared_load;
  logic              shared_store;
  logic              atomic;
  logic              lane_op;
  logic              global_op;
  logic              sub_word;
  logic [1:0]        access_size;
  logic [LANES-1:0]  lanes_d;
  logic [LANES-1:0]  lane_writes;
  logic              previous_cas_operand_q;
  logic [WARP_W-1:0] previous_warp_q;

  assign access_size = (size == 2'd3) ? SIZE_WORD : size;
  assign sub_word    = access_size != SIZE_WORD;

  always_comb begin
    decoded      = '0;
    shared_load  = 1'b0;
    shared_store = 1'b0;
    atomic       = 1'b0;

    case (op)
      OP_LOAD_SHARED, OP_LOAD_SHARED_SIGNED: shared_load          = 1'b1;
      OP_STORE_SHARED:                       shared_store         = 1'b1;
      OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED: decoded.global_load  = 1'b1;
      OP_STORE_GLOBAL:                       decoded.global_store = 1'b1;
      OP_CAS_OPERAND:                        decoded.cas_operand  = 1'b1;
      OP_CONFIG_WRITE:                       decoded.config_write = 1'b1;
      OP_CONFIG_READ:                        decoded.config_read  = 1'b1;
      OP_ATOMIC_ADD, OP_ATOMIC_SMIN, OP_ATOMIC_SMAX, OP_ATOMIC_UMIN, OP_ATOMIC_UMAX,
      OP_ATOMIC_AND, OP_ATOMIC_OR, OP_ATOMIC_XOR, OP_ATOMIC_EXCH, OP_ATOMIC_CAS:
                                             atomic               = 1'b1;
      default:                               decoded.reserved     = 1'b1;
    endcase

    decoded.sram_pass     = shared_load | shared_store | atomic;
    decoded.rmw           = atomic | (shared_store & sub_word);
    decoded.reserves_beat = shared_load | atomic | decoded.config_read
                          | decoded.global_load;
    decoded.metadata_beat = decoded.config_read
                          | ((shared_load | atomic | decoded.global_load)
                             & (mask == '0));
    decoded.beat          = shared_load | atomic | decoded.metadata_beat;

    // Pairing rule of compare-and-swap
    decoded.cas_out_of_order = (op == OP_ATOMIC_CAS)
                             & ~(previous_cas_operand_q & (previous_warp_q == warp));

    if (decoded.global_store) begin
      decoded.kind = PASS_ALIGN;
    end else if (decoded.cas_operand) begin
      decoded.kind = PASS_CAS_OPERAND;
    end else if (atomic) begin
      decoded.kind = PASS_ATOMIC;
    end else if (shared_store) begin
      decoded.kind = sub_word ? PASS_STORE_RMW : PASS_STORE;
    end else begin
      decoded.kind = PASS_LOAD;
    end

    decoded.atomic_function = atomic_e'(4'(op - 5'(OP_ATOMIC_ADD)));

    if (atomic | decoded.cas_operand | decoded.config_read | decoded.config_write) begin
      decoded.size = SIZE_WORD;
    end else begin
      decoded.size = access_size;
    end

    decoded.sign_extend  = (op == OP_LOAD_SHARED_SIGNED) | (op == OP_LOAD_GLOBAL_SIGNED);
    decoded.warp         = warp;
    decoded.register_tag = register_tag;
    decoded.config_index = addr[6:2];
  end

  // The pair and lane logic take the class registered by the queue, which is ready at the start
  // of the cycle, and not the decode above, which waits for the op to come through the select.
  assign global_op = global_class;
  assign lane_op   = lane_class;
  assign lanes_d   = (entry_present & lane_op) ? (mask & lane_writes) : '0;

  // Starting lane group
  // A global load groups lines over the whole warp, because its passes come later with the line
  // returns. Every other op works through the lane groups in order.
  logic [GROUP_W-1:0] start_group;

  always_comb begin
    start_group = '0;
    for (int group = LANE_GROUPS - 1; group >= 0; group--) begin
      if ((lanes_d & group_lanes(group)) != '0) begin
        start_group = GROUP_W'(group);
      end
    end
  end

  assign start_pending = decoded.global_load ? lanes_d : (lanes_d & group_lanes(int'(start_group)));

  // Lane pair comparison
  logic [PAIRS-1:0] conflict_d;
  logic [PAIRS-1:0] split_d;
  logic [PAIRS-1:0] word_equal;

  always_comb begin
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        logic slot_equal;
        logic row_equal;
        logic line_equal;

        slot_equal = addr[lower*ADDR_W+2 +: 5] == addr[upper*ADDR_W+2 +: 5];
        row_equal  = addr[lower*ADDR_W+7 +: ROW_W] == addr[upper*ADDR_W+7 +: ROW_W];
        line_equal = row_equal
                   & (addr[lower*ADDR_W+16 +: ADDR_W-16] == addr[upper*ADDR_W+16 +: ADDR_W-16]);

        // A conflicting pair shares a bank, and a split pair can never retire in one pass. A
        // global op makes every pair conflict and splits the pairs on different lines, which
        // turns the issue loop into line grouping.
        if (global_op) begin
          conflict_d[pair_index(lower, upper)] = 1'b1;
          split_d[pair_index(lower, upper)]    = ~line_equal;
          word_equal[pair_index(lower, upper)] = slot_equal & line_equal;
        end else begin
          conflict_d[pair_index(lower, upper)] = slot_equal & ~cas_operand_class;
          split_d[pair_index(lower, upper)]    = slot_equal & ~cas_operand_class
                                                 & (~row_equal | atomic_class);
          word_equal[pair_index(lower, upper)] = slot_equal & row_equal;
        end
      end
    end
  end

  // Byte enables
  logic [3:0] raw_enable     [LANES];
  logic [3:0] cleared_enable [LANES];
  logic [4*LANES-1:0] byte_enable_d;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] offset;

      offset = addr[lane*ADDR_W +: 2];
      case (access_size)
        SIZE_BYTE: raw_enable[lane] = 4'b0001 << offset;
        SIZE_HALF: raw_enable[lane] = offset[1] ? 4'b1100 : 4'b0011;
        default:   raw_enable[lane] = 4'b1111;
      endcase
    end
  end

  // Where two lanes write one byte the higher lane wins, and the lower lane drops that byte.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] overwritten;

      overwritten = '0;
      for (int higher = lane + 1; higher < LANES; higher++) begin
        if (mask[higher] && word_equal[pair_index(lane, higher)]) begin
          overwritten |= raw_enable[higher];
        end
      end
      cleared_enable[lane] = raw_enable[lane] & ~overwritten;
    end
  end

  // Store lanes left with no byte
  // With two lane groups a store lane whose bytes a later group writes again takes no pass at all,
  // because a full-word pass writes the whole word and a reset between the groups' passes would
  // leave zeros in it. Its line group then also sends no line request.
  if (LANE_GROUPS > 1) begin : g_lane_writes
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_writes[lane] = ~(shared_store | decoded.global_store) | (cleared_enable[lane] != '0);
      end
    end
  end else begin : g_all_lanes_write
    assign lane_writes = '1;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (shared_store | decoded.global_store) begin
        byte_enable_d[4*lane +: 4] = cleared_enable[lane];
      end else begin
        byte_enable_d[4*lane +: 4] = 4'b1111;
      end
    end
  end

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && load && entry_present) begin
      assert ({global_class, atomic_class, cas_operand_class, lane_class}
              == {decoded.global_load | decoded.global_store, atomic, decoded.cas_operand,
                  ~(decoded.config_write | decoded.config_read | decoded.reserved)})
        else $error("op class from the queue disagrees with the decode");
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid                  <= 1'b0;
      previous_cas_operand_q <= 1'b0;
    end else if (load) begin
      valid <= entry_present;
      if (entry_present) begin
        previous_cas_operand_q <= decoded.cas_operand;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && entry_present) begin
      previous_warp_q <= warp;
    end
  end

  // Result registers
  logic instruction_clk;

  clock_gate u_instruction_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (instruction_clk)
  );

  always_ff @(posedge instruction_clk) begin
    instruction <= decoded;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_lanes
    localparam int FIRST_LANE = gate * GATE_LANES;
    localparam int FIRST_PAIR = pair_index(0, FIRST_LANE);
    localparam int PAIR_COUNT = pair_index(0, FIRST_LANE + GATE_LANES) - FIRST_PAIR;

    logic                    lanes_clk;
    logic [PAIR_COUNT-1:0]   conflict_q;
    logic [PAIR_COUNT-1:0]   split_q;
    logic [GATE_LANES-1:0]   lanes_q;
    logic [4*GATE_LANES-1:0] byte_enable_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lanes_clk)
    );

    always_ff @(posedge lanes_clk) begin
      conflict_q    <= conflict_d[FIRST_PAIR +: PAIR_COUNT];
      split_q       <= split_d[FIRST_PAIR +: PAIR_COUNT];
      lanes_q       <= lanes_d[FIRST_LANE +: GATE_LANES];
      byte_enable_q <= byte_enable_d[4*FIRST_LANE +: 4*GATE_LANES];
    end

    assign pair_conflict[FIRST_PAIR +: PAIR_COUNT]       = conflict_q;
    assign pair_split[FIRST_PAIR +: PAIR_COUNT]          = split_q;
    assign lanes[FIRST_LANE +: GATE_LANES]               = lanes_q;
    assign byte_enable[4*FIRST_LANE +: 4*GATE_LANES]     = byte_enable_q;
  end

endmodule

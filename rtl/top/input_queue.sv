// Input queue at the south edge, three whole requests in a ring
module input_queue
  import lsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_q1_n,
  input  logic                    rst_q2_n,
  input  logic                    rst_pin_n,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [4:0]              req_op,
  input  logic [1:0]              req_size,
  input  logic [WARP_W-1:0]       req_warp,
  input  logic [REG_W-1:0]        req_reg,
  input  logic [LANES-1:0]        req_mask,
  input  logic [LANES*ADDR_W-1:0] req_addr,
  input  logic [LANES*DATA_W-1:0] req_data,
  input  logic                    return_refused,

  input  logic                    pop,

  input  logic                    compare_skip,
  input  logic                    compare_skip_next,
  output logic                    compare_present,
  output logic                    compare_global,
  output logic                    compare_atomic,
  output logic                    compare_cas_operand,
  output logic                    compare_lane_op,
  output logic [4:0]              compare_op,
  output logic [1:0]              compare_size,
  output logic [WARP_W-1:0]       compare_warp,
  output logic [REG_W-1:0]        compare_reg,
  output logic [LANES-1:0]        compare_mask,
  output logic [LANES*ADDR_W-1:0] compare_addr,

  output logic [LANES*ADDR_W-1:0] head_addr,
  output logic [LANES*DATA_W-1:0] head_data
);

  localparam int DEPTH = INPUT_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int HEADER_W = 4 + 5 + 2 + WARP_W + REG_W + LANES;
  localparam int SEGMENT_LANES = 8;
  localparam int SEGMENTS = LANES / SEGMENT_LANES;
  localparam int SEGMENT_ADDR_W = SEGMENT_LANES * ADDR_W;
  localparam int SEGMENT_DATA_W = SEGMENT_LANES * DATA_W;

  logic               accept;
  logic [DEPTH-1:0]   head_q;
  logic [DEPTH-1:0]   head_next;
  logic [DEPTH-1:0]   tail_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;

  logic [3:0]              request_class;
  logic [HEADER_W-1:0]     request_header;
  logic [HEADER_W-1:0]     entry_header [DEPTH];
  logic [LANES*ADDR_W-1:0] entry_addr   [DEPTH];
  logic [LANES*DATA_W-1:0] entry_data   [DEPTH];

  assign accept = req_valid & req_ready;

  // Op class at the pins: global, atomic, compare operand, and whether the op has lanes
  always_comb begin
    case (req_op)
      OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED, OP_STORE_GLOBAL: request_class = 4'b1001;
      OP_ATOMIC_ADD, OP_ATOMIC_SMIN, OP_ATOMIC_SMAX, OP_ATOMIC_UMIN, OP_ATOMIC_UMAX,
      OP_ATOMIC_AND, OP_ATOMIC_OR, OP_ATOMIC_XOR, OP_ATOMIC_EXCH, OP_ATOMIC_CAS:
                                                              request_class = 4'b0101;
      OP_CAS_OPERAND:                                         request_class = 4'b0011;
      OP_LOAD_SHARED, OP_LOAD_SHARED_SIGNED, OP_STORE_SHARED: request_class = 4'b0001;
      default:                                                request_class = 4'b0000;
    endcase
  end

  assign request_header = {request_class, req_op, req_size, req_warp, req_reg, req_mask};

  // Entries
  // The pins load the entries directly, and req_valid reaches the gate enables without a register.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                write;
    logic                header_clk;
    logic [HEADER_W-1:0] header_q;

    assign write = accept & tail_q[entry];

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= request_header;
    end

    assign entry_header[entry] = header_q;

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic                      segment_clk;
      logic [SEGMENT_ADDR_W-1:0] addr_q;
      logic [SEGMENT_DATA_W-1:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        addr_q <= req_addr[segment*SEGMENT_ADDR_W +: SEGMENT_ADDR_W];
        data_q <= req_data[segment*SEGMENT_DATA_W +: SEGMENT_DATA_W];
      end

      assign entry_addr[entry][segment*SEGMENT_ADDR_W +: SEGMENT_ADDR_W] = addr_q;
      assign entry_data[entry][segment*SEGMENT_DATA_W +: SEGMENT_DATA_W] = data_q;
    end
  end

  // Pointers and occupancy
  assign head_next  = pop ? {head_q[DEPTH-2:0], head_q[DEPTH-1]} : head_q;
  assign count_next = count_q + COUNT_W'(accept) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_q1_n) begin
      head_q  <= DEPTH'(1);
      tail_q  <= DEPTH'(1);
      count_q <= '0;
    end else begin
      head_q  <= head_next;
      count_q <= count_next;
      if (accept) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
    end
  end

  // Ready from next-cycle occupancy
  // It takes the pin as well as both reset stages, so it falls in the cycle after rst_n is
  // sampled low and rises only once the logic behind the port has left reset. It also stays low
  // in the cycle after a line return was refused the issue slot, which lets the queue drain.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_q1_n || !rst_q2_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (count_next < COUNT_W'(DEPTH)) & ~return_refused;
    end
  end

  // Compare port
  // The select and the header of the entry to compare are registered a cycle ahead, because the
  // select fans out to every address bit and the header to every lane pair. An entry written in
  // the same cycle gives its header straight from the pins.
  logic [DEPTH-1:0]    compare_select;
  logic [DEPTH-1:0]    compare_select_next;
  logic [HEADER_W-1:0] compare_header_next;

  assign compare_select_next = compare_skip_next ? {head_next[DEPTH-2:0], head_next[DEPTH-1]}
                                                 : head_next;

  always_comb begin
    compare_header_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (compare_select_next[entry]) begin
        compare_header_next |= (accept && tail_q[entry]) ? request_header : entry_header[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q1_n) begin
      compare_select <= DEPTH'(1);
    end else begin
      compare_select <= compare_select_next;
    end
  end

  always_ff @(posedge clk) begin
    {compare_global, compare_atomic, compare_cas_operand, compare_lane_op,
     compare_op, compare_size, compare_warp, compare_reg, compare_mask} <= compare_header_next;
  end

  assign compare_present = count_q > COUNT_W'(compare_skip);

  always_comb begin
    compare_addr = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (compare_select[entry]) begin
        compare_addr |= entry_addr[entry];
      end
    end
  end

  // Head port
  always_comb begin
    head_addr = '0;
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_q[entry]) begin
        head_addr |= entry_addr[entry];
        head_data |= entry_data[entry];
      end
    end
  end

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q1_n && rst_q2_n) begin
      assert (!(pop && count_q == '0))
        else $error("input queue popped while empty");
      assert (!(accept && count_q == COUNT_W'(DEPTH)))
        else $error("input queue accepted while full");
    end
  end

endmodule

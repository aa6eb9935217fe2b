// Pending table of outstanding global line loads. Each entry holds the scatter map of one
// line (per lane a valid bit, word slot and byte offset) in four register-file macros, and
// the writeback tags in a register array beside them. The lowest free entry is kept in a
// register so that the issue stage sees it straight from a flop, and the response buffer
// reads the entry of its next head one cycle ahead of the return.

module pending_table
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_q2_n,
  input  logic                       rst_pin_n,

  // Allocation by the issue stage
  output logic                       pt_free_valid,
  output logic [L1_ID_W-1:0]         pt_free_id,
  input  logic                       pt_alloc,
  input  logic [LANES-1:0]           pt_alloc_lanes,
  input  logic [5*LANES-1:0]         pt_alloc_slot,
  input  logic [2*LANES-1:0]         pt_alloc_offset,
  input  logic [WARP_W-1:0]          pt_alloc_warp,
  input  logic [REG_W-1:0]           pt_alloc_reg,
  input  logic [1:0]                 pt_alloc_size,
  input  logic                       pt_alloc_signed,

  // Lookup for the response buffer's next head
  input  logic                       lookup_enable,
  input  logic [L1_ID_W-1:0]         lookup_id,
  output logic                       return_outstanding,

  // Return of the current head, freed on ret_take
  input  logic                       ret_take,
  output logic [LANES-1:0]           ret_lanes,
  output logic [5*LANES-1:0]         ret_slot,
  output logic [2*LANES-1:0]         ret_offset,
  output logic [WARP_W-1:0]          ret_warp,
  output logic [REG_W-1:0]           ret_reg,
  output logic [1:0]                 ret_size,
  output logic                       ret_signed
);

  localparam int TAG_W = WARP_W + REG_W + 3;

  typedef struct packed {
    logic                    found;
    logic [L1_ID_W-1:0]      index;
  } free_search_t;

  function automatic free_search_t lowest_free(logic [PENDING_ENTRIES-1:0] free_mask);
    free_search_t result;
    result = '0;
    for (int entry = PENDING_ENTRIES - 1; entry >= 0; entry--) begin
      if (free_mask[entry]) begin
        result.found = 1'b1;
        result.index = L1_ID_W'(entry);
      end
    end
    return result;
  endfunction

  logic [PENDING_ENTRIES-1:0] outstanding;
  logic [L1_ID_W-1:0]         return_id;

  // Outstanding bits and free list
  logic [PENDING_ENTRIES-1:0] alloc_vector;
  logic [PENDING_ENTRIES-1:0] release_vector;
  logic [PENDING_ENTRIES-1:0] outstanding_next;

  assign alloc_vector = pt_alloc ? (PENDING_ENTRIES'(1) << pt_free_id) : '0;
  assign release_vector = ret_take ? (PENDING_ENTRIES'(1) << return_id) : '0;
  assign outstanding_next = (outstanding | alloc_vector) & ~release_vector;

  // The next free entry is searched for all four combinations of allocate and release
  // from registered state only, and the late strobes merely select one of them.
  logic [PENDING_ENTRIES-1:0] free_now;
  logic [PENDING_ENTRIES-1:0] free_id_onehot;
  logic [PENDING_ENTRIES-1:0] return_id_onehot;
  free_search_t               search_alloc;
  free_search_t               search_release;
  free_search_t               search_both;
  free_search_t               search_next;

  assign free_now = ~outstanding;
  assign free_id_onehot = PENDING_ENTRIES'(1) << pt_free_id;
  assign return_id_onehot = PENDING_ENTRIES'(1) << return_id;
  assign search_alloc = lowest_free(free_now & ~free_id_onehot);
  assign search_release = lowest_free(free_now | return_id_onehot);
  assign search_both = lowest_free((free_now & ~free_id_onehot) | return_id_onehot);

  always_comb begin
    case ({pt_alloc, ret_take})
      2'b10:   search_next = search_alloc;
      2'b01:   search_next = search_release;
      2'b11:   search_next = search_both;
      default: search_next = {pt_free_valid, pt_free_id};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      outstanding <= '0;
      pt_free_valid <= 1'b1;
      pt_free_id <= '0;
    end else begin
      outstanding <= outstanding_next;
      pt_free_valid <= search_next.found;
      pt_free_id <= search_next.index;
    end
  end

  // Write stage
  // The allocation is registered before it reaches the macros to keep the issue path off
  // their setup time. The L1 cannot answer a request before this write is done.
  logic                 write_valid;
  logic [L1_ID_W-1:0]   write_id;
  logic [8*LANES-1:0]   write_map;
  logic [TAG_W-1:0]     write_tag;

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pt_alloc;
    end
  end

  always_ff @(posedge clk) begin
    write_id <= pt_free_id;
    write_tag <= {pt_alloc_warp, pt_alloc_reg, pt_alloc_size, pt_alloc_signed};
    for (int lane = 0; lane < LANES; lane++) begin
      write_map[8*lane +: 8] <= {pt_alloc_lanes[lane], pt_alloc_slot[5*lane +: 5], pt_alloc_offset[2*lane +: 2]};
    end
  end

  // Scatter map macros
  logic [8*LANES-1:0] read_map;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    pending_sram u_sram (
      .clk           (clk),
      .read_enable   (lookup_enable),
      .read_address  (lookup_id),
      .read_data     (read_map[64*sram +: 64]),
      .write_enable  (write_valid),
      .write_address (write_id),
      .write_data    (write_map[64*sram +: 64])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign ret_lanes[lane] = read_map[8*lane + 7];
    assign ret_slot[5*lane +: 5] = read_map[8*lane + 2 +: 5];
    assign ret_offset[2*lane +: 2] = read_map[8*lane +: 2];
  end

  // Tag array
  logic [TAG_W-1:0] tag_array [PENDING_ENTRIES];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      tag_array[write_id] <= write_tag;
    end
  end

  // Head of the response buffer
  // The lookup id arrives late, after the issue stage's take decision, so only the macro
  // address and the id register follow it. The tags and the outstanding bit are read from
  // registered state in the next cycle.
  always_ff @(posedge clk) begin
    if (lookup_enable) begin
      return_id <= lookup_id;
    end
  end

  assign {ret_warp, ret_reg, ret_size, ret_signed} = tag_array[return_id];
  assign return_outstanding = outstanding[return_id];

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q2_n) begin
      assert (!pt_alloc || pt_free_valid)
        else $error("pending entry allocated while none is free");
      assert (!ret_take || outstanding[return_id])
        else $error("line return taken for an entry that is not outstanding");
    end
  end

endmodule

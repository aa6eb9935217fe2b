// One shared-memory bank. In the bank step it finds the lowest pending lane,
// serves every pending lane on that lane's row (only the lowest one for an
// atomic) and drives the SRAM pair, of which row bit 8 picks one macro. Atomics
// and sub-word stores read in the step and write the new word one cycle later,
// in a cycle that the issue stage keeps free of other SRAM passes.
module bank_slice
  import lsu_pkg::BANKS_PER_PARTITION, lsu_pkg::DATA_W, lsu_pkg::ROW_W, lsu_pkg::SRAM_ADDR_W;
#(
  parameter int  LANES_PER_PASS = lsu_pkg::LANES_PER_PASS,
  parameter int  BANK = 0,
  localparam int BANK_BITS = $clog2(BANKS_PER_PARTITION),
  localparam int BYTES = DATA_W / 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Bank step
  input  logic                                     step_load,
  input  logic                                     step_store,
  input  logic                                     step_store_rmw,
  input  logic                                     step_atomic,
  input  logic                                     step_align,
  input  logic [LANES_PER_PASS-1:0]                lane_hit,
  input  logic [LANES_PER_PASS-1:0][BANK_BITS-1:0] lane_bank,
  input  logic [LANES_PER_PASS-1:0][ROW_W-1:0]     lane_row,
  input  logic [LANES_PER_PASS-1:0][BYTES-1:0]     lane_byte_en,
  input  logic [LANES_PER_PASS-1:0][DATA_W-1:0]    lane_word,
  output logic [LANES_PER_PASS-1:0]                lane_served,

  // Read and write-back
  input  logic [3:0]                               write_operation,
  input  logic [LANES_PER_PASS-1:0][DATA_W-1:0]    compare_slot,
  output logic [DATA_W-1:0]                        read_word,
  output logic [DATA_W-1:0]                        merged_word_q,
  output logic [BYTES-1:0]                         merged_byte_en_q
);

  // Pending lanes
  logic                      sram_pass;
  logic [LANES_PER_PASS-1:0] pending;

  assign sram_pass = step_load | step_store | step_store_rmw | step_atomic;

  // The pass kind is left out of the pending lanes and applied at the SRAM
  // enables and the served lanes, which keeps its decode off the bank loop.
  always_comb begin
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      pending[lane] = lane_hit[lane] & (lane_bank[lane] == BANK_BITS'(BANK));
    end
  end

  // Lowest pending lane, with a log-depth prefix OR
  logic [LANES_PER_PASS-1:0] pending_prefix;
  logic [LANES_PER_PASS-1:0] leader;

  always_comb begin
    pending_prefix = pending;
    for (int distance = 1; distance < LANES_PER_PASS; distance = distance * 2) begin
      pending_prefix = pending_prefix | (pending_prefix << distance);
    end
  end

  assign leader = pending & ~(pending_prefix << 1);

  // Row of the lowest pending lane, by a tree of 2-to-1 selects in which each
  // node keeps the lower half's row if that half has a pending lane
  logic [LANES_PER_PASS-1:0]            tree_pending;
  logic [LANES_PER_PASS-1:0][ROW_W-1:0] tree_row;
  logic [ROW_W-1:0]                     leader_row;

  always_comb begin
    tree_pending = pending;
    tree_row = lane_row;
    for (int width = LANES_PER_PASS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        tree_row[node] = tree_pending[2*node] ? tree_row[2*node] : tree_row[2*node+1];
        tree_pending[node] = tree_pending[2*node] | tree_pending[2*node+1];
      end
    end
    leader_row = tree_row[0];
  end

  // Row compare
  logic [LANES_PER_PASS-1:0] matched;

  always_comb begin
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      matched[lane] = pending[lane] & (lane_row[lane] == leader_row);
    end
  end

  // Served lanes
  logic [LANES_PER_PASS-1:0] served;
  logic [LANES_PER_PASS-1:0] merge_select;

  assign served = step_atomic ? leader : matched;
  assign merge_select = step_align ? pending : served;
  assign lane_served = (step_load | step_atomic) ? served : '0;

  // Byte merge of the selected lanes
  logic [DATA_W-1:0] merged_word;
  logic [BYTES-1:0]  merged_byte_en;

  always_comb begin
    merged_word = '0;
    merged_byte_en = '0;
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      merged_word = merged_word | (lane_word[lane] & {DATA_W{merge_select[lane]}});
      merged_byte_en = merged_byte_en | (lane_byte_en[lane] & {BYTES{merge_select[lane]}});
    end
  end

  // Step registers
  logic                      access;
  logic                      write_back_q;
  logic [ROW_W-1:0]          leader_row_q;
  logic [LANES_PER_PASS-1:0] leader_q;
  logic                      atomic_q;

  assign access = sram_pass & (|pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_q <= 1'b0;
    end else begin
      write_back_q <= access & (step_store_rmw | step_atomic);
    end
  end

  always_ff @(posedge clk) begin
    leader_row_q <= leader_row;
    leader_q <= leader;
    atomic_q <= step_atomic;
    merged_word_q <= merged_word;
    merged_byte_en_q <= merged_byte_en;
  end

  // SRAM pair
  logic [DATA_W-1:0]      read_data_0;
  logic [DATA_W-1:0]      read_data_1;
  logic [DATA_W-1:0]      write_word;
  logic [SRAM_ADDR_W-1:0] sram_address;
  logic [DATA_W-1:0]      sram_data;
  logic                   sram_write;
  logic                   enable_0;
  logic                   enable_1;

  assign sram_address = write_back_q ? leader_row_q[SRAM_ADDR_W-1:0] : leader_row[SRAM_ADDR_W-1:0];
  assign sram_data = write_back_q ? write_word : merged_word;
  assign sram_write = write_back_q | step_store;
  assign enable_0 = write_back_q ? ~leader_row_q[ROW_W-1] : access & ~leader_row[ROW_W-1];
  assign enable_1 = write_back_q ? leader_row_q[ROW_W-1] : access & leader_row[ROW_W-1];

  bank_sram u_sram_0 (
    .clk          (clk),
    .chip_enable  (enable_0),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_data),
    .read_data    (read_data_0)
  );

  bank_sram u_sram_1 (
    .clk          (clk),
    .chip_enable  (enable_1),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_data),
    .read_data    (read_data_1)
  );

  assign read_word = leader_row_q[ROW_W-1] ? read_data_1 : read_data_0;

  // Compare value of the atomic lane
  logic [DATA_W-1:0] compare_value;

  always_comb begin
    compare_value = '0;
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      compare_value = compare_value | (compare_slot[lane] & {DATA_W{leader_q[lane]}});
    end
  end

  // New word
  logic [DATA_W-1:0] atomic_value;
  logic [DATA_W-1:0] store_word;

  atomic_unit u_atomic (
    .operation     (write_operation),
    .old_value     (read_word),
    .operand       (merged_word_q),
    .compare_value (compare_value),
    .new_value     (atomic_value)
  );

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      store_word[8*index +: 8] = merged_byte_en_q[index] ? merged_word_q[8*index +: 8] : read_word[8*index +: 8];
    end
  end

  assign write_word = atomic_q ? atomic_value : store_word;

  // Checks
  // Registers power up in any state and this block sees the reset three stages after the pin,
  // so the checks start only once a reset has been seen. Synthesis leaves this part out.
`ifndef SYNTHESIS
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(write_back_q & access))
        else $error("bank %0d: write-back and a new access in the same cycle", BANK);
    end
  end
`endif

endmodule

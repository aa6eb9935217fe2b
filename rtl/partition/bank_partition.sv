// The partition holds eight shared-memory banks with their slice of the lane
// crossbar, the compare register for compare-and-swap and the return path. A
// pass from the spine is caught in the pin-edge pass register, the banks run
// their step in the next cycle and the result register loads one cycle later,
// so the spine sees the results of every kind of pass three cycles after it
// sent the pass.
module bank_partition
  import lsu_pkg::BANKS_PER_PARTITION, lsu_pkg::DATA_W, lsu_pkg::LANES;
  import lsu_pkg::ROW_W, lsu_pkg::SLICE_BITS;
#(
  parameter int  LANES_PER_PASS = lsu_pkg::LANES_PER_PASS,
  localparam int BANK_BITS = $clog2(BANKS_PER_PARTITION),
  localparam int BYTES = DATA_W / 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [7:0]                            scan_in,
  output logic [7:0]                            scan_out,

  input  logic                                  pass_valid,
  input  logic [2:0]                            pass_kind,
  input  logic [3:0]                            pass_atomic,
  input  logic                                  pass_group,
  input  logic [LANES_PER_PASS-1:0]             pass_hit,
  input  logic [BANK_BITS*LANES_PER_PASS-1:0]   pass_bank,
  input  logic [ROW_W*LANES_PER_PASS-1:0]       pass_row,
  input  logic [BYTES*LANES_PER_PASS-1:0]       pass_byte_en,
  input  logic [DATA_W*LANES_PER_PASS-1:0]      pass_data,
  input  logic [SLICE_BITS-1:0]                 pass_line,

  output logic [LANES_PER_PASS-1:0]             rsp_lane_valid,
  output logic [DATA_W*LANES_PER_PASS-1:0]      rsp_lane_data,
  output logic [SLICE_BITS-1:0]                 rsp_slice_data,
  output logic [BYTES*BANKS_PER_PARTITION-1:0]  rsp_slice_byte_en
);

  localparam int GROUPS = LANES / LANES_PER_PASS;

  // Chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // Reset, third stage
  logic rst_q3_n;

  always_ff @(posedge clk) begin
    rst_q3_n <= rst_n;
  end

  // Pass register
  logic                                     pass_clk;
  logic                                     valid_q;
  logic [2:0]                               kind_q;
  logic [3:0]                               atomic_q;
  logic                                     group_q;
  logic [LANES_PER_PASS-1:0]                hit_q;
  logic [LANES_PER_PASS-1:0][BANK_BITS-1:0] bank_q;
  logic [LANES_PER_PASS-1:0][ROW_W-1:0]     row_q;
  logic [LANES_PER_PASS-1:0][BYTES-1:0]     byte_en_q;
  logic [LANES_PER_PASS-1:0][DATA_W-1:0]    data_q;
  logic [SLICE_BITS-1:0]                    line_q;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q3_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pass_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    kind_q <= pass_kind;
    atomic_q <= pass_atomic;
    group_q <= pass_group;
    hit_q <= pass_hit;
    bank_q <= pass_bank;
    row_q <= pass_row;
    byte_en_q <= pass_byte_en;
    data_q <= pass_data;
    line_q <= pass_line;
  end

  // Kind decode
  logic step_load;
  logic step_store;
  logic step_store_rmw;
  logic step_atomic;
  logic step_cas_operand;
  logic step_align;
  logic step_line_return;

  assign step_load = valid_q & (kind_q == lsu_pkg::PASS_LOAD);
  assign step_store = valid_q & (kind_q == lsu_pkg::PASS_STORE);
  assign step_store_rmw = valid_q & (kind_q == lsu_pkg::PASS_STORE_RMW);
  assign step_atomic = valid_q & (kind_q == lsu_pkg::PASS_ATOMIC);
  assign step_cas_operand = valid_q & (kind_q == lsu_pkg::PASS_CAS_OPERAND);
  assign step_align = valid_q & (kind_q == lsu_pkg::PASS_ALIGN);
  assign step_line_return = valid_q & (kind_q == lsu_pkg::PASS_LINE_RETURN);

  // Store data under byte enables
  logic [LANES_PER_PASS-1:0][DATA_W-1:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      for (int index = 0; index < BYTES; index++) begin
        lane_word[lane][8*index +: 8] = data_q[lane][8*index +: 8] & {8{byte_en_q[lane][index]}};
      end
    end
  end

  // Compare register, one gate per lane
  logic [LANES-1:0][DATA_W-1:0] compare_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    localparam int SLOT = lane % LANES_PER_PASS;
    localparam int GROUP = lane / LANES_PER_PASS;

    logic              compare_clk;
    logic [DATA_W-1:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_cas_operand & hit_q[SLOT] & (group_q == 1'(GROUP))),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
      value_q <= data_q[SLOT];
    end

    assign compare_q[lane] = value_q;
  end

  // Compare values of the slots, for the lane group in write-back
  logic [LANES_PER_PASS-1:0][DATA_W-1:0] compare_slot;

  if (GROUPS > 1) begin : g_grouped
    logic group_step_q;

    always_ff @(posedge clk) begin
      group_step_q <= group_q;
    end

    always_comb begin
      for (int slot = 0; slot < LANES_PER_PASS; slot++) begin
        compare_slot[slot] = compare_q[LANES_PER_PASS * group_step_q + slot];
      end
    end
  end else begin : g_single
    assign compare_slot = compare_q;
  end

  // Banks
  logic [BANKS_PER_PARTITION-1:0][LANES_PER_PASS-1:0] lane_served;
  logic [BANKS_PER_PARTITION-1:0][DATA_W-1:0]         read_word;
  logic [BANKS_PER_PARTITION-1:0][DATA_W-1:0]         merged_word_q;
  logic [BANKS_PER_PARTITION-1:0][BYTES-1:0]          merged_byte_en_q;
  logic [3:0]                                         operation_q;

  always_ff @(posedge clk) begin
    operation_q <= atomic_q;
  end

  for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_bank
    bank_slice #(
      .LANES_PER_PASS (LANES_PER_PASS),
      .BANK           (bank)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_q3_n),
      .step_load        (step_load),
      .step_store       (step_store),
      .step_store_rmw   (step_store_rmw),
      .step_atomic      (step_atomic),
      .step_align       (step_align),
      .lane_hit         (hit_q),
      .lane_bank        (bank_q),
      .lane_row         (row_q),
      .lane_byte_en     (byte_en_q),
      .lane_word        (lane_word),
      .lane_served      (lane_served[bank]),
      .write_operation  (operation_q),
      .compare_slot     (compare_slot),
      .read_word        (read_word[bank]),
      .merged_word_q    (merged_word_q[bank]),
      .merged_byte_en_q (merged_byte_en_q[bank])
    );
  end

  // Returning lanes
  logic [LANES_PER_PASS-1:0] lane_return;

  always_comb begin
    lane_return = step_line_return ? hit_q : '0;
    for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
      lane_return = lane_return | lane_served[bank];
    end
  end

  // Step registers
  logic [LANES_PER_PASS-1:0]                lane_return_q;
  logic [LANES_PER_PASS-1:0][BANK_BITS-1:0] lane_bank_q;
  logic                                     line_return_q;
  logic                                     align_q;
  logic                                     line_step_clk;
  logic [SLICE_BITS-1:0]                    line_step_q;

  always_ff @(posedge clk) begin
    if (!rst_q3_n) begin
      lane_return_q <= '0;
      line_return_q <= 1'b0;
      align_q <= 1'b0;
    end else begin
      lane_return_q <= lane_return;
      line_return_q <= step_line_return;
      align_q <= step_align;
    end
  end

  always_ff @(posedge clk) begin
    lane_bank_q <= bank_q;
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (step_line_return),
    .test_enable (scan_en),
    .gated_clk   (line_step_clk)
  );

  always_ff @(posedge line_step_clk) begin
    line_step_q <= line_q;
  end

  // Return crossbar
  logic [LANES_PER_PASS-1:0][DATA_W-1:0] lane_data;

  return_crossbar #(
    .LANES_PER_PASS (LANES_PER_PASS)
  ) u_return (
    .use_line   (line_return_q),
    .bank_word  (read_word),
    .line_word  (line_step_q),
    .lane_valid (lane_return_q),
    .lane_bank  (lane_bank_q),
    .lane_data  (lane_data)
  );

  // Result register
  logic result_arriving;
  logic result_clk;
  logic slice_clk;

  assign result_arriving = |lane_return_q;

  always_ff @(posedge clk) begin
    if (!rst_q3_n) begin
      rsp_lane_valid <= '0;
    end else begin
      rsp_lane_valid <= lane_return_q;
    end
  end

  // The lane data are loaded in reset and once after each result as well, so
  // that lanes without a result read zero, as the merge in the spine expects.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (!rst_q3_n | result_arriving | (|rsp_lane_valid)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rsp_lane_data <= lane_data;
  end

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (align_q),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    rsp_slice_data <= merged_word_q;
    rsp_slice_byte_en <= merged_byte_en_q;
  end

endmodule

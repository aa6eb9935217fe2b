// Merge stage in front of the writeback port. The beat tags of each broadcast pass are
// delayed three cycles to meet the partitions' lane results, which are ORed over the four
// partitions, cut to the access size and collected in the writeback register. The first
// pass of a beat replaces the register, later passes OR into it, and wb_valid follows the
// beat's last pass.

module writeback_merge
  import lsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst_pin_n,
  input  logic                                   rst_q2_n,

  // Beat tags from the broadcast register
  input  logic                                   bc_meta_valid,
  input  logic                                   bc_beat,
  input  logic                                   bc_first,
  input  logic                                   bc_beat_last,
  input  logic [WARP_W-1:0]                      bc_warp,
  input  logic [REG_W-1:0]                       bc_reg,
  input  logic [1:0]                             bc_size,
  input  logic                                   bc_signed,
  input  logic [2*LANES-1:0]                     bc_offset,
  input  logic                                   bc_cfg,
  input  logic [DATA_W-1:0]                      bc_cfg_value,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_W-1:0]                     bc_group,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane results, partition p at [L*p +: L] and [DATA_W*L*p +: DATA_W*L]
  input  logic [PARTITIONS*LANES_PER_PASS-1:0]   lane_valid,
  input  logic [PARTITIONS*DATA_W*LANES_PER_PASS-1:0] lane_data,

  // Writeback port
  output logic                                   wb_valid,
  output logic [WARP_W-1:0]                      wb_warp,
  output logic [REG_W-1:0]                       wb_reg,
  output logic [LANES-1:0]                       wb_mask,
  output logic [DATA_W*LANES-1:0]                wb_data
);

  localparam int L = LANES_PER_PASS;

  typedef struct packed {
    logic                first;
    logic                last;
    logic [WARP_W-1:0]   warp;
    logic [REG_W-1:0]    reg_index;
    logic [1:0]          size;
    logic                sign;
    logic [2*LANES-1:0]  offset;
    logic                cfg;
    logic [DATA_W-1:0]   cfg_value;
  } beat_tag_t;

  function automatic logic [DATA_W-1:0] extract(logic [DATA_W-1:0] word, logic [1:0] size,
                                                logic [1:0] offset, logic sign);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8*offset +: 8];
    half_value = offset[1] ? word[31:16] : word[15:0];
    case (size)
      SIZE_BYTE: return {{24{sign & byte_value[7]}}, byte_value};
      SIZE_HALF: return {{16{sign & half_value[15]}}, half_value};
      default:   return word;
    endcase
  endfunction

  // Tag delay
  logic      merge_delay_1;
  logic      merge_delay_2;
  logic      merge_delay_3;
  beat_tag_t tag_delay_1;
  beat_tag_t tag_delay_2;
  beat_tag_t tag_delay_3;

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      merge_delay_1 <= 1'b0;
      merge_delay_2 <= 1'b0;
      merge_delay_3 <= 1'b0;
    end else begin
      merge_delay_1 <= bc_meta_valid & bc_beat;
      merge_delay_2 <= merge_delay_1;
      merge_delay_3 <= merge_delay_2;
    end
  end

  always_ff @(posedge clk) begin
    tag_delay_1 <= '{first: bc_first, last: bc_beat_last, warp: bc_warp, reg_index: bc_reg,
                     size: bc_size, sign: bc_signed, offset: bc_offset, cfg: bc_cfg,
                     cfg_value: bc_cfg_value};
    tag_delay_2 <= tag_delay_1;
    tag_delay_3 <= tag_delay_2;
  end

  // Partition results
  logic [L-1:0]            pass_valid;
  logic [DATA_W*L-1:0]     pass_data;
  logic [LANES-1:0]        merged_valid;
  logic [DATA_W*LANES-1:0] merged_data;

  always_comb begin
    pass_valid = '0;
    pass_data = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pass_valid = pass_valid | lane_valid[L*partition +: L];
      pass_data = pass_data | lane_data[DATA_W*L*partition +: DATA_W*L];
    end
  end

  if (LANE_GROUPS == 1) begin : g_one_group
    assign merged_valid = pass_valid;
    assign merged_data = pass_data;
  end else begin : g_lane_groups
    logic [GROUP_W-1:0] group_delay_1;
    logic [GROUP_W-1:0] group_delay_2;
    logic [GROUP_W-1:0] group_delay_3;

    always_ff @(posedge clk) begin
      group_delay_1 <= bc_group;
      group_delay_2 <= group_delay_1;
      group_delay_3 <= group_delay_2;
    end

    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
      logic selected;

      assign selected = group_delay_3 == GROUP_W'(group);
      assign merged_valid[L*group +: L] = selected ? pass_valid : '0;
      assign merged_data[DATA_W*L*group +: DATA_W*L] = selected ? pass_data : '0;
    end
  end

  // Sub-word extraction and config read value
  logic [LANES-1:0]        beat_mask;
  logic [DATA_W*LANES-1:0] beat_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_data[DATA_W*lane +: DATA_W] = extract(merged_data[DATA_W*lane +: DATA_W], tag_delay_3.size,
                                                 tag_delay_3.offset[2*lane +: 2], tag_delay_3.sign);
    end
    beat_mask = merged_valid;
    if (tag_delay_3.cfg) begin
      beat_data[DATA_W-1:0] = beat_data[DATA_W-1:0] | tag_delay_3.cfg_value;
      beat_mask[0] = 1'b1;
    end
  end

  // Writeback register
  logic writeback_clk;

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (merge_delay_3),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    wb_warp <= tag_delay_3.warp;
    wb_reg <= tag_delay_3.reg_index;
    if (tag_delay_3.first) begin
      wb_mask <= beat_mask;
      wb_data <= beat_data;
    end else begin
      wb_mask <= wb_mask | beat_mask;
      wb_data <= wb_data | beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= merge_delay_3 & tag_delay_3.last;
    end
  end

endmodule

// Top of the load-store unit. Requests are queued, compared and split into passes by the
// issue stage, whose broadcast register feeds the four bank partitions. Line requests leave
// through the request queue, line responses come back through the response buffer and the
// pending table, and every result beat is collected by the writeback merge stage.

module appledore_lsu
  import lsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // Request port
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [4:0]                req_op,
  input  logic [1:0]                req_size,
  input  logic [WARP_W-1:0]         req_warp,
  input  logic [REG_W-1:0]          req_reg,
  input  logic [LANES-1:0]          req_mask,
  input  logic [ADDR_W*LANES-1:0]   req_addr,
  input  logic [DATA_W*LANES-1:0]   req_data,

  // Writeback port
  output logic                      wb_valid,
  output logic [WARP_W-1:0]         wb_warp,
  output logic [REG_W-1:0]          wb_reg,
  output logic [LANES-1:0]          wb_mask,
  output logic [DATA_W*LANES-1:0]   wb_data,
  input  logic                      wb_credit,

  // L1 request port
  output logic                      l1req_valid,
  input  logic                      l1req_ready,
  output logic                      l1req_op,
  output logic [L1_ID_W-1:0]        l1req_id,
  output logic [LINE_W-1:0]         l1req_line,
  output logic [3:0]                l1req_sector,
  output logic [LINE_BITS-1:0]      l1req_data,
  output logic [LINE_BITS/8-1:0]    l1req_byte_en,

  // L1 response port
  input  logic                      l1rsp_valid,
  output logic                      l1rsp_ready,
  input  logic [L1_ID_W-1:0]        l1rsp_id,
  input  logic [LINE_BITS-1:0]      l1rsp_data
);

  localparam int L = LANES_PER_PASS;

  // Reset stages
  logic rst_q1_n;
  logic rst_q2_n;

  reset_stages u_reset_stages (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_q1_n (rst_q1_n),
    .rst_q2_n (rst_q2_n)
  );

  // Issue stage
  logic                    pt_free_valid;
  logic [L1_ID_W-1:0]      pt_free_id;
  logic                    pt_alloc;
  logic [LANES-1:0]        pt_alloc_lanes;
  logic [5*LANES-1:0]      pt_alloc_slot;
  logic [2*LANES-1:0]      pt_alloc_offset;
  logic [WARP_W-1:0]       pt_alloc_warp;
  logic [REG_W-1:0]        pt_alloc_reg;
  logic [1:0]              pt_alloc_size;
  logic                    pt_alloc_signed;

  logic                    rq_free;
  logic                    rq_alloc;
  logic                    rq_alloc_store;
  logic [L1_ID_W-1:0]      rq_alloc_id;
  logic [LINE_W-1:0]       rq_alloc_line;
  logic [3:0]              rq_alloc_sector;

  logic                    ret_valid;
  logic [LANES-1:0]        ret_lanes;
  logic [5*LANES-1:0]      ret_slot;
  logic [2*LANES-1:0]      ret_offset;
  logic [WARP_W-1:0]       ret_warp;
  logic [REG_W-1:0]        ret_reg;
  logic [1:0]              ret_size;
  logic                    ret_signed;
  logic [LINE_BITS-1:0]    ret_line;
  logic                    ret_take;
  logic                    ret_waiting;
  logic                    status_unexpected_id;

  logic                    bc_valid;
  logic [2:0]              bc_kind;
  logic [3:0]              bc_atomic;
  logic [GROUP_W-1:0]      bc_group;
  logic [PARTITIONS*L-1:0] bc_hit;
  logic [3*L-1:0]          bc_bank;
  logic [ROW_W*L-1:0]      bc_row;
  logic [4*L-1:0]          bc_byte_en;
  logic [DATA_W*L-1:0]     bc_data;
  logic [LINE_BITS-1:0]    bc_line;
  logic                    bc_meta_valid;
  logic                    bc_beat;
  logic                    bc_first;
  logic                    bc_beat_last;
  logic [WARP_W-1:0]       bc_warp;
  logic [REG_W-1:0]        bc_reg;
  logic [1:0]              bc_size;
  logic                    bc_signed;
  logic [2*LANES-1:0]      bc_offset;
  logic                    bc_cfg;
  logic [DATA_W-1:0]       bc_cfg_value;
  logic                    bc_align;

  issue_stage u_issue (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_q1_n             (rst_q1_n),
    .rst_q2_n             (rst_q2_n),
    .rst_pin_n            (rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_op               (req_op),
    .req_size             (req_size),
    .req_warp             (req_warp),
    .req_reg              (req_reg),
    .req_mask             (req_mask),
    .req_addr             (req_addr),
    .req_data             (req_data),
    .wb_credit            (wb_credit),
    .pt_free_valid        (pt_free_valid),
    .pt_free_id           (pt_free_id),
    .pt_alloc             (pt_alloc),
    .pt_alloc_lanes       (pt_alloc_lanes),
    .pt_alloc_slot        (pt_alloc_slot),
    .pt_alloc_offset      (pt_alloc_offset),
    .pt_alloc_warp        (pt_alloc_warp),
    .pt_alloc_reg         (pt_alloc_reg),
    .pt_alloc_size        (pt_alloc_size),
    .pt_alloc_signed      (pt_alloc_signed),
    .rq_free              (rq_free),
    .rq_alloc             (rq_alloc),
    .rq_alloc_store       (rq_alloc_store),
    .rq_alloc_id          (rq_alloc_id),
    .rq_alloc_line        (rq_alloc_line),
    .rq_alloc_sector      (rq_alloc_sector),
    .ret_valid            (ret_valid),
    .ret_lanes            (ret_lanes),
    .ret_slot             (ret_slot),
    .ret_offset           (ret_offset),
    .ret_warp             (ret_warp),
    .ret_reg              (ret_reg),
    .ret_size             (ret_size),
    .ret_signed           (ret_signed),
    .ret_line             (ret_line),
    .ret_take             (ret_take),
    .ret_waiting          (ret_waiting),
    .status_unexpected_id (status_unexpected_id),
    .bc_valid             (bc_valid),
    .bc_kind              (bc_kind),
    .bc_atomic            (bc_atomic),
    .bc_group             (bc_group),
    .bc_hit               (bc_hit),
    .bc_bank              (bc_bank),
    .bc_row               (bc_row),
    .bc_byte_en           (bc_byte_en),
    .bc_data              (bc_data),
    .bc_line              (bc_line),
    .bc_meta_valid        (bc_meta_valid),
    .bc_beat              (bc_beat),
    .bc_first             (bc_first),
    .bc_beat_last         (bc_beat_last),
    .bc_warp              (bc_warp),
    .bc_reg               (bc_reg),
    .bc_size              (bc_size),
    .bc_signed            (bc_signed),
    .bc_offset            (bc_offset),
    .bc_cfg               (bc_cfg),
    .bc_cfg_value         (bc_cfg_value),
    .bc_align             (bc_align)
  );

  // Pending table
  logic                 lookup_enable;
  logic [L1_ID_W-1:0]   lookup_id;
  logic                 return_outstanding;

  pending_table u_pending_table (
    .clk                (clk),
    .rst_q2_n           (rst_q2_n),
    .rst_pin_n          (rst_n),
    .pt_free_valid      (pt_free_valid),
    .pt_free_id         (pt_free_id),
    .pt_alloc           (pt_alloc),
    .pt_alloc_lanes     (pt_alloc_lanes),
    .pt_alloc_slot      (pt_alloc_slot),
    .pt_alloc_offset    (pt_alloc_offset),
    .pt_alloc_warp      (pt_alloc_warp),
    .pt_alloc_reg       (pt_alloc_reg),
    .pt_alloc_size      (pt_alloc_size),
    .pt_alloc_signed    (pt_alloc_signed),
    .lookup_enable      (lookup_enable),
    .lookup_id          (lookup_id),
    .return_outstanding (return_outstanding),
    .ret_take           (ret_take),
    .ret_lanes          (ret_lanes),
    .ret_slot           (ret_slot),
    .ret_offset         (ret_offset),
    .ret_warp           (ret_warp),
    .ret_reg            (ret_reg),
    .ret_size           (ret_size),
    .ret_signed         (ret_signed)
  );

  // Response buffer
  response_buffer u_response_buffer (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_pin_n            (rst_n),
    .rst_q1_n             (rst_q1_n),
    .rst_q2_n             (rst_q2_n),
    .l1rsp_valid          (l1rsp_valid),
    .l1rsp_ready          (l1rsp_ready),
    .l1rsp_id             (l1rsp_id),
    .l1rsp_data           (l1rsp_data),
    .lookup_enable        (lookup_enable),
    .lookup_id            (lookup_id),
    .return_outstanding   (return_outstanding),
    .ret_valid            (ret_valid),
    .ret_line             (ret_line),
    .ret_take             (ret_take),
    .ret_waiting          (ret_waiting),
    .status_unexpected_id (status_unexpected_id)
  );

  // Partition results
  logic [PARTITIONS*L-1:0]        lane_valid;
  logic [PARTITIONS*DATA_W*L-1:0] lane_data;
  logic [LINE_BITS-1:0]           align_data;
  logic [LINE_BITS/8-1:0]         align_byte_en;

  // Request queue
  request_queue u_request_queue (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_pin_n       (rst_n),
    .rst_q2_n        (rst_q2_n),
    .rq_free         (rq_free),
    .rq_alloc        (rq_alloc),
    .rq_alloc_store  (rq_alloc_store),
    .rq_alloc_id     (rq_alloc_id),
    .rq_alloc_line   (rq_alloc_line),
    .rq_alloc_sector (rq_alloc_sector),
    .bc_align        (bc_align),
    .align_data      (align_data),
    .align_byte_en   (align_byte_en),
    .l1req_valid     (l1req_valid),
    .l1req_ready     (l1req_ready),
    .l1req_op        (l1req_op),
    .l1req_id        (l1req_id),
    .l1req_line      (l1req_line),
    .l1req_sector    (l1req_sector),
    .l1req_data      (l1req_data),
    .l1req_byte_en   (l1req_byte_en)
  );

  // Writeback merge
  writeback_merge u_writeback_merge (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_pin_n     (rst_n),
    .rst_q2_n      (rst_q2_n),
    .bc_meta_valid (bc_meta_valid),
    .bc_beat       (bc_beat),
    .bc_first      (bc_first),
    .bc_beat_last  (bc_beat_last),
    .bc_warp       (bc_warp),
    .bc_reg        (bc_reg),
    .bc_size       (bc_size),
    .bc_signed     (bc_signed),
    .bc_offset     (bc_offset),
    .bc_cfg        (bc_cfg),
    .bc_cfg_value  (bc_cfg_value),
    .bc_group      (bc_group),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .wb_valid      (wb_valid),
    .wb_warp       (wb_warp),
    .wb_reg        (wb_reg),
    .wb_mask       (wb_mask),
    .wb_data       (wb_data)
  );

  // Bank partitions
  // The scan chains run through the partitions in index order. Slot s of a line comes
  // back from partition s[4:3], so the four ALIGN slices concatenate into the line.
  logic [7:0] scan_chain_1;
  logic [7:0] scan_chain_2;
  logic [7:0] scan_chain_3;

  bank_partition u_partition_0 (
    .clk               (clk),
    .rst_n             (rst_q2_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_chain_1),
    .pass_valid        (bc_valid),
    .pass_kind         (bc_kind),
    .pass_atomic       (bc_atomic),
    .pass_group        (bc_group),
    .pass_hit          (bc_hit[0*L +: L]),
    .pass_bank         (bc_bank),
    .pass_row          (bc_row),
    .pass_byte_en      (bc_byte_en),
    .pass_data         (bc_data),
    .pass_line         (bc_line[0*SLICE_BITS +: SLICE_BITS]),
    .rsp_lane_valid    (lane_valid[0*L +: L]),
    .rsp_lane_data     (lane_data[0*DATA_W*L +: DATA_W*L]),
    .rsp_slice_data    (align_data[0*SLICE_BITS +: SLICE_BITS]),
    .rsp_slice_byte_en (align_byte_en[0*SLICE_BITS/8 +: SLICE_BITS/8])
  );

  bank_partition u_partition_1 (
    .clk               (clk),
    .rst_n             (rst_q2_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_1),
    .scan_out          (scan_chain_2),
    .pass_valid        (bc_valid),
    .pass_kind         (bc_kind),
    .pass_atomic       (bc_atomic),
    .pass_group        (bc_group),
    .pass_hit          (bc_hit[1*L +: L]),
    .pass_bank         (bc_bank),
    .pass_row          (bc_row),
    .pass_byte_en      (bc_byte_en),
    .pass_data         (bc_data),
    .pass_line         (bc_line[1*SLICE_BITS +: SLICE_BITS]),
    .rsp_lane_valid    (lane_valid[1*L +: L]),
    .rsp_lane_data     (lane_data[1*DATA_W*L +: DATA_W*L]),
    .rsp_slice_data    (align_data[1*SLICE_BITS +: SLICE_BITS]),
    .rsp_slice_byte_en (align_byte_en[1*SLICE_BITS/8 +: SLICE_BITS/8])
  );

  bank_partition u_partition_2 (
    .clk               (clk),
    .rst_n             (rst_q2_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_2),
    .scan_out          (scan_chain_3),
    .pass_valid        (bc_valid),
    .pass_kind         (bc_kind),
    .pass_atomic       (bc_atomic),
    .pass_group        (bc_group),
    .pass_hit          (bc_hit[2*L +: L]),
    .pass_bank         (bc_bank),
    .pass_row          (bc_row),
    .pass_byte_en      (bc_byte_en),
    .pass_data         (bc_data),
    .pass_line         (bc_line[2*SLICE_BITS +: SLICE_BITS]),
    .rsp_lane_valid    (lane_valid[2*L +: L]),
    .rsp_lane_data     (lane_data[2*DATA_W*L +: DATA_W*L]),
    .rsp_slice_data    (align_data[2*SLICE_BITS +: SLICE_BITS]),
    .rsp_slice_byte_en (align_byte_en[2*SLICE_BITS/8 +: SLICE_BITS/8])
  );

  bank_partition u_partition_3 (
    .clk               (clk),
    .rst_n             (rst_q2_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_3),
    .scan_out          (scan_out),
    .pass_valid        (bc_valid),
    .pass_kind         (bc_kind),
    .pass_atomic       (bc_atomic),
    .pass_group        (bc_group),
    .pass_hit          (bc_hit[3*L +: L]),
    .pass_bank         (bc_bank),
    .pass_row          (bc_row),
    .pass_byte_en      (bc_byte_en),
    .pass_data         (bc_data),
    .pass_line         (bc_line[3*SLICE_BITS +: SLICE_BITS]),
    .rsp_lane_valid    (lane_valid[3*L +: L]),
    .rsp_lane_data     (lane_data[3*DATA_W*L +: DATA_W*L]),
    .rsp_slice_data    (align_data[3*SLICE_BITS +: SLICE_BITS]),
    .rsp_slice_byte_en (align_byte_en[3*SLICE_BITS/8 +: SLICE_BITS/8])
  );

endmodule

// Issue stage. It runs the banks' conflict loop ahead of them on the compare stage's pair bits
// and splits each instruction into partition passes, one a cycle, or into line groups for the L1.
// It owns all flow control (credits, pending entries, request-queue space, the RMW bubble and
// the slot for line returns), and nothing after the broadcast register ever stalls. The stall
// stays here and reaches only the compare stage's clock gates and a few control flops.
module issue_stage
  import lsu_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_q1_n,
  input  logic                               rst_q2_n,
  input  logic                               rst_pin_n,

  input  logic                               req_valid,
  input  logic [4:0]                         req_op,
  input  logic [1:0]                         req_size,
  input  logic [WARP_W-1:0]                  req_warp,
  input  logic [REG_W-1:0]                   req_reg,
  input  logic [LANES-1:0]                   req_mask,
  input  logic [LANES*ADDR_W-1:0]            req_addr,
  input  logic [LANES*DATA_W-1:0]            req_data,
  output logic                               req_ready,
  input  logic                               wb_credit,

  input  logic                               pt_free_valid,
  input  logic [L1_ID_W-1:0]                 pt_free_id,
  output logic                               pt_alloc,
  output logic [LANES-1:0]                   pt_alloc_lanes,
  output logic [5*LANES-1:0]                 pt_alloc_slot,
  output logic [2*LANES-1:0]                 pt_alloc_offset,
  output logic [WARP_W-1:0]                  pt_alloc_warp,
  output logic [REG_W-1:0]                   pt_alloc_reg,
  output logic [1:0]                         pt_alloc_size,
  output logic                               pt_alloc_signed,

  input  logic                               rq_free,
  output logic                               rq_alloc,
  output logic                               rq_alloc_store,
  output logic [L1_ID_W-1:0]                 rq_alloc_id,
  output logic [LINE_W-1:0]                  rq_alloc_line,
  output logic [3:0]                         rq_alloc_sector,

  input  logic                               ret_valid,
  input  logic [LANES-1:0]                   ret_lanes,
  input  logic [5*LANES-1:0]                 ret_slot,
  input  logic [2*LANES-1:0]                 ret_offset,
  input  logic [WARP_W-1:0]                  ret_warp,
  input  logic [REG_W-1:0]                   ret_reg,
  input  logic [1:0]                         ret_size,
  input  logic                               ret_signed,
  input  logic [LINE_BITS-1:0]               ret_line,
  output logic                               ret_take,
  input  logic                               ret_waiting,
  input  logic                               status_unexpected_id,

  output logic                               bc_valid,
  output logic [2:0]                         bc_kind,
  output logic [3:0]                         bc_atomic,
  output logic                               bc_group,
  output logic [PARTITIONS*LANES_PER_PASS-1:0] bc_hit,
  output logic [3*LANES_PER_PASS-1:0]        bc_bank,
  output logic [ROW_W*LANES_PER_PASS-1:0]    bc_row,
  output logic [4*LANES_PER_PASS-1:0]        bc_byte_en,
  output logic [DATA_W*LANES_PER_PASS-1:0]   bc_data,
  output logic [LINE_BITS-1:0]               bc_line,
  output logic                               bc_meta_valid,
  output logic                               bc_beat,
  output logic                               bc_first,
  output logic                               bc_beat_last,
  output logic [WARP_W-1:0]                  bc_warp,
  output logic [REG_W-1:0]                   bc_reg,
  output logic [1:0]                         bc_size,
  output logic                               bc_signed,
  output logic [2*LANES-1:0]                 bc_offset,
  output logic                               bc_cfg,
  output logic [DATA_W-1:0]                  bc_cfg_value,
  output logic                               bc_align
);

  localparam int L = LANES_PER_PASS;
  localparam int SEGMENT_SLOTS = (L < 8) ? L : 8;
  localparam int SEGMENTS = L / SEGMENT_SLOTS;

  // Input queue
  logic                    pop;
  logic                    return_refused;
  logic                    compare_present;
  logic                    compare_global;
  logic                    compare_atomic;
  logic                    compare_cas_operand;
  logic                    compare_lane_op;
  logic [4:0]              compare_op;
  logic [1:0]              compare_size;
  logic [WARP_W-1:0]       compare_warp;
  logic [REG_W-1:0]        compare_reg;
  logic [LANES-1:0]        compare_mask;
  logic [LANES*ADDR_W-1:0] compare_addr;
  logic [LANES*ADDR_W-1:0] head_addr;
  logic [LANES*DATA_W-1:0] head_data;

  // Compare stage
  logic                    load_compare;
  logic                    compared_next;
  logic [LANES-1:0]        start_pending;
  logic                    compared;
  instruction_t            instruction;
  logic [LANES-1:0]        lanes;
  logic [PAIRS-1:0]        pair_conflict;
  logic [PAIRS-1:0]        pair_split;
  logic [4*LANES-1:0]      byte_enable;

  input_queue u_queue (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_q1_n        (rst_q1_n),
    .rst_q2_n        (rst_q2_n),
    .rst_pin_n       (rst_pin_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_size        (req_size),
    .req_warp        (req_warp),
    .req_reg         (req_reg),
    .req_mask        (req_mask),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .return_refused  (return_refused),
    .pop             (pop),
    .compare_skip    (compared),
    .compare_skip_next (compared_next),
    .compare_present (compare_present),
    .compare_global  (compare_global),
    .compare_atomic  (compare_atomic),
    .compare_cas_operand (compare_cas_operand),
    .compare_lane_op (compare_lane_op),
    .compare_op      (compare_op),
    .compare_size    (compare_size),
    .compare_warp    (compare_warp),
    .compare_reg     (compare_reg),
    .compare_mask    (compare_mask),
    .compare_addr    (compare_addr),
    .head_addr       (head_addr),
    .head_data       (head_data)
  );

  address_matrix u_matrix (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_q2_n),
    .rst_pin_n     (rst_pin_n),
    .load          (load_compare),
    .entry_present (compare_present),
    .global_class  (compare_global),
    .atomic_class  (compare_atomic),
    .cas_operand_class (compare_cas_operand),
    .lane_class    (compare_lane_op),
    .op            (compare_op),
    .size          (compare_size),
    .warp          (compare_warp),
    .register_tag  (compare_reg),
    .mask          (compare_mask),
    .addr          (compare_addr),
    .start_pending (start_pending),
    .valid         (compared),
    .instruction   (instruction),
    .lanes         (lanes),
    .pair_conflict (pair_conflict),
    .pair_split    (pair_split),
    .byte_enable   (byte_enable)
  );

  // Head lane fields
  logic [4:0]        lane_slot   [LANES];
  logic [1:0]        lane_offset [LANES];
  logic [ROW_W-1:0]  lane_row    [LANES];
  logic [LINE_W-1:0] lane_line   [LANES];
  logic [DATA_W-1:0] lane_data   [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] = head_addr[lane*ADDR_W +: 2];
      lane_slot[lane]   = head_addr[lane*ADDR_W+2 +: 5];
      lane_row[lane]    = head_addr[lane*ADDR_W+7 +: ROW_W];
      lane_line[lane]   = head_addr[lane*ADDR_W+7 +: LINE_W];
      lane_data[lane]   = head_data[lane*DATA_W +: DATA_W];
    end
  end

  // Pair bits by column
  logic [LANES-1:0] conflict_column [LANES];
  logic [LANES-1:0] merge_column    [LANES];

  always_comb begin
    for (int upper = 0; upper < LANES; upper++) begin
      conflict_column[upper] = '0;
      merge_column[upper]    = '0;
      merge_column[upper][upper] = 1'b1;
      for (int lower = 0; lower < upper; lower++) begin
        conflict_column[upper][lower] = pair_conflict[pair_index(lower, upper)];
        merge_column[upper][lower]    = pair_conflict[pair_index(lower, upper)]
                                      & ~pair_split[pair_index(lower, upper)];
      end
    end
  end

  // Shadow conflict loop
  // A lane leads when no lower pending lane conflicts with it, and it retires with every pending
  // lane that it merges with (same bank, not split). Atomics split every pair in a bank and
  // therefore retire the leaders alone. Global ops reach the same logic with every pair
  // conflicting. The leader is then the lowest pending lane, and the retired lanes are its line.
  // The group is done when no two pending lanes are split. That gives the same answer as
  // checking that every pending lane retires, in far fewer levels, and it sets the stall.
  logic [LANES-1:0] pending_q;
  logic [LANES-1:0] leader;
  logic [LANES-1:0] merged;
  logic [LANES-1:0] retire;
  logic [LANES-1:0] remaining;
  logic             pending_any;
  logic             group_done;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = pending_q[lane] & ((pending_q & conflict_column[lane]) == '0);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged[lane] = (leader & merge_column[lane]) != '0;
    end
  end

  assign retire      = pending_q & merged;
  assign remaining   = pending_q & ~retire;
  assign pending_any = pending_q != '0;

  always_comb begin
    group_done = 1'b1;
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        if (pending_q[lower] && pending_q[upper] && pair_split[pair_index(lower, upper)]) begin
          group_done = 1'b0;
        end
      end
    end
  end

  // Lane groups
  logic [GROUP_W-1:0] group_q;
  logic [GROUP_W-1:0] next_group;
  logic               more_groups;

  always_comb begin
    more_groups = 1'b0;
    next_group  = group_q;
    for (int group = LANE_GROUPS - 1; group >= 0; group--) begin
      if (group > int'(group_q) && (lanes & group_lanes(group)) != '0) begin
        more_groups = ~instruction.global_load;
        next_group  = GROUP_W'(group);
      end
    end
  end

  // Issue conditions
  // The compare stage and issue leave reset with the second stage, but the queue already resets
  // with the first, so we also hold issue with the first stage to avoid sending a pass built from
  // a reset head pointer.
  logic [CREDIT_W-1:0] credit_q;
  logic                issue_enable;
  logic                global_op;
  logic                started_q;
  logic                group_started_q;
  logic                sram_busy_q;
  logic                return_open_q;
  logic                credit_ok;
  logic                bubble_ok;
  logic                resource_ok;
  logic                head_go;
  logic                head_pass;
  logic                head_metadata;
  logic                head_line_group;
  logic                instruction_done;
  logic                group_advance;
  logic                take_return;
  logic                line_group_op;

  assign issue_enable = rst_q1_n & rst_q2_n;
  assign global_op    = instruction.global_load | instruction.global_store;

  assign credit_ok   = (credit_q != '0) | (started_q & ~global_op);
  assign bubble_ok   = ~(sram_busy_q & instruction.sram_pass);
  assign resource_ok = ~(global_op & pending_any)
                     | (rq_free & (pt_free_valid | instruction.global_store));

  assign head_go = issue_enable & compared & (~return_open_q | line_group_op) & credit_ok
                 & bubble_ok & resource_ok;

  assign head_pass       = head_go & pending_any
                         & (instruction.sram_pass | instruction.cas_operand
                            | instruction.global_store);
  assign head_metadata   = head_go & instruction.metadata_beat;
  assign head_line_group = head_go & pending_any & global_op;

  assign instruction_done = head_go & group_done & ~more_groups;
  assign group_advance    = head_go & group_done & more_groups;
  assign load_compare     = ~compared | instruction_done;
  assign compared_next    = rst_q2_n & (load_compare ? compare_present : compared);
  assign pop              = instruction_done;

  // Line return slot
  // The head keeps priority. A return takes the broadcast register when the head cannot issue or
  // issues a global load group, which sends nothing to the partitions, and never inside a partly
  // issued shared instruction. With two lane groups a return needs two passes, and the second
  // one keeps the slot so that its beat is not split; a global load group can issue beside it.
  // A two-pass return does not start in a cycle after which the head can issue, since its second
  // pass would hold the head back a cycle. That is an instruction that sends passes and is being
  // compared for the slot, or a compared head that waits only for this cycle (the free cycle after
  // a read-modify-write pass, or a credit that arrives now).
  logic [GROUP_W-1:0] return_group_q;
  logic [GROUP_W-1:0] return_first_group;
  logic [GROUP_W-1:0] return_group;
  logic               return_more;

  always_comb begin
    return_first_group = '0;
    for (int group = LANE_GROUPS - 1; group >= 0; group--) begin
      if ((ret_lanes & group_lanes(group)) != '0) begin
        return_first_group = GROUP_W'(group);
      end
    end
  end

  assign return_group = return_open_q ? return_group_q : return_first_group;

  always_comb begin
    return_more = 1'b0;
    for (int group = 0; group < LANE_GROUPS; group++) begin
      if (group > int'(return_group) && (ret_lanes & group_lanes(group)) != '0) begin
        return_more = 1'b1;
      end
    end
  end

  logic shared_started;
  logic compare_line_group;
  logic head_next_passes;
  logic head_waits_one_cycle;

  assign line_group_op  = instruction.global_load & ~instruction.metadata_beat;
  assign shared_started = started_q & ~global_op;

  // The instruction that holds the slot in the next cycle, when it is the one being compared
  assign compare_line_group = (compare_op == OP_LOAD_GLOBAL | compare_op == OP_LOAD_GLOBAL_SIGNED)
                            & (compare_mask != '0);
  assign head_next_passes   = load_compare & compare_present & ~compare_line_group;

  assign take_return    = issue_enable & ret_valid
                        & (return_open_q | (~shared_started & (~head_go | line_group_op)
                                            & ~(return_more & (head_next_passes
                                                               | head_waits_one_cycle))));
  assign ret_take       = take_return & ~return_more;

  // A return that is offered and refused holds req_ready low from the next cycle, so the queue
  // drains and the return gets the slot within the passes of at most three instructions.
  assign return_refused = ret_valid & ~take_return;

  // Issue state
  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      pending_q       <= '0;
      started_q       <= 1'b0;
      group_started_q <= 1'b0;
      sram_busy_q     <= 1'b0;
    end else begin
      if (load_compare) begin
        pending_q <= start_pending;
      end else if (group_advance) begin
        pending_q <= lanes & group_lanes(int'(next_group));
      end else if (head_go) begin
        pending_q <= remaining;
      end

      if (instruction_done) begin
        started_q <= 1'b0;
      end else if (head_go) begin
        started_q <= 1'b1;
      end

      if (head_pass) begin
        group_started_q <= ~group_done;
      end

      sram_busy_q <= head_pass & instruction.rmw;
    end
  end

  // Lane group state exists only with more than one lane group.
  if (LANE_GROUPS > 1) begin : g_groups
    logic [GROUP_W-1:0] start_group;
    logic [GROUP_W-1:0] return_next_group;

    always_comb begin
      start_group       = '0;
      return_next_group = return_group;
      for (int group = LANE_GROUPS - 1; group >= 0; group--) begin
        if ((start_pending & group_lanes(group)) != '0) begin
          start_group = GROUP_W'(group);
        end
        if (group > int'(return_group) && (ret_lanes & group_lanes(group)) != '0) begin
          return_next_group = GROUP_W'(group);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q2_n) begin
        group_q        <= '0;
        return_open_q  <= 1'b0;
        return_group_q <= '0;
        bc_group       <= 1'b0;
      end else begin
        if (load_compare) begin
          group_q <= start_group;
        end else if (group_advance) begin
          group_q <= next_group;
        end
        if (take_return) begin
          return_open_q  <= return_more;
          return_group_q <= return_next_group;
        end
        bc_group <= take_return ? return_group : group_q;
      end
    end
  end else begin : g_one_group
    assign group_q        = '0;
    assign return_open_q  = 1'b0;
    assign return_group_q = '0;
    assign bc_group       = 1'b0;
  end

  // Writeback credits
  // A beat is reserved at the first pass of a shared load, an atomic or a config read, and at
  // every line group of a global load. Every op waits while no credit is left.
  // The pulse is sampled by a register that leaves reset with the first stage. A pulse counts
  // from the edge after the one that first samples rst_n high, and it is added a cycle later.
  logic reserve;
  logic credit_pulse_q;

  always_ff @(posedge clk) begin
    if (!rst_q1_n) begin
      credit_pulse_q <= 1'b0;
    end else begin
      credit_pulse_q <= wb_credit;
    end
  end

  assign reserve = head_go & instruction.reserves_beat & (global_op | ~started_q);

  logic [CREDIT_W-1:0] credit_up;
  logic [CREDIT_W-1:0] credit_down;
  logic                credit_ok_up;

  assign credit_up   = (credit_q == '1) ? credit_q : credit_q + 1'b1;
  assign credit_down = credit_q - 1'b1;

  // Head held for this cycle only
  // A head that does not issue keeps its credits, so with a pulse in flight the next cycle's
  // credit check sees credit_up. The read-modify-write bubble lasts one cycle.
  assign credit_ok_up = (credit_up != '0) | (started_q & ~global_op);
  assign head_waits_one_cycle = compared & ~line_group_op & resource_ok
                              & (credit_pulse_q ? credit_ok_up : credit_ok);

  always_ff @(posedge clk) begin
    if (!rst_q1_n) begin
      credit_q <= '0;
    end else if (credit_pulse_q && !reserve) begin
      credit_q <= credit_up;
    end else if (reserve && !credit_pulse_q) begin
      credit_q <= credit_down;
    end
  end

  // Line groups
  logic [3:0] touched_sectors;

  always_comb begin
    rq_alloc_line   = '0;
    touched_sectors = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leader[lane]) begin
        rq_alloc_line |= lane_line[lane];
      end
      if (retire[lane]) begin
        touched_sectors[lane_slot[lane][4:3]] = 1'b1;
      end
    end
  end

  assign pt_alloc        = head_line_group & instruction.global_load;
  assign pt_alloc_lanes  = retire;
  assign pt_alloc_warp   = instruction.warp;
  assign pt_alloc_reg    = instruction.register_tag;
  assign pt_alloc_size   = instruction.size;
  assign pt_alloc_signed = instruction.sign_extend;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pt_alloc_slot[5*lane +: 5]   = lane_slot[lane];
      pt_alloc_offset[2*lane +: 2] = lane_offset[lane];
    end
  end

  assign rq_alloc        = head_line_group;
  assign rq_alloc_store  = instruction.global_store;
  assign rq_alloc_id     = instruction.global_store ? '0 : pt_free_id;
  assign rq_alloc_sector = instruction.global_store ? touched_sectors : 4'b1111;

  // Configuration registers
  logic [DATA_W-1:0] config_value;

  config_registers u_config (
    .clk                (clk),
    .rst_n              (rst_q2_n),
    .write              (head_go & instruction.config_write),
    .index              (instruction.config_index),
    .write_data         (lane_data[0][2:0]),
    .read_data          (config_value),
    .credits            (credit_q),
    .unexpected_id      (status_unexpected_id),
    .bad_op             (instruction_done & instruction.reserved),
    .cas_order          (instruction_done & instruction.cas_out_of_order),
    .instruction_event  (instruction_done & ~(instruction.config_write | instruction.config_read)),
    .pass_event         (head_pass | take_return),
    .conflict_event     (head_pass & instruction.sram_pass & group_started_q),
    .line_request_event (head_line_group)
  );

  // Pass contents
  // A return and a head pass never share a cycle. Each side builds its own hit bits under its own
  // strobe and the two are ORed, so take_return and head_pass reach the hit flops through the last
  // gate only and not through the partition decode.
  logic                    pass_valid;
  logic [LANES-1:0]        head_hit;
  logic [PARTITIONS*L-1:0] hit_d;
  logic [2:0]              head_bank   [L];
  logic [2:0]              return_bank [L];
  logic [3*L-1:0]          bank_d;
  logic [ROW_W*L-1:0]      row_d;
  logic [4*L-1:0]          head_byte_enable;
  logic [4*L-1:0]          byte_enable_d;
  logic [DATA_W*L-1:0]     data_d;
  logic [2*LANES-1:0]      offset_d;

  assign pass_valid = head_pass | take_return;
  assign head_hit   = instruction.global_store ? retire : pending_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset_d[2*lane +: 2] = take_return ? ret_offset[2*lane +: 2] : lane_offset[lane];
    end
  end

  // Byte and half-word store data are repeated across the word, which puts every byte at its
  // own offset. The byte enables pick the copy that is written. A line return uses only the hit
  // bits, the banks and the line, so its rows and data are left as the head's. An operand pass
  // goes to every partition whatever its lanes' addresses: each partition keeps a compare
  // register for every lane, and a lane's CAS reads the one in the partition of its own address.
  always_comb begin
    hit_d            = '0;
    row_d            = '0;
    head_byte_enable = '0;
    data_d           = '0;
    for (int slot = 0; slot < L; slot++) begin
      head_bank[slot]   = '0;
      return_bank[slot] = '0;
    end

    for (int group = 0; group < LANE_GROUPS; group++) begin
      if (group_q == GROUP_W'(group)) begin
        for (int slot = 0; slot < L; slot++) begin
          int lane;

          lane = group * L + slot;
          for (int partition = 0; partition < PARTITIONS; partition++) begin
            hit_d[partition*L + slot] |= head_pass & head_hit[lane]
                                       & (instruction.cas_operand
                                          | (lane_slot[lane][4:3] == 2'(partition)));
          end
          head_bank[slot]               = lane_slot[lane][2:0];
          row_d[ROW_W*slot +: ROW_W]    = lane_row[lane];
          head_byte_enable[4*slot +: 4] = byte_enable[4*lane +: 4];
          case (instruction.size)
            SIZE_BYTE: data_d[DATA_W*slot +: DATA_W] = {4{lane_data[lane][7:0]}};
            SIZE_HALF: data_d[DATA_W*slot +: DATA_W] = {2{lane_data[lane][15:0]}};
            default:   data_d[DATA_W*slot +: DATA_W] = lane_data[lane];
          endcase
        end
      end

      if (return_group == GROUP_W'(group)) begin
        for (int slot = 0; slot < L; slot++) begin
          int lane;

          lane = group * L + slot;
          for (int partition = 0; partition < PARTITIONS; partition++) begin
            hit_d[partition*L + slot] |= take_return & ret_lanes[lane]
                                       & (ret_slot[5*lane+3 +: 2] == 2'(partition));
          end
          return_bank[slot] = ret_slot[5*lane +: 3];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < L; slot++) begin
      bank_d[3*slot +: 3]        = take_return ? return_bank[slot] : head_bank[slot];
      byte_enable_d[4*slot +: 4] = take_return ? 4'b1111 : head_byte_enable[4*slot +: 4];
    end
  end

  // Broadcast register, control
  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      bc_valid      <= 1'b0;
      bc_meta_valid <= 1'b0;
      bc_kind       <= PASS_LOAD;
      bc_atomic     <= '0;
      bc_beat       <= 1'b0;
      bc_first      <= 1'b0;
      bc_beat_last  <= 1'b0;
      bc_cfg        <= 1'b0;
      bc_align      <= 1'b0;
    end else begin
      bc_valid      <= pass_valid;
      bc_meta_valid <= pass_valid | head_metadata;
      if (pass_valid) begin
        bc_kind   <= take_return ? PASS_LINE_RETURN : instruction.kind;
        bc_atomic <= instruction.atomic_function;
      end
      bc_beat       <= take_return | (head_go & instruction.beat);
      bc_first      <= take_return ? ~return_open_q : (instruction.beat & ~started_q);
      bc_beat_last  <= take_return ? ~return_more : (instruction.beat & instruction_done);
      bc_cfg        <= head_go & instruction.config_read;
      bc_align      <= head_pass & instruction.global_store;
    end
  end

  // Hits load every cycle and are zero without a pass.
  always_ff @(posedge clk) begin
    bc_hit <= hit_d;
  end

  // Broadcast register, payload
  // The gates open whenever an instruction or a response is waiting. That covers every cycle
  // with a pass and keeps the stall off these enables. We use ret_waiting rather than ret_valid
  // because it comes straight from the response buffer's flops, while ret_valid waits for the
  // pending table's outstanding bit.
  logic payload_enable;
  logic metadata_clk;

  assign payload_enable = compared | ret_waiting;

  clock_gate u_metadata_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (metadata_clk)
  );

  always_ff @(posedge metadata_clk) begin
    bc_warp      <= take_return ? ret_warp : instruction.warp;
    bc_reg       <= take_return ? ret_reg : instruction.register_tag;
    bc_size      <= take_return ? ret_size : instruction.size;
    bc_signed    <= take_return ? ret_signed : instruction.sign_extend;
    bc_offset    <= offset_d;
    bc_cfg_value <= config_value;
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_payload
    localparam int FIRST = segment * SEGMENT_SLOTS;

    logic                            segment_clk;
    logic [3*SEGMENT_SLOTS-1:0]      bank_q;
    logic [ROW_W*SEGMENT_SLOTS-1:0]  row_q;
    logic [4*SEGMENT_SLOTS-1:0]      byte_enable_q;
    logic [DATA_W*SEGMENT_SLOTS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_enable),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      bank_q        <= bank_d[3*FIRST +: 3*SEGMENT_SLOTS];
      row_q         <= row_d[ROW_W*FIRST +: ROW_W*SEGMENT_SLOTS];
      byte_enable_q <= byte_enable_d[4*FIRST +: 4*SEGMENT_SLOTS];
      data_q        <= data_d[DATA_W*FIRST +: DATA_W*SEGMENT_SLOTS];
    end

    assign bc_bank[3*FIRST +: 3*SEGMENT_SLOTS]                 = bank_q;
    assign bc_row[ROW_W*FIRST +: ROW_W*SEGMENT_SLOTS]          = row_q;
    assign bc_byte_en[4*FIRST +: 4*SEGMENT_SLOTS]              = byte_enable_q;
    assign bc_data[DATA_W*FIRST +: DATA_W*SEGMENT_SLOTS]       = data_q;
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_line
    logic                  line_clk;
    logic [SLICE_BITS-1:0] line_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ret_waiting),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= ret_line[partition*SLICE_BITS +: SLICE_BITS];
    end

    assign bc_line[partition*SLICE_BITS +: SLICE_BITS] = line_q;
  end

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  // The cycle after an atomic or sub-word store pass leaves the SRAMs to the write-back.
  logic bubble_q;

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      bubble_q <= 1'b0;
    end else begin
      bubble_q <= bc_valid & (bc_kind == PASS_ATOMIC || bc_kind == PASS_STORE_RMW);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q2_n) begin
      assert (!(take_return && (head_pass || head_metadata)))
        else $error("line return and head pass in one cycle");
      assert (!(bubble_q && bc_valid && bc_kind inside {PASS_LOAD, PASS_STORE, PASS_STORE_RMW,
                                                         PASS_ATOMIC}))
        else $error("SRAM pass in the cycle after a read-modify-write pass");
      assert (!(compared && group_done != (remaining == '0)))
        else $error("group completion disagrees with the retired lanes");
      assert (!(reserve && credit_q == '0))
        else $error("credit reserved while none was left");
      assert (!(pt_alloc && !pt_free_valid))
        else $error("pending entry allocated while none was free");
      assert (!(rq_alloc && !rq_free))
        else $error("request queue entry allocated while none was free");
    end
  end

endmodule

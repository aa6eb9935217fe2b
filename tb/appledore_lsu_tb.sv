// Self-checking testbench of appledore_lsu
`timescale 1ns / 1ps

module appledore_lsu_tb;
  import lsu_model_pkg::*;

  // Clock
  real period_ns = 0.952;
  logic clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Block ports
  logic          rst_n = 0;
  logic          scan_en = 0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  logic          req_valid = 0;
  wire           req_ready;
  logic [4:0]    req_op = '0;
  logic [1:0]    req_size = '0;
  logic [5:0]    req_warp = '0;
  logic [7:0]    req_reg = '0;
  logic [31:0]   req_mask = '0;
  logic [1279:0] req_addr = '0;
  logic [1023:0] req_data = '0;

  wire           wb_valid;
  wire  [5:0]    wb_warp;
  wire  [7:0]    wb_reg;
  wire  [31:0]   wb_mask;
  wire  [1023:0] wb_data;
  wire           wb_credit;

  wire           l1req_valid;
  wire           l1req_ready;
  wire           l1req_op;
  wire  [5:0]    l1req_id;
  wire  [32:0]   l1req_line;
  wire  [3:0]    l1req_sector;
  wire  [1023:0] l1req_data;
  wire  [127:0]  l1req_byte_en;

  wire           l1rsp_valid;
  wire  [5:0]    l1rsp_id;
  wire  [1023:0] l1rsp_data;
  wire           l1rsp_ready;

  appledore_lsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_size      (req_size),
    .req_warp      (req_warp),
    .req_reg       (req_reg),
    .req_mask      (req_mask),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .wb_valid      (wb_valid),
    .wb_warp       (wb_warp),
    .wb_reg        (wb_reg),
    .wb_mask       (wb_mask),
    .wb_data       (wb_data),
    .wb_credit     (wb_credit),
    .l1req_valid   (l1req_valid),
    .l1req_ready   (l1req_ready),
    .l1req_op      (l1req_op),
    .l1req_id      (l1req_id),
    .l1req_line    (l1req_line),
    .l1req_sector  (l1req_sector),
    .l1req_data    (l1req_data),
    .l1req_byte_en (l1req_byte_en),
    .l1rsp_valid   (l1rsp_valid),
    .l1rsp_id      (l1rsp_id),
    .l1rsp_data    (l1rsp_data),
    .l1rsp_ready   (l1rsp_ready)
  );

  // Environment settings, changed by the tests as they run
  int         l1_ready_percent = 100;
  int         l1_latency_min = 2;
  int         l1_latency_max = 12;
  bit         l1_reorder = 1;
  bit         l1_hold = 0;
  int         inject_count = 0;
  logic [5:0] inject_id = '0;
  int         rf_entries = 64;
  int         rf_first_delay = 1;
  int         rf_delay_min = 1;
  int         rf_delay_max = 8;
  bit         rf_hold = 0;
  int         driver_gap_percent = 0;
  int         seed = 1;
  string      test_name = "workload";
  int         lanes_per_pass = 32;

  wire register_file_credit;
  logic forced_credit = 0;
  assign wb_credit = register_file_credit | forced_credit;

  lsu_l1_model u_l1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .l1req_valid    (l1req_valid),
    .l1req_ready    (l1req_ready),
    .l1req_op       (l1req_op),
    .l1req_id       (l1req_id),
    .l1req_line     (l1req_line),
    .l1req_data     (l1req_data),
    .l1req_byte_en  (l1req_byte_en),
    .l1rsp_valid    (l1rsp_valid),
    .l1rsp_id       (l1rsp_id),
    .l1rsp_data     (l1rsp_data),
    .l1rsp_ready    (l1rsp_ready),
    .ready_percent  (l1_ready_percent),
    .latency_min    (l1_latency_min),
    .latency_max    (l1_latency_max),
    .reorder        (l1_reorder),
    .hold_responses (l1_hold),
    .inject_count   (inject_count),
    .inject_id      (inject_id),
    .seed           (seed)
  );

  lsu_register_file_model u_register_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .wb_valid           (wb_valid),
    .wb_credit          (register_file_credit),
    .entries            (rf_entries),
    .first_credit_delay (rf_first_delay),
    .delay_min          (rf_delay_min),
    .delay_max          (rf_delay_max),
    .hold               (rf_hold),
    .seed               (seed)
  );

  // Random numbers of our own and request builders. Every simulator must draw the numbers in the same
  // order, so no argument list or expression draws more than once.
  class lsu_stimulus;
    logic [63:0] state;
    lsu_model model;

    function new(lsu_model model);
      this.model = model;
      reseed(1);
    endfunction

    function void reseed(int seed);
      state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 32) ^ 64'(seed);
      void'(random32());
    endfunction

    function logic [31:0] random32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    function logic [31:0] random_mask();
      int roll = pick(0, 99);
      if (roll < 60) return '1;
      if (roll < 95) begin
        logic [31:0] lanes = random32();
        return lanes | (32'h1 << pick(0, 31));
      end
      return '0;
    endfunction

    function logic [1:0] random_size();
      return 2'(pick(0, 3));
    endfunction

    function logic [4:0] either(logic [4:0] first, logic [4:0] second);
      return chance(50) ? first : second;
    endfunction

    function logic [4:0] random_atomic();
      return 5'(pick(int'(OP_ATOMIC_ADD), int'(OP_ATOMIC_EXCH)));
    endfunction

    function int random_row(int rows [$]);
      return rows[pick(0, rows.size() - 1)];
    endfunction

    function logic [39:0] shared_address(int bank, int row, int offset);
      logic [23:0] upper = 24'(random32());
      return {upper, 9'(row), 5'(bank), 2'(offset)};
    endfunction

    function logic [39:0] global_address(logic [32:0] line, int slot, int offset);
      return {line, 5'(slot), 2'(offset)};
    endfunction

    function void shuffle(ref int items [32]);
      for (int index = 31; index > 0; index--) begin
        int other = pick(0, index);
        int value = items[index];
        items[index] = items[other];
        items[other] = value;
      end
    endfunction

    function lsu_request new_request(logic [4:0] op, logic [1:0] size, logic [31:0] mask);
      lsu_request request = new(op, size, mask);
      request.warp = 6'(pick(0, 63));
      for (int lane = 0; lane < LANES; lane++) request.data[lane] = random32();
      return request;
    endfunction

    // Random size and mask
    function lsu_request any_request(logic [4:0] op);
      logic [1:0] size = random_size();
      logic [31:0] mask = random_mask();
      return new_request(op, size, mask);
    endfunction

    function logic [39:0] random_shared_address(int bank, int row);
      int offset = pick(0, 3);
      return shared_address(bank, row, offset);
    endfunction

    function logic [39:0] random_global_address(logic [32:0] line);
      int slot = pick(0, 31);
      int offset = pick(0, 3);
      return global_address(line, slot, offset);
    endfunction

    // Every lane in a bank of its own
    function void place_conflict_free(lsu_request request, int rows [$]);
      int banks [32];
      for (int lane = 0; lane < LANES; lane++) banks[lane] = lane;
      shuffle(banks);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = random_shared_address(banks[lane], random_row(rows));
      end
    endfunction

    // Some lanes on distinct rows of one bank, the others in banks of their own
    function void place_conflicts(lsu_request request, int ways, int rows [$]);
      int banks [32];
      int order [32];
      int bank = pick(0, 31);
      for (int index = 0; index < 32; index++) begin
        banks[index] = (bank + 1 + index) % 32;
        order[index] = index;
      end
      shuffle(order);
      for (int index = 0; index < LANES; index++) begin
        int lane = order[index];
        if (index < ways) request.address[lane] = random_shared_address(bank, rows[index]);
        else request.address[lane] = random_shared_address(banks[index - ways], random_row(rows));
      end
    endfunction

    function void place_random_shared(lsu_request request, int rows [$], int bank_count);
      int first_bank = pick(0, 31);
      for (int lane = 0; lane < LANES; lane++) begin
        int bank = (first_bank + pick(0, bank_count - 1)) % 32;
        request.address[lane] = random_shared_address(bank, random_row(rows));
      end
    endfunction

    function void place_global(lsu_request request, logic [32:0] lines [$], int line_count);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = random_global_address(lines[pick(0, line_count - 1)]);
      end
    endfunction

    // Lane i in line i
    function void place_scattered(lsu_request request, logic [32:0] lines [$]);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = random_global_address(lines[lane]);
      end
    endfunction

    // Lanes lower and upper in one bank, on two rows (or one word for an atomic), the others in banks
    // of their own
    function lsu_request pair_request(logic [4:0] op, int lower, int upper, int rows [$]);
      lsu_request request = new_request(op, SIZE_WORD, '1);
      int bank = pick(0, 31);
      int first = pick(0, rows.size() - 1);
      int second = (first + pick(1, rows.size() - 1)) % rows.size();
      int next_bank = bank;
      if (op != OP_LOAD_SHARED) second = first;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == lower) begin
          request.address[lane] = shared_address(bank, rows[first], 0);
        end else if (lane == upper) begin
          request.address[lane] = shared_address(bank, rows[second], 0);
        end else begin
          next_bank = (next_bank + 1) % 32;
          request.address[lane] = shared_address(next_bank, random_row(rows), 0);
        end
      end
      request.label = $sformatf("lanes %0d and %0d in bank %0d", lower, upper, bank);
      return request;
    endfunction

    // The latency limit holds only where nothing ahead of the load can hold it back
    function lsu_request conflict_free_load(int rows [$], bit timed = 1);
      lsu_request request = new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      place_conflict_free(request, rows);
      if (timed) begin
        request.latency_limit = 8;
        request.measured = 1;
      end
      return request;
    endfunction

    // Register index in address bits 6:2 of lane 0, random bits elsewhere
    function lsu_request config_read(int index);
      lsu_request request = any_request(OP_CONFIG_READ);
      logic [32:0] upper = 33'(random32());
      int offset = pick(0, 3);
      request.address[0] = {upper, 5'(index), 2'(offset)};
      return request;
    endfunction

    function lsu_request config_write(int index, logic [31:0] value);
      lsu_request request = config_read(index);
      request.op = OP_CONFIG_WRITE;
      request.data[0] = value;
      return request;
    endfunction

    // Whole row of word stores, lane i in bank i
    function lsu_request row_store(int row);
      lsu_request request = new_request(OP_STORE_SHARED, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) request.address[lane] = shared_address(lane, row, 0);
      request.label = "initialise";
      return request;
    endfunction

    function lsu_request cas_operand(lsu_request swap, logic [31:0] compare [LANES]);
      lsu_request operand = new(OP_CAS_OPERAND, swap.size, swap.mask);
      operand.warp = swap.warp;

      // The block ignores an operand's addresses, so half of its lanes point anywhere
      for (int lane = 0; lane < LANES; lane++) begin
        bit elsewhere = chance(50);
        logic [31:0] low = random32();
        logic [7:0] high = 8'(random32());
        operand.address[lane] = elsewhere ? {high, low} : swap.address[lane];
        operand.data[lane] = compare[lane];
      end
      return operand;
    endfunction

    // Compare values that match the memory for some lanes
    function void compare_values(lsu_request swap, int percent, ref logic [31:0] compare [LANES]);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] held;
        bit known = model.memory.is_known(word_index(swap.address[lane]), held);
        compare[lane] = known && chance(percent) ? held : random32();
      end
    endfunction

    // One random legal request, or a CAS pair
    function void random_requests(ref lsu_request list [$], input int rows [$], input logic [32:0] lines [$],
                                  input int line_count, input bit allow_bad_op, input bit allow_cas);
      int roll = pick(0, 99);
      logic [31:0] mask = random_mask();
      lsu_request request;
      logic [1:0] size = random_size();
      if (roll < 22) begin
        request = new_request(chance(30) ? OP_LOAD_SHARED_SIGNED : OP_LOAD_SHARED, size, mask);
        if (chance(40)) place_conflict_free(request, rows);
        else place_random_shared(request, rows, pick(1, 32));
      end else if (roll < 40) begin
        request = new_request(OP_STORE_SHARED, size, mask);
        if (chance(40)) place_conflict_free(request, rows);
        else place_random_shared(request, rows, pick(1, 32));
      end else if (roll < 50) begin
        request = new_request(random_atomic(), size, mask);
        place_random_shared(request, rows, pick(1, 32));
        if (chance(50)) begin
          for (int lane = 0; lane < LANES; lane++) request.data[lane] = 32'(pick(-40, 40));
        end
      end else if (roll < 55 && allow_cas) begin
        logic [31:0] compare [LANES];
        request = new_request(OP_ATOMIC_CAS, size, mask);
        place_random_shared(request, rows, pick(1, 32));
        compare_values(request, 60, compare);
        list.push_back(cas_operand(request, compare));
      end else if (roll < 70) begin
        request = new_request(chance(30) ? OP_LOAD_GLOBAL_SIGNED : OP_LOAD_GLOBAL, size, mask);
        place_global(request, lines, pick(1, line_count));
      end else if (roll < 82) begin
        request = new_request(OP_STORE_GLOBAL, size, mask);
        place_global(request, lines, pick(1, line_count));
      end else if (roll < 91) begin
        request = config_read(pick(0, 9));
      end else if (roll < 94) begin
        logic [31:0] value = random32();
        if (chance(50)) request = config_write(REG_CONTROL, value | 32'h2);
        else request = config_write(REG_STATUS, value);
      end else if (roll < 95 && allow_bad_op) begin
        request = new_request(chance(50) ? 5'h05 : 5'h1F, size, mask);
      end else begin
        request = new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
        place_conflict_free(request, rows);
      end
      list.push_back(request);
    endfunction

    function void row_list(ref int rows [$], input int first, input int count);
      rows.delete();
      for (int row = first; row < first + count; row++) rows.push_back(row);
    endfunction

    // Most lines close together, some with the top address bit set
    function void line_list(ref logic [32:0] lines [$], input int count);
      logic [32:0] base = {1'b0, random32()} & ~33'hFF;
      lines.delete();
      for (int index = 0; index < count; index++) begin
        if (index % 8 == 7) lines.push_back({1'b1, random32()});
        else lines.push_back(base + 33'(index * 3));
      end
    endfunction
  endclass

  // Bench state
  lsu_model     model = new();
  lsu_stimulus  stimulus = new(model);
  lsu_stimulus  driver_random = new(model);
  lsu_request   drive_queue [$];
  lsu_request   presented = null;
  longint       edge_number = 0;
  int           errors = 0;
  bit           judging = 0;
  bit           in_reset = 0;
  longint       reset_start_edge = -1;
  longint       release_edge = -1000;
  longint       planned_release_edge = 4;
  int           reset_remaining = 2;
  int           forced_offsets [$];
  int           force_pulses = 0;
  logic [7:0]   next_tag = '0;

  // Port values seen after the last rising edge
  logic          req_ready_seen = 0;
  logic          l1req_valid_seen = 0;
  logic          l1req_op_seen = 0;
  logic [5:0]    l1req_id_seen = '0;
  logic [32:0]   l1req_line_seen = '0;
  logic [3:0]    l1req_sector_seen = '0;
  logic [1023:0] l1req_data_seen = '0;
  logic [127:0]  l1req_byte_en_seen = '0;
  logic          l1rsp_ready_seen = 0;

  // Counts and figures
  longint counted_credits = 0;
  longint credit_history [64];
  longint beats_since_reset = 0;
  bit     credit_saturated = 0;
  longint saturated_reserved = 0;
  int     accepted_total = 0;
  longint last_accept_edge = 0;
  int     beats_total = 0;
  int     line_requests_total = 0;
  int     store_lines_total = 0;
  longint last_store_line_edge = 0;
  int     responses_total = 0;
  int     unexpected_total = 0;
  logic [5:0] last_load_id = '0;
  longint last_progress_edge = 0;
  bit     watch_ready = 0;
  int     worst_latency = 0;
  int     latency_samples = 0;
  int     worst_return_wait = 0;
  int     return_wait_limit = 0;
  int     stream_wait = 0;
  bit     pairing_valid = 0;
  logic [4:0] pairing_op = '0;
  logic [5:0] pairing_warp = '0;
  longint edge_limit = 200000;
  longint stall_limit = 4000;
  int     resets_checked = 0;
  int     first_access_checked = 0;

  initial begin
    foreach (credit_history[index]) credit_history[index] = 0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 25) $display("error: %s (edge %0d)", message, edge_number);
  endfunction

  // Every edge: transfers at the rising edge just past, checks, then the next drive
  task automatic handle_edge();
    bit reset_sampled = rst_n !== 1'b1;

    // Request port
    if (req_valid && req_ready_seen === 1'b1 && presented != null) begin
      lsu_request request = presented;
      bit pairing_kept = pairing_valid && pairing_op == OP_CAS_OPERAND && pairing_warp == request.warp;
      presented = null;
      void'(drive_queue.pop_front());
      if (request.op == OP_ATOMIC_CAS) begin
        cas_follows_operand: assert (pairing_kept || request.allow_broken_pairing)
          else report($sformatf("%s was not preceded by a CAS_OPERAND of warp %0d", request.describe(),
                                request.warp));
      end
      pairing_valid = 1;
      pairing_op = request.op;
      pairing_warp = request.warp;
      model.accept(request, edge_number);
      accepted_total++;
      last_accept_edge = edge_number;
      last_progress_edge = edge_number;
    end

    // L1 request port, payload as it stood before the edge
    if (l1req_valid_seen === 1'b1 && l1req_ready === 1'b1) begin
      string problem = model.observe_l1_request(l1req_op_seen, l1req_id_seen, l1req_line_seen,
                                                l1req_sector_seen, l1req_data_seen, l1req_byte_en_seen);
      if (problem != "") report(problem);
      line_requests_total++;
      if (l1req_op_seen) begin
        store_lines_total++;
        last_store_line_edge = edge_number;
      end else begin
        last_load_id = l1req_id_seen;
      end
      last_progress_edge = edge_number;
    end

    // L1 response port
    if (l1rsp_valid === 1'b1 && l1rsp_ready_seen === 1'b1) begin
      if (!model.observe_l1_response(l1rsp_id, l1rsp_data, edge_number)) unexpected_total++;
      responses_total++;
      last_progress_edge = edge_number;
    end

    // Reset as sampled at this edge
    if (reset_sampled) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start_edge = edge_number;
        judging = 1;
        model.reset_block();
        counted_credits = 0;
        beats_since_reset = 0;
        credit_saturated = 0;
        foreach (credit_history[index]) credit_history[index] = 0;
        pairing_valid = 0;
      end
      last_progress_edge = edge_number;
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = edge_number;
      resets_checked++;
    end

    // Credits count from the edge after release
    if (!in_reset && judging && wb_credit === 1'b1 && edge_number >= release_edge + 1) counted_credits++;
    credit_history[edge_number % 64] = counted_credits;
    if (!credit_saturated && counted_credits - model.reserved_beats > longint'(CREDIT_LIMIT)) begin
      credit_saturated = 1;
      saturated_reserved = model.reserved_beats;
    end

    // Writeback beat present after this edge
    if (judging) begin
      if ($isunknown(wb_valid)) report("wb_valid is unknown");
      else if (wb_valid && in_reset) report("wb_valid during reset");
      else if (wb_valid) check_beat(edge_number + 1);
      check_outputs(reset_sampled);
    end

    // Remember what the block shows until the next edge
    req_ready_seen = judging ? req_ready : 1'b0;
    l1req_valid_seen = judging ? l1req_valid : 1'b0;
    l1req_op_seen = l1req_op;
    l1req_id_seen = l1req_id;
    l1req_line_seen = l1req_line;
    l1req_sector_seen = l1req_sector;
    l1req_data_seen = l1req_data;
    l1req_byte_en_seen = l1req_byte_en;
    l1rsp_ready_seen = judging ? l1rsp_ready : 1'b0;

    watchdog();
    drive();
  endtask

  function automatic void check_beat(longint beat_edge);
    lsu_beat beat = new();
    lsu_request request;
    string problem;
    longint response_edge;
    beat.unpack(wb_warp, wb_reg, wb_mask, wb_data);
    beat.edge_number = beat_edge;
    beats_total++;
    beats_since_reset++;
    last_progress_edge = edge_number;
    if (beats_since_reset > counted_credits) begin
      report($sformatf("%s is beat %0d since reset but only %0d credits were given", beat.describe(),
                       beats_since_reset, counted_credits));
    end
    if (model.match_line_beat(beat, problem, response_edge)) begin
      int return_wait = int'(beat_edge - response_edge);
      if (problem != "") report(problem);
      if (return_wait > worst_return_wait) worst_return_wait = return_wait;
      if (return_wait_limit > 0 && return_wait > return_wait_limit) begin
        report($sformatf("%s came %0d cycles after its L1 response was taken, limit %0d", beat.describe(),
                         return_wait, return_wait_limit));
      end
      return;
    end
    model.credits_low = edge_number >= 8 ? credit_history[(edge_number - 8) % 64] : 0;
    model.credits_high = credit_history[(edge_number - 1) % 64];
    model.credits_checked = !credit_saturated || model.reserved_beats == saturated_reserved;
    problem = model.check_ordered_beat(beat, request);
    if (problem != "") begin
      report(problem);
    end else if (request != null) begin
      int latency = int'(beat_edge - request.accept_edge);
      if (request.latency_limit > 0 && latency > request.latency_limit + stream_wait) begin
        report($sformatf("%s took %0d cycles from its handshake to wb_valid, limit %0d", request.describe(),
                         latency, request.latency_limit + stream_wait));
      end
      if (request.measured) begin
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
  endfunction

  function automatic void check_outputs(bit reset_sampled);
    if ($isunknown({req_ready, l1req_valid, l1rsp_ready})) begin
      report($sformatf("control output unknown: req_ready %b l1req_valid %b l1rsp_ready %b", req_ready,
                       l1req_valid, l1rsp_ready));
    end

    // Nothing is taken or offered while the logic behind a port is in reset
    if (in_reset || edge_number <= release_edge + 1) begin
      if (req_ready !== 1'b0) report($sformatf("req_ready high %0d edges after reset was sampled",
                                               edge_number - reset_start_edge));
      if (l1rsp_ready !== 1'b0) report($sformatf("l1rsp_ready high %0d edges after reset was sampled",
                                                 edge_number - reset_start_edge));
    end
    if (in_reset && l1req_valid !== 1'b0) report("l1req_valid high during reset");
    if (!in_reset && edge_number == release_edge + 2) begin
      if (req_ready !== 1'b1) report("req_ready did not rise after the second edge past reset");
      else if (presented != null) first_access_checked++;
    end

    // The block holds an L1 request until it is taken
    if (!reset_sampled && !in_reset && l1req_valid_seen === 1'b1 && l1req_ready !== 1'b1) begin
      if (l1req_valid !== 1'b1 || l1req_op !== l1req_op_seen || l1req_id !== l1req_id_seen
          || l1req_line !== l1req_line_seen || l1req_sector !== l1req_sector_seen
          || l1req_data !== l1req_data_seen || l1req_byte_en !== l1req_byte_en_seen) begin
        report($sformatf("L1 request line %09h changed or dropped before it was taken", l1req_line_seen));
      end
    end

    if (watch_ready && req_ready !== 1'b1) report("req_ready fell during a stream of conflict-free accesses");
  endfunction

  function automatic void watchdog();
    bit busy = drive_queue.size() > 0 || !model.idle();
    if (!busy) last_progress_edge = edge_number;
    if (busy && edge_number - last_progress_edge > stall_limit) begin
      report($sformatf("no progress for %0d cycles, %0d requests not taken, waiting for%s", stall_limit,
                       drive_queue.size(), model.waiting_for()));
      finish_run();
    end
    if (edge_number > edge_limit) begin
      report($sformatf("watchdog: the run passed %0d cycles", edge_limit));
      finish_run();
    end
    if (errors > 25) finish_run();
  endfunction

  task automatic drive();
    bit pulse = 0;

    // Reset pin
    if (reset_remaining > 0) begin
      if (rst_n === 1'b1) planned_release_edge = edge_number + 1 + longint'(reset_remaining);
      rst_n <= 1'b0;
      reset_remaining--;
    end else begin
      rst_n <= 1'b1;
    end

    // Credits forced by the test, at edges relative to the planned release
    foreach (forced_offsets[index]) begin
      if (edge_number + 1 == planned_release_edge + longint'(forced_offsets[index])) pulse = 1;
    end
    if (force_pulses > 0) begin
      pulse = 1;
      force_pulses--;
    end
    forced_credit <= pulse;

    // Request port; an offered request stays until it is taken
    if (presented == null && drive_queue.size() > 0
        && (driver_gap_percent == 0 || !driver_random.chance(driver_gap_percent))) begin
      presented = drive_queue[0];
      req_valid <= 1'b1;
      req_op <= presented.op;
      req_size <= presented.size;
      req_warp <= presented.warp;
      req_reg <= presented.register_index;
      req_mask <= presented.mask;
      req_addr <= presented.packed_address();
      req_data <= presented.packed_data();
    end else if (presented == null) begin
      req_valid <= 1'b0;
      req_op <= 5'(driver_random.random32());
      req_mask <= driver_random.random32();
    end
  endtask

  always @(negedge clk) begin
    edge_number++;
    model.now = edge_number;
    handle_edge();
  end

  // Test helpers; tests run at the rising edge, where the bench does nothing else, so that the order of
  // events is the same in every simulator
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit tag_in_use(logic [5:0] warp, logic [7:0] tag);
    foreach (model.expected_lines[index]) begin
      line_request expected = model.expected_lines[index];
      if (expected.warp == warp && expected.register_index == tag) return 1;
    end
    foreach (model.outstanding[id]) begin
      if (model.outstanding[id].warp == warp && model.outstanding[id].register_index == tag) return 1;
    end
    foreach (model.line_beats[index]) begin
      if (model.line_beats[index].warp == warp && model.line_beats[index].register_index == tag) return 1;
    end
    foreach (drive_queue[index]) begin
      if (drive_queue[index].warp == warp && drive_queue[index].register_index == tag
          && is_global_load(drive_queue[index].op)) return 1;
    end
    return 0;
  endfunction

  // Register tags roll over, skipping any that an outstanding line return still carries
  function automatic void send(lsu_request request);
    int tries = 0;
    while (tag_in_use(request.warp, next_tag) && tries < 256) begin
      next_tag++;
      tries++;
    end
    request.register_index = next_tag;
    next_tag++;
    drive_queue.push_back(request);
  endfunction

  function automatic void send_random(int rows [$], logic [32:0] lines [$], int line_count, bit allow_bad_op,
                                      bit allow_cas = 1);
    lsu_request list [$];
    stimulus.random_requests(list, rows, lines, line_count, allow_bad_op, allow_cas);
    foreach (list[index]) send(list[index]);
  endfunction

  function automatic void send_cas_pair(lsu_request swap, logic [31:0] compare [LANES]);
    send(stimulus.cas_operand(swap, compare));
    send(swap);
  endfunction

  function automatic void initialise_rows(int rows [$]);
    foreach (rows[index]) send(stimulus.row_store(rows[index]));
  endfunction

  task automatic wait_sent();
    while (drive_queue.size() > 0 || presented != null) tick();
  endtask

  task automatic drain();
    wait_sent();
    while (!model.idle()) tick();
    tick(2);
  endtask

  // A read of the ID register confirms that everything before it has completed
  task automatic sync();
    lsu_request request = new(OP_CONFIG_READ, SIZE_WORD, 32'h1);
    request.address[0] = 40'(REG_ID) << 2;
    send(request);
    drain();
  endtask

  task automatic start_reset(int length);
    reset_remaining = length;
    while (!in_reset) tick();
  endtask

  task automatic finish_reset();
    while (reset_remaining > 0 || in_reset || edge_number < release_edge + 2) tick();
  endtask

  task automatic reset_block(int length);
    start_reset(length);
    finish_reset();
  endtask

  task automatic expect_quiet(int cycles, string what);
    int beats = beats_total;
    int lines = line_requests_total;
    tick(cycles);
    if (beats_total != beats || line_requests_total != lines) begin
      report($sformatf("%s: %0d beats and %0d L1 requests appeared", what, beats_total - beats,
                       line_requests_total - lines));
    end
  endtask

  // Requests offered back to back; returns accepted requests per cycle
  task automatic run_stream(lsu_request list [$], bit watch, output real rate);
    int base = accepted_total;
    longint first_edge;
    foreach (list[index]) send(list[index]);
    while (accepted_total == base) tick();
    first_edge = last_accept_edge;
    watch_ready = watch;
    while (accepted_total < base + list.size()) tick();
    watch_ready = 0;
    rate = real'(list.size()) / real'(last_accept_edge - first_edge + 1);
  endtask

  // Sustained conflict-free shared accesses, coalesced global streams and a mix
  task automatic test_workload();
    int rows [$];
    logic [32:0] lines [$];
    lsu_request list [$];
    real load_rate;
    real mix_rate;
    real global_load_rate;
    real store_rate;
    int store_lines_before;
    longint store_first_edge;
    stimulus.row_list(rows, 0, 24);
    for (int row = 256; row < 264; row++) rows.push_back(row);
    initialise_rows(rows);
    sync();

    // Latency of single loads into an empty pipeline
    repeat (4) begin
      send(stimulus.conflict_free_load(rows));
      drain();
    end

    // At 16 lanes a pass every access takes two passes and the block accepts one every two cycles, so
    // a load in a stream also waits for the two passes of the access ahead of it
    if (lanes_per_pass < LANES) stream_wait = 2;

    // Loads, one a cycle
    for (int index = 0; index < 384; index++) list.push_back(stimulus.conflict_free_load(rows));
    run_stream(list, lanes_per_pass == LANES, load_rate);
    drain();

    // Loads and full-word stores, one a cycle
    list.delete();
    for (int index = 0; index < 384; index++) begin
      if (stimulus.chance(40)) begin
        lsu_request request = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, '1);
        stimulus.place_conflict_free(request, rows);
        list.push_back(request);
      end else begin
        list.push_back(stimulus.conflict_free_load(rows));
      end
    end
    run_stream(list, lanes_per_pass == LANES, mix_rate);
    drain();
    stream_wait = 0;
    $display("FIGURE warp_accesses_per_cycle %0.3f", load_rate < mix_rate ? load_rate : mix_rate);

    // Coalesced global loads, one line each
    l1_latency_min = 1;
    l1_latency_max = 4;
    stimulus.line_list(lines, 64);
    list.delete();
    for (int index = 0; index < 384; index++) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.global_address(lines[index % 64], lane, 0);
      end
      list.push_back(request);
    end
    run_stream(list, 0, global_load_rate);
    drain();
    $display("FIGURE coalesced_global_loads_per_cycle %0.3f", global_load_rate);

    // Coalesced global stores, one line each
    store_lines_before = store_lines_total;
    for (int index = 0; index < 96; index++) begin
      lsu_request request = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.global_address(lines[index % 64], lane, 0);
      end
      send(request);
    end
    while (store_lines_total == store_lines_before) tick();
    store_first_edge = last_store_line_edge;
    drain();
    store_rate = real'(store_lines_total - store_lines_before) / real'(last_store_line_edge - store_first_edge + 1);
    $display("FIGURE coalesced_global_store_lines_per_cycle %0.3f", store_rate);

    // A mix of everything, for activity
    l1_ready_percent = 80;
    l1_latency_max = 20;
    for (int index = 0; index < 400; index++) send_random(rows, lines, 16, 0);
    drain();
    sync();
  endtask

  // Bank conflicts from 1 to 32 ways, and stores of several lanes to one word
  task automatic test_conflicts();
    int rows [$];
    int upper_rows [$];
    stimulus.row_list(rows, 0, 32);
    stimulus.row_list(upper_rows, 256, 32);
    initialise_rows(rows);
    initialise_rows(upper_rows);
    sync();

    for (int ways = 1; ways <= 32; ways++) begin
      lsu_request request = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      if (ways % 2) stimulus.place_conflicts(request, ways, rows);
      else stimulus.place_conflicts(request, ways, upper_rows);
      request.latency_limit = 7 + ways;
      request.measured = ways == 1;
      request.label = $sformatf("%0d-way conflict", ways);
      send(request);
      drain();
    end

    // Every pair of lanes as the only conflict, back to back
    for (int lower = 0; lower < LANES; lower++) begin
      for (int upper = lower + 1; upper < LANES; upper++) begin
        send(stimulus.pair_request(OP_LOAD_SHARED, lower, upper, rows));
      end
    end
    drain();

    // Conflicts with partial masks and sub-word sizes, back to back
    for (int index = 0; index < 40; index++) begin
      lsu_request request = stimulus.any_request(stimulus.either(OP_LOAD_SHARED_SIGNED, OP_LOAD_SHARED));
      stimulus.place_conflicts(request, stimulus.pick(1, 32), rows);
      send(request);
    end
    drain();

    // Every lane on one word is a broadcast, one pass
    begin
      lsu_request request = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      int bank = stimulus.pick(0, 31);
      logic [39:0] address = stimulus.shared_address(bank, stimulus.pick(0, 31), 0);
      for (int lane = 0; lane < LANES; lane++) request.address[lane] = address;
      request.latency_limit = 8;
      request.label = "broadcast";
      send(request);
      drain();
    end

    // Lane 0 writes AAh to byte 0 and lane 1 BBh to byte 1 of one word
    begin
      lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_BYTE, 32'h3);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
      store.address[0] = 40'h100;
      store.data[0] = 32'hFFFF_FFAA;
      store.address[1] = 40'h101;
      store.data[1] = 32'hFFFF_FFBB;
      load.address[0] = 40'h100;
      send(store);
      send(load);
    end

    // Two lanes on the same bytes: the higher lane wins whatever the lane pair
    for (int size = 0; size < 3; size++) begin
      for (int pair = 0; pair < 4; pair++) begin
        int low_lanes [4] = '{0, 0, 5, 14};
        int high_lanes [4] = '{1, 31, 6, 30};
        lsu_request store = stimulus.new_request(OP_STORE_SHARED, 2'(size), 0);
        lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
        int bank = stimulus.pick(0, 31);
        logic [39:0] address = stimulus.random_shared_address(bank, stimulus.pick(0, 31));
        store.mask[low_lanes[pair]] = 1;
        store.mask[high_lanes[pair]] = 1;
        store.address[low_lanes[pair]] = address;
        store.address[high_lanes[pair]] = address;
        store.label = "R1 pair";
        load.address[0] = address;
        send(store);
        send(load);
      end
    end

    // All lanes store one word: word, half-word and byte sizes, highest lane wins
    for (int size = 0; size < 3; size++) begin
      repeat (3) begin
        lsu_request store = stimulus.new_request(OP_STORE_SHARED, 2'(size), '1);
        lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
        int bank = stimulus.pick(0, 31);
        int row = stimulus.pick(0, 31);
        for (int lane = 0; lane < LANES; lane++) begin
          store.address[lane] = stimulus.random_shared_address(bank, row);
        end
        store.label = "R1";
        load.address[0] = stimulus.shared_address(bank, row, 0);
        send(store);
        send(load);
      end
    end

    // Several words, several lanes each, with conflicts
    repeat (30) begin
      lsu_request store = stimulus.any_request(OP_STORE_SHARED);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      stimulus.place_random_shared(store, rows, stimulus.pick(1, 4));
      for (int lane = 0; lane < LANES; lane++) load.address[lane] = store.address[lane];
      store.label = "R1";
      send(store);
      send(load);
    end
    drain();
    sync();
  endtask

  // Each atomic, all lanes on one word, CAS pairs, and the pass after a read-modify-write
  task automatic test_atomics();
    int rows [$];
    stimulus.row_list(rows, 0, 8);
    for (int row = 300; row < 304; row++) rows.push_back(row);
    initialise_rows(rows);
    sync();

    for (int op = int'(OP_ATOMIC_ADD); op <= int'(OP_ATOMIC_EXCH); op++) begin
      lsu_request atomic = stimulus.any_request(5'(op));
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
      int bank = stimulus.pick(0, 31);
      logic [39:0] address = stimulus.random_shared_address(bank, stimulus.random_row(rows));
      atomic.mask = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        atomic.address[lane] = address;
        if (lane % 3 == 0) atomic.data[lane] = 32'(stimulus.pick(-100, 100));
      end
      load.address[0] = address;
      send(atomic);
      send(load);

      // Lanes spread over a few words of a few banks
      repeat (4) begin
        lsu_request spread = stimulus.any_request(5'(op));
        stimulus.place_random_shared(spread, rows, stimulus.pick(1, 4));
        send(spread);
      end
    end
    drain();

    // CAS: compare values that match for some lanes and not for others
    repeat (12) begin
      lsu_request swap = stimulus.any_request(OP_ATOMIC_CAS);
      logic [31:0] compare [LANES];
      stimulus.place_random_shared(swap, rows, stimulus.pick(1, 32));
      stimulus.compare_values(swap, 50, compare);
      send_cas_pair(swap, compare);
      drain();
    end

    // CAS with every lane in a bank of its own, then a load of the same words
    repeat (40) begin
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      logic [31:0] compare [LANES];
      stimulus.place_conflict_free(swap, rows);
      stimulus.compare_values(swap, 50, compare);
      for (int lane = 0; lane < LANES; lane++) load.address[lane] = swap.address[lane];
      send_cas_pair(swap, compare);
      send(load);
    end
    drain();

    // Every lane meets every bank with a matching compare value, which the second round inverts. Each
    // rotation has a row of its own, so that every word flips once a round.
    begin
      int sweep_rows [$];
      stimulus.row_list(sweep_rows, 100, 32);
      initialise_rows(sweep_rows);
      drain();
    end
    for (int round = 0; round < 2; round++) begin
      for (int rotation = 0; rotation < 32; rotation++) begin
        lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
        lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
        logic [31:0] compare [LANES];
        int row = 100 + rotation;
        for (int lane = 0; lane < LANES; lane++) begin
          swap.address[lane] = stimulus.shared_address((lane + rotation) % 32, row, 0);
          load.address[lane] = swap.address[lane];
          void'(model.memory.is_known(word_index(swap.address[lane]), compare[lane]));
          swap.data[lane] = ~compare[lane];
        end
        send_cas_pair(swap, compare);
        send(load);
        drain();
      end
    end

    // CAS on one word: lane i expects the value that lane i-1 leaves, for even lanes
    begin
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
      logic [31:0] compare [LANES];
      logic [31:0] value;
      logic [39:0] address = stimulus.shared_address(5, rows[1], 0);
      void'(model.memory.is_known(word_index(address), value));
      for (int lane = 0; lane < LANES; lane++) begin
        swap.address[lane] = address;
        compare[lane] = lane % 2 == 0 ? value : ~value;
        if (lane % 2 == 0) value = swap.data[lane];
      end
      send_cas_pair(swap, compare);
      drain();
    end

    // Every pair of lanes on one word, with the other lanes in banks of their own
    for (int lower = 0; lower < LANES; lower++) begin
      for (int upper = lower + 1; upper < LANES; upper++) begin
        send(stimulus.pair_request(stimulus.random_atomic(), lower, upper, rows));
      end
    end
    drain();

    // An empty mask still returns one beat
    begin
      lsu_request atomic = stimulus.new_request(OP_ATOMIC_ADD, SIZE_WORD, '0);
      stimulus.place_random_shared(atomic, rows, 4);
      send(atomic);
    end

    // A read-modify-write followed at once by a load of the same SRAM
    repeat (16) begin
      int bank = stimulus.pick(0, 31);
      int row = stimulus.random_row(rows);
      int other_row = row ^ 1;
      bit subword = stimulus.chance(50);
      logic [4:0] first_op = subword ? OP_STORE_SHARED : stimulus.random_atomic();
      logic [1:0] first_size = subword ? 2'(stimulus.pick(0, 1)) : SIZE_WORD;
      lsu_request first = stimulus.new_request(first_op, first_size, 32'h1 << stimulus.pick(0, 31));
      lsu_request second = stimulus.any_request(stimulus.either(OP_LOAD_SHARED, OP_LOAD_SHARED_SIGNED));
      lsu_request third = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        first.address[lane] = stimulus.random_shared_address(bank, row);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        second.address[lane] = stimulus.random_shared_address(bank, stimulus.chance(50) ? row : other_row);
        third.address[lane] = stimulus.shared_address(bank, row, 0);
      end
      first.label = "R2";
      second.label = "R2";
      send(first);
      send(second);
      if (stimulus.chance(50)) begin
        logic [4:0] again_op = stimulus.random_atomic();
        lsu_request again = stimulus.new_request(again_op, SIZE_WORD, 32'h1 << stimulus.pick(0, 31));
        for (int lane = 0; lane < LANES; lane++) again.address[lane] = stimulus.shared_address(bank, row, 0);
        send(again);
      end
      send(third);
    end
    drain();
    test_cas_operand_addresses();
    sync();
  endtask

  // Global loads: coalesced, scattered, out of order, with a restless L1
  task automatic test_global_loads();
    logic [32:0] lines [$];
    int rows [$];
    stimulus.row_list(rows, 0, 4);
    initialise_rows(rows);
    stimulus.line_list(lines, 48);
    l1_ready_percent = 50;
    l1_latency_min = 1;
    l1_latency_max = 40;
    l1_reorder = 1;
    sync();

    // Coalesced, every size
    repeat (24) begin
      lsu_request request = stimulus.any_request(stimulus.either(OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED));
      stimulus.place_global(request, lines, 1);
      send(request);
    end

    // Scattered over 32 lines, back to back
    repeat (5) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
      stimulus.place_scattered(request, lines);
      send(request);
    end
    drain();

    // Mixed line counts with shared loads in between
    repeat (80) begin
      lsu_request request = stimulus.any_request(stimulus.either(OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED));
      stimulus.place_global(request, lines, stimulus.pick(1, 12));
      send(request);
      if (stimulus.chance(30)) send(stimulus.conflict_free_load(rows, 0));
      if (stimulus.chance(10)) begin
        lsu_request store = stimulus.any_request(OP_STORE_GLOBAL);
        stimulus.place_global(store, lines, stimulus.pick(1, 4));
        send(store);
      end
    end
    drain();

    // Fast responses, back to back, so that the response buffer pushes back
    l1_latency_min = 0;
    l1_latency_max = 2;
    l1_ready_percent = 100;
    repeat (12) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      stimulus.place_global(request, lines, 32);
      send(request);
    end
    drain();

    // Responses held, then released all at once
    l1_hold = 1;
    repeat (3) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
      stimulus.place_global(request, lines, 16);
      send(request);
    end
    while (model.expected_lines.size() > 0 || drive_queue.size() > 0) tick();
    tick(10);
    l1_hold = 0;
    drain();

    // More lines outstanding than the pending table holds
    rf_entries = 120;
    reset_block(3);
    l1_hold = 1;
    repeat (3) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.global_address(lines[lane], stimulus.pick(0, 31), 0);
      end
      send(request);
    end
    while (model.outstanding.size() < 64) tick();
    expect_quiet(40, "L1 requests beyond 64 outstanding lines");
    l1_hold = 0;
    drain();

    // Empty mask: no L1 request, one beat
    begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '0);
      stimulus.place_global(request, lines, 4);
      send(request);
    end
    drain();
    sync();
  endtask

  // Global stores: a line a cycle while the L1 stalls, merging, and store then load
  task automatic test_global_stores();
    logic [32:0] lines [$];
    stimulus.line_list(lines, 48);
    l1_ready_percent = 100;
    l1_latency_min = 1;
    l1_latency_max = 10;

    // Coalesced stores, with l1req_ready low for several cycles in the middle
    for (int index = 0; index < 48; index++) begin
      lsu_request request = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.global_address(lines[index], lane, 0);
      end
      send(request);
    end
    while (store_lines_total < 6) tick();
    l1_ready_percent = 0;
    tick(12);
    l1_ready_percent = 100;
    while (store_lines_total < 20) tick();
    l1_ready_percent = 0;
    tick(5);
    l1_ready_percent = 100;
    drain();

    // Bytes and half-words of several lanes to one word, within a line
    for (int size = 0; size < 3; size++) begin
      repeat (4) begin
        lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, 2'(size), '1);
        lsu_request load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
        int slot = stimulus.pick(0, 31);
        logic [32:0] line = lines[stimulus.pick(0, 47)];
        for (int lane = 0; lane < LANES; lane++) begin
          int lane_slot = stimulus.chance(70) ? slot : stimulus.pick(0, 31);
          store.address[lane] = stimulus.global_address(line, lane_slot, stimulus.pick(0, 3));
          load.address[lane] = stimulus.global_address(line, lane, 0);
        end
        store.label = "R1";
        send(store);
        send(load);
      end
    end
    drain();

    // Two lanes on the same bytes of a line: the higher lane wins
    for (int size = 0; size < 3; size++) begin
      for (int pair = 0; pair < 4; pair++) begin
        int low_lanes [4] = '{0, 0, 9, 20};
        int high_lanes [4] = '{1, 31, 10, 21};
        lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, 2'(size), 0);
        lsu_request load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, 32'h1);
        logic [39:0] address = stimulus.random_global_address(lines[stimulus.pick(0, 47)]);
        store.mask[low_lanes[pair]] = 1;
        store.mask[high_lanes[pair]] = 1;
        store.address[low_lanes[pair]] = address;
        store.address[high_lanes[pair]] = address;
        store.label = "R1 pair";
        load.address[0] = address;
        send(store);
        send(load);
      end
    end
    drain();

    // Random stores and loads to a few lines, with a restless L1
    l1_ready_percent = 40;
    l1_latency_max = 30;
    repeat (120) begin
      lsu_request request = stimulus.any_request(stimulus.chance(60) ? OP_STORE_GLOBAL : OP_LOAD_GLOBAL);
      stimulus.place_global(request, lines, stimulus.pick(1, 6));
      send(request);
    end
    drain();

    // Empty mask: nothing at all
    begin
      lsu_request request = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '0);
      stimulus.place_global(request, lines, 4);
      send(request);
      expect_quiet(30, "store with an empty mask");
    end
    drain();
    test_store_group_overlap();
    sync();
  endtask

  // Credit rules: few credits, the first credits after reset, empty masks
  task automatic test_credits();
    int rows [$];
    logic [32:0] lines [$];
    int beats;
    stimulus.row_list(rows, 0, 8);
    stimulus.line_list(lines, 40);

    // Pulses one and two edges after release count, earlier ones do not
    while (!judging || in_reset || edge_number < release_edge + 2) tick();
    initialise_rows(rows);
    beats = beats_total;
    repeat (3) send(stimulus.conflict_free_load(rows, 0));
    tick(60);
    if (beats_total - beats != 2) begin
      report($sformatf("%0d beats with two credits counted after reset, expected 2", beats_total - beats));
    end
    rf_hold = 0;
    drain();
    begin
      lsu_request request = stimulus.config_read(REG_CREDITS);
      send(request);
      drain();
    end

    // No credit, no issue, stores included
    forced_offsets.delete();
    rf_entries = 0;
    rf_hold = 1;
    reset_block(3);
    begin
      lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
      lsu_request load = stimulus.conflict_free_load(rows, 0);
      stimulus.place_global(store, lines, 2);
      send(store);
      send(load);
      expect_quiet(50, "requests issued without a credit");
      force_pulses = 1;
      tick(30);
      rf_hold = 0;
      drain();
    end

    // Empty masks return one beat and take one credit each
    rf_entries = 1;
    reset_block(3);
    begin
      lsu_request empty_shared = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '0);
      lsu_request empty_global = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '0);
      lsu_request empty_atomic = stimulus.new_request(OP_ATOMIC_OR, SIZE_WORD, '0);
      lsu_request empty_config = stimulus.config_read(REG_ID);
      empty_config.mask = '0;
      stimulus.place_global(empty_global, lines, 3);
      send(empty_shared);
      send(empty_global);
      send(empty_atomic);
      send(empty_config);
      send(stimulus.config_read(REG_CREDITS));
      drain();
    end

    // A 32-line load with two credits
    rf_entries = 2;
    l1_ready_percent = 50;
    l1_latency_min = 1;
    l1_latency_max = 20;
    reset_block(3);
    repeat (3) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
      stimulus.place_scattered(request, lines);
      send(request);
    end
    drain();

    // The same with an L1 that sits on its responses for a while
    l1_hold = 1;
    begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL_SIGNED, SIZE_HALF, '1);
      stimulus.place_scattered(request, lines);
      send(request);
      send(stimulus.conflict_free_load(rows, 0));
    end
    tick(80);
    l1_hold = 0;
    drain();

    // Random traffic with three credits, then one
    rf_entries = 3;
    reset_block(3);
    initialise_rows(rows);
    repeat (150) send_random(rows, lines, 8, 0);
    drain();
    rf_entries = 1;
    rf_delay_max = 20;
    reset_block(3);
    initialise_rows(rows);
    repeat (100) send_random(rows, lines, 8, 0);
    drain();

    // The counter saturates at 127
    rf_entries = 130;
    rf_delay_max = 8;
    reset_block(3);
    tick(140);
    send(stimulus.config_read(REG_CREDITS));
    drain();
    rf_entries = 64;
    reset_block(3);
    sync();
  endtask

  // Configuration registers, status bits and ordering
  task automatic test_config();
    int rows [$];
    logic [32:0] lines [$];
    stimulus.row_list(rows, 0, 8);
    stimulus.line_list(lines, 16);
    initialise_rows(rows);

    // Every index after reset, with random masks and address bits
    for (int index = 0; index < 32; index++) send(stimulus.config_read(index));
    drain();

    // CONTROL keeps COUNT_ENABLE alone; LOAD_SECTOR is reserved and reads 0
    send(stimulus.config_write(REG_CONTROL, 32'hFFFF_FFFF));
    send(stimulus.config_read(REG_CONTROL));
    send(stimulus.config_write(REG_CONTROL, 32'h1));
    send(stimulus.config_read(REG_CONTROL));
    begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      stimulus.place_global(request, lines, 3);
      request.label = "sector mask with LOAD_SECTOR written";
      send(request);
    end
    send(stimulus.config_write(REG_CONTROL, 32'h0));
    send(stimulus.config_read(REG_CONTROL));

    // Read-only registers ignore writes
    for (int index = 0; index < 12; index++) begin
      if (index != REG_CONTROL && index != REG_STATUS) begin
        send(stimulus.config_write(index, stimulus.random32()));
        send(stimulus.config_read(index));
      end
    end
    drain();

    // Reserved operations set BAD_OP; STATUS clears where a one is written
    for (int op = 0; op < 32; op++) begin
      if (!is_defined_op(5'(op))) begin
        lsu_request request = stimulus.any_request(5'(op));
        stimulus.place_random_shared(request, rows, 32);
        send(request);
      end
    end
    send(stimulus.config_read(REG_STATUS));
    send(stimulus.config_write(REG_STATUS, 32'h0));
    send(stimulus.config_read(REG_STATUS));
    send(stimulus.config_write(REG_STATUS, 32'hFFFF_FFF9));
    send(stimulus.config_read(REG_STATUS));
    send(stimulus.config_write(REG_STATUS, 32'h2));
    send(stimulus.config_read(REG_STATUS));
    drain();

    // An L1 response with an id that is not outstanding is dropped and flagged
    begin
      int beats = beats_total;
      inject_id = 6'(stimulus.pick(0, 63));
      inject_count++;
      tick(40);
      if (beats_total != beats) report("a beat followed an unexpected L1 response");
      if (unexpected_total != 1) report("the injected L1 response was not taken");
      send(stimulus.config_read(REG_STATUS));
      send(stimulus.config_read(REG_CREDITS));
      send(stimulus.config_write(REG_STATUS, 32'h1));
      send(stimulus.config_read(REG_STATUS));
      drain();
    end

    // A repeated id is not outstanding either
    begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      int beats;
      stimulus.place_global(request, lines, 1);
      send(request);
      drain();
      beats = beats_total;
      inject_id = last_load_id;
      inject_count++;
      tick(40);
      if (beats_total != beats) report("a beat followed a repeated L1 response id");
      send(stimulus.config_read(REG_STATUS));
      send(stimulus.config_write(REG_STATUS, 32'h1));
      drain();
    end

    // CAS pairing broken on purpose: another request in between, then another warp
    begin
      lsu_request operand = stimulus.new_request(OP_CAS_OPERAND, SIZE_WORD, '1);
      lsu_request between = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
      stimulus.place_conflict_free(operand, rows);
      stimulus.place_conflict_free(between, rows);
      operand.warp = 3;
      swap.warp = 3;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] held;
        bit known = model.memory.is_known(word_index(operand.address[lane]), held);
        swap.address[lane] = operand.address[lane];
        if (known && lane % 2 == 0) operand.data[lane] = held;
      end
      swap.allow_broken_pairing = 1;
      send(operand);
      send(between);
      send(swap);
      send(stimulus.config_read(REG_STATUS));
      send(stimulus.config_write(REG_STATUS, 32'h4));
      send(stimulus.config_read(REG_STATUS));
      drain();
    end
    begin
      lsu_request operand = stimulus.new_request(OP_CAS_OPERAND, SIZE_WORD, '1);
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
      stimulus.place_conflict_free(operand, rows);
      operand.warp = 9;
      swap.warp = 10;
      for (int lane = 0; lane < LANES; lane++) swap.address[lane] = operand.address[lane];
      swap.allow_broken_pairing = 1;
      send(operand);
      send(swap);
      send(stimulus.config_read(REG_STATUS));
      send(stimulus.config_write(REG_STATUS, 32'h7));
      drain();
    end

    // Event counters; line returns are kept well away from the CONTROL writes
    send(stimulus.config_write(REG_CONTROL, 32'h2));
    drain();
    tick(70);
    for (int ways = 1; ways <= 4; ways++) begin
      lsu_request request = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      stimulus.place_conflicts(request, ways, rows);
      send(request);
    end
    begin
      lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_BYTE, '1);
      lsu_request global_store = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
      lsu_request global_load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      stimulus.place_conflicts(store, 3, rows);
      stimulus.place_global(global_store, lines, 3);
      stimulus.place_global(global_load, lines, 5);
      send(store);
      send(global_store);
      send(global_load);
    end
    drain();
    for (int index = REG_INSTRUCTIONS; index <= REG_LINE_REQUESTS; index++) send(stimulus.config_read(index));
    drain();
    tick(70);
    send(stimulus.config_write(REG_CONTROL, 32'h0));
    send(stimulus.conflict_free_load(rows, 0));
    for (int index = REG_INSTRUCTIONS; index <= REG_LINE_REQUESTS; index++) send(stimulus.config_read(index));
    drain();

    // Config writes take effect in program order against requests in flight
    begin
      lsu_request bad = stimulus.new_request(5'h07, SIZE_WORD, '1);
      send(stimulus.conflict_free_load(rows, 0));
      send(stimulus.config_write(REG_CONTROL, 32'h2));
      send(stimulus.conflict_free_load(rows, 0));
      send(stimulus.conflict_free_load(rows, 0));
      send(stimulus.config_read(REG_INSTRUCTIONS));
      send(stimulus.config_write(REG_CONTROL, 32'h0));
      send(stimulus.conflict_free_load(rows, 0));
      send(stimulus.config_read(REG_INSTRUCTIONS));
      send(bad);
      send(stimulus.config_write(REG_STATUS, 32'h2));
      send(stimulus.config_read(REG_STATUS));
      send(stimulus.config_write(REG_STATUS, 32'h2));
      send(stimulus.new_request(5'h1E, SIZE_WORD, '1));
      send(stimulus.config_read(REG_STATUS));
    end
    drain();

    // The same ordering with the block busy behind a long instruction
    begin
      lsu_request slow = stimulus.new_request(OP_ATOMIC_ADD, SIZE_WORD, '1);
      logic [39:0] address = stimulus.shared_address(7, 2, 0);
      for (int lane = 0; lane < LANES; lane++) slow.address[lane] = address;
      send(slow);
      send(stimulus.config_write(REG_CONTROL, 32'h2));
      send(stimulus.conflict_free_load(rows, 0));
      send(stimulus.config_read(REG_INSTRUCTIONS));
      send(stimulus.config_read(REG_PASSES));
      send(stimulus.config_write(REG_STATUS, 32'h7));
      send(stimulus.config_read(REG_STATUS));
    end
    drain();

    // Reset values after a reset that follows other values: the three STATUS flags set, COUNT_ENABLE
    // on and every counter above zero when the reset comes
    begin
      lsu_request bad = stimulus.new_request(5'h1D, SIZE_WORD, '1);
      lsu_request operand = stimulus.new_request(OP_CAS_OPERAND, SIZE_WORD, '1);
      lsu_request between = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
      lsu_request global_load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      int unexpected;
      send(stimulus.config_write(REG_CONTROL, 32'h2));
      send(stimulus.conflict_free_load(rows, 0));
      stimulus.place_conflicts(between, 2, rows);
      stimulus.place_conflict_free(operand, rows);
      stimulus.place_global(global_load, lines, 2);
      operand.warp = 5;
      swap.warp = 5;
      for (int lane = 0; lane < LANES; lane++) swap.address[lane] = operand.address[lane];
      swap.allow_broken_pairing = 1;
      send(bad);
      send(operand);
      send(between);
      send(swap);
      send(global_load);
      drain();
      unexpected = unexpected_total;
      inject_id = 6'(stimulus.pick(0, 63));
      inject_count++;
      tick(40);
      if (unexpected_total != unexpected + 1) report("the L1 response injected before the reset was not taken");
      for (int index = REG_STATUS; index <= REG_LINE_REQUESTS; index++) send(stimulus.config_read(index));
      drain();
      reset_block(3);
      for (int index = 0; index < 12; index++) send(stimulus.config_read(index));
      drain();
    end

    // Random traffic with configuration packets in it
    repeat (150) send_random(rows, lines, 8, 1);
    drain();
    sync();
  endtask

  // Reset in mid-traffic, at the minimum length, in every cycle of a transfer
  task automatic test_reset();
    int rows [$];
    logic [32:0] lines [$];
    stimulus.row_list(rows, 0, 16);
    stimulus.line_list(lines, 16);
    l1_ready_percent = 70;
    l1_latency_min = 1;
    l1_latency_max = 10;

    // A request waits through the first reset and goes at the first edge allowed
    send(stimulus.config_read(REG_ID));
    initialise_rows(rows);
    sync();

    // A shared store, reset at each cycle after its handshake
    for (int delay = 0; delay < 10; delay++) begin
      lsu_request store = stimulus.new_request(delay % 2 ? OP_STORE_SHARED : OP_ATOMIC_ADD, SIZE_WORD, '1);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      lsu_request early_load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      int base;
      stimulus.place_conflict_free(store, rows);

      // At 16 lanes a pass both lane groups store bytes into the same eight words, in passes of their own
      // that a reset can split. The first group's byte 0 gives way to the second group's.
      if (lanes_per_pass < LANES && store.op == OP_STORE_SHARED) begin
        int offsets [4] = '{0, 1, 0, 2};
        store.size = SIZE_BYTE;
        for (int lane = 0; lane < LANES; lane++) begin
          store.address[lane] = {store.address[lane % 8][39:2], 2'(offsets[lane / 8])};
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        load.address[lane] = store.address[lane];
        early_load.address[lane] = store.address[lane];
      end
      sync();
      base = accepted_total;
      send(store);
      send(early_load);
      while (accepted_total == base) tick();
      tick(delay);
      start_reset(3);
      send(stimulus.conflict_free_load(rows, 0));
      send(load);
      finish_reset();
      drain();
      sync();
    end

    // A global load and store, reset at each cycle after the first L1 handshake
    for (int delay = 0; delay < 8; delay++) begin
      lsu_request load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
      int base = line_requests_total;
      stimulus.place_global(load, lines, 4);
      stimulus.place_global(store, lines, 3);
      send(load);
      send(store);
      send(stimulus.conflict_free_load(rows, 0));
      while (line_requests_total == base) tick();
      tick(delay);
      start_reset(3 + delay % 3);
      send(stimulus.config_read(REG_LINE_REQUESTS));
      finish_reset();
      drain();
    end

    // Random traffic, reset at random moments while requests are offered
    repeat (6) begin
      repeat (60) send_random(rows, lines, 8, 0, 0);
      tick(stimulus.pick(20, 200));
      start_reset(stimulus.pick(3, 5));
      if (drive_queue.size() == 0) send(stimulus.config_read(REG_ID));
      finish_reset();
    end
    drain();
    test_store_group_reset();
    sync();
    if (first_access_checked < 20) begin
      report($sformatf("only %0d resets ended with a request waiting", first_access_checked));
    end
  endtask

  // Requests that leave the cycle after their pass free of SRAM passes. An atomic has its one lane in
  // the lower or the upper lane group.
  typedef enum {LOWER_ATOMIC, BYTE_STORE, UPPER_ATOMIC, CAS_PAIR} rmw_kind;

  // Line responses back to back while conflict-free shared loads stream
  task automatic test_line_priority();
    int rows [$];
    logic [32:0] lines [$];
    lsu_request list [$];
    stimulus.row_list(rows, 0, 16);
    stimulus.line_list(lines, 48);
    rf_entries = 120;
    reset_block(3);
    initialise_rows(rows);
    sync();
    l1_latency_min = 0;
    l1_latency_max = 0;
    l1_reorder = 0;

    // A refused return holds req_ready low, so it waits behind at most one earlier return and three
    // single-pass loads, and its beat follows five cycles after its pass. Without that hold a stream
    // of loads keeps a return waiting for as long as the stream lasts. At 16 lanes a pass a two-pass
    // return does not start while a load is being compared, so each of the three responses that the
    // buffer holds can wait for three two-pass loads before its own two passes, which gives
    // 2 + 3 x (3 x 2 + 2) + 5 = 31 cycles from the response's transfer to its beat.
    return_wait_limit = (lanes_per_pass < LANES) ? 31 : 16;

    // At 16 lanes a pass a load also waits for the two passes of the load ahead of it
    if (lanes_per_pass < LANES) stream_wait = 2;

    repeat (3) begin
      int base;
      l1_hold = 1;
      repeat (3) begin
        lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
        stimulus.place_global(request, lines, 16);
        request.warp = 63;
        send(request);
      end
      while (model.expected_lines.size() > 0 || drive_queue.size() > 0) tick();
      base = accepted_total;
      for (int index = 0; index < 200; index++) begin
        lsu_request request = stimulus.conflict_free_load(rows);
        request.warp = 6'(stimulus.pick(0, 62));
        send(request);
      end
      while (accepted_total < base + 20) tick();
      l1_hold = 0;
      drain();
    end

    // Responses first, then the stream
    l1_hold = 1;
    repeat (2) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      stimulus.place_global(request, lines, 32);
      send(request);
    end
    while (model.expected_lines.size() > 0 || drive_queue.size() > 0) tick();
    l1_hold = 0;
    for (int index = 0; index < 100; index++) send(stimulus.conflict_free_load(rows));
    drain();
    test_return_priority();
    test_return_after_rmw(LOWER_ATOMIC);
    test_return_after_rmw(BYTE_STORE);
    test_return_after_rmw(UPPER_ATOMIC);
    test_return_after_rmw(CAS_PAIR);
    test_return_on_credit();
    return_wait_limit = 0;
    stream_wait = 0;
    sync();
  endtask

  // Random legal traffic, checked against the model
  task automatic test_random();
    int rows [$];
    logic [32:0] lines [$];
    stimulus.row_list(rows, 0, 6);
    for (int row = 256; row < 260; row++) rows.push_back(row);
    stimulus.line_list(lines, 16);
    initialise_rows(rows);
    send(stimulus.config_write(REG_CONTROL, 32'h2));
    repeat (5) begin
      l1_ready_percent = stimulus.pick(30, 100);
      l1_latency_min = stimulus.pick(0, 5);
      l1_latency_max = l1_latency_min + stimulus.pick(0, 40);
      l1_reorder = stimulus.chance(70);
      rf_delay_min = stimulus.pick(1, 4);
      rf_delay_max = rf_delay_min + stimulus.pick(0, 20);
      driver_gap_percent = stimulus.pick(0, 3) * 10;
      repeat (220) send_random(rows, lines, stimulus.pick(2, 16), 1);
      wait_sent();
    end
    drain();
    driver_gap_percent = 0;
    for (int index = 0; index < 8; index++) send(stimulus.config_read(index));
    sync();
  endtask

  // CAS operands whose lanes point at other partitions than their CAS, or anywhere
  task automatic test_cas_operand_addresses();
    int rows [$];
    logic [32:0] lines [$];
    stimulus.row_list(rows, 40, 8);
    stimulus.line_list(lines, 8);
    initialise_rows(rows);

    // Word 0x100 holds AAAA0000, and the operand of lane 0 points at 0x120 in the next partition
    begin
      lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, 32'h1);
      lsu_request operand = stimulus.new_request(OP_CAS_OPERAND, SIZE_WORD, 32'h1);
      lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, 32'h1);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
      store.address[0] = 40'h100;
      store.data[0] = 32'hAAAA_0000;
      operand.warp = 5;
      operand.address[0] = 40'h120;
      operand.data[0] = 32'hAAAA_0000;
      swap.warp = 5;
      swap.address[0] = 40'h100;
      swap.data[0] = 32'hBBBB_0000;
      load.address[0] = 40'h100;
      send(store);
      sync();
      send(operand);
      send(swap);
      send(load);
      drain();
    end

    // Every lane, with its operand in each of the three other partitions
    for (int shift = 1; shift < 4; shift++) begin
      repeat (4) begin
        lsu_request swap = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, '1);
        lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
        lsu_request operand;
        logic [31:0] compare [LANES];
        stimulus.place_conflict_free(swap, rows);
        stimulus.compare_values(swap, 50, compare);
        operand = stimulus.cas_operand(swap, compare);
        for (int lane = 0; lane < LANES; lane++) begin
          operand.address[lane] = swap.address[lane];
          operand.address[lane][6:5] = swap.address[lane][6:5] + 2'(shift);
          load.address[lane] = swap.address[lane];
        end
        send(operand);
        send(swap);
        send(load);
      end
    end
    drain();

    // Random traffic, two requests in five a CAS pair
    repeat (300) begin
      if (stimulus.chance(40)) begin
        lsu_request swap = stimulus.any_request(OP_ATOMIC_CAS);
        logic [31:0] compare [LANES];
        stimulus.place_random_shared(swap, rows, stimulus.pick(1, 32));
        stimulus.compare_values(swap, 60, compare);
        send_cas_pair(swap, compare);
      end else begin
        send_random(rows, lines, 4, 0);
      end
    end
    drain();
  endtask

  // Global stores whose second lane group writes every byte that the first group writes
  task automatic test_store_group_overlap();
    logic [32:0] lines [$];
    stimulus.line_list(lines, 8);
    for (int size = 0; size < 3; size++) begin
      repeat (3) begin
        lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, 2'(size), '1);
        lsu_request load = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
        logic [32:0] line = lines[stimulus.pick(0, 7)];
        for (int lane = 0; lane < LANES / 2; lane++) begin
          store.address[lane] = stimulus.random_global_address(line);
          store.address[lane + LANES / 2] = store.address[lane];
        end
        for (int lane = 0; lane < LANES; lane++) load.address[lane] = stimulus.global_address(line, lane, 0);
        store.label = "second lane group over the first";
        send(store);
        send(load);
      end
    end
    drain();
  endtask

  // Word stores whose two lane groups write the same words, cut short by a reset
  task automatic test_store_group_reset();
    int rows [$];
    stimulus.row_list(rows, 0, 16);

    // Word 0x500 holds AAAAAAAA, and lanes 3 and 20 store 11111111 and 22222222 to it. At 16 lanes a pass
    // a reset sampled at the edges that end cycles 2 to 4 falls between the two lane groups' passes.
    for (int delay = 0; delay < 6; delay++) begin
      lsu_request fill = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, 32'h1);
      lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, 32'h0010_0008);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, 32'h1);
      int base;
      fill.address[0] = 40'h500;
      fill.data[0] = 32'hAAAA_AAAA;
      store.address[3] = 40'h500;
      store.data[3] = 32'h1111_1111;
      store.address[20] = 40'h500;
      store.data[20] = 32'h2222_2222;
      store.label = "two lane groups on one word";
      load.address[0] = 40'h500;
      send(fill);
      sync();
      base = accepted_total;
      send(store);
      while (accepted_total == base) tick();
      tick(delay);
      start_reset(3);
      send(load);
      finish_reset();
      drain();
    end

    // Lanes i and i + 16 on each word of a row
    for (int delay = 0; delay < 4; delay++) begin
      lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, '1);
      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
      int row = stimulus.random_row(rows);
      int first_bank = stimulus.pick(0, 31);
      int base;
      for (int lane = 0; lane < LANES; lane++) begin
        store.address[lane] = stimulus.shared_address((first_bank + lane % 16) % 32, row, 0);
        load.address[lane] = store.address[lane];
      end
      store.label = "two lane groups on one row";
      sync();
      base = accepted_total;
      send(store);
      while (accepted_total == base) tick();
      tick(delay);
      start_reset(3);
      send(load);
      finish_reset();
      drain();
    end
  endtask

  // Nothing left in flight but line loads whose responses the L1 holds
  function automatic bit only_held_responses();
    model.advance();
    return drive_queue.size() == 0 && presented == null && model.pending.size() == 0
        && model.expected_lines.size() == 0 && model.line_beats.size() == 0;
  endfunction

  // The L1 offers one held response at the next falling edge
  task automatic release_response();
    l1_hold = 0;
    tick();
    l1_hold = 1;
  endtask

  // One-line loads with all 32 lanes on their line, so that each return takes two passes at 16 lanes a
  // pass
  function automatic void send_line_loads(logic [32:0] lines [$], int first, int count);
    for (int index = first; index < first + count; index++) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.random_global_address(lines[index]);
      end
      send(request);
    end
  endfunction

  // Line returns against conflict-free loads sent into an idle issue stage, then against global loads
  // back to back
  task automatic test_return_priority();
    int rows [$];
    logic [32:0] lines [$];
    int total = 0;
    int base;
    longint first_edge;
    real rate;
    stimulus.row_list(rows, 0, 16);
    stimulus.line_list(lines, 48);
    l1_ready_percent = 100;
    l1_latency_min = 0;
    l1_latency_max = 0;
    l1_reorder = 0;
    stream_wait = 0;

    // Each response is released a few cycles before or after the handshake of a lone load, which must
    // still return within 8 cycles
    repeat (3) begin
      l1_hold = 1;
      send_line_loads(lines, 0, 40);
      while (!only_held_responses()) tick();
      repeat (40) begin
        int offset = stimulus.pick(-3, 3);
        tick(2);
        while (!only_held_responses()) tick();
        tick(4);
        if (offset < 0) begin
          release_response();
          tick(-offset - 1);
        end
        send(stimulus.conflict_free_load(rows));
        if (offset >= 0) begin
          tick(offset);
          release_response();
        end
      end
      l1_hold = 0;
      drain();
    end

    // Global loads of one to eight lines back to back while line returns flow, first 24 held ones and
    // then their own. The loads stop at about 60 lines, because at 16 lanes a pass the two-pass returns
    // free pending entries at one every two cycles and more lines would fill the table.
    l1_hold = 1;
    send_line_loads(lines, 0, 24);
    while (!only_held_responses()) tick();
    l1_hold = 0;
    base = line_requests_total;
    while (total < 56) begin
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
      int count = stimulus.pick(1, 8);
      for (int lane = 0; lane < LANES; lane++) begin
        int line = lane < count ? lane : stimulus.pick(0, count - 1);
        request.address[lane] = stimulus.random_global_address(lines[24 + line]);
      end
      total += count;
      send(request);
    end
    while (line_requests_total == base) tick();
    first_edge = edge_number;
    while (line_requests_total < base + total) tick();
    rate = real'(total) / real'(edge_number - first_edge + 1);
    $display("line requests a cycle beside line returns %0.3f (%0d in %0d cycles)", rate, total,
             edge_number - first_edge + 1);
    if (rate < 1.0) report($sformatf("%0d line requests beside line returns took %0d cycles", total,
                                     edge_number - first_edge + 1));
    drain();
  endtask

  // Lane i reads bank i, so the load has no conflict
  function automatic lsu_request row_load(int row);
    lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
    for (int lane = 0; lane < LANES; lane++) load.address[lane] = stimulus.shared_address(lane, row, 0);
    return load;
  endfunction

  // A one-lane read-modify-write request, after its operand for a CAS, and a conflict-free load, to be
  // sent back to back
  function automatic void rmw_and_load(rmw_kind kind, output lsu_request ahead [$], output lsu_request load);
    int lane = kind == UPPER_ATOMIC ? 26 : 10;
    lsu_request rmw;
    ahead.delete();
    case (kind)
      BYTE_STORE: rmw = stimulus.new_request(OP_STORE_SHARED, SIZE_BYTE, 32'h1 << lane);
      CAS_PAIR:   rmw = stimulus.new_request(OP_ATOMIC_CAS, SIZE_WORD, 32'h1 << lane);
      default:    rmw = stimulus.new_request(OP_ATOMIC_UMAX, SIZE_WORD, 32'h1 << lane);
    endcase
    rmw.address[lane] = stimulus.shared_address(lane, 1, kind == BYTE_STORE ? 2 : 0);
    if (kind == CAS_PAIR) begin
      logic [31:0] compare [LANES];
      stimulus.compare_values(rmw, 50, compare);
      ahead.push_back(stimulus.cas_operand(rmw, compare));
    end
    ahead.push_back(rmw);
    load = row_load(0);
  endfunction

  // A line return against a load that follows a read-modify-write pass. The cycle after that pass
  // carries no SRAM pass, and a two-pass return must not start there, because its second pass would
  // delay the load. Cycle 0 is the load's handshake, and the L1 offers the response from cycle -4 to
  // cycle 2.
  task automatic test_return_after_rmw(rmw_kind kind);
    logic [32:0] lines [$];
    stimulus.line_list(lines, 8);
    rf_entries = 127;
    rf_delay_min = 1;
    rf_delay_max = 1;
    l1_ready_percent = 100;
    l1_latency_min = 0;
    l1_latency_max = 0;
    l1_reorder = 0;
    stream_wait = 0;
    reset_block(3);
    while (counted_credits < 127) tick();

    for (int offer = -4; offer <= 2; offer++) begin
      lsu_request ahead [$];
      lsu_request load;
      lsu_request rmw;
      int lead;
      int beats;
      int base;
      int latency_held;
      l1_hold = 1;
      send_line_loads(lines, offer + 4, 1);
      while (!only_held_responses()) tick();
      tick(4);

      // Latency with the response still held, one cycle more than alone because the cycle after the
      // read-modify-write pass carries no SRAM pass
      rmw_and_load(kind, ahead, load);
      rmw = ahead[$];
      load.latency_limit = lanes_per_pass < LANES ? 9 : 8;
      beats = 1;
      foreach (ahead[index]) beats += int'(lsu_model::ordered_beat(ahead[index]));
      base = beats_total;
      foreach (ahead[index]) send(ahead[index]);
      send(load);
      while (beats_total < base + beats) tick();
      latency_held = int'(edge_number + 1 - load.accept_edge);
      if (load.accept_edge != rmw.accept_edge + 1) begin
        report($sformatf("%s was not taken in the cycle after %s", load.describe(), rmw.describe()));
      end
      while (!only_held_responses()) tick();
      tick(4);

      // The same requests with the response released, which must not delay the load
      rmw_and_load(kind, ahead, load);
      rmw = ahead[$];
      lead = ahead.size();
      load.latency_limit = latency_held;
      load.label = $sformatf("behind %s of lane %0d, line response offered in cycle %0d", op_name(rmw.op),
                             lowest_lane(rmw.mask), offer);
      if (offer < -lead) begin
        release_response();
        tick(-offer - lead - 1);
      end
      foreach (ahead[index]) send(ahead[index]);
      send(load);
      if (offer >= -lead) begin
        tick(offer + lead);
        release_response();
      end
      drain();
    end
  endtask

  // The register file returns one held credit at the next falling edge
  task automatic release_credit();
    rf_hold = 0;
    tick();
    rf_hold = 1;
  endtask

  // A line return against a load that waits only for a credit. The register file holds every credit
  // back and lets one through at the edge that ends cycle 6 after the load's handshake. The block adds
  // it in cycle 7, so the load issues in cycle 8 instead of 2 and returns 6 cycles later than in an idle
  // block. A two-pass return must not start in cycle 7, because its second pass would delay the load.
  // Here cycle 0 is the edge that samples the credit, and the L1 offers the response from cycle -4 to
  // cycle 2.
  task automatic test_return_on_credit();
    logic [32:0] lines [$];
    int latency_alone = lanes_per_pass < LANES ? 8 : 7;
    stimulus.line_list(lines, 8);
    l1_ready_percent = 100;
    l1_latency_min = 0;
    l1_latency_max = 0;
    l1_reorder = 0;
    stream_wait = 0;

    // Two credits in all, both held by the register file after reset. The line load takes one, the
    // shared load the other, and each beat gives its credit back to the register file.
    rf_entries = 2;
    rf_delay_min = 1;
    rf_delay_max = 1;
    rf_hold = 1;
    reset_block(3);

    for (int offer = -4; offer <= 2; offer++) begin
      lsu_request load;
      int base;
      int latency_held;
      l1_hold = 1;
      send_line_loads(lines, offer + 4, 1);
      release_credit();
      while (!only_held_responses()) tick();
      tick(4);

      // Latency with the response still held
      load = row_load(0);
      base = beats_total;
      send(load);
      for (int cycle = -6; cycle <= 2; cycle++) begin
        rf_hold = cycle != 0;
        tick();
      end
      while (beats_total < base + 1) tick();
      latency_held = int'(edge_number + 1 - load.accept_edge);
      if (latency_held != latency_alone + 6) begin
        report($sformatf("%s took %0d cycles with its credit 6 cycles after its handshake, expected %0d",
                         load.describe(), latency_held, latency_alone + 6));
      end
      while (!only_held_responses()) tick();
      tick(4);

      // The same load with the response released, which must not delay it
      load = row_load(0);
      load.latency_limit = latency_held;
      load.label = $sformatf("waiting for a credit, line response offered in cycle %0d", offer);
      send(load);
      for (int cycle = -6; cycle <= 2; cycle++) begin
        rf_hold = cycle != 0;
        l1_hold = cycle != offer;
        tick();
      end
      l1_hold = 1;
      drain();
    end
    rf_hold = 0;
  endtask

  // Line responses offered back to back, and line requests over a long stream of global loads
  task automatic test_response_rate();
    logic [32:0] lines [$];
    int base;
    int total = 0;
    longint first_edge;
    longint span;
    real response_rate;
    real request_rate;
    stimulus.line_list(lines, 64);
    rf_entries = 127;
    rf_delay_min = 1;
    rf_delay_max = 1;
    l1_ready_percent = 100;
    l1_reorder = 0;
    l1_latency_min = 0;
    l1_latency_max = 0;
    reset_block(3);
    while (counted_credits < 127) tick();

    // Every load keeps to one lane group, so that its return takes one pass at 16 lanes a pass as well
    l1_hold = 1;
    for (int index = 0; index < 64; index++) begin
      logic [31:0] mask = index % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF;
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, mask);
      for (int lane = 0; lane < LANES; lane++) begin
        request.address[lane] = stimulus.global_address(lines[index], lane, 0);
      end
      send(request);
    end
    while (model.outstanding.size() < 64) tick();
    tick(4);

    // All 64 responses back to back, counted from the first taken to the last
    base = responses_total;
    l1_hold = 0;
    while (responses_total == base) tick();
    first_edge = edge_number;
    while (responses_total < base + 64) tick();
    span = edge_number - first_edge + 1;
    response_rate = 64.0 / real'(span);
    $display("FIGURE line_responses_per_cycle %0.3f", response_rate);
    if (span > 64) report($sformatf("64 line responses offered back to back took %0d cycles", span));
    drain();

    // 300 loads of one to four lines, counted from the first line request to the last
    l1_latency_min = 12;
    l1_latency_max = 12;
    base = line_requests_total;
    for (int index = 0; index < 300; index++) begin
      int count = stimulus.pick(1, 4);
      int first = stimulus.pick(0, 63);
      logic [31:0] mask = stimulus.chance(50) ? 32'hFFFF_0000 : 32'h0000_FFFF;
      logic [1:0] size = stimulus.random_size();
      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, size, mask);
      for (int lane = 0; lane < LANES; lane++) begin
        int line = lane % 16 < count ? lane % 16 : stimulus.pick(0, count - 1);
        request.address[lane] = stimulus.random_global_address(lines[(first + line) % 64]);
      end
      total += count;
      send(request);
    end
    while (line_requests_total == base) tick();
    first_edge = edge_number;
    while (line_requests_total < base + total) tick();
    span = edge_number - first_edge + 1;
    request_rate = real'(total) / real'(span);
    $display("FIGURE line_requests_per_cycle %0.3f", request_rate);
    if (span > total) report($sformatf("%0d line requests took %0d cycles", total, span));
    drain();
    sync();
  endtask

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_number);
    if (latency_samples > 0) $display("FIGURE conflict_free_load_latency %0d", worst_latency);
    if (responses_total > 0) $display("longest wait from an L1 response to its beat %0d", worst_return_wait);
    $display("%0d requests, %0d beats, %0d L1 requests, %0d L1 responses, %0d resets", accepted_total,
             beats_total, line_requests_total, responses_total, resets_checked);
    $display("shared lanes checked against known memory %0d, against open memory %0d", model.lanes_exact,
             model.lanes_open);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes_per_pass=%d", lanes_per_pass));
    if (lanes_per_pass != 16 && lanes_per_pass != 32) report($sformatf("%0d lanes a pass", lanes_per_pass));
    model.lanes_per_pass = lanes_per_pass;
    stimulus.reseed(seed);
    driver_random.reseed(seed + 1000);

    // Settings that must hold from the first reset
    if (test_name == "credits") begin
      rf_entries = 0;
      rf_hold = 1;
      forced_offsets = '{-1, 0, 1, 2};
    end

    case (test_name)
      "workload":      test_workload();
      "conflicts":     test_conflicts();
      "atomics":       test_atomics();
      "global_loads":  test_global_loads();
      "global_stores": test_global_stores();
      "credits":       test_credits();
      "config":        test_config();
      "reset":         test_reset();
      "line_priority": test_line_priority();
      "response_rate": test_response_rate();
      "random":        test_random();
      default:         report($sformatf("unknown test %s", test_name));
    endcase
    drain();
    tick(40);
    finish_run();
  end

endmodule

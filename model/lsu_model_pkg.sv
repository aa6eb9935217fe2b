// Reference model of the block as seen at its ports
package lsu_model_pkg;

  // Sizes
  localparam int LANES = 32;
  localparam int BANKS = 32;
  localparam int WORDS = 16384;
  localparam int CREDIT_LIMIT = 127;

  // Request operations
  localparam logic [4:0] OP_LOAD_SHARED        = 5'h00;
  localparam logic [4:0] OP_STORE_SHARED       = 5'h01;
  localparam logic [4:0] OP_LOAD_GLOBAL        = 5'h02;
  localparam logic [4:0] OP_STORE_GLOBAL       = 5'h03;
  localparam logic [4:0] OP_LOAD_SHARED_SIGNED = 5'h04;
  localparam logic [4:0] OP_LOAD_GLOBAL_SIGNED = 5'h06;
  localparam logic [4:0] OP_ATOMIC_ADD         = 5'h08;
  localparam logic [4:0] OP_ATOMIC_SMIN        = 5'h09;
  localparam logic [4:0] OP_ATOMIC_SMAX        = 5'h0A;
  localparam logic [4:0] OP_ATOMIC_UMIN        = 5'h0B;
  localparam logic [4:0] OP_ATOMIC_UMAX        = 5'h0C;
  localparam logic [4:0] OP_ATOMIC_AND         = 5'h0D;
  localparam logic [4:0] OP_ATOMIC_OR          = 5'h0E;
  localparam logic [4:0] OP_ATOMIC_XOR         = 5'h0F;
  localparam logic [4:0] OP_ATOMIC_EXCH        = 5'h10;
  localparam logic [4:0] OP_ATOMIC_CAS         = 5'h11;
  localparam logic [4:0] OP_CAS_OPERAND        = 5'h12;
  localparam logic [4:0] OP_CONFIG_WRITE       = 5'h18;
  localparam logic [4:0] OP_CONFIG_READ        = 5'h19;

  // Access sizes
  localparam logic [1:0] SIZE_BYTE = 2'd0;
  localparam logic [1:0] SIZE_HALF = 2'd1;
  localparam logic [1:0] SIZE_WORD = 2'd2;

  // Configuration registers
  localparam int REG_ID              = 0;
  localparam int REG_CONTROL         = 1;
  localparam int REG_STATUS          = 2;
  localparam int REG_CREDITS         = 3;
  localparam int REG_INSTRUCTIONS    = 4;
  localparam int REG_PASSES          = 5;
  localparam int REG_CONFLICT_PASSES = 6;
  localparam int REG_LINE_REQUESTS   = 7;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;

  localparam int STATUS_UNEXPECTED_ID = 0;
  localparam int STATUS_BAD_OP        = 1;
  localparam int STATUS_CAS_ORDER     = 2;

  // Operation classes
  function automatic bit is_shared_load(logic [4:0] op);
    return op == OP_LOAD_SHARED || op == OP_LOAD_SHARED_SIGNED;
  endfunction

  function automatic bit is_global_load(logic [4:0] op);
    return op == OP_LOAD_GLOBAL || op == OP_LOAD_GLOBAL_SIGNED;
  endfunction

  function automatic bit is_signed_load(logic [4:0] op);
    return op == OP_LOAD_SHARED_SIGNED || op == OP_LOAD_GLOBAL_SIGNED;
  endfunction

  function automatic bit is_atomic(logic [4:0] op);
    return op >= OP_ATOMIC_ADD && op <= OP_ATOMIC_CAS;
  endfunction

  function automatic bit is_defined_op(logic [4:0] op);
    return op <= OP_LOAD_SHARED_SIGNED || op == OP_LOAD_GLOBAL_SIGNED || is_atomic(op)
        || op == OP_CAS_OPERAND || op == OP_CONFIG_WRITE || op == OP_CONFIG_READ;
  endfunction

  function automatic string op_name(logic [4:0] op);
    case (op)
      OP_LOAD_SHARED:        return "LOAD_SHARED";
      OP_STORE_SHARED:       return "STORE_SHARED";
      OP_LOAD_GLOBAL:        return "LOAD_GLOBAL";
      OP_STORE_GLOBAL:       return "STORE_GLOBAL";
      OP_LOAD_SHARED_SIGNED: return "LOAD_SHARED_SIGNED";
      OP_LOAD_GLOBAL_SIGNED: return "LOAD_GLOBAL_SIGNED";
      OP_ATOMIC_ADD:         return "ATOMIC_ADD";
      OP_ATOMIC_SMIN:        return "ATOMIC_SMIN";
      OP_ATOMIC_SMAX:        return "ATOMIC_SMAX";
      OP_ATOMIC_UMIN:        return "ATOMIC_UMIN";
      OP_ATOMIC_UMAX:        return "ATOMIC_UMAX";
      OP_ATOMIC_AND:         return "ATOMIC_AND";
      OP_ATOMIC_OR:          return "ATOMIC_OR";
      OP_ATOMIC_XOR:         return "ATOMIC_XOR";
      OP_ATOMIC_EXCH:        return "ATOMIC_EXCH";
      OP_ATOMIC_CAS:         return "ATOMIC_CAS";
      OP_CAS_OPERAND:        return "CAS_OPERAND";
      OP_CONFIG_WRITE:       return "CONFIG_WRITE";
      OP_CONFIG_READ:        return "CONFIG_READ";
      default:               return $sformatf("reserved 5'h%02h", op);
    endcase
  endfunction

  // Sub-word access
  function automatic logic [3:0] access_bytes(logic [1:0] size, logic [1:0] offset);
    case (size)
      SIZE_BYTE: return 4'b0001 << offset;
      SIZE_HALF: return offset[1] ? 4'b1100 : 4'b0011;
      default:   return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] placed_data(logic [1:0] size, logic [31:0] data);
    case (size)
      SIZE_BYTE: return {4{data[7:0]}};
      SIZE_HALF: return {2{data[15:0]}};
      default:   return data;
    endcase
  endfunction

  function automatic logic [31:0] extract(logic [31:0] word, logic [1:0] size, logic [1:0] offset,
                                          bit sign);
    logic [31:0] shifted;
    case (size)
      SIZE_BYTE: begin
        shifted = word >> (8 * offset);
        return sign ? {{24{shifted[7]}}, shifted[7:0]} : {24'd0, shifted[7:0]};
      end
      SIZE_HALF: begin
        shifted = offset[1] ? word >> 16 : word;
        return sign ? {{16{shifted[15]}}, shifted[15:0]} : {16'd0, shifted[15:0]};
      end
      default: return word;
    endcase
  endfunction

  function automatic logic [31:0] atomic_result(logic [4:0] op, logic [31:0] old, logic [31:0] operand,
                                                logic [31:0] compare);
    case (op)
      OP_ATOMIC_ADD:  return old + operand;
      OP_ATOMIC_SMIN: return ($signed(old) < $signed(operand)) ? old : operand;
      OP_ATOMIC_SMAX: return ($signed(old) > $signed(operand)) ? old : operand;
      OP_ATOMIC_UMIN: return (old < operand) ? old : operand;
      OP_ATOMIC_UMAX: return (old > operand) ? old : operand;
      OP_ATOMIC_AND:  return old & operand;
      OP_ATOMIC_OR:   return old | operand;
      OP_ATOMIC_XOR:  return old ^ operand;
      OP_ATOMIC_EXCH: return operand;
      OP_ATOMIC_CAS:  return (old == compare) ? operand : old;
      default:        return old;
    endcase
  endfunction

  // Address fields
  function automatic int word_index(logic [39:0] address);
    return int'(address[15:2]);
  endfunction

  function automatic int bank_of(logic [39:0] address);
    return int'(address[6:2]);
  endfunction

  function automatic int row_of(logic [39:0] address);
    return int'(address[15:7]);
  endfunction

  function automatic string request_kind(bit store);
    if (store) return "store";
    return "load";
  endfunction

  function automatic int lowest_lane(logic [31:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) return lane;
    end
    return -1;
  endfunction

  function automatic int ones(logic [31:0] lanes);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) count += int'(lanes[lane]);
    return count;
  endfunction

  // One instruction at the request port
  class lsu_request;
    logic [4:0] op;
    logic [1:0] size;
    logic [5:0] warp;
    logic [7:0] register_index;
    logic [31:0] mask;
    logic [39:0] address [LANES];
    logic [31:0] data [LANES];

    int seq;
    longint accept_edge;
    int latency_limit;
    bit measured;
    bit allow_broken_pairing;
    bit pairing_broken;
    int groups;
    string label;

    function new(logic [4:0] op = OP_LOAD_SHARED, logic [1:0] size = SIZE_WORD, logic [31:0] mask = '1);
      this.op = op;
      this.size = size;
      this.mask = mask;
      warp = '0;
      register_index = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        address[lane] = '0;
        data[lane] = '0;
      end
      seq = -1;
      accept_edge = 0;
      latency_limit = 0;
      measured = 0;
      allow_broken_pairing = 0;
      pairing_broken = 0;
      groups = 0;
      label = "";
    endfunction

    function string describe();
      string text = $sformatf("%s #%0d (warp %0d reg %0d mask %08h size %0d", op_name(op), seq, warp,
                              register_index, mask, size);
      if (label != "") text = {text, ", ", label};
      return {text, ")"};
    endfunction

    function logic [1279:0] packed_address();
      logic [1279:0] value;
      for (int lane = 0; lane < LANES; lane++) value[40*lane +: 40] = address[lane];
      return value;
    endfunction

    function logic [1023:0] packed_data();
      logic [1023:0] value;
      for (int lane = 0; lane < LANES; lane++) value[32*lane +: 32] = data[lane];
      return value;
    endfunction
  endclass

  // One writeback beat
  class lsu_beat;
    logic [5:0] warp;
    logic [7:0] register_index;
    logic [31:0] mask;
    logic [31:0] data [LANES];
    longint edge_number;

    function new();
      warp = '0;
      register_index = '0;
      mask = '0;
      for (int lane = 0; lane < LANES; lane++) data[lane] = '0;
      edge_number = 0;
    endfunction

    function void unpack(logic [5:0] warp, logic [7:0] register_index, logic [31:0] mask,
                         logic [1023:0] data);
      this.warp = warp;
      this.register_index = register_index;
      this.mask = mask;
      for (int lane = 0; lane < LANES; lane++) this.data[lane] = data[32*lane +: 32];
    endfunction

    function string describe();
      return $sformatf("beat warp %0d reg %0d mask %08h", warp, register_index, mask);
    endfunction
  endclass

  // One line request expected at the L1 port; a load also carries what its return beat needs
  class line_request;
    bit store;
    logic [32:0] line;
    logic [3:0] sector;
    logic [1023:0] data;
    logic [127:0] byte_enable;
    int seq;
    logic [5:0] warp;
    logic [7:0] register_index;
    logic [31:0] lanes;
    logic [1:0] size;
    bit sign;
    logic [4:0] slot [LANES];
    logic [1:0] offset [LANES];
    string origin;
    longint response_edge;

    function new();
      store = 0;
      line = '0;
      sector = '0;
      data = '0;
      byte_enable = '0;
      seq = -1;
      warp = '0;
      register_index = '0;
      lanes = '0;
      size = SIZE_WORD;
      sign = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot[lane] = '0;
        offset[lane] = '0;
      end
      origin = "";
      response_edge = -1;
    endfunction

    function string describe();
      return $sformatf("%s line %09h lanes %08h from %s", request_kind(store), line, lanes, origin);
    endfunction

    function lsu_beat return_beat(logic [1023:0] line_data);
      lsu_beat beat = new();
      beat.warp = warp;
      beat.register_index = register_index;
      beat.mask = lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) beat.data[lane] = extract(line_data[32*slot[lane] +: 32], size, offset[lane], sign);
      end
      return beat;
    endfunction
  endclass

  // A shared-memory word is a list of possible values, each with the bytes that are known
  typedef struct packed {
    logic [31:0] value;
    logic [3:0] known;
  } candidate_t;

  class journal_entry;
    int seq;
    int word;
    bit compare;
    int lane;
    candidate_t prior [$];
  endclass

  // Shared memory, 32 banks of 512 rows
  class shared_memory;
    candidate_t state [WORDS][$];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      candidate_t unknown = '{value: '0, known: '0};
      for (int word = 0; word < WORDS; word++) begin
        state[word].delete();
        state[word].push_back(unknown);
      end
    endfunction

    static function void add_unique(ref candidate_t list [$], input candidate_t item);
      foreach (list[index]) begin
        if (list[index].known == item.known && list[index].value === item.value) return;
      end
      list.push_back(item);
    endfunction

    function void write(int word, logic [31:0] value, logic [3:0] bytes);
      candidate_t current [$] = state[word];
      candidate_t updated [$];
      foreach (current[index]) begin
        candidate_t item = current[index];
        for (int b = 0; b < 4; b++) begin
          if (bytes[b]) begin
            item.value[8*b +: 8] = value[8*b +: 8];
            item.known[b] = !$isunknown(value[8*b +: 8]);
          end
        end
        add_unique(updated, item);
      end
      state[word] = updated;
    endfunction

    function void set_word(int word, logic [31:0] value);
      candidate_t item = '{value: value, known: 4'b1111};
      state[word].delete();
      state[word].push_back(item);
    endfunction

    function void forget(int word);
      candidate_t unknown = '{value: '0, known: '0};
      state[word].delete();
      state[word].push_back(unknown);
    endfunction

    // Keep the candidates that agree with the bytes read, and learn those bytes
    function bit observe(int word, logic [31:0] seen, logic [3:0] bytes);
      candidate_t current [$] = state[word];
      candidate_t kept [$];
      foreach (current[index]) begin
        candidate_t item = current[index];
        bit agrees = 1;
        for (int b = 0; b < 4; b++) begin
          if (bytes[b] && item.known[b] && item.value[8*b +: 8] !== seen[8*b +: 8]) agrees = 0;
        end
        if (agrees) begin
          for (int b = 0; b < 4; b++) begin
            if (bytes[b] && !$isunknown(seen[8*b +: 8])) begin
              item.value[8*b +: 8] = seen[8*b +: 8];
              item.known[b] = 1;
            end
          end
          add_unique(kept, item);
        end
      end
      if (kept.size() == 0) return 0;
      state[word] = kept;
      return 1;
    endfunction

    function void merge(int word, candidate_t others [$]);
      foreach (others[index]) add_unique(state[word], others[index]);
    endfunction

    function bit bytes_known(int word, logic [3:0] bytes);
      return state[word].size() == 1 && (state[word][0].known & bytes) == bytes;
    endfunction

    function bit is_known(int word, output logic [31:0] value);
      value = state[word][0].value;
      return state[word].size() == 1 && state[word][0].known == 4'b1111;
    endfunction

    function string show(int word);
      candidate_t current [$] = state[word];
      string text = "";
      foreach (current[index]) begin
        text = {text, $sformatf(" %08h/%04b", current[index].value, current[index].known)};
      end
      return text;
    endfunction
  endclass

  // Counter that may take either of two values where the specification leaves the count open
  typedef struct {
    longint low;
    longint high;
  } count_range_t;

  // Requests take effect in program order. One that returns a beat in order waits at the head until its
  // beat arrives, and the values it read then settle any word that the model holds more than one value for.
  class lsu_model;
    shared_memory memory;

    // Compare values by lane number. An operand's addresses play no part, so a CAS lane compares against
    // the value last loaded for its lane wherever that operand pointed.
    logic [31:0] compare_value [LANES];
    bit compare_known [LANES];

    // Lanes carried by one pass, 32 or 16, as the block was built
    int lanes_per_pass;

    // Configuration state in program order
    bit count_enable;
    logic [2:0] status;
    count_range_t instructions;
    count_range_t passes;
    count_range_t conflict_passes;
    longint line_requests;
    longint reserved_beats;

    // Timing-dependent facts that the bench fills in before a beat is checked
    longint credits_low;
    longint credits_high;
    bit credits_checked;
    longint unexpected_edges [$];
    longint status_write_accept_edge;
    longint status_write_apply_edge;
    longint control_write_edge;
    longint now;

    // Program order
    int next_seq;
    lsu_request pending [$];
    bit previous_valid;
    logic [4:0] previous_op;
    logic [5:0] previous_warp;
    int confirmed_seq;
    journal_entry journal [$];

    // L1 port
    line_request expected_lines [$];
    line_request outstanding [int];
    lsu_beat line_beats [$];
    line_request line_beat_origin [$];

    // Statistics
    int beats_checked;
    int lanes_exact;
    int lanes_open;

    function new();
      memory = new();
      lanes_per_pass = LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        compare_value[lane] = '0;
        compare_known[lane] = 0;
      end
      next_seq = 0;
      confirmed_seq = -1;
      credits_low = 0;
      credits_high = 0;
      credits_checked = 0;
      beats_checked = 0;
      lanes_exact = 0;
      lanes_open = 0;
      now = 0;
      clear_state();
    endfunction

    function void clear_state();
      count_enable = 0;
      status = '0;
      instructions = '{0, 0};
      passes = '{0, 0};
      conflict_passes = '{0, 0};
      line_requests = 0;
      reserved_beats = 0;
      previous_valid = 0;
      previous_op = '0;
      previous_warp = '0;
      status_write_accept_edge = -1000;
      status_write_apply_edge = -1000;
      control_write_edge = -1000;
      unexpected_edges.delete();
      pending.delete();
      journal.delete();
      expected_lines.delete();
      outstanding.delete();
      line_beats.delete();
      line_beat_origin.delete();
      confirmed_seq = next_seq - 1;
    endfunction

    // Lane groups, each with a conflict loop of its own
    function int lane_group(int lane);
      return lane / lanes_per_pass;
    endfunction

    function logic [31:0] group_lanes(int group);
      logic [31:0] lanes = '0;
      for (int lane = 0; lane < LANES; lane++) lanes[lane] = lane_group(lane) == group;
      return lanes;
    endfunction

    function int groups_used(logic [31:0] mask);
      int count = 0;
      for (int group = 0; group < LANES / lanes_per_pass; group++) begin
        if ((mask & group_lanes(group)) != 0) count++;
      end
      return count;
    endfunction

    // Store lanes that keep a byte. With two lane groups a store lane whose bytes higher lanes all
    // write again takes no pass and joins no line group.
    function logic [31:0] writing_lanes(lsu_request request);
      logic [31:0] lanes = request.mask;
      if (lanes_per_pass == LANES || !(request.op inside {OP_STORE_SHARED, OP_STORE_GLOBAL})) return lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] bytes = access_bytes(request.size, request.address[lane][1:0]);
        for (int higher = lane + 1; higher < LANES; higher++) begin
          if (request.mask[higher] && word_index(request.address[higher]) == word_index(request.address[lane])
              && (request.op == OP_STORE_SHARED
                  || request.address[higher][39:16] == request.address[lane][39:16])) begin
            bytes &= ~access_bytes(request.size, request.address[higher][1:0]);
          end
        end
        if (bytes == 0) lanes[lane] = 0;
      end
      return lanes;
    endfunction

    function int group_passes(lsu_request request, bit per_lane);
      int count = 0;
      for (int group = 0; group < LANES / lanes_per_pass; group++) begin
        count += shared_passes(request, per_lane, group_lanes(group) & writing_lanes(request));
      end
      return count;
    endfunction

    // Shared pass counts: distinct words per bank, or lanes per bank for atomics
    static function int shared_passes(lsu_request request, bit per_lane, logic [31:0] lanes = '1);
      int most = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int rows [$];
        int count = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (request.mask[lane] && lanes[lane] && bank_of(request.address[lane]) == bank) begin
            int row = row_of(request.address[lane]);
            bit seen = 0;
            foreach (rows[index]) begin
              if (rows[index] == row) seen = 1;
            end
            if (per_lane || !seen) count++;
            if (!seen) rows.push_back(row);
          end
        end
        if (count > most) most = count;
      end
      return most;
    endfunction

    // Line groups in issue order: the lowest pending lane leads, its line's lanes follow. A store
    // takes one lane group after the other, a load its whole mask at once.
    function void line_groups(lsu_request request, ref logic [31:0] groups [$]);
      logic [31:0] left = writing_lanes(request);
      groups.delete();
      while (left != 0) begin
        int leader = lowest_lane(left);
        logic [31:0] group = '0;
        logic [31:0] lanes = left;
        if (request.op == OP_STORE_GLOBAL) lanes &= group_lanes(lane_group(leader));
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane] && request.address[lane][39:7] == request.address[leader][39:7]) group[lane] = 1;
        end
        groups.push_back(group);
        left &= ~group;
      end
    endfunction

    function void add_count(ref count_range_t counter, input longint low, input longint high);
      if (!count_enable) return;
      counter.low += low;
      counter.high += high;
    endfunction

    // Accept one request at the port
    function void accept(lsu_request request, longint edge_number);
      logic [31:0] groups [$];
      request.seq = next_seq++;
      request.accept_edge = edge_number;
      request.pairing_broken = request.op == OP_ATOMIC_CAS
          && !(previous_valid && previous_op == OP_CAS_OPERAND && previous_warp == request.warp);
      previous_valid = 1;
      previous_op = request.op;
      previous_warp = request.warp;

      if (request.op == OP_STORE_GLOBAL || is_global_load(request.op)) begin
        line_groups(request, groups);
        request.groups = groups.size();
        foreach (groups[index]) expected_lines.push_back(make_line_request(request, groups[index]));
      end
      if (request.op == OP_CONFIG_WRITE && request.address[0][6:2] == REG_STATUS) begin
        status_write_accept_edge = edge_number;
      end
      if (request.op == OP_CONFIG_WRITE && request.address[0][6:2] == REG_CONTROL) begin
        control_write_edge = edge_number;
      end
      pending.push_back(request);
      advance();
    endfunction

    function line_request make_line_request(lsu_request request, logic [31:0] group);
      line_request expected = new();
      int leader = lowest_lane(group);
      expected.store = request.op == OP_STORE_GLOBAL;
      expected.line = request.address[leader][39:7];
      expected.seq = request.seq;
      expected.warp = request.warp;
      expected.register_index = request.register_index;
      expected.lanes = group;
      expected.size = request.size;
      expected.sign = is_signed_load(request.op);
      expected.origin = request.describe();
      expected.sector = expected.store ? 4'b0000 : 4'b1111;
      for (int lane = 0; lane < LANES; lane++) begin
        if (group[lane]) begin
          logic [4:0] slot = request.address[lane][6:2];
          logic [1:0] offset = request.address[lane][1:0];
          expected.slot[lane] = slot;
          expected.offset[lane] = offset;
          if (expected.store) begin
            logic [3:0] bytes = access_bytes(request.size, offset);
            logic [31:0] value = placed_data(request.size, request.data[lane]);
            expected.sector[slot[4:3]] = 1;
            for (int b = 0; b < 4; b++) begin
              if (bytes[b]) begin
                expected.data[32*slot + 8*b +: 8] = value[8*b +: 8];
                expected.byte_enable[4*slot + b] = 1;
              end
            end
          end
        end
      end

      // Bytes that a higher lane of a later lane group writes again go out with that group's request
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected.store && request.mask[lane] && lane_group(lane) > lane_group(leader)
            && request.address[lane][39:7] == expected.line) begin
          logic [4:0] slot = request.address[lane][6:2];
          expected.byte_enable[4*slot +: 4] &= ~access_bytes(request.size, request.address[lane][1:0]);
        end
      end
      return expected;
    endfunction

    // Requests that return a beat in program order
    static function bit ordered_beat(lsu_request request);
      return is_shared_load(request.op) || is_atomic(request.op) || request.op == OP_CONFIG_READ
          || (is_global_load(request.op) && request.mask == 0);
    endfunction

    // Apply every request at the head that needs no beat
    function void advance();
      while (pending.size() > 0 && !ordered_beat(pending[0])) begin
        lsu_request request = pending.pop_front();
        apply_without_beat(request);
      end
    endfunction

    function void count_instruction(lsu_request request);
      if (request.op == OP_CONFIG_WRITE || request.op == OP_CONFIG_READ) return;
      if (is_defined_op(request.op)) add_count(instructions, 1, 1);
      else add_count(instructions, 0, 1);
    endfunction

    function void record(int seq, int word);
      journal_entry entry = new();
      entry.seq = seq;
      entry.word = word;
      entry.compare = 0;
      entry.prior = memory.state[word];
      journal.push_back(entry);
    endfunction

    function void apply_without_beat(lsu_request request);
      count_instruction(request);
      case (request.op)
        OP_STORE_SHARED: begin
          if (request.mask != 0) begin
            int count = group_passes(request, 0);
            int groups = groups_used(writing_lanes(request));
            add_count(passes, count, count);
            add_count(conflict_passes, count - groups, count - groups);
            store_shared(request, 0);
          end
        end
        OP_CAS_OPERAND: begin
          if (request.mask != 0) add_count(passes, 0, groups_used(request.mask));
          for (int lane = 0; lane < LANES; lane++) begin
            if (request.mask[lane]) begin
              journal_entry entry = new();
              entry.seq = request.seq;
              entry.compare = 1;
              entry.lane = lane;
              journal.push_back(entry);
              compare_value[lane] = request.data[lane];
              compare_known[lane] = 1;
            end
          end
        end
        OP_STORE_GLOBAL: begin
          add_count(passes, request.groups, request.groups);
          if (count_enable) line_requests += request.groups;
        end
        OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED: begin
          if (count_enable) line_requests += request.groups;
          reserved_beats += request.groups;
        end
        OP_CONFIG_WRITE: config_write(request);
        default: begin
          if (!is_defined_op(request.op)) status[STATUS_BAD_OP] = 1;
        end
      endcase
    endfunction

    // Each lane group writes in a pass of its own, so a reset may fall between them
    function void store_shared(lsu_request request, bit uncertain);
      for (int group = 0; group < LANES / lanes_per_pass; group++) store_group(request, group, uncertain);
    endfunction

    // Merge the lanes of a shared store per word, highest lane last so that it wins
    function void store_group(lsu_request request, int group, bit uncertain);
      logic [31:0] merged_value [int];
      logic [3:0] merged_bytes [int];
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane] && lane_group(lane) == group) begin
          int word = word_index(request.address[lane]);
          logic [3:0] bytes = access_bytes(request.size, request.address[lane][1:0]);
          logic [31:0] value = placed_data(request.size, request.data[lane]);
          if (!merged_value.exists(word)) begin
            merged_value[word] = '0;
            merged_bytes[word] = '0;
          end
          for (int b = 0; b < 4; b++) begin
            if (bytes[b]) merged_value[word][8*b +: 8] = value[8*b +: 8];
          end
          merged_bytes[word] |= bytes;
        end
      end

      // A later lane group's higher lanes win these bytes, and the matrix drops them from this pass
      for (int lane = 0; lane < LANES; lane++) begin
        int word = word_index(request.address[lane]);
        if (request.mask[lane] && lane_group(lane) > group && merged_bytes.exists(word)) begin
          merged_bytes[word] &= ~access_bytes(request.size, request.address[lane][1:0]);
        end
      end
      foreach (merged_value[word]) begin
        if (uncertain) begin
          candidate_t prior [$] = memory.state[word];
          memory.write(word, merged_value[word], merged_bytes[word]);
          memory.merge(word, prior);
        end else begin
          record(request.seq, word);
          memory.write(word, merged_value[word], merged_bytes[word]);
        end
      end
    endfunction

    function void config_write(lsu_request request);
      int index = int'(request.address[0][6:2]);
      logic [31:0] value = request.data[0];
      case (index)
        REG_CONTROL: begin
          count_enable = value[1];
          control_write_edge = now;
        end
        REG_STATUS: begin
          status &= ~value[2:0];
          status_write_apply_edge = now;
        end
        default: ;
      endcase
    endfunction

    function count_range_t config_value_range(int index);
      count_range_t result = '{0, 0};
      case (index)
        REG_ID:              result = '{ID_VALUE, ID_VALUE};
        REG_CONTROL:         result = '{{30'd0, count_enable, 1'b0}, {30'd0, count_enable, 1'b0}};
        REG_STATUS:          result = '{status, status};
        REG_INSTRUCTIONS:    result = instructions;
        REG_PASSES:          result = passes;
        REG_CONFLICT_PASSES: result = conflict_passes;
        REG_LINE_REQUESTS:   result = '{line_requests, line_requests};
        default:             result = '{0, 0};
      endcase
      return result;
    endfunction

    // Whether an unexpected L1 response near this read leaves STATUS bit 0 open
    function bit unexpected_open(longint accept_edge, longint beat_edge);
      foreach (unexpected_edges[index]) begin
        longint seen = unexpected_edges[index];
        if (seen >= accept_edge - 32 && seen <= beat_edge) return 1;
        if (seen >= status_write_accept_edge - 8 && seen <= status_write_apply_edge + 8) return 1;
      end
      return 0;
    endfunction

    static function bit lane_is_zero_elsewhere(lsu_beat beat, logic [31:0] lanes, output int bad_lane);
      bad_lane = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane] && beat.data[lane] !== 32'd0) begin
          bad_lane = lane;
          return 0;
        end
      end
      return 1;
    endfunction

    // Check a beat against the oldest request that returns one in program order
    function string check_ordered_beat(lsu_beat beat, output lsu_request request);
      string problem = "";
      logic [31:0] expected_mask;
      int bad_lane;
      request = null;
      advance();
      if (pending.size() == 0) begin
        return $sformatf("unexpected %s, nothing is waiting for a beat", beat.describe());
      end
      request = pending.pop_front();
      count_instruction(request);
      expected_mask = request.op == OP_CONFIG_READ ? 32'h1 : request.mask;
      beats_checked++;
      if (beat.warp !== request.warp || beat.register_index !== request.register_index
          || beat.mask !== expected_mask) begin
        problem = $sformatf("%s does not match %s (expected warp %0d reg %0d mask %08h)", beat.describe(),
                            request.describe(), request.warp, request.register_index, expected_mask);
      end else if (!lane_is_zero_elsewhere(beat, expected_mask, bad_lane)) begin
        problem = $sformatf("%s for %s: lane %0d is outside wb_mask but carries %08h", beat.describe(),
                            request.describe(), bad_lane, beat.data[bad_lane]);
      end else if (is_shared_load(request.op)) begin
        problem = check_shared_load(request, beat);
      end else if (is_atomic(request.op)) begin
        problem = check_atomic(request, beat);
      end else if (request.op == OP_CONFIG_READ) begin
        problem = check_config_read(request, beat);
      end
      if (request.op == OP_CONFIG_READ || is_global_load(request.op) || request.mask == 0) begin
        // Config reads and empty-mask requests occupy no SRAM pass
      end else begin
        int count = group_passes(request, is_atomic(request.op));
        int distinct = group_passes(request, 0);
        int groups = groups_used(request.mask);
        add_count(passes, count, count);
        if (is_atomic(request.op)) add_count(conflict_passes, distinct - groups, count - groups);
        else add_count(conflict_passes, count - groups, count - groups);
      end
      if (request.mask == 0 && request.op != OP_CONFIG_READ) add_count(passes, 0, 1);
      if (request.op == OP_ATOMIC_CAS && request.pairing_broken) status[STATUS_CAS_ORDER] = 1;
      reserved_beats++;
      confirmed_seq = request.seq;
      trim_journal();
      advance();
      return problem;
    endfunction

    function string check_shared_load(lsu_request request, lsu_beat beat);
      bit sign = is_signed_load(request.op);
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane]) begin
          int word = word_index(request.address[lane]);
          logic [1:0] offset = request.address[lane][1:0];
          logic [3:0] bytes = access_bytes(request.size, offset);
          logic [31:0] seen = beat.data[lane];
          logic [31:0] raw;
          logic [31:0] extended;
          // Put the loaded bytes back where they sit in the word
          case (request.size)
            SIZE_BYTE: raw = {4{seen[7:0]}};
            SIZE_HALF: raw = {2{seen[15:0]}};
            default:   raw = seen;
          endcase
          extended = extract(raw, request.size, offset, sign);
          if (memory.bytes_known(word, bytes)) lanes_exact++;
          else lanes_open++;
          if (extended !== seen) begin
            return $sformatf("%s lane %0d: %08h is not a %s extension of its low bits", request.describe(),
                             lane, seen, sign ? "sign" : "zero");
          end
          if (!memory.observe(word, raw, bytes)) begin
            return $sformatf("%s lane %0d (address %010h): read %08h, memory holds%s", request.describe(),
                             lane, request.address[lane], seen, memory.show(word));
          end
        end
      end
      return "";
    endfunction

    function string check_atomic(lsu_request request, lsu_beat beat);
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane]) begin
          int word = word_index(request.address[lane]);
          logic [31:0] old = beat.data[lane];
          string held = memory.show(word);
          if (memory.bytes_known(word, 4'b1111)) lanes_exact++;
          else lanes_open++;
          record(request.seq, word);
          if (!memory.observe(word, old, 4'b1111)) begin
            return $sformatf("%s lane %0d (address %010h): returned %08h, memory holds%s", request.describe(),
                             lane, request.address[lane], old, held);
          end
          if ($isunknown(old)) begin
            memory.forget(word);
          end else if (request.op == OP_ATOMIC_CAS && !compare_known[lane]) begin
            candidate_t swapped = '{value: request.data[lane], known: 4'b1111};
            candidate_t either [$];
            either.push_back(swapped);
            memory.merge(word, either);
          end else begin
            memory.set_word(word, atomic_result(request.op, old, request.data[lane],
                                                compare_value[lane]));
          end
        end
      end
      return "";
    endfunction

    function string check_config_read(lsu_request request, lsu_beat beat);
      int index = int'(request.address[0][6:2]);
      logic [31:0] seen = beat.data[0];
      count_range_t range = config_value_range(index);
      if (index == REG_CREDITS) begin
        if (!credits_checked) return "";
        range.low = credits_low - reserved_beats;
        range.high = credits_high - reserved_beats;
        if (range.low < 0) range.low = 0;
        if (range.low > CREDIT_LIMIT) range.low = CREDIT_LIMIT;
        if (range.high > CREDIT_LIMIT) range.high = CREDIT_LIMIT;
      end
      if (index == REG_STATUS && unexpected_open(request.accept_edge, beat.edge_number)) begin
        seen[STATUS_UNEXPECTED_ID] = status[STATUS_UNEXPECTED_ID];
      end
      if ($isunknown(seen) || longint'(seen) < range.low || longint'(seen) > range.high) begin
        if (range.low == range.high) begin
          return $sformatf("%s of register %0d returned %08h, expected %08h", request.describe(), index,
                           beat.data[0], range.low[31:0]);
        end
        return $sformatf("%s of register %0d returned %0d, expected %0d to %0d", request.describe(), index,
                         beat.data[0], range.low, range.high);
      end
      return "";
    endfunction

    function void trim_journal();
      while (journal.size() > 0 && journal[0].seq <= confirmed_seq) void'(journal.pop_front());
    endfunction

    // A request issued before a line return has completed by the time of its beat
    function void confirm_before(int seq);
      if (seq - 1 > confirmed_seq) begin
        confirmed_seq = seq - 1;
        trim_journal();
      end
    endfunction

    // L1 request seen at the port
    function string observe_l1_request(bit store, logic [5:0] id, logic [32:0] line, logic [3:0] sector,
                                       logic [1023:0] data, logic [127:0] byte_enable);
      line_request expected;
      if (expected_lines.size() == 0) begin
        return $sformatf("unexpected L1 %s request, line %09h id %0d", request_kind(store), line, id);
      end
      expected = expected_lines.pop_front();
      if (store !== expected.store || line !== expected.line || sector !== expected.sector) begin
        return $sformatf("L1 request %s line %09h sector %04b, expected %s sector %04b",
                         request_kind(store), line, sector, expected.describe(), expected.sector);
      end
      if (store) begin
        if (id !== 6'd0) return $sformatf("L1 store request with id %0d, expected 0", id);
        if (byte_enable === '0) begin
          return $sformatf("L1 store line %09h enables no byte (%s)", line, expected.describe());
        end
        if (byte_enable !== expected.byte_enable) begin
          return $sformatf("L1 store line %09h byte enables %032h, expected %032h (%s)", line, byte_enable,
                           expected.byte_enable, expected.describe());
        end
        for (int b = 0; b < 128; b++) begin
          if (expected.byte_enable[b] && data[8*b +: 8] !== expected.data[8*b +: 8]) begin
            return $sformatf("L1 store line %09h byte %0d is %02h, expected %02h (%s)", line, b,
                             data[8*b +: 8], expected.data[8*b +: 8], expected.describe());
          end
        end
      end else begin
        if (data !== '0 || byte_enable !== '0) begin
          return $sformatf("L1 load request line %09h carries nonzero data or byte enables", line);
        end
        if ($isunknown(id)) return "L1 load request with an unknown id";
        if (outstanding.exists(int'(id))) begin
          return $sformatf("L1 load id %0d issued again while outstanding (%s, still waiting for %s)", id,
                           expected.describe(), outstanding[int'(id)].describe());
        end
        outstanding[int'(id)] = expected;
      end
      return "";
    endfunction

    // L1 response taken by the block; returns 0 for an id that is not outstanding
    function bit observe_l1_response(logic [5:0] id, logic [1023:0] data, longint edge_number);
      line_request expected;
      if ($isunknown(id) || !outstanding.exists(int'(id))) begin
        unexpected_edges.push_back(edge_number);
        status[STATUS_UNEXPECTED_ID] = 1;
        return 0;
      end
      expected = outstanding[int'(id)];
      expected.response_edge = edge_number;
      outstanding.delete(int'(id));
      line_beats.push_back(expected.return_beat(data));
      line_beat_origin.push_back(expected);
      return 1;
    endfunction

    // Match a beat to an outstanding line return by warp, register and lanes
    function bit match_line_beat(lsu_beat beat, output string problem, output longint response_edge);
      problem = "";
      response_edge = -1;
      foreach (line_beats[index]) begin
        lsu_beat expected = line_beats[index];
        if (expected.warp === beat.warp && expected.register_index === beat.register_index
            && expected.mask === beat.mask) begin
          line_request origin = line_beat_origin[index];
          response_edge = origin.response_edge;
          for (int lane = 0; lane < LANES; lane++) begin
            if (beat.data[lane] !== expected.data[lane]) begin
              problem = $sformatf("line return %s lane %0d: %08h, expected %08h", origin.describe(), lane,
                                  beat.data[lane], expected.data[lane]);
              break;
            end
          end
          line_beats.delete(index);
          line_beat_origin.delete(index);
          beats_checked++;
          if (count_enable && now - control_write_edge > 64 && !control_write_pending()) begin
            passes.low += groups_used(expected.mask);
            passes.high += groups_used(expected.mask);
          end else if (count_enable || control_write_pending() || now - control_write_edge <= 64) begin
            passes.high += groups_used(expected.mask);
          end
          confirm_before(origin.seq);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit control_write_pending();
      foreach (pending[index]) begin
        if (pending[index].op == OP_CONFIG_WRITE && pending[index].address[0][6:2] == REG_CONTROL) return 1;
      end
      return 0;
    endfunction

    // Reset in mid-traffic: requests in flight may or may not have written
    function void reset_block();
      foreach (journal[index]) begin
        journal_entry entry = journal[index];
        if (entry.seq > confirmed_seq) begin
          if (entry.compare) compare_known[entry.lane] = 0;
          else memory.merge(entry.word, entry.prior);
        end
      end
      foreach (pending[index]) begin
        lsu_request request = pending[index];
        if (request.op == OP_STORE_SHARED) begin
          store_shared(request, 1);
        end else if (is_atomic(request.op)) begin
          candidate_t unknown [$];
          unknown.push_back('{value: '0, known: '0});
          for (int lane = 0; lane < LANES; lane++) begin
            if (request.mask[lane]) memory.merge(word_index(request.address[lane]), unknown);
          end
        end else if (request.op == OP_CAS_OPERAND) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (request.mask[lane]) compare_known[lane] = 0;
          end
        end
      end
      clear_state();
    endfunction

    function bit idle();
      advance();
      return pending.size() == 0 && expected_lines.size() == 0 && outstanding.size() == 0
          && line_beats.size() == 0;
    endfunction

    function string waiting_for();
      string text = "";
      advance();
      if (pending.size() > 0) text = {text, " beat of ", pending[0].describe(), ";"};
      if (expected_lines.size() > 0) begin
        text = {text, $sformatf(" %0d L1 requests, first %s;", expected_lines.size(),
                                expected_lines[0].describe())};
      end
      if (outstanding.size() > 0) text = {text, $sformatf(" %0d L1 responses;", outstanding.size())};
      if (line_beats.size() > 0) text = {text, $sformatf(" %0d line beats, first %s;", line_beats.size(),
                                                       line_beat_origin[0].describe())};
      return text;
    endfunction
  endclass

endpackage

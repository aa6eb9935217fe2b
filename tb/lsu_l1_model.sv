// L1 cache model for the line port
`timescale 1ns / 1ps

module lsu_l1_model (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          l1req_valid,
  output logic          l1req_ready,
  input  logic          l1req_op,
  input  logic [5:0]    l1req_id,
  input  logic [32:0]   l1req_line,
  input  logic [1023:0] l1req_data,
  input  logic [127:0]  l1req_byte_en,

  output logic          l1rsp_valid,
  output logic [5:0]    l1rsp_id,
  output logic [1023:0] l1rsp_data,
  input  logic          l1rsp_ready,

  input  int            ready_percent,
  input  int            latency_min,
  input  int            latency_max,
  input  bit            reorder,
  input  bit            hold_responses,
  input  int            inject_count,
  input  logic [5:0]    inject_id,
  input  int            seed
);

  typedef struct {
    logic [5:0] id;
    logic [1023:0] data;
    longint due;
  } response_t;

  logic [1023:0] lines [logic [32:0]];
  response_t waiting [$];
  response_t injected [$];
  int injected_seen;
  bit presenting;
  logic request_valid_seen;
  logic request_op_seen;
  logic [5:0] request_id_seen;
  logic [32:0] request_line_seen;
  logic [1023:0] request_data_seen;
  logic [127:0] request_byte_en_seen;
  logic response_ready_seen;
  longint edge_number;
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Contents of a line never written, a function of its address
  function automatic logic [1023:0] initial_line(logic [32:0] line);
    logic [1023:0] value;
    for (int slot = 0; slot < 32; slot++) begin
      logic [31:0] mixed = line[31:0] * 32'h9E37_79B9 + 32'(slot) * 32'h85EB_CA6B + {31'd0, line[32]};
      value[32*slot +: 32] = mixed ^ (mixed >> 15) ^ 32'h5A00_0000;
    end
    return value;
  endfunction

  function automatic logic [1023:0] read_line(logic [32:0] line);
    if (!lines.exists(line)) lines[line] = initial_line(line);
    return lines[line];
  endfunction

  initial begin
    l1req_ready = 0;
    l1rsp_valid = 0;
    l1rsp_id = '0;
    l1rsp_data = '0;
    injected_seen = 0;
    presenting = 0;
    request_valid_seen = 0;
    request_op_seen = 0;
    request_id_seen = '0;
    request_line_seen = '0;
    request_data_seen = '0;
    request_byte_en_seen = '0;
    response_ready_seen = 0;
    edge_number = 0;
    random_state = 64'h1234_5678_9ABC_DEF1;
  end

  // Everything is sampled and driven at the falling edge, so no race with the block's rising edge
  task automatic step();
    edge_number++;
    if (edge_number == 1) random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);

    // Request taken at the last rising edge
    if (request_valid_seen === 1'b1 && l1req_ready && rst_n) begin
      if (request_op_seen) begin
        logic [1023:0] value;
        value = read_line(request_line_seen);
        for (int b = 0; b < 128; b++) begin
          if (request_byte_en_seen[b]) value[8*b +: 8] = request_data_seen[8*b +: 8];
        end
        lines[request_line_seen] = value;
      end else begin
        response_t response;
        response.id = request_id_seen;
        response.data = read_line(request_line_seen);
        response.due = edge_number + longint'(pick(latency_min, latency_max));
        waiting.push_back(response);
      end
    end

    // Response taken at the last rising edge
    if (presenting && l1rsp_valid && response_ready_seen === 1'b1) presenting = 0;

    while (injected_seen < inject_count) begin
      response_t response;
      response.id = inject_id;
      response.data = {32{next_random()}};
      response.due = edge_number;
      injected.push_back(response);
      injected_seen++;
    end

    // The L1 is reset with the block and forgets what it owed
    if (!rst_n) begin
      waiting.delete();
      injected.delete();
      presenting = 0;
    end

    if (!presenting && injected.size() > 0) begin
      response_t response;
      response = injected.pop_front();
      l1rsp_id <= response.id;
      l1rsp_data <= response.data;
      presenting = 1;
    end else if (!presenting && !hold_responses && waiting.size() > 0) begin
      int ready_items [$];
      foreach (waiting[index]) begin
        if (waiting[index].due <= edge_number) ready_items.push_back(index);
      end
      if (ready_items.size() > 0) begin
        int chosen;
        chosen = reorder ? ready_items[pick(0, ready_items.size() - 1)] : ready_items[0];
        l1rsp_id <= waiting[chosen].id;
        l1rsp_data <= waiting[chosen].data;
        waiting.delete(chosen);
        presenting = 1;
      end
    end
    l1rsp_valid <= presenting;

    l1req_ready <= pick(0, 99) < ready_percent;
    request_valid_seen = l1req_valid;
    request_op_seen = l1req_op;
    request_id_seen = l1req_id;
    request_line_seen = l1req_line;
    request_data_seen = l1req_data;
    request_byte_en_seen = l1req_byte_en;
    response_ready_seen = l1rsp_ready;
  endtask

  always @(negedge clk) step();

endmodule

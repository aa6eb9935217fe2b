// Three-entry buffer for L1 line responses. The entry that will be the head in the next
// cycle is looked up in the pending table, so its scatter map is ready one cycle after it
// becomes the head. A head whose id is not outstanding is dropped with a status pulse,
// otherwise it is offered to the issue stage until ret_take. A response is held for at least
// two cycles (the lookup, then the offer) and the ready register looks one cycle ahead, so
// three entries take one response a cycle.

module response_buffer
  import lsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_pin_n,
  input  logic                     rst_q1_n,
  input  logic                     rst_q2_n,

  // L1 response port
  input  logic                     l1rsp_valid,
  output logic                     l1rsp_ready,
  input  logic [L1_ID_W-1:0]       l1rsp_id,
  input  logic [LINE_BITS-1:0]     l1rsp_data,

  // Pending-table lookup
  output logic                     lookup_enable,
  output logic [L1_ID_W-1:0]       lookup_id,
  input  logic                     return_outstanding,

  // Issue stage
  output logic                     ret_valid,
  output logic [LINE_BITS-1:0]     ret_line,
  input  logic                     ret_take,
  output logic                     ret_waiting,
  output logic                     status_unexpected_id
);

  localparam int DEPTH = 3;

  // Head and tail are one-hot, so every select below is an AND-OR over the entries.
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     head;
  logic [DEPTH-1:0]     tail;
  logic [DEPTH-1:0]     head_next;
  logic                 map_ready;
  logic                 take;
  logic                 drop;
  logic                 pop;

  assign take = l1rsp_valid & l1rsp_ready;
  assign drop = map_ready & ~return_outstanding;
  assign pop = ret_take | drop;

  // Entry storage
  logic [L1_ID_W-1:0]   entry_id [DEPTH];
  logic [LINE_BITS-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [L1_ID_W-1:0]   stored_id;
    logic [LINE_BITS-1:0] stored_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take & tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_id <= l1rsp_id;
      stored_data <= l1rsp_data;
    end

    assign entry_id[entry] = stored_id;
    assign entry_data[entry] = stored_data;
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      entry_valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      if (take) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= head_next;
      end
      entry_valid <= (entry_valid | (take ? tail : '0)) & ~(pop ? head : '0);
    end
  end

  logic [1:0] held_next;

  always_comb begin
    held_next = 2'(take) - 2'(pop);
    for (int entry = 0; entry < DEPTH; entry++) begin
      held_next = held_next + 2'(entry_valid[entry]);
    end
  end

  // The ready register follows the pin low at once and rises only once every reset stage
  // behind the port is released.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      l1rsp_ready <= 1'b0;
    end else begin
      l1rsp_ready <= rst_q1_n & rst_q2_n & (held_next < 2'(DEPTH));
    end
  end

  // Next head lookup
  assign head_next = pop ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
  assign lookup_enable = |(entry_valid & head_next);

  always_comb begin
    lookup_id = '0;
    ret_line = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      lookup_id |= entry_id[entry] & {L1_ID_W{head_next[entry]}};
      ret_line |= entry_data[entry] & {LINE_BITS{head[entry]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= lookup_enable;
    end
  end

  // Issue stage side
  assign ret_valid = map_ready & return_outstanding;
  assign ret_waiting = |entry_valid;
  assign status_unexpected_id = drop;

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q2_n) begin
      assert (!ret_take || ret_valid)
        else $error("line return taken while none is offered");
      assert (!take || !(entry_valid & tail))
        else $error("line response written over a held entry");
    end
  end

endmodule

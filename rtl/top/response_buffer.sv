// Two-entry buffer for L1 line responses. The entry that will be the head in the next
// cycle is looked up in the pending table, so its scatter map is ready one cycle after it
// becomes the head. A head whose id is not outstanding is dropped with a status pulse,
// otherwise it is offered to the issue stage until ret_take.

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

  logic [1:0]           entry_valid;
  logic                 head;
  logic                 tail;
  logic                 map_ready;
  logic                 take;
  logic                 drop;
  logic                 pop;

  assign take = l1rsp_valid & l1rsp_ready;
  assign drop = map_ready & ~return_outstanding;
  assign pop = ret_take | drop;

  // Entry storage
  logic [L1_ID_W-1:0]   entry_id [2];
  logic [LINE_BITS-1:0] entry_data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                 entry_clk;
    logic [L1_ID_W-1:0]   stored_id;
    logic [LINE_BITS-1:0] stored_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take & (tail == entry[0])),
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
      entry_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (take) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (take && tail == entry[0]) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && head == entry[0]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  logic [1:0] held_next;

  assign held_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(take) - 2'(pop);

  // The ready register follows the pin low at once and rises only once every reset stage
  // behind the port is released.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      l1rsp_ready <= 1'b0;
    end else begin
      l1rsp_ready <= rst_q1_n & rst_q2_n & (held_next < 2'd2);
    end
  end

  // Next head lookup
  logic head_next;

  assign head_next = pop ? ~head : head;
  assign lookup_enable = entry_valid[head_next];
  assign lookup_id = entry_id[head_next];

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= lookup_enable;
    end
  end

  // Issue stage side
  assign ret_valid = map_ready & return_outstanding;
  assign ret_line = entry_data[head];
  assign ret_waiting = |entry_valid;
  assign status_unexpected_id = drop;

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q2_n) begin
      assert (!ret_take || ret_valid)
        else $error("line return taken while none is offered");
      assert (!take || !entry_valid[tail])
        else $error("line response written over a held entry");
    end
  end

endmodule

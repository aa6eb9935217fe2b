// In-order queue of L1 line requests and the L1 output register. The issue stage allocates
// an entry with its descriptor for every line group, and a store entry gets its data slot
// filled by the ALIGN result three cycles after its ALIGN pass. The head moves into the
// output register once it is complete and the output register is free or being taken.

module request_queue
  import lsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_pin_n,
  input  logic                   rst_q2_n,

  // Allocation by the issue stage
  output logic                   rq_free,
  input  logic                   rq_alloc,
  input  logic                   rq_alloc_store,
  input  logic [L1_ID_W-1:0]     rq_alloc_id,
  input  logic [LINE_W-1:0]      rq_alloc_line,
  input  logic [3:0]             rq_alloc_sector,

  // ALIGN results from the partitions
  input  logic                   bc_align,
  input  logic [LINE_BITS-1:0]   align_data,
  input  logic [LINE_BITS/8-1:0] align_byte_en,

  // L1 request port
  output logic                   l1req_valid,
  input  logic                   l1req_ready,
  output logic                   l1req_op,
  output logic [L1_ID_W-1:0]     l1req_id,
  output logic [LINE_W-1:0]      l1req_line,
  output logic [3:0]             l1req_sector,
  output logic [LINE_BITS-1:0]   l1req_data,
  output logic [LINE_BITS/8-1:0] l1req_byte_en
);

  localparam int DEPTH = REQUEST_QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(DEPTH - 1);

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic               head_ready;
  logic               load_output;

  assign load_output = head_ready & (~l1req_valid | l1req_ready);

  // Descriptors
  logic [DEPTH-1:0]   entry_store;
  logic [DEPTH-1:0]   entry_filled;
  logic [L1_ID_W-1:0] entry_id [DEPTH];
  logic [LINE_W-1:0]  entry_line [DEPTH];
  logic [3:0]         entry_sector [DEPTH];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rq_alloc && tail == INDEX_W'(entry)) begin
        entry_id[entry] <= rq_alloc_store ? '0 : rq_alloc_id;
        entry_line[entry] <= rq_alloc_line;
        entry_sector[entry] <= rq_alloc_sector;
      end
    end
  end

  // Store entries waiting for ALIGN data, oldest first
  logic               align_delay_1;
  logic               align_delay_2;
  logic               align_delay_3;
  logic [INDEX_W-1:0] fill_order [DEPTH];
  logic [INDEX_W-1:0] fill_write;
  logic [INDEX_W-1:0] fill_read;
  logic [INDEX_W-1:0] fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      align_delay_1 <= 1'b0;
      align_delay_2 <= 1'b0;
      align_delay_3 <= 1'b0;
    end else begin
      align_delay_1 <= bc_align;
      align_delay_2 <= align_delay_1;
      align_delay_3 <= align_delay_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_alloc && rq_alloc_store) begin
      fill_order[fill_write] <= tail;
    end
  end

  always_comb begin
    fill_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fill_read == INDEX_W'(entry)) begin
        fill_entry = fill_order[entry];
      end
    end
  end

  // Data slots
  logic [LINE_BITS-1:0]   slot_data [DEPTH];
  logic [LINE_BITS/8-1:0] slot_byte_en [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
    logic                   slot_clk;
    logic [LINE_BITS-1:0]   stored_data;
    logic [LINE_BITS/8-1:0] stored_byte_en;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (align_delay_3 & (fill_entry == INDEX_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_data <= align_data;
      stored_byte_en <= align_byte_en;
    end

    assign slot_data[entry] = stored_data;
    assign slot_byte_en[entry] = stored_byte_en;
  end

  // Queue state
  logic [INDEX_W-1:0] head_next;
  logic [INDEX_W-1:0] tail_next;
  logic [INDEX_W-1:0] fill_write_next;
  logic [INDEX_W-1:0] fill_read_next;

  assign head_next = (head == LAST) ? '0 : head + 1'b1;
  assign tail_next = (tail == LAST) ? '0 : tail + 1'b1;
  assign fill_write_next = (fill_write == LAST) ? '0 : fill_write + 1'b1;
  assign fill_read_next = (fill_read == LAST) ? '0 : fill_read + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_q2_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rq_free <= 1'b1;
      fill_write <= '0;
      fill_read <= '0;
      entry_store <= '0;
      entry_filled <= '0;
    end else begin
      if (rq_alloc) begin
        tail <= tail_next;
      end
      if (load_output) begin
        head <= head_next;
      end
      count <= count + COUNT_W'(rq_alloc) - COUNT_W'(load_output);
      rq_free <= (count + COUNT_W'(rq_alloc) - COUNT_W'(load_output)) != COUNT_W'(DEPTH);
      if (rq_alloc && rq_alloc_store) begin
        fill_write <= fill_write_next;
      end
      if (align_delay_3) begin
        fill_read <= fill_read_next;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (rq_alloc && tail == INDEX_W'(entry)) begin
          entry_store[entry] <= rq_alloc_store;
          entry_filled[entry] <= 1'b0;
        end else if (align_delay_3 && fill_entry == INDEX_W'(entry)) begin
          entry_filled[entry] <= 1'b1;
        end
      end
    end
  end

  // Head entry
  logic               head_store;
  logic               head_filled;
  logic [L1_ID_W-1:0] head_id;
  logic [LINE_W-1:0]  head_line;
  logic [3:0]         head_sector;

  always_comb begin
    head_store = 1'b0;
    head_filled = 1'b0;
    head_id = '0;
    head_line = '0;
    head_sector = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head == INDEX_W'(entry)) begin
        head_store = entry_store[entry];
        head_filled = entry_filled[entry];
        head_id = entry_id[entry];
        head_line = entry_line[entry];
        head_sector = entry_sector[entry];
      end
    end
  end

  assign head_ready = (count != '0) & (~head_store | head_filled);

  // Output register
  // Its gate enable comes straight from l1req_ready, so a request that is taken is replaced
  // at the same edge. Load descriptors leave their data slot unused and send zero data.
  logic                   output_clk;
  logic [LINE_BITS-1:0]   head_data;
  logic [LINE_BITS/8-1:0] head_byte_en;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_comb begin
    head_data = '0;
    head_byte_en = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head == INDEX_W'(entry) && entry_store[entry]) begin
        head_data = head_data | slot_data[entry];
        head_byte_en = head_byte_en | slot_byte_en[entry];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    l1req_op <= head_store;
    l1req_id <= head_id;
    l1req_line <= head_line;
    l1req_sector <= head_sector;
    l1req_data <= head_data;
    l1req_byte_en <= head_byte_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      l1req_valid <= 1'b0;
    end else if (load_output) begin
      l1req_valid <= 1'b1;
    end else if (l1req_ready) begin
      l1req_valid <= 1'b0;
    end
  end

  // Checks
  // Registers power up in any state and the reset stages need two edges to clear them, so the
  // checks wait for the reset pin as well.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_q2_n) begin
      assert (!rq_alloc || count != COUNT_W'(DEPTH))
        else $error("request queue overflow");
      assert (!align_delay_3 || (entry_store[fill_entry] && !entry_filled[fill_entry]))
        else $error("ALIGN result without a store entry to fill");
    end
  end

endmodule

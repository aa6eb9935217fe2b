// Control outputs of appledore_lsu from an unknown start, through reset and a little traffic
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 3;
  localparam int UNKNOWN_CYCLES = 2;
  localparam int TIMEOUT_CYCLES = 400;

  localparam logic [4:0] LOAD_SHARED = 5'h00;
  localparam logic [4:0] STORE_SHARED = 5'h01;
  localparam logic [4:0] LOAD_GLOBAL = 5'h02;
  localparam logic [4:0] STORE_GLOBAL = 5'h03;
  localparam logic [4:0] ATOMIC_ADD = 5'h08;
  localparam logic [4:0] CONFIG_READ = 5'h19;
  localparam logic [1:0] SIZE_WORD = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;

  logic clk = 0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Every input starts unknown
  logic          rst_n = 'x;
  logic          scan_en = 'x;
  logic [7:0]    scan_in = 'x;
  wire  [7:0]    scan_out;
  logic          req_valid = 'x;
  wire           req_ready;
  logic [4:0]    req_op = 'x;
  logic [1:0]    req_size = 'x;
  logic [5:0]    req_warp = 'x;
  logic [7:0]    req_reg = 'x;
  logic [31:0]   req_mask = 'x;
  logic [1279:0] req_addr = 'x;
  logic [1023:0] req_data = 'x;
  wire           wb_valid;
  wire  [5:0]    wb_warp;
  wire  [7:0]    wb_reg;
  wire  [31:0]   wb_mask;
  wire  [1023:0] wb_data;
  logic          wb_credit = 'x;
  wire           l1req_valid;
  logic          l1req_ready = 'x;
  wire           l1req_op;
  wire  [5:0]    l1req_id;
  wire  [32:0]   l1req_line;
  wire  [3:0]    l1req_sector;
  wire  [1023:0] l1req_data;
  wire  [127:0]  l1req_byte_en;
  logic          l1rsp_valid = 'x;
  wire           l1rsp_ready;
  logic [5:0]    l1rsp_id = 'x;
  logic [1023:0] l1rsp_data = 'x;

  appledore_lsu dut (.*);

  int errors = 0;
  bit judging = 0;
  bit in_reset = 0;
  int cycle = 0;
  int beats = 0;
  int line_requests = 0;
  int requests_taken = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%s (cycle %0d)", message, cycle);
  endfunction

  // Lane i on bank i of row 0, or slot i of one line
  function automatic logic [1279:0] lane_addresses(logic [32:0] line);
    logic [1279:0] result;
    for (int lane = 0; lane < 32; lane++) result[40*lane +: 40] = {line, 5'(lane), 2'b00};
    return result;
  endfunction

  function automatic logic [1023:0] lane_numbers();
    logic [1023:0] result;
    for (int lane = 0; lane < 32; lane++) result[32*lane +: 32] = 32'(lane);
    return result;
  endfunction

  // Reset as sampled by the block
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      judging <= 1;
      in_reset <= 1;
    end else begin
      in_reset <= 0;
    end
  end

  // Judged at the falling edge, after the block's registers have settled. An L1 request seen here is
  // taken at the next rising edge.
  logic [5:0] pending_ids [$];
  always @(negedge clk) begin
    cycle++;
    if (judging) begin
      if ($isunknown({req_ready, wb_valid, l1req_valid, l1rsp_ready})) begin
        fail($sformatf("control output unknown: req_ready %b wb_valid %b l1req_valid %b l1rsp_ready %b",
                       req_ready, wb_valid, l1req_valid, l1rsp_ready));
      end
      if (in_reset && (req_ready !== 1'b0 || wb_valid !== 1'b0 || l1req_valid !== 1'b0 || l1rsp_ready !== 1'b0)) begin
        fail("a handshake output is high during reset");
      end
    end
    if (judging && !in_reset && wb_valid === 1'b1) begin
      if (beats == 0 && wb_data[31:0] !== ID_VALUE) begin
        fail($sformatf("first beat carries %h, not the ID register", wb_data[31:0]));
      end
      if (beats == 1 && wb_data !== lane_numbers()) fail("the shared load did not return the stored lane numbers");
      beats++;
    end
    if (judging && !in_reset && l1req_valid === 1'b1 && l1req_ready === 1'b1) begin
      line_requests++;
      if (l1req_op === 1'b0) pending_ids.push_back(l1req_id);
    end
  end

  // L1: answers each line load a few cycles later
  initial begin
    wait (judging && !in_reset);
    forever begin
      @(negedge clk);
      if (pending_ids.size() > 0) begin
        bit taken;
        repeat (3) @(negedge clk);
        taken = 0;
        l1rsp_valid = 1;
        l1rsp_id = pending_ids.pop_front();
        l1rsp_data = {32{32'h1234_5678}};
        while (!taken) begin
          taken = l1rsp_ready === 1'b1;
          @(negedge clk);
        end
        l1rsp_valid = 0;
        l1rsp_id = 'x;
        l1rsp_data = 'x;
      end
    end
  end

  task automatic offer(logic [4:0] op, logic [31:0] mask, logic [1279:0] address, logic [1023:0] data);
    bit taken = 0;
    req_valid = 1;
    req_op = op;
    req_size = SIZE_WORD;
    req_warp = 6'(requests_taken);
    req_reg = 8'(requests_taken);
    req_mask = mask;
    req_addr = address;
    req_data = data;
    while (!taken) begin
      taken = req_ready === 1'b1;
      @(negedge clk);
    end
    requests_taken++;
    req_valid = 0;
    req_op = 'x;
    req_mask = 'x;
    req_addr = 'x;
    req_data = 'x;
  endtask

  initial begin
    int waited;
    waited = 0;
    repeat (UNKNOWN_CYCLES) @(negedge clk);

    // Reset of the minimum length, with quiet control inputs
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    req_valid = 0;
    wb_credit = 0;
    l1req_ready = 1;
    l1rsp_valid = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;

    // Credits from the second edge after release
    @(negedge clk);
    wb_credit = 1;
    repeat (12) @(negedge clk);
    wb_credit = 0;

    offer(CONFIG_READ, 32'h1, '0, '0);
    offer(STORE_SHARED, '1, lane_addresses('0), lane_numbers());
    offer(LOAD_SHARED, '1, lane_addresses('0), 'x);
    offer(ATOMIC_ADD, 32'h1, lane_addresses('0), lane_numbers());
    offer(LOAD_GLOBAL, '1, lane_addresses(33'h1_0000_0040), 'x);
    offer(STORE_GLOBAL, '1, lane_addresses(33'h1_0000_0080), lane_numbers());
    offer(CONFIG_READ, 32'h1, 1280'(5'd2 << 2), '0);

    while ((beats < 5 || line_requests < 2) && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);

    if (beats != 5) fail($sformatf("%0d writeback beats, expected 5", beats));
    if (line_requests != 2) fail($sformatf("%0d L1 requests, expected 2", line_requests));
    $display("%0d cycles, %0d requests, %0d beats, %0d L1 requests", cycle, requests_taken, beats, line_requests);
    if (errors == 0) $display("RESET X CHECK PASS");
    else $display("RESET X CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule

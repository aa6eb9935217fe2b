// Compare-and-swap at 16 lanes a pass: every lane compares against its own operand value
`timescale 1ns / 1ps

module cas_lanes16_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int TIMEOUT_CYCLES = 200;

  localparam logic [4:0] LOAD_SHARED = 5'h00;
  localparam logic [4:0] STORE_SHARED = 5'h01;
  localparam logic [4:0] ATOMIC_CAS = 5'h11;
  localparam logic [4:0] CAS_OPERAND = 5'h12;
  localparam logic [4:0] CONFIG_READ = 5'h19;
  localparam logic [1:0] SIZE_WORD = 2'd2;
  localparam logic [4:0] REGISTER_STATUS = 5'd2;

  logic clk = 0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic          rst_n = 0;
  logic          scan_en = 0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;
  logic          req_valid = 0;
  wire           req_ready;
  logic [4:0]    req_op = '0;
  logic [1:0]    req_size = SIZE_WORD;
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
  logic          wb_credit = 0;
  wire           l1req_valid;
  logic          l1req_ready = 1;
  wire           l1req_op;
  wire  [5:0]    l1req_id;
  wire  [32:0]   l1req_line;
  wire  [3:0]    l1req_sector;
  wire  [1023:0] l1req_data;
  wire  [127:0]  l1req_byte_en;
  logic          l1rsp_valid = 0;
  wire           l1rsp_ready;
  logic [5:0]    l1rsp_id = '0;
  logic [1023:0] l1rsp_data = '0;

  appledore_lsu dut (.*);

  int errors = 0;
  int beats = 0;
  logic [1023:0] beat_data [$];
  logic [31:0] beat_mask [$];

  // Beats at the falling edge
  always @(negedge clk) begin
    if (rst_n && wb_valid === 1'b1) begin
      beat_data.push_back(wb_data);
      beat_mask.push_back(wb_mask);
      beats++;
    end
  end

  task automatic offer(logic [4:0] op, logic [5:0] warp, logic [31:0] mask, logic [1279:0] address,
                       logic [1023:0] data);
    bit taken = 0;
    req_valid = 1;
    req_op = op;
    req_warp = warp;
    req_reg = 8'(warp);
    req_mask = mask;
    req_addr = address;
    req_data = data;
    while (!taken) begin
      taken = req_ready === 1'b1;
      @(negedge clk);
    end
    req_valid = 0;
  endtask

  task automatic next_beat(output logic [1023:0] data, output logic [31:0] mask);
    int waited = 0;
    while (beat_data.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (beat_data.size() == 0) begin
      errors++;
      $error("no beat within %0d cycles", TIMEOUT_CYCLES);
      data = 'x;
      mask = 'x;
    end else begin
      data = beat_data.pop_front();
      mask = beat_mask.pop_front();
    end
  endtask

  function automatic void expect_lanes(string what, logic [1023:0] data, logic [31:0] mask,
                                       logic [31:0] expected [32]);
    if (mask !== '1) begin
      errors++;
      $error("%s: beat mask %h", what, mask);
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (data[32*lane +: 32] !== expected[lane]) begin
        errors++;
        $error("%s: lane %0d returned %h, expected %h", what, lane, data[32*lane +: 32], expected[lane]);
      end
    end
  endfunction

  // Every lane in a bank of its own, with lanes i and i + 16 in one partition, so that both lane
  // groups write the same slots of its compare register
  function automatic logic [1279:0] row_addresses(int row);
    logic [1279:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      int bank = (lane % 16) / 4 * 8 + lane / 16 * 4 + lane % 4;
      result[40*lane +: 40] = {24'h0, 9'(row), 5'(bank), 2'b00};
    end
    return result;
  endfunction

  function automatic logic [1023:0] pack(logic [31:0] values [32]);
    logic [1023:0] result;
    for (int lane = 0; lane < 32; lane++) result[32*lane +: 32] = values[lane];
    return result;
  endfunction

  // One operand beat and CAS on a row holding known words: lanes in matching get their swap value
  task automatic check_cas(string what, int row, logic [31:0] matching, logic [5:0] warp);
    logic [31:0] memory [32];
    logic [31:0] compare [32];
    logic [31:0] swap [32];
    logic [31:0] after [32];
    logic [1023:0] data;
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      memory[lane] = 32'hA000_0000 + 32'(row) * 32'h1_0000 + 32'(lane) * 32'h111;
      compare[lane] = matching[lane] ? memory[lane] : ~memory[lane];
      swap[lane] = 32'h5000_0000 + 32'(row) * 32'h100 + 32'(lane);
      after[lane] = matching[lane] ? swap[lane] : memory[lane];
    end
    offer(STORE_SHARED, warp, '1, row_addresses(row), pack(memory));
    offer(CAS_OPERAND, warp, '1, row_addresses(row), pack(compare));
    offer(ATOMIC_CAS, warp, '1, row_addresses(row), pack(swap));
    offer(LOAD_SHARED, warp, '1, row_addresses(row), '0);
    next_beat(data, mask);
    expect_lanes({what, ", CAS old values"}, data, mask, memory);
    next_beat(data, mask);
    expect_lanes({what, ", load after CAS"}, data, mask, after);
  endtask

  initial begin
    logic [1023:0] data;
    logic [31:0] mask;

    repeat (4) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    wb_credit = 1;
    repeat (40) @(negedge clk);
    wb_credit = 0;

    // Lanes 0 to 15 match and 16 to 31 do not, so a compare register left holding the second
    // pass's values would fail lanes 0 to 15
    check_cas("low half matching", 10, 32'h0000_FFFF, 6'd3);
    check_cas("high half matching", 11, 32'hFFFF_0000, 6'd4);
    check_cas("even lanes matching", 12, 32'h5555_5555, 6'd5);

    // No CAS pairing fault was seen
    offer(CONFIG_READ, 6'd6, 32'h1, 1280'(REGISTER_STATUS) << 2, '0);
    next_beat(data, mask);
    if (data[31:0] !== 32'h0) begin
      errors++;
      $error("STATUS reads %h after correctly paired CAS requests", data[31:0]);
    end

    repeat (10) @(negedge clk);
    $display("%0d beats", beats);
    if (errors == 0) $display("CAS CHECK PASS");
    else $display("CAS CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule

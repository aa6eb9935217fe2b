// Return path from the eight banks to the lanes of a pass
module return_crossbar
  import lsu_pkg::BANKS_PER_PARTITION, lsu_pkg::DATA_W;
#(
  parameter int  LANES_PER_PASS = lsu_pkg::LANES_PER_PASS,
  localparam int BANK_BITS = $clog2(BANKS_PER_PARTITION)
) (
  input  logic                                         use_line,
  input  logic [BANKS_PER_PARTITION-1:0][DATA_W-1:0]   bank_word,
  input  logic [BANKS_PER_PARTITION-1:0][DATA_W-1:0]   line_word,
  input  logic [LANES_PER_PASS-1:0]                    lane_valid,
  input  logic [LANES_PER_PASS-1:0][BANK_BITS-1:0]     lane_bank,
  output logic [LANES_PER_PASS-1:0][DATA_W-1:0]        lane_data
);

  // Word of each bank
  logic [BANKS_PER_PARTITION-1:0][DATA_W-1:0] source_word;

  assign source_word = use_line ? line_word : bank_word;

  // Lane select
  always_comb begin
    for (int lane = 0; lane < LANES_PER_PASS; lane++) begin
      lane_data[lane] = lane_valid[lane] ? source_word[lane_bank[lane]] : '0;
    end
  end

endmodule

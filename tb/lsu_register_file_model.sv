// Register file model that hands out writeback credits
`timescale 1ns / 1ps

module lsu_register_file_model (
  input  logic clk,
  input  logic rst_n,
  input  logic wb_valid,
  output logic wb_credit,

  input  int   entries,
  input  int   first_credit_delay,
  input  int   delay_min,
  input  int   delay_max,
  input  bit   hold,
  input  int   seed
);

  longint due [$];
  int initial_left;
  bit released;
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

  initial begin
    wb_credit = 0;
    initial_left = 0;
    released = 0;
    edge_number = 0;
    random_state = 64'h0F1E_2D3C_4B5A_6978;
  end

  // A pulse driven after falling edge k is sampled at rising edge k + 1
  task automatic step();
    logic pulse;
    edge_number++;
    if (edge_number == 1) random_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 23) ^ 64'(seed);
    pulse = 0;

    if (!rst_n) begin
      due.delete();
      initial_left = entries;
      released = 0;
    end else begin
      if (!released) begin
        released = 1;
        due.delete();
        for (int index = 0; index < initial_left; index++) due.push_back(edge_number + first_credit_delay);
        initial_left = 0;
      end

      // Each beat takes an entry, freed some cycles later
      if (wb_valid === 1'b1) due.push_back(edge_number + 1 + longint'(pick(delay_min, delay_max)));

      if (!hold && due.size() > 0) begin
        int earliest = 0;
        foreach (due[index]) begin
          if (due[index] < due[earliest]) earliest = index;
        end
        if (due[earliest] <= edge_number + 1) begin
          due.delete(earliest);
          pulse = 1;
        end
      end
    end
    wb_credit <= pulse;
  endtask

  always @(negedge clk) step();

endmodule

// Stages 1 and 2 of the reset pipeline

module reset_stages (
  input  logic clk,
  input  logic rst_n,
  output logic rst_q1_n,
  output logic rst_q2_n
);

  always_ff @(posedge clk) begin
    rst_q1_n <= rst_n;
    rst_q2_n <= rst_q1_n;
  end

endmodule

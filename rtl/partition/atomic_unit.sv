// Integer atomic operations on one 32-bit word
module atomic_unit
  import lsu_pkg::*;
(
  input  logic [3:0]        operation,
  input  logic [DATA_W-1:0] old_value,
  input  logic [DATA_W-1:0] operand,
  input  logic [DATA_W-1:0] compare_value,
  output logic [DATA_W-1:0] new_value
);

  // One adder serves the add and the min/max comparison. The operand side comes
  // from registers, so the inversion for old - operand is settled before the
  // SRAM's read data arrives.
  logic            subtract;
  logic            signed_compare;
  logic [DATA_W:0] extended_old;
  logic [DATA_W:0] extended_operand;
  logic [DATA_W:0] sum;
  logic            old_below;

  assign subtract = operation != ATOMIC_ADD;
  assign signed_compare = (operation == ATOMIC_SMIN) | (operation == ATOMIC_SMAX);
  assign extended_old = {signed_compare & old_value[DATA_W-1], old_value};
  assign extended_operand = {signed_compare & operand[DATA_W-1], operand};
  assign sum = extended_old + (subtract ? ~extended_operand : extended_operand) + {{DATA_W{1'b0}}, subtract};
  assign old_below = sum[DATA_W];

  // Result select
  always_comb begin
    case (operation)
      ATOMIC_ADD:  new_value = sum[DATA_W-1:0];
      ATOMIC_SMIN: new_value = old_below ? old_value : operand;
      ATOMIC_UMIN: new_value = old_below ? old_value : operand;
      ATOMIC_SMAX: new_value = old_below ? operand : old_value;
      ATOMIC_UMAX: new_value = old_below ? operand : old_value;
      ATOMIC_AND:  new_value = old_value & operand;
      ATOMIC_OR:   new_value = old_value | operand;
      ATOMIC_XOR:  new_value = old_value ^ operand;
      ATOMIC_EXCH: new_value = operand;
      ATOMIC_CAS:  new_value = (old_value == compare_value) ? operand : old_value;
      default:     new_value = old_value;
    endcase
  end

endmodule

module amo_alu (
  input  logic [63:0] old_value,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,

  // one-hot function, all low for an error request
  input  logic        op_keep,
  input  logic        op_take_a,
  input  logic        op_add,
  input  logic        op_cas,
  input  logic        op_and,
  input  logic        op_or,
  input  logic        op_xor,
  input  logic        op_min,
  input  logic        op_max,
  input  logic        op_signed,

  output logic [63:0] new_value,
  output logic        cas_equal
);

  logic [63:0] sum;
  logic [63:0] compare_old;
  logic [63:0] compare_a;
  logic        old_less;
  logic        old_greater;
  logic        select_old;
  logic        select_a;
  logic        select_b;
  logic [63:0] arithmetic_result;
  logic [63:0] logic_result;
  logic [63:0] move_result;

  // compare, add and equality work side by side on the forwarded value
  assign sum = old_value + operand_a;
  assign cas_equal = old_value == operand_a;

  // Signed min and max flip both sign bits, so the one unsigned comparator
  // orders two's complement values as well.
  assign compare_old = {old_value[63] ^ op_signed, old_value[62:0]};
  assign compare_a = {operand_a[63] ^ op_signed, operand_a[62:0]};

  mag_compare #(
    .WIDTH(64)
  ) u_compare (
    .a(compare_old),
    .b(compare_a),
    .less(old_less),
    .greater(old_greater)
  );

  // result select
  assign select_old = op_keep | (op_cas & ~cas_equal) | (op_min & old_less) | (op_max & old_greater);
  assign select_a = op_take_a | (op_min & ~old_less) | (op_max & ~old_greater);
  assign select_b = op_cas & cas_equal;

  assign arithmetic_result = {64{op_add}} & sum;
  assign logic_result = ({64{op_and}} & (old_value & operand_a))
                      | ({64{op_or}} & (old_value | operand_a))
                      | ({64{op_xor}} & (old_value ^ operand_a));
  assign move_result = ({64{select_old}} & old_value)
                     | ({64{select_a}} & operand_a)
                     | ({64{select_b}} & operand_b);
  assign new_value = arithmetic_result | logic_result | move_result;

endmodule

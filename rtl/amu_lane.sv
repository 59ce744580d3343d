module amu_lane #(
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        x1_valid,
  input  logic [3:0]  x1_op,
  input  logic [2:0]  x1_type,
  input  logic        x1_active,
  input  logic [31:0] x1_old,
  input  logic [31:0] x1_operand,
  input  logic [31:0] x1_swap_value,
  output logic [3:0]  x2_pair_out,
  input  logic [3:0]  x2_pair_in,
  output logic [31:0] x3_result
);

  import amu_pkg::*;

  // x1: operation decode
  logic x1_live;
  logic x1_float;
  logic x1_add;

  assign x1_live = x1_valid & x1_active;
  assign x1_float = (x1_type == TYPE_FP32) || (x1_type == TYPE_BF16);
  assign x1_add = (x1_op == OP_FETCH_ADD) || (x1_op == OP_VADD);

  // x1: integer add and compares
  logic [32:0] x1_sum;
  logic        x1_lt_unsigned;
  logic        x1_lt_signed;
  logic        x1_equal;

  assign x1_sum = {1'b0, x1_old} + {1'b0, x1_operand};
  assign x1_lt_unsigned = x1_old < x1_operand;
  assign x1_lt_signed = (x1_old[31] == x1_operand[31]) ? x1_lt_unsigned : x1_old[31];
  assign x1_equal = x1_old == x1_operand;

  // x1: binary32 classes and order
  logic x1_old_nan;
  logic x1_old_inf;
  logic x1_operand_nan;
  logic x1_operand_inf;
  logic x1_magnitude_lt;
  logic x1_magnitude_eq;
  logic x1_float_lt;

  assign x1_old_nan = (&x1_old[30:23]) & (|x1_old[22:0]);
  assign x1_old_inf = (&x1_old[30:23]) & ~(|x1_old[22:0]);
  assign x1_operand_nan = (&x1_operand[30:23]) & (|x1_operand[22:0]);
  assign x1_operand_inf = (&x1_operand[30:23]) & ~(|x1_operand[22:0]);
  assign x1_magnitude_lt = x1_old[30:0] < x1_operand[30:0];
  assign x1_magnitude_eq = x1_old[30:0] == x1_operand[30:0];

  always_comb begin
    case ({x1_old[31], x1_operand[31]})
      2'b00:   x1_float_lt = x1_magnitude_lt;
      2'b01:   x1_float_lt = 1'b0;
      2'b10:   x1_float_lt = 1'b1;
      default: x1_float_lt = ~x1_magnitude_lt & ~x1_magnitude_eq;
    endcase
  end

  // x1: align each addend to the other
  // both shifts run beside the magnitude compare, which only picks the smaller addend at the x2 register
  logic [23:0] x1_old_significand;
  logic [23:0] x1_operand_significand;
  logic [7:0]  x1_old_minus_operand;
  logic [7:0]  x1_operand_minus_old;
  logic [25:0] x1_old_aligned;
  logic [25:0] x1_operand_aligned;
  logic [4:0]  x1_old_trailing;
  logic [4:0]  x1_operand_trailing;
  logic        x1_old_sticky;
  logic        x1_operand_sticky;
  logic        x1_big_sign;
  logic [7:0]  x1_big_exponent;
  logic [23:0] x1_big_significand;

  // a zero exponent flushes the addend, subnormal or not
  assign x1_old_significand = (|x1_old[30:23]) ? {1'b1, x1_old[22:0]} : 24'd0;
  assign x1_operand_significand = (|x1_operand[30:23]) ? {1'b1, x1_operand[22:0]} : 24'd0;

  assign x1_old_minus_operand = x1_old[30:23] - x1_operand[30:23];
  assign x1_operand_minus_old = x1_operand[30:23] - x1_old[30:23];

  // from a distance of 26 up the sum rounds to the larger addend whatever the sticky bit is, so a
  // distance of 32 or more drops the smaller addend and leaves its sticky bit unqualified
  assign x1_old_aligned = (|x1_operand_minus_old[7:5]) ? 26'd0 : ({x1_old_significand, 2'b00} >> x1_operand_minus_old[4:0]);
  assign x1_operand_aligned = (|x1_old_minus_operand[7:5]) ? 26'd0 : ({x1_operand_significand, 2'b00} >> x1_old_minus_operand[4:0]);

  // sticky from trailing zeros, beside the shifter
  always_comb begin
    x1_old_trailing = 5'd24;
    x1_operand_trailing = 5'd24;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (x1_old_significand[bit_index])
        x1_old_trailing = 5'(bit_index);
      if (x1_operand_significand[bit_index])
        x1_operand_trailing = 5'(bit_index);
    end
  end

  assign x1_old_sticky = ({3'd0, x1_old_trailing} + 8'd3) <= x1_operand_minus_old;
  assign x1_operand_sticky = ({3'd0, x1_operand_trailing} + 8'd3) <= x1_old_minus_operand;

  assign x1_big_sign = x1_magnitude_lt ? x1_operand[31] : x1_old[31];
  assign x1_big_exponent = x1_magnitude_lt ? x1_operand[30:23] : x1_old[30:23];
  assign x1_big_significand = x1_magnitude_lt ? x1_operand_significand : x1_old_significand;

  // x2 stage registers
  logic        x2_clk;
  logic        x2_live;
  logic [31:0] x2_old;
  logic [31:0] x2_operand;
  logic [31:0] x2_swap_value;
  logic [31:0] x2_sum;
  logic        x2_int_add;
  logic        x2_float_add;
  logic        x2_swap;
  logic        x2_cas;
  logic        x2_min;
  logic        x2_max;
  logic        x2_unsigned;
  logic        x2_float;
  logic        x2_wide;
  logic        x2_float_lt;
  logic        x2_nan;
  logic        x2_add_nan;
  logic        x2_inf;
  logic        x2_sign;
  logic        x2_zero_sign;
  logic        x2_subtract;
  logic [7:0]  x2_exponent;
  logic [23:0] x2_big_significand;
  logic [25:0] x2_old_aligned;
  logic [25:0] x2_operand_aligned;
  logic        x2_old_sticky;
  logic        x2_operand_sticky;

  amu_clock_gate u_x2_gate (
    .clk         (clk),
    .enable      (x1_live),
    .test_enable (scan_en),
    .gated_clk   (x2_clk)
  );

  always_ff @(posedge clk) begin
    x2_live <= x1_live;
    x2_old <= x1_old;
  end

  always_ff @(posedge x2_clk) begin
    x2_operand <= x1_operand;
    x2_swap_value <= x1_swap_value;
    x2_sum <= x1_sum[31:0];
    x2_pair_out <= {x1_sum[32], x1_lt_signed, x1_lt_unsigned, x1_equal};
    x2_int_add <= x1_add & ~x1_float;
    x2_float_add <= x1_add & x1_float;
    x2_swap <= x1_op == OP_SWAP;
    x2_cas <= x1_op == OP_CAS;
    x2_min <= (x1_op == OP_SMIN) || (x1_op == OP_UMIN);
    x2_max <= (x1_op == OP_SMAX) || (x1_op == OP_UMAX);
    x2_unsigned <= (x1_op == OP_UMIN) || (x1_op == OP_UMAX);
    x2_float <= x1_float;
    x2_wide <= x1_type == TYPE_INT64;
    x2_float_lt <= x1_float_lt;
    x2_nan <= x1_old_nan | x1_operand_nan;
    x2_add_nan <= x1_old_nan | x1_operand_nan | (x1_old_inf & x1_operand_inf & (x1_old[31] ^ x1_operand[31]));
    x2_inf <= x1_old_inf | x1_operand_inf;
    x2_sign <= x1_big_sign;
    x2_zero_sign <= x1_old[31] & x1_operand[31];
    x2_subtract <= x1_old[31] ^ x1_operand[31];
    x2_exponent <= x1_big_exponent;
    x2_big_significand <= x1_big_significand;

    // the addend not taken is registered as zero, so x2 merges the two with an or
    x2_old_aligned <= x1_magnitude_lt ? x1_old_aligned : 26'd0;
    x2_operand_aligned <= x1_magnitude_lt ? 26'd0 : x1_operand_aligned;
    x2_old_sticky <= x1_magnitude_lt & x1_old_sticky;
    x2_operand_sticky <= ~x1_magnitude_lt & x1_operand_sticky;
  end

  // x2: pair the halves of a 64-bit element
  logic [3:0]  x2_low_flags;
  logic [3:0]  x2_high_flags;
  logic        x2_carry_in;
  logic [31:0] x2_int_sum;
  logic        x2_lt_signed;
  logic        x2_lt_unsigned;
  logic        x2_equal;
  logic        x2_less;

  assign x2_low_flags = UPPER ? x2_pair_in : x2_pair_out;
  assign x2_high_flags = UPPER ? x2_pair_out : x2_pair_in;
  assign x2_carry_in = UPPER & x2_wide & x2_pair_in[3];
  assign x2_int_sum = x2_sum + {31'd0, x2_carry_in};

  always_comb begin
    if (x2_wide) begin
      x2_lt_signed = x2_high_flags[2] | (x2_high_flags[0] & x2_low_flags[1]);
      x2_lt_unsigned = x2_high_flags[1] | (x2_high_flags[0] & x2_low_flags[1]);
      x2_equal = x2_high_flags[0] & x2_low_flags[0];
    end else begin
      x2_lt_signed = x2_pair_out[2];
      x2_lt_unsigned = x2_pair_out[1];
      x2_equal = x2_pair_out[0];
    end
  end

  always_comb begin
    if (x2_float)
      x2_less = x2_float_lt;
    else if (x2_unsigned)
      x2_less = x2_lt_unsigned;
    else
      x2_less = x2_lt_signed;
  end

  // x2: every result except the binary32 sum
  logic [31:0] x2_value;

  always_comb begin
    x2_value = x2_old;
    if (x2_live) begin
      if (x2_int_add)
        x2_value = x2_int_sum;
      else if (x2_swap)
        x2_value = x2_operand;
      else if (x2_cas && x2_equal)
        x2_value = x2_swap_value;
      else if ((x2_min || x2_max) && x2_float && x2_nan)
        x2_value = FP32_QNAN;
      else if (x2_min && !x2_less)
        x2_value = x2_operand;
      else if (x2_max && x2_less)
        x2_value = x2_operand;
    end
  end

  // x2: significand add and leading zeros
  logic [27:0] x2_big_term;
  logic [27:0] x2_small_term;
  logic [27:0] x2_fraction;
  logic [4:0]  x2_leading_zeros;

  assign x2_big_term = {1'b0, x2_big_significand, 3'b000};
  assign x2_small_term = {1'b0, x2_old_aligned | x2_operand_aligned, x2_old_sticky | x2_operand_sticky};
  assign x2_fraction = x2_subtract ? x2_big_term - x2_small_term : x2_big_term + x2_small_term;

  always_comb begin
    x2_leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++)
      if (x2_fraction[bit_index])
        x2_leading_zeros = 5'(27 - bit_index);
  end

  // x3 stage registers
  logic        x3_clk;
  logic        x3_float_add;
  logic [31:0] x3_value;
  logic        x3_add_nan;
  logic        x3_inf;
  logic        x3_sign;
  logic        x3_zero_sign;
  logic [7:0]  x3_exponent;
  logic [27:0] x3_fraction;
  logic [4:0]  x3_leading_zeros;

  amu_clock_gate u_x3_gate (
    .clk         (clk),
    .enable      (x2_live & x2_float_add),
    .test_enable (scan_en),
    .gated_clk   (x3_clk)
  );

  always_ff @(posedge clk) begin
    x3_float_add <= x2_live & x2_float_add;
    x3_value <= x2_value;
  end

  always_ff @(posedge x3_clk) begin
    x3_add_nan <= x2_add_nan;
    x3_inf <= x2_inf;
    x3_sign <= x2_sign;
    x3_zero_sign <= x2_zero_sign;
    x3_exponent <= x2_exponent;
    x3_fraction <= x2_fraction;
    x3_leading_zeros <= x2_leading_zeros;
  end

  // x3: normalize and round to nearest even
  // a leading one below bit 25 only follows cancellation at a distance of 0 or 1, where the sum is exact and
  // takes the full left shift; every other sum moves at most one place and is rounded
  logic        x3_exact;
  logic [27:0] x3_near;
  logic [27:0] x3_far;
  logic        x3_round_up;
  logic        x3_round_carry;
  logic [23:0] x3_rounded;
  logic [7:0]  x3_exponent_unrounded;
  logic [7:0]  x3_exponent_carried;
  logic [22:0] x3_mantissa;
  logic [7:0]  x3_exponent_final;
  logic        x3_overflow;
  logic        x3_underflow;
  logic [31:0] x3_float_sum;

  assign x3_exact = ~(|x3_fraction[27:25]);
  assign x3_near = x3_fraction << x3_leading_zeros;

  always_comb begin
    if (x3_fraction[27])
      x3_far = x3_fraction;
    else if (x3_fraction[26])
      x3_far = {x3_fraction[26:0], 1'b0};
    else
      x3_far = {x3_fraction[25:0], 2'b00};
  end

  assign x3_round_up = x3_far[3] & ((|x3_far[2:0]) | x3_far[4]);
  assign x3_rounded = x3_far[27:4] + {23'd0, x3_round_up};
  assign x3_exponent_unrounded = x3_exponent + 8'd1 - {3'd0, x3_leading_zeros};
  assign x3_exponent_carried = x3_exponent + 8'd2 - {3'd0, x3_leading_zeros};

  // a round up into exponent 255 leaves a zero fraction, which is already the infinity
  assign x3_mantissa = x3_exact ? x3_near[26:4] : x3_rounded[22:0];
  assign x3_round_carry = x3_round_up & (&x3_far[27:4]);
  assign x3_exponent_final = x3_round_carry ? x3_exponent_carried : x3_exponent_unrounded;

  // limits from the exponent and leading zeros directly, to keep them off the subtractors
  assign x3_overflow = x3_inf | ((x3_exponent == 8'hFE) & x3_fraction[27]);
  assign x3_underflow = (x3_exponent[7:5] == 3'd0) & (x3_leading_zeros > x3_exponent[4:0]);

  always_comb begin
    if (x3_add_nan)
      x3_float_sum = FP32_QNAN;
    else if (x3_overflow)
      x3_float_sum = {x3_sign, 8'hFF, 23'd0};
    else if (x3_fraction == 28'd0)
      x3_float_sum = {x3_zero_sign, 31'd0};
    else if (x3_underflow)
      x3_float_sum = {x3_sign, 31'd0};
    else
      x3_float_sum = {x3_sign, x3_exponent_final, x3_mantissa};
  end

  always_ff @(posedge clk)
    x3_result <= x3_float_add ? x3_float_sum : x3_value;

endmodule

package amu_ref_pkg;

  // operations
  localparam logic [3:0] OP_FETCH_ADD = 4'd0;
  localparam logic [3:0] OP_SWAP      = 4'd1;
  localparam logic [3:0] OP_CAS       = 4'd2;
  localparam logic [3:0] OP_SMIN      = 4'd3;
  localparam logic [3:0] OP_SMAX      = 4'd4;
  localparam logic [3:0] OP_UMIN      = 4'd5;
  localparam logic [3:0] OP_UMAX      = 4'd6;
  localparam logic [3:0] OP_VADD      = 4'd7;

  // element types
  localparam logic [2:0] TYPE_INT32 = 3'd0;
  localparam logic [2:0] TYPE_INT64 = 3'd1;
  localparam logic [2:0] TYPE_FP32  = 3'd2;
  localparam logic [2:0] TYPE_BF16  = 3'd3;

  // response status
  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_RETRY    = 3'd1;
  localparam logic [2:0] STATUS_ERROR    = 3'd2;
  localparam logic [2:0] STATUS_DISABLED = 3'd3;

  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [3:0]   op;
    logic [2:0]   kind;
    logic [3:0]   host;
    logic [7:0]   tag;
    logic [33:0]  addr;
    logic         half;
    logic         last;
    logic         first;
  } beat_t;

  typedef struct packed {
    logic [255:0] new_half;
    logic [255:0] rsp_data;
    logic [2:0]   status;
  } outcome_t;

  function automatic bit beat_is_valid(logic [3:0] op, logic [2:0] kind, logic [31:0] mask);
    bit int_type;
    int_type = (kind == TYPE_INT32) || (kind == TYPE_INT64);
    case (op)
      OP_FETCH_ADD, OP_SMIN, OP_SMAX: return int_type || (kind == TYPE_FP32);
      OP_SWAP, OP_UMIN, OP_UMAX:      return int_type;
      OP_CAS:                         return int_type && !((|mask[15:0]) && (|mask[31:16]));
      OP_VADD:                        return int_type || (kind == TYPE_FP32) || (kind == TYPE_BF16);
      default:                        return 1'b0;
    endcase
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] x);
    return (x[30:23] == 8'hff) && (x[22:0] != 0);
  endfunction

  // binary32 add, round to nearest even, subnormals flushed on input and output
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    logic        sign_a, sign_b, sign_larger, sign_smaller;
    logic [7:0]  exp_a, exp_b;
    logic [22:0] frac_a, frac_b;
    logic [55:0] larger, smaller, shifted;
    logic [56:0] sum, rest, halfway;
    logic [24:0] mant;
    int          exp_larger, exp_smaller, distance, msb, shift, exponent;

    sign_a = a[31];
    sign_b = b[31];
    exp_a  = a[30:23];
    exp_b  = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // specials
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_QNAN;
    if (exp_a == 8'hff && exp_b == 8'hff)
      return (sign_a == sign_b) ? a : FP32_QNAN;
    if (exp_a == 8'hff)
      return a;
    if (exp_b == 8'hff)
      return b;
    if (exp_a == 0 && exp_b == 0)
      return (sign_a && sign_b) ? 32'h8000_0000 : 32'h0000_0000;
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      sign_larger  = sign_a;
      sign_smaller = sign_b;
      exp_larger   = int'(exp_a);
      exp_smaller  = int'(exp_b);
      larger       = {1'b1, frac_a, 32'b0};
      smaller      = {1'b1, frac_b, 32'b0};
    end else begin
      sign_larger  = sign_b;
      sign_smaller = sign_a;
      exp_larger   = int'(exp_b);
      exp_smaller  = int'(exp_a);
      larger       = {1'b1, frac_b, 32'b0};
      smaller      = {1'b1, frac_a, 32'b0};
    end

    // align with sticky bit
    distance = exp_larger - exp_smaller;
    if (distance >= 56) begin
      shifted = 56'd1;
    end else begin
      shifted = smaller >> distance;
      if ((smaller & ((56'd1 << distance) - 56'd1)) != 0)
        shifted[0] = 1'b1;
    end

    if (sign_larger == sign_smaller)
      sum = {1'b0, larger} + {1'b0, shifted};
    else
      sum = {1'b0, larger} - {1'b0, shifted};
    if (sum == 0)
      return 32'h0000_0000;

    // normalize and round
    msb = 0;
    for (int i = 0; i < 57; i++)
      if (sum[i])
        msb = i;
    exponent = exp_larger + msb - 55;
    if (msb > 23) begin
      shift   = msb - 23;
      mant    = 25'(sum >> shift);
      rest    = sum & ((57'd1 << shift) - 57'd1);
      halfway = 57'd1 << (shift - 1);
      if (rest > halfway || (rest == halfway && mant[0]))
        mant = mant + 25'd1;
    end else begin
      mant = 25'(sum << (23 - msb));
    end
    if (mant[24]) begin
      mant     = mant >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 255)
      return {sign_larger, 8'hff, 23'd0};
    if (exponent <= 0)
      return {sign_larger, 31'd0};
    return {sign_larger, 8'(exponent), mant[22:0]};
  endfunction

  // real-number order with -0 below +0
  function automatic logic [31:0] fp32_order_key(logic [31:0] x);
    return x[31] ? ~x : (x | 32'h8000_0000);
  endfunction

  function automatic logic [31:0] fp32_min_max(logic [31:0] old_value, logic [31:0] operand, bit take_max);
    /* verilator no_inline_task */
    bit old_below;
    if (fp32_is_nan(old_value) || fp32_is_nan(operand))
      return FP32_QNAN;
    old_below = fp32_order_key(old_value) < fp32_order_key(operand);
    if (take_max)
      return old_below ? operand : old_value;
    return old_below ? old_value : operand;
  endfunction

  function automatic logic [31:0] element32(logic [3:0] op, logic [2:0] kind, logic [31:0] old_value,
                                            logic [31:0] operand, logic [31:0] new_value);
    /* verilator no_inline_task */
    case (op)
      OP_FETCH_ADD, OP_VADD:
        return (kind == TYPE_INT32) ? old_value + operand : fp32_add(old_value, operand);
      OP_SWAP:
        return operand;
      OP_CAS:
        return (old_value == operand) ? new_value : old_value;
      OP_SMIN:
        if (kind == TYPE_FP32)
          return fp32_min_max(old_value, operand, 1'b0);
        else
          return ($signed(operand) < $signed(old_value)) ? operand : old_value;
      OP_SMAX:
        if (kind == TYPE_FP32)
          return fp32_min_max(old_value, operand, 1'b1);
        else
          return ($signed(operand) > $signed(old_value)) ? operand : old_value;
      OP_UMIN:
        return (operand < old_value) ? operand : old_value;
      OP_UMAX:
        return (operand > old_value) ? operand : old_value;
      default:
        return old_value;
    endcase
  endfunction

  function automatic logic [63:0] element64(logic [3:0] op, logic [63:0] old_value,
                                            logic [63:0] operand, logic [63:0] new_value);
    /* verilator no_inline_task */
    case (op)
      OP_FETCH_ADD, OP_VADD:
        return old_value + operand;
      OP_SWAP:
        return operand;
      OP_CAS:
        return (old_value == operand) ? new_value : old_value;
      OP_SMIN:
        return ($signed(operand) < $signed(old_value)) ? operand : old_value;
      OP_SMAX:
        return ($signed(operand) > $signed(old_value)) ? operand : old_value;
      OP_UMIN:
        return (operand < old_value) ? operand : old_value;
      OP_UMAX:
        return (operand > old_value) ? operand : old_value;
      default:
        return old_value;
    endcase
  endfunction

  // one beat on one half of a line, with the unit enabled and the chain below its limit
  function automatic outcome_t execute(logic [255:0] old_half, beat_t beat);
    /* verilator no_inline_task */
    outcome_t    result;
    logic [31:0] operand32, partner32, old32;
    logic [63:0] operand64, partner64, old64;
    bit          returns_old;

    result.new_half = old_half;
    result.rsp_data = '0;
    result.status   = STATUS_OK;
    if (!beat_is_valid(beat.op, beat.kind, beat.mask)) begin
      result.status = STATUS_ERROR;
      return result;
    end
    returns_old = (beat.op != OP_VADD);

    if (beat.kind == TYPE_INT64) begin
      for (int k = 0; k < 4; k++) begin
        if (&beat.mask[8*k +: 8]) begin
          old64     = old_half[64*k +: 64];
          operand64 = beat.data[64*k +: 64];
          partner64 = beat.data[64*(k ^ 2) +: 64];
          result.new_half[64*k +: 64] = element64(beat.op, old64, operand64, partner64);
          if (returns_old)
            result.rsp_data[64*k +: 64] = old64;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (&beat.mask[4*i +: 4]) begin
          old32     = old_half[32*i +: 32];
          operand32 = (beat.kind == TYPE_BF16) ? {beat.data[16*i +: 16], 16'h0000} : beat.data[32*i +: 32];
          partner32 = beat.data[32*(i ^ 4) +: 32];
          result.new_half[32*i +: 32] = element32(beat.op, beat.kind, old32, operand32, partner32);
          if (returns_old)
            result.rsp_data[32*i +: 32] = old32;
        end
      end
    end
    return result;
  endfunction

  // contents of a line that has never been written
  function automatic logic [511:0] line_seed(logic [33:0] addr);
    /* verilator no_inline_task */
    logic [511:0] line;
    logic [63:0]  mixed;
    for (int w = 0; w < 8; w++) begin
      mixed = {30'd0, addr} * 64'h9e37_79b9_7f4a_7c15 + 64'(w) * 64'hd1b5_4a32_d192_ed03 + 64'h2545_f491_4f6c_dd1d;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      mixed = mixed ^ (mixed >> 31);
      line[64*w +: 64] = mixed;
    end
    return line;
  endfunction

endpackage

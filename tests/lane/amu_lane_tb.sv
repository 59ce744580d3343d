module amu_lane_tb;

  import amu_pkg::*;

  localparam int RANDOM_VECTORS = 250000;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        valid = 1'b0;
  logic [3:0]  op = OP_FETCH_ADD;
  logic [2:0]  element_type = TYPE_INT32;
  logic [1:0]  active = 2'b00;
  logic [31:0] old_value [2];
  logic [31:0] operand [2];
  logic [31:0] swap_value [2];
  logic [3:0]  pair [2];
  logic [31:0] result [2];

  logic [31:0] prediction [2];
  logic [31:0] expected [3][2];
  logic        expected_live [3];
  string       expected_name [3];

  int passed = 0;
  int failed = 0;
  bit finished;

  // the run ends when the clock stops, so that the summary is the last line printed
  initial
    while (!finished)
      #0.625 clk = ~clk;

  amu_lane #(.UPPER(1'b0)) u_lane_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .x1_valid      (valid),
    .x1_op         (op),
    .x1_type       (element_type),
    .x1_active     (active[0]),
    .x1_old        (old_value[0]),
    .x1_operand    (operand[0]),
    .x1_swap_value (swap_value[0]),
    .x2_pair_out   (pair[0]),
    .x2_pair_in    (pair[1]),
    .x3_result     (result[0])
  );

  amu_lane #(.UPPER(1'b1)) u_lane_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .x1_valid      (valid),
    .x1_op         (op),
    .x1_type       (element_type),
    .x1_active     (active[1]),
    .x1_old        (old_value[1]),
    .x1_operand    (operand[1]),
    .x1_swap_value (swap_value[1]),
    .x2_pair_out   (pair[1]),
    .x2_pair_in    (pair[0]),
    .x3_result     (result[1])
  );

  // binary32 as an exact multiple of 2^-149
  function automatic logic [299:0] magnitude(input logic [31:0] value, input bit flush);
    logic [299:0] units;
    units = '0;
    if (value[30:23] != 8'd0)
      units = 300'({1'b1, value[22:0]}) << (value[30:23] - 8'd1);
    else if (!flush)
      units = 300'(value[22:0]);
    return units;
  endfunction

  function automatic bit is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic bit is_inf(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic [31:0] float_add(input logic [31:0] a, input logic [31:0] b);
    logic [299:0] a_units;
    logic [299:0] b_units;
    logic [299:0] sum;
    logic [299:0] remainder;
    logic [299:0] half;
    logic [24:0]  significand;
    logic         sign;
    int           top;
    int           shift;
    int           exponent;

    if (is_nan(a) || is_nan(b))
      return FP32_QNAN;
    if (is_inf(a) && is_inf(b) && (a[31] != b[31]))
      return FP32_QNAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;

    a_units = magnitude(a, 1'b1);
    b_units = magnitude(b, 1'b1);
    if (a[31] == b[31]) begin
      sum = a_units + b_units;
      sign = a[31];
    end else if (a_units >= b_units) begin
      sum = a_units - b_units;
      sign = a[31];
    end else begin
      sum = b_units - a_units;
      sign = b[31];
    end
    if (sum == '0)
      return {a[31] & b[31], 31'd0};

    top = 0;
    for (int bit_index = 0; bit_index < 300; bit_index++)
      if (sum[bit_index])
        top = bit_index;

    // below 2^-126 the exact sum is a subnormal, written as zero
    if (top < 23)
      return {sign, 31'd0};

    shift = top - 23;
    significand = 25'(sum >> shift);
    if (shift > 0) begin
      remainder = sum - (300'(significand) << shift);
      half = 300'd1 << (shift - 1);
      if ((remainder > half) || ((remainder == half) && significand[0]))
        significand = significand + 25'd1;
    end
    exponent = top - 22;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  function automatic bit float_less(input logic [31:0] a, input logic [31:0] b);
    if (a[31] != b[31])
      return a[31];
    if (a[31])
      return magnitude(a, 1'b0) > magnitude(b, 1'b0);
    return magnitude(a, 1'b0) < magnitude(b, 1'b0);
  endfunction

  function automatic logic [31:0] float_pick(input logic [31:0] a, input logic [31:0] b, input bit take_max);
    if (is_nan(a) || is_nan(b))
      return FP32_QNAN;
    if (float_less(a, b) == take_max)
      return b;
    return a;
  endfunction

  function automatic logic [63:0] integer_result(input logic [3:0] code, input int width,
                                                 input logic [63:0] a, input logic [63:0] b,
                                                 input logic [63:0] swap);
    logic [63:0] mask;
    logic        less_unsigned;
    logic        less_signed;

    mask = (width == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
    less_unsigned = a < b;
    if (width == 64)
      less_signed = $signed(a) < $signed(b);
    else
      less_signed = $signed(a[31:0]) < $signed(b[31:0]);
    case (code)
      OP_FETCH_ADD,
      OP_VADD:  return (a + b) & mask;
      OP_SWAP:  return b;
      OP_CAS:   return (a == b) ? swap : a;
      OP_SMIN:  return less_signed ? a : b;
      OP_SMAX:  return less_signed ? b : a;
      OP_UMIN:  return less_unsigned ? a : b;
      OP_UMAX:  return less_unsigned ? b : a;
      default:  return a;
    endcase
  endfunction

  function automatic logic [31:0] float_result(input logic [3:0] code, input logic [31:0] a,
                                               input logic [31:0] b);
    case (code)
      OP_FETCH_ADD,
      OP_VADD:  return float_add(a, b);
      OP_SMIN:  return float_pick(a, b, 1'b0);
      OP_SMAX:  return float_pick(a, b, 1'b1);
      default:  return a;
    endcase
  endfunction

  // expected results of the pair for the inputs now driven
  task automatic predict();
    logic [63:0] wide_result;

    for (int lane = 0; lane < 2; lane++)
      prediction[lane] = old_value[lane];
    if (!valid)
      return;

    if (element_type == TYPE_INT64) begin
      wide_result = integer_result(op, 64, {old_value[1], old_value[0]}, {operand[1], operand[0]},
                                   {swap_value[1], swap_value[0]});
      if (active[0])
        prediction[0] = wide_result[31:0];
      if (active[1])
        prediction[1] = wide_result[63:32];
      return;
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (!active[lane])
        continue;
      if (element_type == TYPE_INT32) begin
        wide_result = integer_result(op, 32, 64'(old_value[lane]), 64'(operand[lane]), 64'(swap_value[lane]));
        prediction[lane] = wide_result[31:0];
      end else begin
        prediction[lane] = float_result(op, old_value[lane], operand[lane]);
      end
    end
  endtask

  // one cycle: predict the inputs now driven, let the edge take them, then check the pair
  // that entered two edges earlier
  task automatic step(input string name);
    predict();
    @(negedge clk);
    for (int stage = 2; stage > 0; stage--) begin
      for (int lane = 0; lane < 2; lane++)
        expected[stage][lane] = expected[stage - 1][lane];
      expected_live[stage] = expected_live[stage - 1];
      expected_name[stage] = expected_name[stage - 1];
    end
    for (int lane = 0; lane < 2; lane++)
      expected[0][lane] = prediction[lane];
    expected_live[0] = 1'b1;
    expected_name[0] = name;
    if (expected_live[2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (result[lane] === expected[2][lane]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= REPORT_LIMIT)
            $display("mismatch %s lane %0d: result %h expected %h", expected_name[2], lane,
                     result[lane], expected[2][lane]);
        end
      end
    end
  endtask

  task automatic drive(input logic [3:0] code, input logic [2:0] kind, input logic [1:0] lanes,
                       input logic [31:0] a0, input logic [31:0] b0, input logic [31:0] s0,
                       input logic [31:0] a1, input logic [31:0] b1, input logic [31:0] s1);
    valid = 1'b1;
    op = code;
    element_type = kind;
    active = lanes;
    old_value[0] = a0;
    operand[0] = b0;
    swap_value[0] = s0;
    old_value[1] = a1;
    operand[1] = b1;
    swap_value[1] = s1;
  endtask

  // reference spot checks
  logic [31:0] reference_cases [14][3] = '{
    '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'h3440_0000, 32'h3F80_0002},
    '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
    '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},
    '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h8000_0000, 32'h0000_0000, 32'h0000_0000},
    '{32'hBF80_0000, 32'h3F80_0000, 32'h0000_0000},
    '{32'h0080_0001, 32'h8080_0000, 32'h0000_0000},
    '{32'h8000_0001, 32'h0000_0000, 32'h0000_0000},
    '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
    '{32'hFFC0_0001, 32'h3F80_0000, 32'h7FC0_0000},
    '{32'h4040_0000, 32'hBF80_0000, 32'h4000_0000},
    '{32'h0100_0001, 32'h8080_0000, 32'h0080_0002},
    '{32'hFF7F_FFFF, 32'hF380_0000, 32'hFF80_0000}
  };

  // operand sources
  function automatic logic [31:0] pick_integer();
    case ($urandom_range(0, 5))
      0: return 32'($urandom_range(0, 15));
      1: return 32'hFFFF_FFFF - 32'($urandom_range(0, 3));
      2: return 32'h8000_0000 - 32'($urandom_range(0, 2)) + 32'($urandom_range(0, 2));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] pick_special();
    case ($urandom_range(0, 15))
      0:  return 32'h0000_0000;
      1:  return 32'h8000_0000;
      2:  return 32'h7F80_0000;
      3:  return 32'hFF80_0000;
      4:  return FP32_QNAN;
      5:  return {$urandom_range(0, 1) == 1, 8'hFF, 1'b0, 22'($urandom_range(1, 32'h3F_FFFF))};
      6:  return {$urandom_range(0, 1) == 1, 8'hFF, 1'b1, 22'($urandom)};
      7:  return {$urandom_range(0, 1) == 1, 31'd1};
      8:  return {$urandom_range(0, 1) == 1, 8'd0, 23'h7F_FFFF};
      9:  return {$urandom_range(0, 1) == 1, 8'd0, 23'($urandom)};
      10: return {$urandom_range(0, 1) == 1, 8'd1, 23'd0};
      11: return {$urandom_range(0, 1) == 1, 8'hFE, 23'h7F_FFFF};
      12: return 32'h3F80_0000;
      13: return 32'hBF80_0000;
      14: return {$urandom_range(0, 1) == 1, 8'($urandom_range(1, 3)), 23'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [22:0] pick_mantissa();
    case ($urandom_range(0, 3))
      0: return 23'd0;
      1: return 23'h40_0000 >> $urandom_range(0, 22);
      2: return 23'h7F_FFFF;
      default: return 23'($urandom);
    endcase
  endfunction

  // operand pairs that reach alignment, cancellation, ties and the exponent limits
  task automatic pick_float_pair(output logic [31:0] a, output logic [31:0] b);
    int exponent;
    int distance;

    exponent = $urandom_range(1, 254);
    a = {$urandom_range(0, 1) == 1, 8'(exponent), pick_mantissa()};
    case ($urandom_range(0, 7))
      0: begin
        a = $urandom;
        b = $urandom;
      end
      1: begin
        distance = $urandom_range(0, 60) - 30;
        exponent = exponent + distance;
        if (exponent < 0)
          exponent = 0;
        if (exponent > 254)
          exponent = 254;
        b = {$urandom_range(0, 1) == 1, 8'(exponent), pick_mantissa()};
      end
      2: begin
        b = {~a[31], a[30:0] + 31'($urandom_range(0, 6)) - 31'd3};
      end
      3: begin
        b = {~a[31], a[30:23] - 8'($urandom_range(0, 2)), 23'($urandom)};
      end
      4: begin
        a = pick_special();
        b = ($urandom_range(0, 1) == 1) ? pick_special() : $urandom;
        if ($urandom_range(0, 1) == 1)
          {a, b} = {b, a};
      end
      5: begin
        a = {$urandom_range(0, 1) == 1, 8'($urandom_range(240, 254)), pick_mantissa()};
        b = {$urandom_range(0, 1) == 1, 8'($urandom_range(240, 254)), pick_mantissa()};
      end
      6: begin
        a = {$urandom_range(0, 1) == 1, 8'($urandom_range(0, 6)), 23'($urandom)};
        b = {$urandom_range(0, 1) == 1, 8'($urandom_range(0, 6)), 23'($urandom)};
      end
      default: begin
        distance = $urandom_range(1, 27);
        exponent = exponent - distance;
        if (exponent < 1)
          exponent = 1;
        b = {$urandom_range(0, 1) == 1, 8'(exponent), pick_mantissa()};
      end
    endcase
  endtask

  task automatic drive_random();
    logic [3:0]  code;
    logic [2:0]  kind;
    logic [31:0] a [2];
    logic [31:0] b [2];
    logic [31:0] s [2];

    case ($urandom_range(0, 7))
      0: code = OP_FETCH_ADD;
      1: code = OP_SWAP;
      2: code = OP_CAS;
      3: code = OP_SMIN;
      4: code = OP_SMAX;
      5: code = OP_UMIN;
      6: code = OP_UMAX;
      default: code = OP_VADD;
    endcase
    kind = 3'($urandom_range(0, 1));
    if ((code == OP_FETCH_ADD) || (code == OP_SMIN) || (code == OP_SMAX))
      kind = 3'($urandom_range(0, 2));
    if (code == OP_VADD)
      kind = 3'($urandom_range(0, 3));
    if ((kind == TYPE_FP32) || (kind == TYPE_BF16))
      kind = ($urandom_range(0, 3) == 0) ? kind : TYPE_FP32;

    for (int lane = 0; lane < 2; lane++) begin
      s[lane] = $urandom;
      if ((kind == TYPE_FP32) || (kind == TYPE_BF16)) begin
        pick_float_pair(a[lane], b[lane]);
        if (kind == TYPE_BF16)
          b[lane][15:0] = 16'd0;
      end else begin
        a[lane] = pick_integer();
        b[lane] = ($urandom_range(0, 3) == 0) ? a[lane] : pick_integer();
      end
    end

    // 64-bit elements: equal upper halves and carries across the pair
    if (kind == TYPE_INT64) begin
      if ($urandom_range(0, 2) == 0)
        b[1] = a[1];
      if ($urandom_range(0, 3) == 0)
        b[0] = a[0];
      if ($urandom_range(0, 4) == 0)
        a[0] = 32'hFFFF_FFFF;
    end

    drive(code, kind, 2'b11, a[0], b[0], s[0], a[1], b[1], s[1]);
    valid = $urandom_range(0, 9) != 0;
    if ($urandom_range(0, 7) == 0)
      active = (kind == TYPE_INT64) ? 2'b00 : 2'($urandom_range(0, 2));
    scan_en = $urandom_range(0, 31) == 0;
  endtask

  logic [31:0] watchdog_cycles = 0;

  always @(posedge clk) begin
    watchdog_cycles <= watchdog_cycles + 1;
    if (watchdog_cycles == 32'd2_000_000) begin
      $display("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed + 1);
      finished = 1'b1;
    end
  end

  initial begin
    logic [31:0] a;
    logic [31:0] b;

    for (int stage = 0; stage < 3; stage++)
      expected_live[stage] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      old_value[lane] = '0;
      operand[lane] = '0;
      swap_value[lane] = '0;
    end

    foreach (reference_cases[index]) begin
      a = float_add(reference_cases[index][0], reference_cases[index][1]);
      b = float_add(reference_cases[index][1], reference_cases[index][0]);
      if ((a == reference_cases[index][2]) && (b == reference_cases[index][2])) begin
        passed++;
      end else begin
        failed++;
        $display("reference case %0d: %h + %h gives %h, expected %h", index, reference_cases[index][0],
                 reference_cases[index][1], a, reference_cases[index][2]);
      end
    end

    // directed integer cases
    drive(OP_FETCH_ADD, TYPE_INT32, 2'b11, 32'hFFFF_FFFF, 32'd1, 0, 32'h7FFF_FFFF, 32'd1, 0);
    step("int32 add wrap");
    drive(OP_FETCH_ADD, TYPE_INT64, 2'b11, 32'hFFFF_FFFF, 32'd1, 0, 32'h0000_0001, 32'd0, 0);
    step("int64 add carry");
    drive(OP_VADD, TYPE_INT64, 2'b11, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 32'd0, 0);
    step("int64 add wrap");
    drive(OP_SMIN, TYPE_INT64, 2'b11, 32'h0000_0005, 32'hFFFF_FFFF, 0, 32'h8000_0000, 32'h8000_0000, 0);
    step("int64 smin equal high");
    drive(OP_SMAX, TYPE_INT64, 2'b11, 32'h0000_0005, 32'hFFFF_FFFF, 0, 32'h8000_0000, 32'h8000_0000, 0);
    step("int64 smax equal high");
    drive(OP_UMIN, TYPE_INT64, 2'b11, 32'hFFFF_FFFF, 32'h0000_0000, 0, 32'h1234_5678, 32'h1234_5678, 0);
    step("int64 umin equal high");
    drive(OP_UMAX, TYPE_INT64, 2'b11, 32'h0000_0000, 32'h0000_0001, 0, 32'h0000_0000, 32'hFFFF_FFFF, 0);
    step("int64 umax");
    drive(OP_SMIN, TYPE_INT64, 2'b11, 32'h0000_0000, 32'h0000_0001, 0, 32'h0000_0000, 32'hFFFF_FFFF, 0);
    step("int64 smin sign");
    drive(OP_CAS, TYPE_INT64, 2'b11, 32'hAAAA_0001, 32'hAAAA_0001, 32'h1111_1111, 32'h5555_0002, 32'h5555_0002, 32'h2222_2222);
    step("int64 cas equal");
    drive(OP_CAS, TYPE_INT64, 2'b11, 32'hAAAA_0001, 32'hAAAA_0001, 32'h1111_1111, 32'h5555_0002, 32'h5555_0003, 32'h2222_2222);
    step("int64 cas high differs");
    drive(OP_CAS, TYPE_INT64, 2'b11, 32'hAAAA_0001, 32'hAAAA_0000, 32'h1111_1111, 32'h5555_0002, 32'h5555_0002, 32'h2222_2222);
    step("int64 cas low differs");
    drive(OP_CAS, TYPE_INT32, 2'b11, 32'd7, 32'd7, 32'd9, 32'd7, 32'd8, 32'd9);
    step("int32 cas");
    drive(OP_SWAP, TYPE_INT32, 2'b01, 32'd1, 32'd2, 0, 32'd3, 32'd4, 0);
    step("int32 swap one active");
    drive(OP_SMIN, TYPE_INT32, 2'b11, 32'h8000_0000, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF, 32'd0, 0);
    step("int32 smin");
    drive(OP_UMAX, TYPE_INT32, 2'b11, 32'h8000_0000, 32'h7FFF_FFFF, 0, 32'hFFFF_FFFF, 32'd0, 0);
    step("int32 umax");
    drive(OP_FETCH_ADD, TYPE_INT64, 2'b00, 32'hFFFF_FFFF, 32'd1, 0, 32'd1, 32'd1, 0);
    step("int64 inactive");
    drive(OP_SWAP, TYPE_INT64, 2'b11, 32'd1, 32'd2, 0, 32'd3, 32'd4, 0);
    valid = 1'b0;
    step("valid low");

    // directed binary32 cases
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h8000_0000, 32'h0000_0000, 0, 32'h8000_0000, 32'h8000_0000, 0);
    step("fp zeros");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h8000_0001, 32'h8000_0000, 0, 32'h807F_FFFF, 32'h0000_0000, 0);
    step("fp subnormal inputs");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h0080_0001, 32'h8080_0000, 0, 32'h8100_0000, 32'h0080_0001, 0);
    step("fp subnormal sums");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h3F80_0000, 32'hBF80_0000, 0, 32'hC0A0_0000, 32'h40A0_0000, 0);
    step("fp exact cancellation");
    drive(OP_FETCH_ADD, TYPE_FP32, 2'b11, 32'h3F80_0000, 32'h3380_0000, 0, 32'h3F80_0001, 32'h3380_0000, 0);
    step("fp ties to even");
    drive(OP_FETCH_ADD, TYPE_FP32, 2'b11, 32'h3F80_0000, 32'h3380_0001, 0, 32'h3F80_0000, 32'hB380_0000, 0);
    step("fp near ties");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h7F7F_FFFF, 32'h7F7F_FFFF, 0, 32'hFF7F_FFFF, 32'hF380_0000, 0);
    step("fp overflow");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h7F7F_FFFF, 32'h7300_0000, 0, 32'h7F7F_FFFF, 32'h72FF_FFFF, 0);
    step("fp overflow by rounding");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h7F80_0000, 32'hFF80_0000, 0, 32'hFF80_0000, 32'h3F80_0000, 0);
    step("fp infinities");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h7F80_0001, 32'h3F80_0000, 0, 32'h3F80_0000, 32'hFFC0_0000, 0);
    step("fp nan");
    drive(OP_VADD, TYPE_FP32, 2'b11, 32'h7F80_0000, 32'h7FC0_0000, 0, 32'h4B7F_FFFF, 32'h3F00_0000, 0);
    step("fp inf and nan, carry");
    drive(OP_VADD, TYPE_BF16, 2'b11, 32'h3F80_0000, 32'h3F80_0000, 0, 32'h4049_0FDB, 32'hBF80_0000, 0);
    step("bf16 widened");
    drive(OP_SMIN, TYPE_FP32, 2'b11, 32'h0000_0000, 32'h8000_0000, 0, 32'h8000_0000, 32'h0000_0000, 0);
    step("fp min zeros");
    drive(OP_SMAX, TYPE_FP32, 2'b11, 32'h0000_0000, 32'h8000_0000, 0, 32'h8000_0000, 32'h0000_0000, 0);
    step("fp max zeros");
    drive(OP_SMIN, TYPE_FP32, 2'b11, 32'h0000_0001, 32'h0000_0000, 0, 32'h8000_0002, 32'h8000_0001, 0);
    step("fp min subnormals");
    drive(OP_SMAX, TYPE_FP32, 2'b11, 32'h0000_0001, 32'h0000_0000, 0, 32'h8000_0002, 32'h8000_0001, 0);
    step("fp max subnormals");
    drive(OP_SMAX, TYPE_FP32, 2'b11, 32'hFF80_0000, 32'h7F80_0000, 0, 32'h7FC0_0001, 32'h3F80_0000, 0);
    step("fp max inf and nan");
    drive(OP_SMIN, TYPE_FP32, 2'b11, 32'hBF80_0000, 32'hC000_0000, 0, 32'h3F80_0000, 32'hFF80_0001, 0);
    step("fp min negative and nan");
    drive(OP_VADD, TYPE_FP32, 2'b10, 32'h3F80_0000, 32'h3F80_0000, 0, 32'h3F80_0000, 32'h3F80_0000, 0);
    step("fp one active");

    // back to back adds
    for (int index = 0; index < 8; index++) begin
      drive(OP_VADD, TYPE_FP32, 2'b11, 32'h3F80_0000 + 32'(index), 32'hBF80_0000, 0,
            32'h4000_0000, 32'h3400_0000 + 32'(index), 0);
      step("fp back to back");
    end

    for (int index = 0; index < RANDOM_VECTORS; index++) begin
      drive_random();
      step("random");
    end

    valid = 1'b0;
    repeat (4)
      step("drain");

    $display("%0d passed, %0d failed", passed, failed);
    finished = 1'b1;
  end

endmodule

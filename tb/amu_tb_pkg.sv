package amu_tb_pkg;

  import amu_ref_pkg::*;

  // bench inputs of the unit change this long after a clock edge (ns)
  localparam real DRIVE_DELAY = 0.1;

  // dram contents, read and written by the dram model and read by the checker
  logic [511:0] dram_lines [logic [33:0]];

  // lines read and written, in the order the dram model took them
  logic [33:0] dram_read_log [$];
  logic [33:0] dram_write_log [$];

  // read data beats that the dram model sends next, one a cycle in this order, even while it holds reads
  typedef struct {
    logic [33:0] addr;
    logic        half;
  } read_order_t;

  read_order_t dram_read_order [$];

  function automatic logic [511:0] dram_read(logic [33:0] addr);
    if (dram_lines.exists(addr))
      return dram_lines[addr];
    return line_seed(addr);
  endfunction

  function automatic void dram_write(logic [33:0] addr, logic [511:0] line);
    dram_lines[addr] = line;
  endfunction

  // The functions below stay out of line (no_inline_task) because inlining them at every call site
  // made the bench take many minutes to compile.

  // xorshift64*, so that every run depends on +seed alone
  function automatic int unsigned next_random(inout longint unsigned state);
    /* verilator no_inline_task */
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    /* verilator no_inline_task */
    if (high <= low)
      return low;
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_words(inout longint unsigned state);
    /* verilator no_inline_task */
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = next_random(state);
    return value;
  endfunction

  // binary32 values rich in zeros, subnormals, infinities and nans
  function automatic logic [31:0] random_fp32(inout longint unsigned state);
    /* verilator no_inline_task */
    logic [31:0] value;
    case (random_range(state, 0, 3))
      0: begin
        case (random_range(state, 0, 15))
          0:  return 32'h0000_0000;
          1:  return 32'h8000_0000;
          2:  return 32'h0000_0001;
          3:  return 32'h807f_ffff;
          4:  return 32'h0080_0000;
          5:  return 32'h7f7f_ffff;
          6:  return 32'hff7f_ffff;
          7:  return 32'h7f80_0000;
          8:  return 32'hff80_0000;
          9:  return 32'h7fc0_0000;
          10: return 32'h7f80_0001;
          11: return 32'hffc0_0001;
          12: return 32'h3f80_0000;
          13: return 32'hbf80_0000;
          14: return 32'h3380_0000;
          default: return 32'h4b00_0000;
        endcase
      end
      1: return next_random(state);
      default: begin
        value = next_random(state);
        value[30:23] = 8'(random_range(state, 110, 140));
        return value;
      end
    endcase
  endfunction

  function automatic logic [255:0] random_fp32_words(inout longint unsigned state);
    /* verilator no_inline_task */
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_fp32(state);
    return value;
  endfunction

  function automatic logic [255:0] random_bf16_words(inout longint unsigned state);
    /* verilator no_inline_task */
    logic [255:0] value;
    logic [31:0]  element;
    value = random_words(state);
    for (int i = 0; i < 8; i++) begin
      element = random_fp32(state);
      value[16*i +: 16] = element[31:16];
    end
    return value;
  endfunction

  function automatic logic [31:0] random_byte_mask(inout longint unsigned state, input logic [3:0] op,
                                                   input logic [2:0] kind);
    /* verilator no_inline_task */
    logic [31:0] mask;
    int          width;
    width = (kind == TYPE_INT64) ? 8 : 4;
    case (random_range(state, 0, 5))
      0, 1: mask = '1;
      2: mask = (width == 8) ? 32'hff << (8 * random_range(state, 0, 3)) : 32'hf << (4 * random_range(state, 0, 7));
      3: begin
        mask = '0;
        for (int e = 0; e < 32 / width; e++)
          if (next_random(state) % 2 == 1)
            for (int b = 0; b < width; b++)
              mask[width*e + b] = 1'b1;
      end
      4: mask = next_random(state);
      default: mask = (next_random(state) % 4 == 0) ? '0 : next_random(state) & next_random(state);
    endcase
    if (op == OP_CAS)
      mask = (next_random(state) % 2 == 1) ? (mask & 32'h0000_ffff) : (mask & 32'hffff_0000);
    return mask;
  endfunction

  function automatic void random_op_type(inout longint unsigned state, output logic [3:0] op, output logic [2:0] kind);
    /* verilator no_inline_task */
    case (random_range(state, 0, 20))
      0:  begin op = OP_FETCH_ADD; kind = TYPE_INT32; end
      1:  begin op = OP_FETCH_ADD; kind = TYPE_INT64; end
      2:  begin op = OP_FETCH_ADD; kind = TYPE_FP32;  end
      3:  begin op = OP_SWAP;      kind = TYPE_INT32; end
      4:  begin op = OP_SWAP;      kind = TYPE_INT64; end
      5:  begin op = OP_CAS;       kind = TYPE_INT32; end
      6:  begin op = OP_CAS;       kind = TYPE_INT64; end
      7:  begin op = OP_SMIN;      kind = TYPE_INT32; end
      8:  begin op = OP_SMIN;      kind = TYPE_INT64; end
      9:  begin op = OP_SMIN;      kind = TYPE_FP32;  end
      10: begin op = OP_SMAX;      kind = TYPE_INT32; end
      11: begin op = OP_SMAX;      kind = TYPE_INT64; end
      12: begin op = OP_SMAX;      kind = TYPE_FP32;  end
      13: begin op = OP_UMIN;      kind = TYPE_INT32; end
      14: begin op = OP_UMIN;      kind = TYPE_INT64; end
      15: begin op = OP_UMAX;      kind = TYPE_INT32; end
      16: begin op = OP_UMAX;      kind = TYPE_INT64; end
      17: begin op = OP_VADD;      kind = TYPE_INT32; end
      18: begin op = OP_VADD;      kind = TYPE_INT64; end
      19: begin op = OP_VADD;      kind = TYPE_FP32;  end
      default: begin op = OP_VADD; kind = TYPE_BF16;  end
    endcase
  endfunction

  function automatic longint unsigned seed_state(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = {32'(seed), 32'(stream)} ^ 64'h9e37_79b9_7f4a_7c15;
    if (state == 0)
      state = 64'd1;
    for (int i = 0; i < 8; i++)
      void'(next_random(state));
    return state;
  endfunction

  // an accepted beat and the answers it may get
  typedef struct {
    beat_t  beat;
    int     group;
    longint seq;
    longint accepted;
    bit     invalid;
    bit     enable_sure;
    bit     enable_value;
    int     chain;
    int     limit_low;
    bit     must_refuse;
  } record_t;

  function automatic logic [33:0] line_of(int tag, int set);
    /* verilator no_inline_task */
    return {27'(tag), 7'(set)};
  endfunction

  function automatic beat_t make_beat(logic [3:0] op, logic [2:0] kind, logic [33:0] addr, logic half,
                                      logic [255:0] data, logic [31:0] mask, int host, bit last = 1'b1,
                                      bit first = 1'b1);
    /* verilator no_inline_task */
    beat_t beat;
    beat.data = data;
    beat.mask = mask;
    beat.op   = op;
    beat.kind = kind;
    beat.host = 4'(host);
    beat.tag  = '0;
    beat.addr = addr;
    beat.half = half;
    beat.last = last;
    beat.first = first;
    return beat;
  endfunction

  // the unit's count can still hold a beat that issued the cycle before, one more than is waiting
  function automatic bit retry_plausible(record_t record);
    /* verilator no_inline_task */
    return record.chain > 0 && record.chain + 1 >= record.limit_low;
  endfunction

  function automatic bit may_refuse(record_t record);
    /* verilator no_inline_task */
    return record.invalid || !record.enable_sure || !record.enable_value || retry_plausible(record);
  endfunction

  function automatic string describe(record_t record);
    /* verilator no_inline_task */
    return $sformatf("host %0d tag %0d line %h half %0d op %0d type %0d mask %h (beat %0d, accepted at cycle %0d)",
                     record.beat.host, record.beat.tag, record.beat.addr, record.beat.half, record.beat.op,
                     record.beat.kind, record.beat.mask, record.seq, record.accepted);
  endfunction

  function automatic logic [255:0] pack32(logic [31:0] values [8]);
    /* verilator no_inline_task */
    logic [255:0] packed_value;
    for (int i = 0; i < 8; i++)
      packed_value[32*i +: 32] = values[i];
    return packed_value;
  endfunction

  function automatic logic [255:0] pack64(logic [63:0] values [4]);
    /* verilator no_inline_task */
    logic [255:0] packed_value;
    for (int k = 0; k < 4; k++)
      packed_value[64*k +: 64] = values[k];
    return packed_value;
  endfunction

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

endpackage

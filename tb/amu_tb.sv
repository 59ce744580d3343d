`timescale 1ns/1ps

module amu_tb;

  import amu_ref_pkg::*;
  import amu_tb_pkg::*;

  // measurement groups
  localparam int GROUP_NONE       = 0;
  localparam int GROUP_LATENCY    = 1;
  localparam int GROUP_SCALAR     = 2;
  localparam int GROUP_HOT        = 3;
  localparam int GROUP_REDUCE     = 4;
  localparam int GROUP_RANDOM_WAY = 5;
  localparam int GROUP_CHAIN      = 6;
  localparam int GROUP_WATCH      = 7;

  // eight, not seven: with seven groups Verilator 5.046 lost push_back on elements of group_times
  localparam int GROUPS           = 8;

  // resets around late read data
  localparam int LATE_CORE_FIRST     = 0;
  localparam int LATE_REGISTER_FIRST = 1;
  localparam int LATE_MEETING        = 2;

  // register addresses
  localparam logic [5:0] CSR_CONTROL     = 6'h00;
  localparam logic [5:0] CSR_CHAIN_LIMIT = 6'h01;
  localparam logic [5:0] CSR_STATUS      = 6'h02;
  localparam logic [5:0] CSR_FLUSH       = 6'h03;
  localparam logic [5:0] CSR_RETRY       = 6'h04;
  localparam logic [5:0] CSR_ERROR       = 6'h05;
  localparam logic [5:0] CSR_DISABLED    = 6'h06;
  localparam logic [5:0] CSR_DROP        = 6'h07;

  string           test_name;
  int unsigned     seed;
  bit              stream_print;
  real             period_ns;
  longint unsigned random_state;

  // dut ports
  logic         clk;
  logic         rst_n;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [255:0] req_data;
  logic [31:0]  req_mask;
  logic [3:0]   req_op;
  logic [2:0]   req_type;
  logic [3:0]   req_host;
  logic [7:0]   req_tag;
  logic [33:0]  req_addr;
  logic         req_half;
  logic         req_last;
  logic         req_first;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_data;
  logic [3:0]   rsp_host;
  logic [7:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         rsp_last;
  logic         mrq_valid;
  logic         mrq_ready;
  logic [33:0]  mrq_addr;
  logic [7:0]   mrq_id;
  logic         mrd_valid;
  logic [255:0] mrd_data;
  logic [7:0]   mrd_id;
  logic         mrd_half;
  logic         mwr_valid;
  logic         mwr_ready;
  logic [33:0]  mwr_addr;
  logic [255:0] mwr_data;
  logic         mwr_half;
  logic         mwr_last;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_we;
  logic [5:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  amu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .req_mask   (req_mask),
    .req_op     (req_op),
    .req_type   (req_type),
    .req_host   (req_host),
    .req_tag    (req_tag),
    .req_addr   (req_addr),
    .req_half   (req_half),
    .req_last   (req_last),
    .req_first  (req_first),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_host   (rsp_host),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .rsp_last   (rsp_last),
    .mrq_valid  (mrq_valid),
    .mrq_ready  (mrq_ready),
    .mrq_addr   (mrq_addr),
    .mrq_id     (mrq_id),
    .mrd_valid  (mrd_valid),
    .mrd_data   (mrd_data),
    .mrd_id     (mrd_id),
    .mrd_half   (mrd_half),
    .mwr_valid  (mwr_valid),
    .mwr_ready  (mwr_ready),
    .mwr_addr   (mwr_addr),
    .mwr_data   (mwr_data),
    .mwr_half   (mwr_half),
    .mwr_last   (mwr_last),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // dram
  logic dram_judge;
  logic dram_hold;
  logic dram_hold_stale;
  logic dram_quiet;
  int   dram_epoch;
  int   dram_restart;
  logic dram_restart_discard;
  int   dram_latency_min;
  int   dram_latency_max;
  int   dram_mrq_percent;
  int   dram_mwr_percent;
  int   dram_stretch;
  int   dram_reads_pending;
  logic dram_inject;
  logic [4:0] dram_inject_entry;
  logic [2:0] dram_inject_step;
  logic mrd_stale;

  amu_dram_model dram (
    .clk               (clk),
    .judge             (dram_judge),
    .hold              (dram_hold),
    .hold_stale        (dram_hold_stale),
    .quiet             (dram_quiet),
    .epoch             (dram_epoch),
    .restart           (dram_restart),
    .restart_discard   (dram_restart_discard),
    .latency_min       (dram_latency_min),
    .latency_max       (dram_latency_max),
    .mrq_ready_percent (dram_mrq_percent),
    .mwr_ready_percent (dram_mwr_percent),
    .ready_stretch     (dram_stretch),
    .inject            (dram_inject),
    .inject_entry      (dram_inject_entry),
    .inject_generation_step (dram_inject_step),
    .reads_pending     (dram_reads_pending),
    .mrq_valid         (mrq_valid),
    .mrq_ready         (mrq_ready),
    .mrq_addr          (mrq_addr),
    .mrq_id            (mrq_id),
    .mrd_valid         (mrd_valid),
    .mrd_data          (mrd_data),
    .mrd_id            (mrd_id),
    .mrd_half          (mrd_half),
    .mrd_stale         (mrd_stale),
    .mwr_valid         (mwr_valid),
    .mwr_ready         (mwr_ready),
    .mwr_addr          (mwr_addr),
    .mwr_data          (mwr_data),
    .mwr_half          (mwr_half),
    .mwr_last          (mwr_last)
  );

  typedef struct {
    beat_t beat;
    int    group;
  } offer_t;

  // run state
  bit     test_start;
  bit     test_done;
  bit     started;
  longint cycle;
  longint watchdog_cycles;
  int     release_quiet_edges;
  bit     judge_core;
  bit     judge_csr;
  bit     core_reset_active;
  int     core_reset_edges;
  int     core_release_edges;
  bit     csr_reset_active;
  int     csr_reset_edges;
  int     csr_edges;

  // request driver
  logic   next_valid;
  beat_t  next_beat;
  logic   next_rsp_ready;
  offer_t offers [$];
  offer_t on_port;
  bit     port_busy;
  bit     port_quiet;
  int     idle_percent;
  int     window_group;
  int     window_limit;
  int     next_tag [16];
  bit     traffic_done;
  bit     registers_done;

  // response port
  int     rsp_percent;
  int     rsp_stretch;
  int     rsp_stretch_left;
  bit           rsp_held;
  logic [255:0] rsp_held_data;
  logic [3:0]   rsp_held_host;
  logic [7:0]   rsp_held_tag;
  logic [2:0]   rsp_held_status;
  logic         rsp_held_last;

  // outstanding beats and the reference
  record_t      records [longint];
  longint       outstanding [$];
  longint       id_owner [4096];
  longint       next_seq;
  longint       last_refusal_seq;
  logic [511:0] ref_lines [logic [33:0]];
  bit           touched [logic [33:0]];

  // beats with req_first low after a core reset are taken and dropped
  bit           resync;
  int           dropped_beats;
  bit           dropped_id [4096];

  // line buffer ways by the fill rule, true for orderly streams only
  logic [33:0]  way_line [128][2];
  bit           way_valid [128][2];
  bit           way_older [128];
  bit           empty_fill_way;

  // flush in progress from its acknowledge until req_ready rises
  bit           flush_active;
  bit           flush_writes_held;

  // beats of GROUP_WATCH must be answered within watch_bound cycles
  longint       watch_bound;

  // flush write-backs must follow every answer
  bit           flush_answers_first;
  longint       last_accept_cycle;
  longint       last_accept_seq;
  logic [7:0]   mrq_id_log [$];

  // configuration as the core should hold it
  bit     enable_sure;
  bit     enable_value;
  int     limit_low;

  // counts since the last core reset
  int     retry_seen;
  int     error_seen;
  int     disabled_seen;
  int     drop_expected;
  bit     count_drops;

  // measurements
  int     group_waiting [GROUPS];
  int     group_ok [GROUPS];
  int     group_retry [GROUPS];
  longint group_times [GROUPS][$];
  longint group_latency [GROUPS];

  // register requester
  typedef struct {
    bit          write;
    logic [5:0]  addr;
    logic [31:0] value;
    int          extra_hold;
  } csr_request_t;

  csr_request_t csr_queue [$];
  logic [31:0]  csr_result;
  int           csr_requested;
  int           csr_completed;

  // register port monitor
  logic        csr_ack_seen;
  logic        csr_req_seen;
  logic [31:0] csr_rdata_seen;

  function automatic void fail(string reason);
    bench_fail($sformatf("%s (cycle %0d)", reason, cycle));
  endfunction

  function automatic int unsigned random32();
    return next_random(random_state);
  endfunction

  function automatic int pick(int low, int high);
    return random_range(random_state, low, high);
  endfunction

  function automatic logic [255:0] random_data();
    return random_words(random_state);
  endfunction

  function automatic logic [255:0] random_fp32_data();
    return random_fp32_words(random_state);
  endfunction

  function automatic logic [255:0] random_bf16_data();
    return random_bf16_words(random_state);
  endfunction

  function automatic logic [31:0] random_mask(logic [3:0] op, logic [2:0] kind);
    return random_byte_mask(random_state, op, kind);
  endfunction

  function automatic void random_pair(output logic [3:0] op, output logic [2:0] kind);
    random_op_type(random_state, op, kind);
  endfunction

  // the reference never reads the dram model, whose lines may already hold later write-backs
  function automatic logic [511:0] ref_line(logic [33:0] addr);
    if (ref_lines.exists(addr))
      return ref_lines[addr];
    return line_seed(addr);
  endfunction

  function automatic logic [255:0] ref_half(logic [33:0] addr, logic half);
    logic [511:0] line;
    line = ref_line(addr);
    return half ? line[511:256] : line[255:0];
  endfunction

  // operands that fit the old value often enough to be interesting
  function automatic logic [255:0] random_operand(logic [3:0] op, logic [2:0] kind, logic [33:0] addr, logic half);
    logic [255:0] value;
    logic [255:0] current;
    if (kind == TYPE_BF16)
      return random_bf16_data();
    value = (kind == TYPE_FP32) ? random_fp32_data() : random_data();
    if (op == OP_CAS) begin
      current = ref_half(addr, half);
      if (kind == TYPE_INT64) begin
        for (int k = 0; k < 4; k++)
          if (random32() % 3 != 0)
            value[64*k +: 64] = current[64*k +: 64];
      end else begin
        for (int i = 0; i < 8; i++)
          if (random32() % 3 != 0)
            value[32*i +: 32] = current[32*i +: 32];
      end
    end
    if (kind != TYPE_FP32 && op != OP_CAS && random32() % 4 == 0)
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = (random32() % 2 == 1) ? 32'hffff_ffff : 32'h0000_0001;
    return value;
  endfunction

  function automatic void offer(beat_t beat, int group = GROUP_NONE);
    offer_t item;
    item.beat  = beat;
    item.group = group;
    offers.push_back(item);
  endfunction

  function automatic void offer_random(logic [33:0] addr, logic half, int host, bit last = 1'b1,
                                      bit first = 1'b1);
    logic [3:0] op;
    logic [2:0] kind;
    random_pair(op, kind);
    offer(make_beat(op, kind, addr, half, random_operand(op, kind, addr, half), random_mask(op, kind), host, last,
                    first));
  endfunction

  // a request over the whole line, half 0 then half 1
  function automatic void offer_line_random(logic [33:0] addr, int host);
    offer_random(addr, 1'b0, host, 1'b0, 1'b1);
    offer_random(addr, 1'b1, host, 1'b1, 1'b0);
  endfunction

  function automatic int way_of(logic [33:0] addr);
    for (int w = 0; w < 2; w++)
      if (way_valid[addr[6:0]][w] && way_line[addr[6:0]][w] == addr)
        return w;
    return -1;
  endfunction

  // an invalid way first, the way after the last empty-set fill if both are, else the older one
  function automatic void way_use(logic [33:0] addr);
    int  set;
    int  way;
    set = int'(addr[6:0]);
    way = way_of(addr);
    if (way < 0) begin
      if (!way_valid[set][0] && !way_valid[set][1]) begin
        way = int'(empty_fill_way);
        empty_fill_way = !empty_fill_way;
      end else if (!way_valid[set][0]) begin
        way = 0;
      end else if (!way_valid[set][1]) begin
        way = 1;
      end else begin
        way = int'(way_older[set]);
      end
      way_valid[set][way] = 1'b1;
      way_line[set][way]  = addr;
    end
    way_older[set] = (way == 0);
  endfunction

  function automatic void ways_clear(bit core_reset);
    for (int set = 0; set < 128; set++) begin
      way_valid[set][0] = 1'b0;
      way_valid[set][1] = 1'b0;
    end
    if (core_reset)
      empty_fill_way = 1'b0;
  endfunction

  // fetch-add of zero over a whole half returns it unchanged
  function automatic void offer_readback(logic [33:0] addr, logic half, int host);
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, addr, half, '0, '1, host));
  endfunction

  function automatic void offer_preset(logic [33:0] addr, logic half, logic [255:0] value, int host);
    offer(make_beat(OP_SWAP, TYPE_INT64, addr, half, value, '1, host));
  endfunction

  function automatic int free_tag(int host);
    for (int n = 0; n < 256; n++) begin
      next_tag[host] = (next_tag[host] + 1) % 256;
      if (id_owner[host * 256 + next_tag[host]] < 0)
        return next_tag[host];
    end
    return -1;
  endfunction

  function automatic void accept_beat();
    record_t record;
    record_t other;
    int      chain;

    if (resync && !on_port.beat.first) begin
      dropped_beats++;
      dropped_id[{on_port.beat.host, on_port.beat.tag}] = 1'b1;
      return;
    end
    resync = 1'b0;
    dropped_id[{on_port.beat.host, on_port.beat.tag}] = 1'b0;

    record.beat         = on_port.beat;
    record.group        = on_port.group;
    record.seq          = next_seq;
    record.accepted     = cycle;
    record.invalid      = !beat_is_valid(record.beat.op, record.beat.kind, record.beat.mask);
    record.enable_sure  = enable_sure;
    record.enable_value = enable_value;
    record.limit_low    = limit_low;
    record.must_refuse  = 1'b0;
    chain = 0;
    foreach (outstanding[i]) begin
      other = records[outstanding[i]];
      if (other.beat.addr == record.beat.addr && !other.invalid && (!other.enable_sure || other.enable_value))
        chain++;
    end
    record.chain = chain;

    if (!record.invalid && record.enable_sure && record.enable_value)
      way_use(record.beat.addr);

    records[next_seq] = record;
    outstanding.push_back(next_seq);
    group_waiting[record.group]++;
    id_owner[{record.beat.host, record.beat.tag}] = next_seq;
    next_seq++;
  endfunction

  function automatic void take_response();
    record_t  record;
    record_t  other;
    outcome_t expected;
    longint   seq;
    bit       can_enable;
    bit       can_disable;
    bit       allowed;
    int       index;
    int       group;
    string    note;
    logic [511:0] line;

    seq = id_owner[{rsp_host, rsp_tag}];
    if (seq < 0 && dropped_id[{rsp_host, rsp_tag}])
      fail($sformatf("response to host %0d tag %0d, a beat with req_first low taken after a core reset, which must be dropped",
                     rsp_host, rsp_tag));
    if (seq < 0)
      fail($sformatf("response for host %0d tag %0d, which has no beat outstanding", rsp_host, rsp_tag));
    record = records[seq];

    if (stream_print)
      $display("RSP %0d %0d %0d %0d %0d %064h", cycle, rsp_host, rsp_tag, rsp_status, rsp_last, rsp_data);

    if (rsp_last != record.beat.last)
      fail($sformatf("rsp_last %0d for %s", rsp_last, describe(record)));

    can_enable  = !record.enable_sure || record.enable_value;
    can_disable = !record.enable_sure || !record.enable_value;
    case (rsp_status)
      STATUS_OK:       allowed = can_enable && !record.invalid && !record.must_refuse;
      STATUS_RETRY:    allowed = can_enable && !record.invalid && retry_plausible(record);
      STATUS_ERROR:    allowed = can_enable && record.invalid;
      STATUS_DISABLED: allowed = can_disable;
      default:         allowed = 1'b0;
    endcase
    if (!allowed) begin
      note = record.must_refuse ? "a later beat of the line was answered OK first" : "";
      fail($sformatf("status %0d is wrong for %s (%0d earlier beats of the line outstanding, limit %0d, enable %0d) %s",
                     rsp_status, describe(record), record.chain, record.limit_low, record.enable_value, note));
    end

    if (rsp_status == STATUS_OK) begin
      // every earlier beat of the line is answered, or will be refused
      foreach (outstanding[i]) begin
        if (outstanding[i] >= seq)
          break;
        other = records[outstanding[i]];
        if (other.beat.addr == record.beat.addr) begin
          if (!may_refuse(other))
            fail($sformatf("OK response for %s overtook %s", describe(record), describe(other)));
          records[outstanding[i]].must_refuse = 1'b1;
        end
      end

      expected = execute(ref_half(record.beat.addr, record.beat.half), record.beat);
      if (rsp_data !== expected.rsp_data)
        fail($sformatf("rsp_data for %s\n  operand  %064h\n  old half %064h\n  expected %064h\n  got      %064h",
                       describe(record), record.beat.data, ref_half(record.beat.addr, record.beat.half),
                       expected.rsp_data, rsp_data));
      line = ref_line(record.beat.addr);
      if (record.beat.half)
        line[511:256] = expected.new_half;
      else
        line[255:0] = expected.new_half;
      ref_lines[record.beat.addr] = line;
      touched[record.beat.addr] = 1'b1;

      group = record.group;
      group_ok[group]++;
      group_times[group].push_back(cycle);
      if (cycle - record.accepted > group_latency[group])
        group_latency[group] = cycle - record.accepted;
    end else begin
      if (rsp_data != '0)
        fail($sformatf("rsp_data %h is not zero with status %0d for %s", rsp_data, rsp_status, describe(record)));
      if (seq < last_refusal_seq)
        fail($sformatf("status %0d for %s came after a refusal of a later beat", rsp_status, describe(record)));
      last_refusal_seq = seq;
      case (rsp_status)
        STATUS_RETRY: begin
          retry_seen++;
          group_retry[record.group]++;
        end
        STATUS_ERROR:    error_seen++;
        default:         disabled_seen++;
      endcase
    end

    group_waiting[record.group]--;
    id_owner[{rsp_host, rsp_tag}] = -1;
    records.delete(seq);
    index = -1;
    foreach (outstanding[i])
      if (outstanding[i] == seq)
        index = i;
    outstanding.delete(index);
  endfunction

  function automatic logic random_rsp_ready();
    if (rsp_stretch_left > 0) begin
      rsp_stretch_left--;
      return rsp_ready;
    end
    rsp_stretch_left = (rsp_stretch > 1) ? pick(0, rsp_stretch - 1) : 0;
    return pick(0, 99) < rsp_percent;
  endfunction

  // core clock side of the bench
  always @(posedge clk) begin
    int tag;
    bit second;

    if (started)
      cycle = cycle + 1;
    if (started && cycle > watchdog_cycles)
      fail($sformatf("watchdog at cycle %0d with %0d beats outstanding and %0d waiting", cycle,
                     outstanding.size(), offers.size()));
    if (core_reset_active) begin
      core_reset_edges++;
      if (core_reset_edges == 4)
        judge_core = 1'b1;
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end

    // ports stay quiet in a core reset
    if (core_reset_active && core_reset_edges > 4 && (req_ready || rsp_valid || mrq_valid || mwr_valid))
      fail($sformatf("core reset %0d edges old: req_ready %0d rsp_valid %0d mrq_valid %0d mwr_valid %0d",
                     core_reset_edges, req_ready, rsp_valid, mrq_valid, mwr_valid));

    // the register side needs a csr_clk period at least to see the end of a core reset
    if (judge_core && !core_reset_active && core_release_edges <= release_quiet_edges && req_ready)
      fail($sformatf("req_ready high %0d edges after rst_n rose", core_release_edges));

    // flush from its acknowledge until req_ready rises
    if (flush_active && req_ready) begin
      if (flush_writes_held)
        fail("req_ready high during a flush, with every mwr beat held back");
      flush_ended();
    end

    // request port; the second beat of a request follows the first at once
    if (judge_core && !core_reset_active && req_valid && req_ready) begin
      accept_beat();
      port_busy = 1'b0;
      last_accept_cycle = cycle;
      last_accept_seq   = next_seq - 1;
    end
    if (port_quiet)
      port_busy = 1'b0;
    second = offers.size() > 0 && !offers[0].beat.first;
    if (!port_busy && !port_quiet && offers.size() > 0 &&
        (second || (!(idle_percent > 0 && pick(0, 99) < idle_percent) &&
                    !(window_limit > 0 && offers[0].group == window_group &&
                      group_waiting[window_group] >= window_limit)))) begin
      on_port = offers.pop_front();
      tag = free_tag(on_port.beat.host);
      if (tag < 0 && second)
        fail($sformatf("no free tag of host %0d for the second beat of a request", on_port.beat.host));
      if (tag < 0) begin
        offers.push_front(on_port);
      end else begin
        on_port.beat.tag = 8'(tag);
        port_busy = 1'b1;
      end
    end
    next_valid = port_busy;
    if (port_busy) begin
      next_beat = on_port.beat;
    end else begin
      next_beat.data = random_data();
      next_beat.mask = random32();
      next_beat.op   = 4'(random32());
      next_beat.kind = 3'(random32());
      next_beat.host = 4'(random32());
      next_beat.tag  = 8'(random32());
      next_beat.addr = {2'(random32()), random32()};
      next_beat.half = 1'(random32());
      next_beat.last = 1'(random32());
      next_beat.first = 1'(random32());
    end

    // response port
    if (rsp_held && !core_reset_active && !(rsp_valid && rsp_data == rsp_held_data && rsp_status == rsp_held_status &&
                                            rsp_host == rsp_held_host && rsp_tag == rsp_held_tag &&
                                            rsp_last == rsp_held_last))
      fail($sformatf("response to host %0d tag %0d withdrawn or changed before it was taken",
                     rsp_held_host, rsp_held_tag));
    if (judge_core && rsp_valid && rsp_ready)
      take_response();
    rsp_held        = judge_core && !core_reset_active && rsp_valid && !rsp_ready;
    rsp_held_data   = rsp_data;
    rsp_held_host   = rsp_host;
    rsp_held_tag    = rsp_tag;
    rsp_held_status = rsp_status;
    rsp_held_last   = rsp_last;

    if (mrd_valid && mrd_stale && count_drops)
      drop_expected++;
    if (mrq_valid && mrq_ready)
      mrq_id_log.push_back(mrq_id);
    if (flush_answers_first && mwr_valid && mwr_ready && outstanding.size() != 0)
      fail($sformatf("mwr beat of line %h accepted with %0d beats accepted before the flush unanswered", mwr_addr,
                     outstanding.size()));

    if (group_waiting[GROUP_WATCH] > 0)
      foreach (outstanding[i])
        if (records[outstanding[i]].group == GROUP_WATCH && cycle - records[outstanding[i]].accepted > watch_bound)
          fail($sformatf("no response within %0d cycles for %s", watch_bound, describe(records[outstanding[i]])));

    next_rsp_ready = port_quiet ? 1'b0 : random_rsp_ready();
  end

  // inputs change a little after the edge, so that no gated clock of a netlist sees them change
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    req_valid = next_valid;
    req_data  = next_beat.data;
    req_mask  = next_beat.mask;
    req_op    = next_beat.op;
    req_type  = next_beat.kind;
    req_host  = next_beat.host;
    req_tag   = next_beat.tag;
    req_addr  = next_beat.addr;
    req_half  = next_beat.half;
    req_last  = next_beat.last;
    req_first = next_beat.first;
    rsp_ready = next_rsp_ready;
  end

  // register clock side of the bench
  always @(posedge csr_clk) begin
    csr_edges++;
    if (csr_reset_active) begin
      csr_reset_edges++;
      if (csr_reset_edges == 3)
        judge_csr = 1'b1;
      if (csr_reset_edges > 3 && csr_ack)
        fail($sformatf("csr_ack high %0d register cycles into a register reset", csr_reset_edges));
    end else if (judge_csr) begin
      if (csr_ack && !csr_ack_seen && !csr_req_seen)
        fail("csr_ack rose without csr_req");
      if (csr_ack && csr_ack_seen && csr_req_seen && csr_req && csr_rdata != csr_rdata_seen)
        fail("csr_rdata changed while csr_ack was high");
    end
    csr_ack_seen   = csr_ack;
    csr_req_seen   = csr_req;
    csr_rdata_seen = csr_rdata;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (offers.size() > 0 || port_busy || outstanding.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d beats unanswered and %0d waiting after %0d cycles", outstanding.size(),
                       offers.size(), limit));
    end
  endtask

  // beats still waiting in the ingress may meet a new value
  function automatic void enable_unsure();
    enable_sure = 1'b0;
    foreach (outstanding[i])
      records[outstanding[i]].enable_sure = 1'b0;
  endfunction

  function automatic void limit_may_fall(int limit);
    if (limit < limit_low)
      limit_low = limit;
    foreach (outstanding[i])
      if (records[outstanding[i]].limit_low > limit_low)
        records[outstanding[i]].limit_low = limit_low;
  endfunction

  // register accesses, through one requester process
  task automatic csr_access(input bit write, input logic [5:0] addr, input logic [31:0] value,
                            output logic [31:0] rdata, input int extra_hold = 0);
    csr_request_t request;
    int           ticket;
    request.write      = write;
    request.addr       = addr;
    request.value      = value;
    request.extra_hold = extra_hold;
    csr_queue.push_back(request);
    csr_requested++;
    ticket = csr_requested;
    wait (csr_completed >= ticket);
    rdata = csr_result;
  endtask

  task automatic csr_requester();
    csr_request_t request;
    logic [31:0]  rdata;
    int           waited;
    forever begin
      @(posedge csr_clk);
      if (csr_queue.size() > 0) begin
        request = csr_queue.pop_front();
        if (request.write && request.addr == CSR_CONTROL)
          enable_unsure();
        if (request.write && request.addr == CSR_CHAIN_LIMIT)
          limit_may_fall(int'(request.value[5:0]));

        #(DRIVE_DELAY);
        csr_we    = request.write;
        csr_addr  = request.addr;
        csr_wdata = request.value;
        csr_req   = 1'b1;
        waited = 0;
        do begin
          @(posedge csr_clk);
          waited++;
          if (waited > 500)
            fail($sformatf("no csr_ack for %s of address %h", request.write ? "write" : "read", request.addr));
        end while (!csr_ack);
        rdata = csr_rdata;
        if (request.write && request.addr == CSR_FLUSH && request.value[0] && !flush_active && judge_core &&
            !core_reset_active)
          flush_active = 1'b1;
        if (request.write && rdata != 0)
          fail($sformatf("read data %h of a write to address %h", rdata, request.addr));

        // a write is acknowledged once the core holds the value
        if (request.write && request.addr == CSR_CONTROL) begin
          enable_value = request.value[0];
          enable_sure  = 1'b1;
        end
        if (request.write && request.addr == CSR_CHAIN_LIMIT)
          limit_low = int'(request.value[5:0]);

        repeat (request.extra_hold) begin
          @(posedge csr_clk);
          if (!csr_ack)
            fail($sformatf("csr_ack fell while csr_req was high, address %h", request.addr));
        end
        #(DRIVE_DELAY);
        csr_req   = 1'b0;
        csr_we    = random32() % 2 == 1;
        csr_addr  = 6'(random32());
        csr_wdata = random32();
        waited = 0;
        do begin
          @(posedge csr_clk);
          waited++;
          if (waited > 500)
            fail($sformatf("csr_ack stuck high after address %h", request.addr));
        end while (csr_ack);
        csr_result = rdata;
        csr_completed++;
      end
    end
  endtask

  task automatic csr_write(logic [5:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    csr_access(1'b1, addr, value, rdata);
  endtask

  task automatic csr_expect(logic [5:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    csr_access(1'b0, addr, '0, rdata);
    if (rdata != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  task automatic check_counters(string what);
    wait_cycles(20);
    csr_expect(CSR_RETRY,    (retry_seen    > 16'hffff) ? 32'hffff : retry_seen,    {what, ", RETRY_COUNT"});
    csr_expect(CSR_ERROR,    (error_seen    > 16'hffff) ? 32'hffff : error_seen,    {what, ", ERROR_COUNT"});
    csr_expect(CSR_DISABLED, (disabled_seen > 16'hffff) ? 32'hffff : disabled_seen, {what, ", DISABLED_COUNT"});
    csr_expect(CSR_DROP,     (drop_expected > 16'hffff) ? 32'hffff : drop_expected, {what, ", DROP_COUNT"});
  endtask

  function automatic void flush_ended();
    flush_active = 1'b0;
    if (outstanding.size() != 0)
      fail($sformatf("flush ended with %0d beats accepted before it unanswered", outstanding.size()));
    foreach (touched[addr])
      if (dram_read(addr) != ref_line(addr))
        fail($sformatf("line %h differs in dram at the end of a flush\n  dram      %0128h\n  reference %0128h",
                       addr, dram_read(addr), ref_line(addr)));
    ways_clear(1'b0);
  endfunction

  // rst_n falls; in-flight beats are lost, and so is the buffer
  function automatic void core_reset_assert();
    rst_n = 1'b0;
    core_reset_active  = 1'b1;
    core_reset_edges   = 0;
    core_release_edges = 0;
    count_drops        = 1'b0;

    foreach (outstanding[i])
      id_owner[{records[outstanding[i]].beat.host, records[outstanding[i]].beat.tag}] = -1;
    records.delete();
    outstanding.delete();
    foreach (group_waiting[g])
      group_waiting[g] = 0;
    ref_lines = dram_lines;
    last_refusal_seq = -1;
    dram_epoch++;
    retry_seen    = 0;
    error_seen    = 0;
    disabled_seen = 0;
    drop_expected = 0;
    resync        = 1'b1;
    flush_active  = 1'b0;
    ways_clear(1'b1);
  endfunction

  // core reset steps
  task automatic core_reset_start();
    @(negedge clk);
    port_quiet = 1'b1;
    dram_quiet = 1'b1;
    dram_hold  = 1'b1;
    offers.delete();
    @(posedge clk);
    #(period_ns * 0.3);
    core_reset_assert();
    wait_cycles(6);
    port_quiet = 1'b0;
    dram_quiet = 1'b0;
  endtask

  // the release comes just before a csr_clk edge, the earliest that the register side can see it
  task automatic core_reset_end();
    @(posedge csr_clk);
    repeat (8) @(posedge clk);
    core_reset_active  = 1'b0;
    core_release_edges = 0;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // drops are counted once the core is seen out of reset
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!req_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("req_ready did not rise after a reset");
    end
    @(negedge clk);
    count_drops = 1'b1;
  endtask

  // a whole core reset with no read data held back
  task automatic core_reset_pulse();
    core_reset_start();
    core_reset_end();
    wait_core_ready();
    dram_hold = 1'b0;
  endtask

  task automatic check_lines(int host_base = 0);
    int count;
    count = 0;
    foreach (touched[addr]) begin
      offer_readback(addr, 1'b0, (host_base + count) % 16);
      offer_readback(addr, 1'b1, (host_base + count + 1) % 16);
      count++;
    end
    wait_idle();
  endtask

  function automatic void set_traffic(int idle, int rsp_ready_percent, int rsp_ready_stretch);
    idle_percent = idle;
    rsp_percent  = rsp_ready_percent;
    rsp_stretch  = rsp_ready_stretch;
  endfunction

  function automatic void set_dram(int latency_low, int latency_high, int mrq_percent, int mwr_percent, int stretch);
    dram_latency_min = latency_low;
    dram_latency_max = latency_high;
    dram_mrq_percent = mrq_percent;
    dram_mwr_percent = mwr_percent;
    dram_stretch     = stretch;
  endfunction

  function automatic real rate_between(int group, int first, int last);
    if (group_times[group].size() < last)
      fail($sformatf("group %0d has %0d responses, %0d needed", group, group_times[group].size(), last));
    return real'(last - first) / real'(group_times[group][last - 1] - group_times[group][first - 1]);
  endfunction

  function automatic void clear_groups();
    for (int g = 0; g < GROUPS; g++) begin
      group_ok[g]      = 0;
      group_retry[g]   = 0;
      group_latency[g] = 0;
      group_times[g].delete();
    end
  endfunction

  // workload
  task automatic test_workload();
    real hit_latency;
    real scalar_rate;
    real hot_rate;
    real reduce_rate;
    real random_way_rate;
    real stride_rate;
    real evict_rate;
    real hot_phase_rate [2];
    bit  missed;
    bit  wanted [128];

    set_dram(20, 40, 100, 100, 1);
    set_traffic(0, 100, 1);

    // lines of sets 0 to 127 fill empty sets in order, so their ways alternate
    for (int s = 0; s < 128; s++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(1, s), 1'b0, random_data(), '1, s % 16));
    wait_idle();

    for (int i = 0; i < 16; i++) begin
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(1, (i * 37) % 128), i[0], random_data(),
                      32'hf << (4 * (i % 8)), i), GROUP_LATENCY);
      wait_idle();
      wait_cycles(4);
    end
    hit_latency = real'(group_latency[GROUP_LATENCY]);

    for (int i = 0; i < 512; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(1, i % 128), 1'((i / 128) % 2), random_data(),
                      32'hf << (4 * pick(0, 7)), i % 16), GROUP_SCALAR);
    wait_idle();
    scalar_rate = rate_between(GROUP_SCALAR, 64, 448);

    // the scalar stream again, with beat 128 missing in set 64, whose older way holds a dirty line
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(4, 64), 1'b0, random_data(), '1, 0));
    wait_idle();
    group_times[GROUP_SCALAR].delete();
    for (int i = 0; i < 1024; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, i == 128 ? line_of(5, 64) : line_of(1, i % 128), 1'((i / 128) % 2),
                      random_data(), 32'hf << (4 * pick(0, 7)), i % 16), GROUP_SCALAR);
    wait_idle();
    evict_rate = rate_between(GROUP_SCALAR, 256, 960);

    // at most eight hot-line beats wait for a response. the window runs from each cycle parity, because
    // the first beat sets the edges on which the bank is read, and the worse count is given
    window_group = GROUP_HOT;
    window_limit = 8;
    hot_rate = 0.0;
    for (int phase = 0; phase < 2; phase++) begin
      group_ok[GROUP_HOT] = 0;
      group_times[GROUP_HOT].delete();
      while (cycle % 2 != phase)
        @(negedge clk);
      for (int i = 0; i < 128; i++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(1, 5), 1'b0, {8{32'(i + 1)}}, 32'h0000_f000, i % 16),
              GROUP_HOT);
      wait_idle();
      if (group_ok[GROUP_HOT] != 128)
        fail($sformatf("%0d of 128 hot-line beats answered OK", group_ok[GROUP_HOT]));
      hot_phase_rate[phase] = 1.0 / rate_between(GROUP_HOT, 16, 112);
      if (hot_phase_rate[phase] > hot_rate)
        hot_rate = hot_phase_rate[phase];
    end
    window_limit = 0;

    for (int s = 0; s < 128; s++)
      for (int h = 0; h < 2; h++)
        offer(make_beat(OP_VADD, TYPE_FP32, line_of(1, s), h[0], random_fp32_data(), '1, s % 16, h == 1, h == 0),
              GROUP_REDUCE);
    wait_idle();
    reduce_rate = rate_between(GROUP_REDUCE, 32, 224) * 32.0 / real'(amu_pkg::LANES);

    // ways in random order: a third line of the set goes first when line 2 must evict line 1
    for (int s = 0; s < 128; s++) begin
      wanted[s] = 1'(pick(0, 1));
      if (way_of(line_of(1, s)) == int'(wanted[s]))
        offer(make_beat(OP_SWAP, TYPE_INT32, line_of(3, s), 1'b0, random_data(), 32'h0000_000f, s % 16));
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(2, s), 1'b0, random_data(), 32'h0000_000f, (s + 1) % 16));
    end
    wait_idle();
    for (int s = 0; s < 128; s++)
      if (way_of(line_of(2, s)) != int'(wanted[s]))
        fail($sformatf("way model places line %h in way %0d, not %0d", line_of(2, s), way_of(line_of(2, s)),
                       wanted[s]));
    for (int i = 0; i < 512; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(2, i % 128), 1'((i / 128) % 2), random_data(),
                      32'hf << (4 * pick(0, 7)), i % 16), GROUP_RANDOM_WAY);
    wait_idle();
    random_way_rate = rate_between(GROUP_RANDOM_WAY, 64, 448);

    // lines 0, 2 .. 126 after a core reset: every set is even and empty, so only the fill rule
    // spreads them over both ways
    core_reset_pulse();
    for (int k = 0; k < 64; k++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, 34'(2 * k), 1'b0, random_data(), '1, k % 16));
    wait_idle();
    for (int k = 0; k < 64; k++)
      if (way_of(34'(2 * k)) != k % 2)
        fail($sformatf("way model places line %0d in way %0d", 2 * k, way_of(34'(2 * k))));
    group_times[GROUP_SCALAR].delete();
    for (int i = 0; i < 512; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, 34'(2 * (i % 64)), 1'((i / 64) % 2), random_data(),
                      32'hf << (4 * pick(0, 7)), i % 16), GROUP_SCALAR);
    wait_idle();
    stride_rate = rate_between(GROUP_SCALAR, 64, 448);

    $display("hot line from cycle parity 0 and 1: %.3f and %.3f cycles per op", hot_phase_rate[0],
             hot_phase_rate[1]);
    $display("FIGURE hit_latency_cycles %0d", group_latency[GROUP_LATENCY]);
    $display("FIGURE scalar_ops_per_cycle %.3f", scalar_rate);
    $display("FIGURE hot_line_cycles_per_op %.3f", hot_rate);
    $display("FIGURE reduce_bytes_per_lane_cycle %.3f", reduce_rate);
    $display("FIGURE random_way_ops_per_cycle %.3f", random_way_rate);
    $display("FIGURE stride_two_ops_per_cycle %.3f", stride_rate);
    $display("FIGURE evict_stream_ops_per_cycle %.3f", evict_rate);
    hot_phase_case();
    missed = 1'b0;
    if (hit_latency > 9.0) begin
      $display("hit latency %0.0f cycles, at most 9 allowed", hit_latency);
      missed = 1'b1;
    end
    if (scalar_rate < 1.0) begin
      $display("scalar rate %.3f, at least 1.0 needed", scalar_rate);
      missed = 1'b1;
    end
    if (hot_rate > 4.0) begin
      $display("hot line %.3f cycles per op, at most 4.0 allowed", hot_rate);
      missed = 1'b1;
    end
    if (reduce_rate < 4.0) begin
      $display("reduction %.3f bytes per lane cycle, at least 4.0 needed", reduce_rate);
      missed = 1'b1;
    end
    if (stride_rate < 1.0) begin
      $display("stride-two rate %.3f, at least 1.0 needed", stride_rate);
      missed = 1'b1;
    end
    if (evict_rate < 1.0) begin
      $display("rate after a dirty eviction %.3f, at least 1.0 needed", evict_rate);
      missed = 1'b1;
    end
    if (missed)
      fail("a performance bound was missed");
  endtask

  // hot lines moved by one edge
  task automatic hot_phase_case();
    logic [33:0] hot [2];
    logic [33:0] neighbour [2];
    logic [33:0] filled;
    read_order_t order;
    real         rate;
    int          set;
    int          offset;
    int          slow;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    core_reset_pulse();

    // empty sets fill ways 0, 1, 0 and so on after a core reset
    for (int s = 0; s < 4; s++)
      offer_readback(line_of(47, s), 1'b0, s);
    wait_idle();
    for (int w = 0; w < 2; w++) begin
      hot[w]       = line_of(47, w);
      neighbour[w] = line_of(47, 2 + w);
      if (way_of(hot[w]) != w || way_of(neighbour[w]) != w)
        fail($sformatf("way model places lines %h and %h outside way %0d", hot[w], neighbour[w], w));
    end

    set  = 8;
    slow = 0;
    window_group = GROUP_HOT;
    window_limit = 8;
    for (int w = 0; w < 2; w++)
      for (int parity = 0; parity < 2; parity++)
        for (int kind = 0; kind < 15; kind++) begin
          // fill rows into the hot bank (kinds 1 to 8), a beat to the other line of the bank (9 to 12) or
          // to a line of the other bank (13 and 14), each at one of several cycle offsets
          if (kind >= 1 && kind <= 8) begin
            if (int'(empty_fill_way) != w) begin
              offer_readback(line_of(48, set), 1'b0, 1);
              set++;
              wait_idle();
            end
            filled = line_of(48, set);
            set++;
            dram_hold = 1'b1;
            offer(make_beat(OP_FETCH_ADD, TYPE_INT32, filled, 1'b1, random_data(), 32'hf, 2));
            wait_cycles(30);
            if (way_of(filled) != w)
              fail($sformatf("way model places line %h outside way %0d", filled, w));
          end

          clear_groups();
          while (cycle % 2 != parity)
            @(negedge clk);
          for (int i = 0; i < 64; i++)
            offer(make_beat(OP_FETCH_ADD, TYPE_INT32, hot[w], 1'b0, {8{32'(i + 1)}}, 32'h0000_f000, i % 16),
                  GROUP_HOT);

          if (kind > 0) begin
            while (group_ok[GROUP_HOT] < 16)
              @(negedge clk);
            offset = (kind <= 8) ? kind - 1 : (kind <= 12) ? kind - 9 : kind - 13;
            wait_cycles(offset);
            if (kind <= 8) begin
              for (int h = 0; h < 2; h++) begin
                order.addr = filled;
                order.half = 1'(h);
                dram_read_order.push_back(order);
              end
            end else begin
              offers.push_front('{beat: make_beat(OP_FETCH_ADD, TYPE_INT32, kind <= 12 ? neighbour[w] : neighbour[1 - w],
                                                  1'(offset % 2), random_data(), 32'hf, 3),
                                  group: GROUP_NONE});
            end
          end
          wait_idle();
          dram_hold = 1'b0;
          if (group_ok[GROUP_HOT] != 64)
            fail($sformatf("%0d of 64 hot-line beats answered OK", group_ok[GROUP_HOT]));
          rate = (kind == 0) ? 1.0 / rate_between(GROUP_HOT, 16, 64) : 1.0 / rate_between(GROUP_HOT, 32, 64);
          if (rate > 4.0) begin
            $display("hot line in way %0d from cycle parity %0d, disturbance %0d: %.3f cycles per op", w, parity,
                     kind, rate);
            slow++;
          end
        end
    window_limit = 0;
    if (slow > 0)
      fail($sformatf("%0d of 60 hot-line streams above 4.0 cycles per op", slow));
    $display("hot line in both ways, from both cycle parities and after one-edge disturbances: 60 streams at 4.0 cycles per op");
  endtask

  // operations and corner values
  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
  } fp32_case_t;

  localparam int FP32_CASES = 40;

  fp32_case_t fp32_cases [FP32_CASES] = '{
    '{32'h3f800000, 32'h33800000, 32'h3f800000},
    '{32'h3f800001, 32'h33800000, 32'h3f800002},
    '{32'h3f800000, 32'h33800001, 32'h3f800001},
    '{32'h00000001, 32'h3f800000, 32'h3f800000},
    '{32'h00400000, 32'h00400000, 32'h00000000},
    '{32'h80400000, 32'h00000000, 32'h00000000},
    '{32'h80400000, 32'h80000000, 32'h80000000},
    '{32'h00800001, 32'h80800000, 32'h00000000},
    '{32'h80800001, 32'h00800000, 32'h80000000},
    '{32'h3f800000, 32'hbf800000, 32'h00000000},
    '{32'h7f7fffff, 32'h7f7fffff, 32'h7f800000},
    '{32'h7f7fffff, 32'h73000000, 32'h7f800000},
    '{32'h7f7fffff, 32'h72ffffff, 32'h7f7fffff},
    '{32'h7f800000, 32'hff800000, 32'h7fc00000},
    '{32'h7f800000, 32'h3f800000, 32'h7f800000},
    '{32'hff800000, 32'h7f7fffff, 32'hff800000},
    '{32'h7f800001, 32'h3f800000, 32'h7fc00000},
    '{32'hffc00000, 32'h7f800000, 32'h7fc00000},
    '{32'h3fc00000, 32'h40100000, 32'h40700000},
    '{32'h4b000000, 32'h3f000000, 32'h4b000000},
    '{32'h4b000001, 32'h3f000000, 32'h4b000002},
    '{32'h00800000, 32'h00800000, 32'h01000000},
    '{32'h01000000, 32'h80800000, 32'h00800000},
    '{32'h00800000, 32'h80000001, 32'h00800000},
    '{32'hc0000000, 32'h3f800000, 32'hbf800000},
    '{32'h3f800000, 32'hb3800000, 32'h3f7fffff},
    '{32'h3f800000, 32'hb3000000, 32'h3f800000},
    '{32'h3f800000, 32'hb2800000, 32'h3f800000},
    '{32'h3f800000, 32'hb3400000, 32'h3f7fffff},
    '{32'h3f800000, 32'hb3000001, 32'h3f7fffff},
    '{32'h4b800000, 32'hb0800000, 32'h4b800000},
    '{32'h4b800000, 32'hbf000001, 32'h4b7fffff},
    '{32'h4b800000, 32'hbf000000, 32'h4b800000},
    '{32'h4b7fffff, 32'h3f000000, 32'h4b800000},
    '{32'hff7fffff, 32'hf3000000, 32'hff800000},
    '{32'h80000000, 32'h80000000, 32'h80000000},
    '{32'h00000000, 32'h80000000, 32'h00000000},
    '{32'h807fffff, 32'h007fffff, 32'h00000000},
    '{32'h00ffffff, 32'h80800000, 32'h00000000},
    '{32'h3f800000, 32'h3f800000, 32'h40000000}
  };

  int ops_line;

  // preset a half, apply one beat, read the half back
  function automatic void ops_case(logic [3:0] op, logic [2:0] kind, logic [255:0] old_half,
                                   logic [255:0] operand, logic [31:0] mask);
    logic [33:0] addr;
    logic        half;
    addr = line_of(20 + ops_line / 128, ops_line % 128);
    half = 1'(ops_line / 3);
    ops_line++;
    offer_preset(addr, half, old_half, ops_line % 16);
    offer(make_beat(op, kind, addr, half, operand, mask, (ops_line + 5) % 16));
    offer_readback(addr, half, (ops_line + 11) % 16);
  endfunction

  // an addend that cancels most of value (kinds 0 and 1) or loses its low bits in the alignment (kind 2)
  function automatic logic [31:0] near_addend(logic [31:0] value, int kind, int bits);
    logic [31:0] low;
    logic [31:0] addend;
    low = (32'd1 << (bits + 1)) - 32'd1;
    case (kind)
      0: addend = ((value ^ 32'h8000_0000) & ~low) | (random32() & low);
      1: addend = {!value[31], value[30:23] - 8'd1, 23'h7f_ffff & ~23'(low) | 23'(random32()) & 23'(low)};
      default: begin
        addend = {1'(random32()), value[30:23] - 8'(pick(1, 30)), 23'(random32())};
        addend[22:0] = addend[22:0] & ~23'((32'd1 << pick(0, 23)) - 32'd1);
      end
    endcase
    return addend;
  endfunction

  // a smaller addend whose lowest set bit lands just below the round bit (variants 0 and 2)
  // or on it (1 and 3), added (0 and 1) or subtracted (2 and 3)
  function automatic logic [31:0] sticky_addend(logic [31:0] value, int lowest, int variant);
    logic [23:0] significand;
    int          distance;
    distance    = (variant % 2 == 0) ? lowest + 3 : lowest + 2;
    significand = 24'(random32()) | 24'h80_0000;
    significand = significand & ~((24'd1 << lowest) - 24'd1);
    significand[lowest] = 1'b1;
    if (variant % 2 == 0 && lowest + 2 < 23) begin
      significand[lowest + 1] = 1'b0;
      significand[lowest + 2] = 1'b1;
    end
    return {value[31] ^ (variant >= 2), value[30:23] - 8'(distance), significand[22:0]};
  endfunction

  task automatic test_ops();
    logic [31:0]  old32 [8];
    logic [31:0]  new32 [8];
    logic [63:0]  old64 [4];
    logic [63:0]  new64 [4];
    logic [255:0] old_half;
    logic [255:0] operand;
    logic [3:0]   op;
    logic [2:0]   kind;
    logic [31:0]  fp_pairs [22][2];
    logic [63:0]  int64_pairs [12][2];
    logic [31:0]  int32_pairs [16][2];

    set_dram(3, 12, 100, 100, 1);
    set_traffic(0, 100, 1);
    ops_line = 0;

    // the reference itself against worked sums
    foreach (fp32_cases[i])
      if (fp32_add(fp32_cases[i].a, fp32_cases[i].b) != fp32_cases[i].sum)
        fail($sformatf("reference model: %h + %h gives %h, expected %h", fp32_cases[i].a, fp32_cases[i].b,
                       fp32_add(fp32_cases[i].a, fp32_cases[i].b), fp32_cases[i].sum));

    // fp32 sums, as fetch-add and as vector add
    for (int c = 0; c < FP32_CASES; c += 8) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = fp32_cases[c + i].a;
        new32[i] = fp32_cases[c + i].b;
      end
      ops_case(OP_FETCH_ADD, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_VADD, TYPE_FP32, pack32(new32), pack32(old32), '1);
      ops_case(OP_VADD, TYPE_FP32, pack32(old32), pack32(new32), 32'h0f0f_f0f0);
    end

    // cancellation and rounding in every lane
    for (int r = 0; r < 36; r++) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = {1'(random32()), 8'(pick(100, 150)), 23'(random32())};
        new32[i] = near_addend(old32[i], r % 3, (5 * r + 7 * i) % 24);
      end
      ops_case(OP_FETCH_ADD, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_VADD, TYPE_FP32, pack32(new32), pack32(old32), '1);
    end

    // differences of a few units in the last place, down to a single one
    for (int r = 0; r < 28; r++) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = {1'(random32()), 8'(pick(100, 150)), 23'(r < 16 ? (r + i) % 4 : pick(0, 7))};
        new32[i] = {!old32[i][31], old32[i][30:23] - 8'(r < 16 ? 1 : pick(0, 3)),
                    23'h7f_ffff - 23'(r < 16 ? ((r + i) / 4) % 4 : pick(0, 7))};
      end
      ops_case(OP_FETCH_ADD, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_VADD, TYPE_FP32, pack32(new32), pack32(old32), '1);
    end

    // the lowest set bit of the smaller addend at each place next to the round bit, with the
    // larger addend even and then a power of two
    for (int r = 0; r < 192; r++) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = {1'(random32()), 8'(pick(120, 140)), r < 96 ? 23'(random32()) & ~23'd1 : 23'd0};
        new32[i] = sticky_addend(old32[i], (r + 3 * i) % 24, (r / 24) % 4);
      end
      ops_case(OP_FETCH_ADD, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_VADD, TYPE_FP32, pack32(new32), pack32(old32), '1);
    end

    // integer sums with carries
    int32_pairs = '{'{32'hffffffff, 32'h00000001}, '{32'h7fffffff, 32'h00000001}, '{32'h80000000, 32'hffffffff},
                    '{32'h00000000, 32'h00000000}, '{32'h12345678, 32'hedcba988}, '{32'hfffffffe, 32'hffffffff},
                    '{32'h00000001, 32'hffffffff}, '{32'haaaaaaaa, 32'h55555556}, '{32'h80000000, 32'h7fffffff},
                    '{32'hffffffff, 32'h00000000}, '{32'h00000001, 32'h00000001}, '{32'h7fffffff, 32'h80000000},
                    '{32'h80000001, 32'h80000000}, '{32'hfffffff0, 32'h0000000f}, '{32'h00010000, 32'h0000ffff},
                    '{32'h7ffffffe, 32'h7fffffff}};
    int64_pairs = '{'{64'h00000000ffffffff, 64'h0000000000000001}, '{64'hffffffffffffffff, 64'h0000000000000001},
                    '{64'h7fffffffffffffff, 64'h0000000000000001}, '{64'h00000001ffffffff, 64'h0000000100000001},
                    '{64'h0000000580000000, 64'h000000057fffffff}, '{64'hffffffff00000000, 64'hffffffffffffffff},
                    '{64'h8000000000000001, 64'h8000000000000000}, '{64'h00000000ffffffff, 64'hffffffff00000000},
                    '{64'h0000000500000001, 64'h0000000500000001}, '{64'h80000000ffffffff, 64'h7fffffff00000000},
                    '{64'hffffffff80000000, 64'hffffffff7fffffff}, '{64'h123456789abcdef0, 64'hedcba98765432110}};
    for (int c = 0; c < 16; c += 8) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = int32_pairs[c + i][0];
        new32[i] = int32_pairs[c + i][1];
      end
      for (int o = 0; o < 8; o++)
        if (o != OP_CAS) begin
          ops_case(4'(o), TYPE_INT32, pack32(old32), pack32(new32), '1);
          ops_case(4'(o), TYPE_INT32, pack32(new32), pack32(old32), 32'h00ff_0f0f);
        end
    end
    for (int c = 0; c < 12; c += 4) begin
      for (int k = 0; k < 4; k++) begin
        old64[k] = int64_pairs[c + k][0];
        new64[k] = int64_pairs[c + k][1];
      end
      for (int o = 0; o < 8; o++)
        if (o != OP_CAS) begin
          ops_case(4'(o), TYPE_INT64, pack64(old64), pack64(new64), '1);
          ops_case(4'(o), TYPE_INT64, pack64(new64), pack64(old64), 32'hff00_00ff);
        end
    end

    // fp32 order: -0 below +0, subnormals at their own value, nans
    fp_pairs = '{'{32'h80000000, 32'h00000000}, '{32'h00000000, 32'h80000000}, '{32'h00000001, 32'h00000002},
                 '{32'h80000001, 32'h00000000}, '{32'h80000001, 32'h80000002}, '{32'h7fc00000, 32'h3f800000},
                 '{32'h3f800000, 32'h7f800001}, '{32'hff800000, 32'h7f7fffff}, '{32'h7f800000, 32'h7f800000},
                 '{32'h00000001, 32'h80000000}, '{32'hbf800000, 32'h3f800000}, '{32'h807fffff, 32'h80800000},
                 '{32'h7f800000, 32'h7f7fffff}, '{32'hffc00001, 32'hff800000}, '{32'h3f800000, 32'h3f800001},
                 '{32'hc0000000, 32'hbfffffff}, '{32'h00800000, 32'h007fffff}, '{32'h80000000, 32'h80000001},
                 '{32'h7f7fffff, 32'hff7fffff}, '{32'h00000000, 32'h00000000}, '{32'h80000000, 32'h80000000},
                 '{32'h7f800001, 32'hffc00000}};
    for (int c = 0; c < 16; c += 8) begin
      for (int i = 0; i < 8; i++) begin
        old32[i] = fp_pairs[c + i][0];
        new32[i] = fp_pairs[c + i][1];
      end
      ops_case(OP_SMIN, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_SMAX, TYPE_FP32, pack32(old32), pack32(new32), '1);
      ops_case(OP_SMIN, TYPE_FP32, pack32(new32), pack32(old32), '1);
      ops_case(OP_SMAX, TYPE_FP32, pack32(new32), pack32(old32), 32'hf0f0_0f0f);
    end
    for (int i = 0; i < 8; i++) begin
      old32[i] = fp_pairs[16 + (i % 6)][0];
      new32[i] = fp_pairs[16 + (i % 6)][1];
    end
    ops_case(OP_SMIN, TYPE_FP32, pack32(old32), pack32(new32), '1);
    ops_case(OP_SMAX, TYPE_FP32, pack32(old32), pack32(new32), '1);

    // compare-swap, hit and miss, in each 16-byte side
    old_half = random_data();
    for (int side = 0; side < 2; side++) begin
      operand = random_data();
      for (int i = 0; i < 4; i++)
        if (i % 2 == 0)
          operand[32*(4*side + i) +: 32] = old_half[32*(4*side + i) +: 32];
      ops_case(OP_CAS, TYPE_INT32, old_half, operand, side ? 32'hffff_0000 : 32'h0000_ffff);
      ops_case(OP_CAS, TYPE_INT32, old_half, operand, side ? 32'h0f0f_0000 : 32'h0000_f0f0);
      ops_case(OP_CAS, TYPE_INT32, old_half, operand, side ? 32'h1f00_0000 : 32'h0000_00f7);
      operand = random_data();
      operand[64*(2*side) +: 64] = old_half[64*(2*side) +: 64];
      operand[64*(2*side) + 32 +: 32] = old_half[64*(2*side) + 32 +: 32];
      operand[64*(2*side + 1) +: 32] = old_half[64*(2*side + 1) +: 32];
      ops_case(OP_CAS, TYPE_INT64, old_half, operand, side ? 32'hffff_0000 : 32'h0000_ffff);
      ops_case(OP_CAS, TYPE_INT64, old_half, operand, side ? 32'h00ff_0000 : 32'h0000_00ff);
      ops_case(OP_CAS, TYPE_INT64, old_half, operand, side ? 32'hff00_0000 : 32'h0000_ff00);
    end

    // bfloat16 operands widened into fp32 elements
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++)
        old32[i] = fp32_cases[8 * r + i].a;
      operand = random_data();
      for (int i = 0; i < 8; i++)
        operand[16*i +: 16] = fp32_cases[8 * r + i].b[31:16];
      ops_case(OP_VADD, TYPE_BF16, pack32(old32), operand, r[0] ? '1 : 32'hff0f_f0ff);
    end

    // partly masked elements stay unchanged
    ops_case(OP_FETCH_ADD, TYPE_INT32, random_data(), random_data(), 32'h0e07_b0d1);
    ops_case(OP_FETCH_ADD, TYPE_INT64, random_data(), random_data(), 32'h7ffe_ff7f);
    ops_case(OP_SWAP, TYPE_INT64, random_data(), random_data(), 32'hff7f_01ff);
    ops_case(OP_VADD, TYPE_FP32, random_fp32_data(), random_fp32_data(), 32'h0000_0000);
    ops_case(OP_SWAP, TYPE_INT32, random_data(), random_data(), 32'h0000_0000);

    // every allowed pair with random masks and data
    for (int n = 0; n < 160; n++) begin
      random_pair(op, kind);
      old_half = (kind == TYPE_FP32 || kind == TYPE_BF16) ? random_fp32_data() : random_data();
      operand  = (kind == TYPE_BF16) ? random_bf16_data() : (kind == TYPE_FP32) ? random_fp32_data() : random_data();
      if (op == OP_CAS)
        for (int i = 0; i < 8; i++)
          if (random32() % 2 == 1)
            operand[32*i +: 32] = old_half[32*i +: 32];
      ops_case(op, kind, old_half, operand, random_mask(op, kind));
    end
    wait_idle();
    check_lines();
  endtask

  // random mixes
  task automatic test_random();
    bit          heavy;
    logic [33:0] hot_lines [8];
    logic [33:0] addr;
    int          burst;
    int          host;
    logic [3:0]  op;
    logic [2:0]  kind;

    heavy = (seed % 2 == 0);
    if (heavy) begin
      set_dram(5, 150, 40, 40, 20);
      set_traffic(10, 45, 12);
    end else begin
      set_dram(8, 40, 85, 85, 3);
      set_traffic(20, 90, 3);
    end
    for (int i = 0; i < 8; i++)
      hot_lines[i] = line_of(pick(100, 4000), 16 * i + 3);

    traffic_done = 1'b0;
    fork
      random_registers();
    join_none

    for (int n = 0; n < 2500; ) begin
      host = pick(0, 15);
      case (pick(0, 9))
        0, 1, 2: begin
          addr  = hot_lines[pick(0, 7)];
          burst = pick(2, 12);
          for (int b = 0; b < burst; b++)
            offer_random(addr, 1'(pick(0, 1)), pick(0, 15));
          n += burst;
        end
        3, 4, 5, 6: begin
          // six lines over each of eight sets, so that misses evict
          addr = line_of(pick(1, 6), 64 + pick(0, 7));
          if (pick(0, 2) == 0) begin
            offer_line_random(addr, host);
            n += 2;
          end else begin
            offer_random(addr, 1'(pick(0, 1)), host);
            n++;
          end
        end
        7, 8: begin
          addr = line_of(pick(5000, 90000), pick(0, 127));
          offer_random(addr, 1'(pick(0, 1)), host);
          n++;
        end
        default: begin
          addr = line_of(pick(1, 6), 64 + pick(0, 7));
          op   = 4'(pick(0, 15));
          kind = 3'(pick(0, 7));
          offer(make_beat(op, kind, addr, 1'(pick(0, 1)), random_data(), random32(), host));
          n++;
        end
      endcase
      if (pick(0, 99) == 0) begin
        wait_idle();
        wait_cycles(pick(1, 40));
      end
    end
    wait_idle();
    traffic_done = 1'b1;
    wait (registers_done);
    csr_write(CSR_CHAIN_LIMIT, 16);
    csr_write(CSR_CONTROL, 1);
    check_lines();
    check_counters("random traffic");
  endtask

  // limit and enable changes while beats flow
  task automatic random_registers();
    registers_done = 1'b0;
    while (!traffic_done) begin
      wait_cycles(pick(150, 600));
      if (traffic_done)
        break;
      csr_write(CSR_CHAIN_LIMIT, pick(2, 16));
      if (pick(0, 3) == 0) begin
        csr_write(CSR_CONTROL, 0);
        wait_cycles(pick(20, 120));
        csr_write(CSR_CONTROL, 1);
      end
    end
    registers_done = 1'b1;
  endtask

  // lines A B A C A B A B C B A of one set: reads A B C B C A, write-backs B C A C
  function automatic int lru_step_line(int step);
    case (step)
      0, 2, 4, 6, 10: return 0;
      1, 5, 7, 9:     return 1;
      default:        return 2;
    endcase
  endfunction

  function automatic void check_lru_logs(int tag, int sets);
    logic [33:0] reads [128][$];
    logic [33:0] writes [128][$];
    int          read_order [6] = '{0, 1, 2, 1, 2, 0};
    int          write_order [4] = '{1, 2, 0, 2};
    bit          wrong;
    foreach (dram_read_log[i])
      reads[dram_read_log[i][6:0]].push_back(dram_read_log[i]);
    foreach (dram_write_log[i])
      writes[dram_write_log[i][6:0]].push_back(dram_write_log[i]);
    for (int set = 0; set < sets; set++) begin
      wrong = reads[set].size() != 6 || writes[set].size() != 4;
      for (int i = 0; i < 6 && !wrong; i++)
        wrong = reads[set][i] != line_of(tag + read_order[i], set);
      for (int i = 0; i < 4 && !wrong; i++)
        wrong = writes[set][i] != line_of(tag + write_order[i], set);
      if (wrong)
        fail($sformatf("set %0d: lines read %p and written back %p for the order A B A C A B A B C B A, expected reads A B C B C A and write-backs B C A C",
                       set, reads[set], writes[set]));
    end
  endfunction

  // evictions with write-backs held up
  task automatic test_evict();
    logic [33:0] rotation [6];

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);

    // least recently used victim, in sets 0 to 95 at once
    dram_read_log.delete();
    dram_write_log.delete();
    for (int step = 0; step < 11; step++) begin
      for (int set = 0; set < 96; set++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(60 + lru_step_line(step), set), 1'(set % 2),
                        random_data(), 32'hf << (4 * (step % 8)), (set + step) % 16));
      wait_idle();
      wait_cycles(20);
    end
    check_lru_logs(60, 96);

    // a dirty victim in one way while the other way is being filled
    for (int set = 96; set < 128; set++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(70, set), 1'b0, random_data(), '1, set % 16));
    wait_idle();
    for (int set = 96; set < 128; set++) begin
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(71, set), 1'b1, random_data(), '1, set % 16));
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(72, set), 1'b0, random_data(), '1, (set + 1) % 16));
    end
    wait_idle();
    for (int set = 96; set < 128; set++)
      offer_readback(line_of(70, set), 1'b0, set % 16);
    wait_idle();

    // a victim still waiting for the write-back buffer misses again
    for (int i = 0; i < 6; i++)
      rotation[i] = line_of(50 + i % 3, 7'h3c + i / 3);
    for (int i = 0; i < 4; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, rotation[i < 2 ? 1 - i : 6 - i], 1'b0, 32'd1, 32'h0000_000f, i));
    wait_idle();
    set_dram(3, 20, 100, 0, 1);
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, rotation[5], 1'b0, 32'd1, 32'h0000_000f, 5));
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, rotation[2], 1'b0, 32'd1, 32'h0000_000f, 6));
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, rotation[1], 1'b0, 32'd1, 32'h0000_000f, 7));
    wait_cycles(100);
    set_dram(3, 20, 100, 100, 1);
    wait_idle();

    set_dram(3, 20, 100, 25, 150);
    set_traffic(5, 95, 2);
    for (int i = 0; i < 3; i++) begin
      rotation[i]     = line_of(1 + i, 7'h15);
      rotation[3 + i] = line_of(1 + i, 7'h55);
    end

    for (int round = 0; round < 80; round++) begin
      for (int i = 0; i < 3; i++) begin
        // two lines of the set alternate before the third one evicts
        if (round % 4 == 3) begin
          offer_random(rotation[round % 2], 1'(pick(0, 1)), pick(0, 15));
          offer_random(rotation[1 - round % 2], 1'(pick(0, 1)), pick(0, 15));
        end
        offer(make_beat(OP_FETCH_ADD, TYPE_INT64, rotation[i], 1'(pick(0, 1)), random_data(), random_mask(OP_FETCH_ADD, TYPE_INT64), pick(0, 15)));
        if (pick(0, 1) == 1)
          offer_random(rotation[i], 1'(pick(0, 1)), pick(0, 15));
        offer_random(rotation[3 + (i + round) % 3], 1'(pick(0, 1)), pick(0, 15));
      end
      if (round % 10 == 9)
        wait_idle(60000);
    end
    wait_idle(60000);
    set_dram(3, 20, 100, 100, 1);
    check_lines();
    flush_case();
    flush_edge_case();
    flush_again_case();
    flush_eviction_case();
  endtask

  // line table, request store and chain limit
  task automatic test_full();
    longint first;
    longint accepted;

    set_dram(2, 6, 100, 100, 1);
    set_traffic(0, 100, 1);

    fill_line_table(7);

    // 12 beats on each of 8 missing lines fill the request store
    dram_hold = 1'b1;
    dram_read_log.delete();
    first = next_seq;
    for (int b = 0; b < 12; b++)
      for (int l = 0; l < 8; l++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(8, 8 * l + 1), 1'(b % 2), random_data(),
                        32'hf << (4 * (b % 8)), (b + l) % 16));
    wait_cycles(300);
    accepted = next_seq - first;
    $display("request store full: %0d of 96 beats on missing lines taken", accepted);
    if (accepted < 64 || accepted > 69)
      fail($sformatf("%0d beats taken with 96 waiting on 8 missing lines, 64 to 69 expected", accepted));
    if (req_ready)
      fail("req_ready high with the request store full");
    if (dram_read_log.size() != 8)
      fail($sformatf("%0d reads for 8 missing lines", dram_read_log.size()));
    dram_hold = 1'b0;
    wait_idle();

    // both ways of a set in flight hold a third line of the set in the ingress
    dram_hold = 1'b1;
    dram_read_log.delete();
    first = next_seq;
    offer(make_beat(OP_SWAP, TYPE_INT32, line_of(11, 7'h70), 1'b0, random_data(), '1, 1));
    offer(make_beat(OP_SWAP, TYPE_INT32, line_of(12, 7'h70), 1'b1, random_data(), '1, 2));
    offer(make_beat(OP_SWAP, TYPE_INT32, line_of(13, 7'h70), 1'b0, random_data(), '1, 3));
    for (int b = 0; b < 8; b++)
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(11, 7'h71 + b), 1'b0, random_data(), '1, 4 + b));
    wait_cycles(100);
    accepted = next_seq - first;
    $display("set full: %0d of 11 beats taken", accepted);
    if (accepted < 2 || accepted > 7)
      fail($sformatf("%0d beats taken with both ways of their set in flight, 2 to 7 expected", accepted));
    if (req_ready)
      fail("req_ready high with a beat waiting for a way");
    if (dram_read_log.size() != 2)
      fail($sformatf("%0d reads with a beat waiting for a way, 2 expected", dram_read_log.size()));
    dram_hold = 1'b0;
    wait_idle();

    // chain limit lowered, one missing line
    csr_write(CSR_CHAIN_LIMIT, 4);
    csr_expect(CSR_CHAIN_LIMIT, 4, "chain limit");
    clear_groups();
    dram_hold = 1'b1;
    for (int b = 0; b < 10; b++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(9, 7'h50), 1'b0, random_data(), '1, b), GROUP_CHAIN);
    wait_cycles(100);
    dram_hold = 1'b0;
    wait_idle();
    if (group_ok[GROUP_CHAIN] != 4 || group_retry[GROUP_CHAIN] != 6)
      fail($sformatf("chain limit 4 on a missing line: %0d OK and %0d RETRY of 10, 4 and 6 expected",
                     group_ok[GROUP_CHAIN], group_retry[GROUP_CHAIN]));

    csr_write(CSR_CHAIN_LIMIT, 1);
    clear_groups();
    dram_hold = 1'b1;
    for (int b = 0; b < 3; b++)
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(9, 7'h51), 1'b1, random_data(), '1, b + 3), GROUP_CHAIN);
    wait_cycles(60);
    dram_hold = 1'b0;
    wait_idle();
    if (group_ok[GROUP_CHAIN] != 1 || group_retry[GROUP_CHAIN] != 2)
      fail($sformatf("chain limit 1 on a missing line: %0d OK and %0d RETRY of 3, 1 and 2 expected",
                     group_ok[GROUP_CHAIN], group_retry[GROUP_CHAIN]));

    // chains longer than 32 beats, behind 0, 15, 23 and 20 other missing lines. the last chain
    // keeps to one half at a time, so its beats follow each other on one row.
    csr_write(CSR_CHAIN_LIMIT, 40);
    for (int round = 0; round < 4; round++) begin
      clear_groups();
      dram_hold = 1'b1;
      for (int n = 0; n < (round == 0 ? 0 : round == 1 ? 15 : round == 2 ? 23 : 20); n++)
        offer(make_beat(OP_SWAP, TYPE_INT32, line_of(16 + round, 64 + n), 1'b0, random_data(), '1, n % 16));
      for (int b = 0; b < 48; b++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(19 + round, 7'h5f), round == 3 ? 1'(b / 24) : 1'(b % 2),
                        random_data(), 32'hf << (4 * (b % 8)), b % 16), GROUP_CHAIN);
      wait_cycles(200);
      dram_hold = 1'b0;
      wait_idle();
      if (group_ok[GROUP_CHAIN] != 40 || group_retry[GROUP_CHAIN] != 8)
        fail($sformatf("chain limit 40 on a missing line: %0d OK and %0d RETRY of 48, 40 and 8 expected",
                       group_ok[GROUP_CHAIN], group_retry[GROUP_CHAIN]));
    end

    // a resident hot line at limit 4
    csr_write(CSR_CHAIN_LIMIT, 4);
    for (int b = 0; b < 40; b++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(9, 7'h50), 1'(b % 2), random_data(), 32'hff, b % 16));
    wait_idle();
    check_counters("chain limit");
    csr_write(CSR_CHAIN_LIMIT, 16);
    check_lines();
    window_order_case();

    // every line table entry is free again
    fill_line_table(15);
  endtask

  // a hit that opens a new entry and a second beat to its line, both held back by responses that are
  // not taken. Misses with no read data hold the lowest 16 to 29 entries, so that the hit's entry
  // moves over the upper half of the line table. The second beat must see the first one's result.
  task automatic window_order_case();
    logic [33:0] line;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    for (int s = 0; s < 16; s++)
      offer_readback(line_of(44, s), 1'(s % 2), s);
    wait_idle();

    for (int round = 0; round < 28; round++) begin
      line = line_of(44, 12 + round % 4);
      dram_hold = 1'b1;
      for (int n = 0; n < 16 + round / 2; n++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(45 + round, 64 + n), 1'b0, random_data(), 32'hf, n % 16));
      wait_cycles(60);

      // fill the response queue
      set_traffic(0, 0, 1);
      for (int s = 0; s < 12; s++)
        offer_readback(line_of(44, s), 1'(s % 2), s);
      wait_cycles(40);

      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line, 1'b0, random_data(), 32'hff, 1));
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line, 1'b0, random_data(), 32'hff, 2));
      wait_cycles(30 + round % 2);
      set_traffic(0, 100, 1);
      wait_cycles(20);
      dram_hold = 1'b0;
      wait_idle();
    end
  endtask

  // 40 misses to distinct sets with no read data returned: one read for each of the 32 entries
  task automatic fill_line_table(int tag);
    longint first;
    longint accepted;

    dram_hold = 1'b1;
    dram_read_log.delete();
    first = next_seq;
    for (int s = 0; s < 40; s++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(tag, s), 1'b0, random_data(), '1, s % 16));
    wait_cycles(200);

    // the ingress may hold the beat that waits and four more
    accepted = next_seq - first;
    $display("line table full: %0d of 40 beats to new lines taken, %0d reads", accepted, dram_read_log.size());
    if (accepted < 32 || accepted > 37)
      fail($sformatf("%0d beats to new lines taken with every read outstanding, 32 to 37 expected", accepted));
    if (dram_read_log.size() != 32)
      fail($sformatf("%0d reads outstanding with the line table full, 32 expected", dram_read_log.size()));
    if (req_ready)
      fail("req_ready high with the line table full");
    dram_hold = 1'b0;
    wait_idle();
  endtask

  // invalid beats and the enable
  task automatic test_errors();
    logic [33:0] addr;
    logic [3:0]  bad_ops [11] = '{OP_SWAP, OP_SWAP, OP_CAS, OP_CAS, OP_UMIN, OP_UMAX, OP_FETCH_ADD,
                                  OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX};
    logic [2:0]  bad_types [11] = '{TYPE_FP32, TYPE_BF16, TYPE_FP32, TYPE_BF16, TYPE_FP32, TYPE_FP32, TYPE_BF16,
                                    TYPE_BF16, TYPE_BF16, TYPE_BF16, TYPE_BF16};

    set_dram(3, 15, 100, 100, 1);
    set_traffic(10, 100, 1);

    for (int n = 0; n < 3; n++) begin
      for (int s = 0; s < 16; s++) begin
        addr = line_of(10, s);
        offer_random(addr, 1'(pick(0, 1)), s);
        offer(make_beat(4'(8 + pick(0, 7)), 3'(pick(0, 7)), addr, 1'(pick(0, 1)), random_data(), random32(), s));
        offer(make_beat(4'(pick(0, 7)), 3'(4 + pick(0, 3)), addr, 1'(pick(0, 1)), random_data(), '1, s));
        offer(make_beat(bad_ops[s % 11], bad_types[s % 11], addr, 1'(pick(0, 1)), random_data(), '1, s));
        offer(make_beat(OP_CAS, 3'(s % 2), addr, 1'(pick(0, 1)), random_data(), 32'h0001_8000 | random32(), s));
        offer(make_beat(OP_CAS, 3'(s % 2), addr, 1'(pick(0, 1)), random_data(), 32'h0100_0001, s));
        offer_random(addr, 1'(pick(0, 1)), s);
        offer(make_beat(OP_CAS, 3'(s % 2), addr, 1'(pick(0, 1)), random_data(), 32'hffff_0000, s));
        offer(make_beat(OP_CAS, 3'(s % 2), addr, 1'(pick(0, 1)), random_data(), 32'h0000_ffff, s));
      end
      wait_idle();
    end
    check_counters("invalid beats");

    csr_write(CSR_CONTROL, 0);
    csr_expect(CSR_CONTROL, 0, "ENABLE cleared");
    for (int s = 0; s < 16; s++) begin
      addr = line_of(10, s);
      offer_random(addr, 1'(pick(0, 1)), s);
      offer(make_beat(4'(8 + pick(0, 7)), 3'(pick(0, 7)), addr, 1'(pick(0, 1)), random_data(), random32(), s));
      offer(make_beat(OP_CAS, TYPE_INT32, addr, 1'b0, random_data(), '1, s));
    end
    wait_idle();
    check_counters("unit disabled");
    csr_expect(CSR_STATUS, 0, "status while disabled");

    csr_write(CSR_CONTROL, 1);
    for (int s = 0; s < 16; s++) begin
      offer_random(line_of(10, s), 1'(pick(0, 1)), s);
      offer(make_beat(4'(8 + pick(0, 7)), TYPE_INT32, line_of(10, s), 1'b0, random_data(), '1, s));
    end
    wait_idle();
    check_counters("unit enabled again");

    // read data with no read outstanding, of this generation and of others
    for (int n = 0; n < 6; n++) begin
      @(negedge clk);
      dram_inject       = 1'b1;
      dram_inject_entry = 5'(n * 7);
      dram_inject_step  = 3'(n % 3 == 2 ? n : 0);
      @(negedge clk);
      dram_inject = 1'b0;
      wait_cycles(pick(0, 3));
    end
    for (int s = 0; s < 16; s++)
      offer_random(line_of(13, s), 1'(pick(0, 1)), s);
    wait_idle();
    check_counters("after read data with no read");
    check_lines();
  endtask

  // register port
  task automatic test_csr();
    logic [31:0] rdata;
    logic [31:0] expected;

    set_dram(3, 10, 100, 100, 1);
    set_traffic(0, 100, 1);
    wait_core_ready();
    wait_cycles(40);

    // defaults and unused addresses
    for (int a = 0; a < 64; a++) begin
      case (a)
        0:       expected = 32'h1;
        1:       expected = 32'h10;
        default: expected = 32'h0;
      endcase
      csr_expect(6'(a), expected, "value after reset");
    end

    // writable bits
    csr_write(CSR_CONTROL, 32'hffff_fffe);
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after writing ffff_fffe");
    csr_write(CSR_CONTROL, 32'hffff_ffff);
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after writing ffff_ffff");
    csr_write(CSR_CHAIN_LIMIT, 32'hffff_ffff);
    csr_expect(CSR_CHAIN_LIMIT, 32'h3f, "CHAIN_LIMIT after writing ffff_ffff");
    csr_write(CSR_CHAIN_LIMIT, 32'hffff_ffd5);
    csr_expect(CSR_CHAIN_LIMIT, 32'h15, "CHAIN_LIMIT after writing ffff_ffd5");
    csr_write(CSR_CHAIN_LIMIT, 32'h0000_002a);
    csr_expect(CSR_CHAIN_LIMIT, 32'h2a, "CHAIN_LIMIT after writing 2a");

    // writing 0 to FLUSH.BUSY has no effect
    csr_write(CSR_FLUSH, 32'hffff_fffe);
    csr_expect(CSR_FLUSH, 32'h0, "FLUSH after writing ffff_fffe");

    // read-only and unused addresses ignore writes
    for (int a = 2; a < 64; a++)
      if (a != CSR_FLUSH)
        csr_write(6'(a), 32'hffff_ffff);
    for (int a = 2; a < 64; a++)
      csr_expect(6'(a), 32'h0, "read-only or unused address after a write");
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after writes elsewhere");
    csr_expect(CSR_CHAIN_LIMIT, 32'h2a, "CHAIN_LIMIT after writes elsewhere");

    // ack holds while req is held
    csr_access(1'b0, CSR_CHAIN_LIMIT, 32'h0, rdata, 5);
    if (rdata != 32'h2a)
      fail($sformatf("CHAIN_LIMIT read with a held request gives %h", rdata));
    csr_access(1'b1, CSR_CONTROL, 32'h0, rdata, 3);

    // the enable acts on the next beat
    for (int i = 0; i < 8; i++)
      offer_random(line_of(11, i), 1'b0, i);
    wait_idle();
    csr_write(CSR_CONTROL, 32'h1);
    for (int i = 0; i < 8; i++)
      offer_random(line_of(11, i), 1'b1, i);
    wait_idle();
    check_counters("register test");
    csr_write(CSR_CHAIN_LIMIT, 32'h10);
    check_lines();
  endtask

  // core reset alone
  task automatic core_reset_traffic(int beats);
    for (int n = 0; n < beats; n++) begin
      if (n % 7 == 0)
        offer(make_beat(4'(12), TYPE_INT32, line_of(12, n % 128), 1'b0, random_data(), '1, n % 16));
      else
        offer_random(line_of(12 + n % 3, pick(0, 127)), 1'(pick(0, 1)), n % 16);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit          last_round;

    generation_case();

    set_dram(150, 300, 100, 70, 4);
    set_traffic(0, 80, 3);

    // reads lost in the first two resets stay outstanding until after the third
    for (int round = 0; round < 3; round++) begin
      last_round = (round == 2);
      core_reset_traffic(160);
      wait_cycles(120 + 40 * round);
      if (dram_reads_pending == 0)
        fail("no read outstanding at the core reset");
      core_reset_start();

      // beats of old reads inside the reset are dropped without a count
      fork
        begin
          csr_access(1'b0, CSR_STATUS, 32'h0, rdata);
          if (rdata[0] != 1'b1)
            fail($sformatf("STATUS %h during a core reset", rdata));
          csr_expect(CSR_ERROR, 0, "counter during a core reset");
          if (last_round)
            csr_write(CSR_CHAIN_LIMIT, 2);
        end
        begin
          wait_cycles(10);
          dram_hold_stale = 1'b0;
          dram_hold       = 1'b0;
          wait_cycles(6);
          dram_hold       = 1'b1;
        end
      join
      wait_cycles(10);

      // a beat offered in the first cycle after the reset
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(12, 9), 1'b1, random_data(), '1, 3));
      core_reset_end();
      wait_core_ready();

      // new misses reuse the line table entries of the lost reads
      for (int n = 0; n < 24; n++)
        offer_random(line_of(14, n), 1'(pick(0, 1)), n % 16);
      set_dram(10, 40, 100, 100, 1);
      wait_cycles(20);
      dram_hold_stale = !last_round;
      dram_hold       = 1'b0;
      wait_idle();
      wait_cycles(100);
      if (last_round && dram_reads_pending != 0)
        fail("reads still pending in the dram model");
      if (last_round && drop_expected == 0)
        fail("no read data of a lost read arrived after the core reset");
      $display("core reset %0d: %0d beats of lost reads dropped and counted", round + 1, drop_expected);
      check_counters("after a core reset");

      // a limit written during the reset reaches the core after it
      if (last_round) begin
        clear_groups();
        dram_hold = 1'b1;
        for (int b = 0; b < 6; b++)
          offer(make_beat(OP_SWAP, TYPE_INT32, line_of(14, 7'h60), 1'(b % 2), random_data(), '1, b), GROUP_CHAIN);
        wait_cycles(60);
        dram_hold = 1'b0;
        wait_idle();
        if (group_ok[GROUP_CHAIN] != 2 || group_retry[GROUP_CHAIN] != 4)
          fail($sformatf("limit 2 written in a core reset: %0d OK and %0d RETRY of 6 beats, 2 and 4 expected",
                         group_ok[GROUP_CHAIN], group_retry[GROUP_CHAIN]));
        csr_write(CSR_CHAIN_LIMIT, 16);
      end
      set_dram(150, 300, 100, 70, 4);
    end
    set_dram(5, 30, 100, 100, 1);
    check_lines();
    check_counters("end of core reset test");
    short_reset_case();
    cut_request_case();
    check_lines();
  endtask

  // register reset alone
  task automatic test_csr_reset();
    logic [31:0] rdata;

    set_dram(5, 30, 100, 100, 1);
    set_traffic(5, 90, 2);

    csr_write(CSR_CHAIN_LIMIT, 3);
    for (int n = 0; n < 200; n++)
      offer_random(line_of(15, pick(0, 15)), 1'(pick(0, 1)), n % 16);
    wait_idle();
    csr_write(CSR_CONTROL, 0);
    for (int n = 0; n < 400; n++)
      offer_random(line_of(15, pick(0, 31)), 1'(pick(0, 1)), n % 16);
    wait_cycles(60);

    // values are uncertain until the defaults have been copied
    @(posedge csr_clk);
    #2.1;
    enable_unsure();
    limit_may_fall(3);
    csr_rst_n = 1'b0;
    csr_reset_active = 1'b1;
    csr_reset_edges  = 0;
    repeat (6) @(posedge csr_clk);

    // an access in the first register cycle after the reset
    csr_reset_active = 1'b0;
    fork
      begin
        bit low_seen;
        low_seen = 1'b0;
        repeat (400) begin
          @(posedge clk);
          low_seen |= !req_ready;
        end
        if (!low_seen)
          fail("req_ready never fell while the register defaults were copied to the core");
      end
    join_none
    #(DRIVE_DELAY);
    csr_rst_n = 1'b1;
    csr_we    = 1'b0;
    csr_addr  = CSR_CONTROL;
    csr_wdata = '0;
    csr_req   = 1'b1;
    do
      @(posedge csr_clk);
    while (!csr_ack);
    rdata = csr_rdata;
    #(DRIVE_DELAY);
    csr_req = 1'b0;
    do
      @(posedge csr_clk);
    while (csr_ack);
    if (rdata != 32'h1)
      fail($sformatf("CONTROL reads %h after a register reset", rdata));
    csr_expect(CSR_CHAIN_LIMIT, 32'h10, "CHAIN_LIMIT after a register reset");

    wait_idle();
    wait_cycles(300);
    enable_value = 1'b1;
    enable_sure  = 1'b1;
    limit_low    = 16;

    // defaults by behaviour
    clear_groups();
    dram_hold = 1'b1;
    for (int b = 0; b < 20; b++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(16, 7'h33), 1'(b % 2), random_data(), '1, b % 16),
            GROUP_CHAIN);
    wait_cycles(100);
    dram_hold = 1'b0;
    wait_idle();
    if (group_ok[GROUP_CHAIN] != 16 || group_retry[GROUP_CHAIN] != 4)
      fail($sformatf("after a register reset, %0d OK and %0d RETRY of 20 beats on a missing line, 16 and 4 expected",
                     group_ok[GROUP_CHAIN], group_retry[GROUP_CHAIN]));
    check_counters("after a register reset");
    check_lines();
    csr_held_case();
  endtask

  // fills landing in a full-rate stream
  task automatic test_fill_stream();
    int misses;

    set_dram(4, 30, 100, 100, 1);
    set_traffic(0, 100, 1);
    for (int s = 0; s < 64; s++)
      offer(make_beat(OP_SWAP, TYPE_INT64, line_of(17, s), 1'b0, random_data(), '1, s % 16));
    wait_idle();

    for (int n = 0; n < 1600; n++) begin
      if (n % 6 == 5)
        offer_random(line_of(18 + n % 5, 64 + pick(0, 63)), 1'(pick(0, 1)), n % 16);
      else if (n % 3 == 0)
        offer(make_beat(OP_VADD, TYPE_FP32, line_of(17, (n / 3) % 64), 1'(n % 2), random_fp32_data(), '1, n % 16));
      else
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(17, n % 64), 1'(pick(0, 1)), random_data(),
                        32'hf << (4 * pick(0, 7)), n % 16));
    end
    wait_idle();

    // read data in bursts of one beat a cycle into way 1 of the even sets, while the stream keeps
    // the way 1 bank busy and most line table entries wait for the data
    for (int round = 0; round < 8; round++) begin
      misses = 14 + 2 * round;
      for (int n = 0; n < misses; n++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(17, 2 * n), 1'(n % 2), random_data(), 32'hf, n % 16));
      wait_idle();
      dram_hold = 1'b1;
      for (int n = 0; n < misses; n++)
        for (int b = 0; b <= n % 3; b++)
          offer_random(line_of(30 + round, 2 * n), 1'(pick(0, 1)), (n + b) % 16);
      wait_cycles(40);
      for (int n = 0; n < 96; n++)
        offer_random(line_of(17, 2 * ((n / 3 + 5 * round) % 32) + 1), 1'(n % 2), n % 16);
      wait_cycles(pick(2, 12));
      dram_hold = 1'b0;
      wait_idle();
    end
    check_lines();
    victim_case();
    check_lines();
    fill_burst_case();
  endtask

  // read data at one beat a cycle, five rows for the bank of the first four hits and then six for the
  // bank of the next four, from 0 to 9 cycles after the first hit is accepted, with either bank first
  // and on either cycle parity. After a core reset, lines filled into empty sets in order take ways
  // 0, 1, 0 and so on, so set 2i + w holds a line in way w.
  task automatic fill_burst_case();
    logic [33:0] hits [2][4];
    logic [33:0] misses [2][3];
    read_order_t order;
    longint      first;
    int          bank;
    int          parity;
    int          offset;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    for (int round = 0; round < 40; round++) begin
      parity = round % 2;
      bank   = (round / 2) % 2;
      offset = round / 4;
      core_reset_pulse();
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 2; w++) begin
          hits[w][i] = line_of(46, 2 * i + w);
          offer_readback(hits[w][i], 1'b0, i);
        end
      wait_idle();

      dram_hold = 1'b1;
      for (int i = 0; i < 3; i++)
        for (int w = 0; w < 2; w++) begin
          misses[w][i] = line_of(46, 8 + 2 * i + w);
          offer(make_beat(OP_FETCH_ADD, TYPE_INT32, misses[w][i], 1'b0, random_data(), 32'hf, 8 + i));
        end
      wait_cycles(40);
      while (cycle % 2 != parity)
        @(negedge clk);

      first = next_seq;
      for (int i = 0; i < 4; i++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, hits[bank][i], 1'b1, random_data(), 32'hf, 12 + i));
      for (int i = 0; i < 4; i++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, hits[1 - bank][i], 1'b1, random_data(), 32'hf, i));
      while (next_seq == first)
        @(negedge clk);
      wait_cycles(offset);

      for (int n = 0; n < 12; n++) begin
        if (n < 5) begin
          order.addr = misses[bank][n / 2];
          order.half = 1'(n % 2);
        end else if (n < 11) begin
          order.addr = misses[1 - bank][(n - 5) / 2];
          order.half = 1'((n - 5) % 2);
        end else begin
          order.addr = misses[bank][2];
          order.half = 1'b1;
        end
        dram_read_order.push_back(order);
      end
      wait_cycles(20);
      dram_hold = 1'b0;
      wait_idle(2000);
    end
  endtask

  // back-to-back beats on one line and one set
  task automatic test_bypass();
    logic [33:0] first;
    logic [33:0] second;
    logic [33:0] third;
    int          set;

    set_dram(2, 12, 100, 60, 8);
    set_traffic(0, 100, 1);

    for (int round = 0; round < 48; round++) begin
      set    = 32 + (round % 24);
      first  = line_of(30 + (round / 24) * 3, set);
      second = line_of(31 + (round / 24) * 3, set);
      third  = line_of(32 + (round / 24) * 3, set);
      case (round % 4)
        0: begin
          // one line from several hosts in consecutive cycles
          for (int b = 0; b < 6; b++)
            offer_random(first, 1'(b % 2), (round + b) % 16);
        end
        1: begin
          // two lines of a set alternating
          for (int b = 0; b < 8; b++)
            offer_random(b % 2 == 1 ? second : first, 1'(pick(0, 1)), (round + b) % 16);
        end
        2: begin
          // a third line evicts, then the victim comes straight back
          offer(make_beat(OP_FETCH_ADD, TYPE_INT64, first, 1'b0, random_data(), '1, round % 16));
          offer(make_beat(OP_FETCH_ADD, TYPE_INT64, second, 1'b1, random_data(), '1, (round + 1) % 16));
          offer_random(third, 1'(pick(0, 1)), (round + 2) % 16);
          offer_random(first, 1'(pick(0, 1)), (round + 3) % 16);
          offer_random(third, 1'(pick(0, 1)), (round + 4) % 16);
          offer_random(second, 1'(pick(0, 1)), (round + 5) % 16);
          offer_random(first, 1'(pick(0, 1)), (round + 6) % 16);
        end
        default: begin
          for (int b = 0; b < 9; b++)
            offer_random(b % 3 == 0 ? first : b % 3 == 1 ? second : third, 1'(pick(0, 1)), (round + b) % 16);
        end
      endcase
      if (round % 6 == 5)
        wait_idle();
    end
    wait_idle();
    check_lines();
    stale_tag_case();
    check_lines();
  endtask

  // misses to two new lines of one set in adjacent cycles, with the tags of lost lines left in the
  // set. Variants 1 and 2 first send one or two refused beats (DISABLED, then ERROR) to other lines of
  // the set, which would leave clean ways if the unit fetched lines for refused beats. It fetches none,
  // and every OK beat marks its line dirty, so a clean valid way cannot be made from the ports.
  // Variant 1 has slow read data, so that both misses wait for their fills together.
  task automatic stale_tag_case();
    logic [511:0] lost [8][2];
    int           writes;
    int           seen [logic [33:0]];
    int           base;

    set_traffic(0, 100, 1);
    for (int variant = 0; variant < 3; variant++) begin
      if (variant == 1)
        set_dram(40, 80, 100, 100, 1);
      else
        set_dram(2, 12, 100, 100, 1);
      base = 60 + 8 * variant;
      for (int i = 0; i < 8; i++)
        for (int w = 0; w < 2; w++)
          offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(base + w, 104 + i), 1'(w), random_data(), '1, i));
      wait_idle();
      core_reset_pulse();
      for (int i = 0; i < 8; i++)
        for (int w = 0; w < 2; w++)
          lost[i][w] = dram_read(line_of(base + w, 104 + i));

      if (variant > 0) begin
        csr_write(CSR_CONTROL, 32'h0);
        for (int i = 0; i < 8; i++)
          for (int w = 0; w < variant; w++)
            offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(base + 2 + w, 104 + i), 1'b0, random_data(), '1, i));
        wait_idle();
        csr_write(CSR_CONTROL, 32'h1);
      end
      for (int i = 0; i < 8; i++)
        for (int w = 0; w < variant; w++)
          offer(make_beat(OP_SWAP, TYPE_FP32, line_of(base + 2 + w, 104 + i), 1'b0, random_data(), '1, i));
      wait_idle();
      writes = dram_write_log.size();

      // lines A and B of each set, then updates, reads and the eviction of both by C and D
      for (int i = 0; i < 8; i++) begin
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(base + 4, 104 + i), 1'b0, random_data(), '1, i));
        for (int gap = 0; gap < i % 3; gap++)
          offer_readback(line_of(base, 120), 1'(gap), 15);
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(base + 5, 104 + i), 1'b0, random_data(), '1, i + 8));
      end
      for (int i = 0; i < 8; i++) begin
        offer_line_random(line_of(base + 4, 104 + i), i);
        offer_line_random(line_of(base + 5, 104 + i), i + 8);
      end
      wait_idle();
      for (int i = 0; i < 8; i++)
        for (int l = 4; l < 6; l++) begin
          offer_readback(line_of(base + l, 104 + i), 1'b0, i);
          offer_readback(line_of(base + l, 104 + i), 1'b1, i + 8);
        end
      wait_idle();
      for (int i = 0; i < 8; i++)
        for (int l = 6; l < 8; l++)
          offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(base + l, 104 + i), 1'b1, random_data(), '1, i));
      wait_idle();

      seen.delete();
      for (int n = writes; n < dram_write_log.size(); n++) begin
        if (dram_write_log[n][6:0] < 104 || dram_write_log[n][6:0] > 111 ||
            (dram_write_log[n] >> 7) < base + 4 || (dram_write_log[n] >> 7) > base + 5)
          fail($sformatf("stale tags, variant %0d: line %h written back, only lines A and B expected", variant,
                         dram_write_log[n]));
        if (seen.exists(dram_write_log[n]))
          fail($sformatf("stale tags, variant %0d: line %h written back twice", variant, dram_write_log[n]));
        seen[dram_write_log[n]] = 1;
      end
      for (int i = 0; i < 8; i++) begin
        for (int l = 4; l < 6; l++)
          if (dram_read(line_of(base + l, 104 + i)) != ref_line(line_of(base + l, 104 + i)))
            fail($sformatf("stale tags, variant %0d: line %h after its eviction\n  dram      %0128h\n  reference %0128h",
                           variant, line_of(base + l, 104 + i), dram_read(line_of(base + l, 104 + i)),
                           ref_line(line_of(base + l, 104 + i))));
        for (int w = 0; w < 2; w++)
          if (dram_read(line_of(base + w, 104 + i)) != lost[i][w])
            fail($sformatf("stale tags, variant %0d: line %h, lost in the core reset, was overwritten in dram",
                           variant, line_of(base + w, 104 + i)));
      end
      if (seen.size() != 16)
        fail($sformatf("stale tags, variant %0d: %0d of 16 lines A and B written back", variant, seen.size()));
    end
  endtask

  task automatic csr_reset_pulse();
    @(posedge csr_clk);
    #2.1;
    csr_rst_n = 1'b0;
    csr_reset_active = 1'b1;
    csr_reset_edges  = 0;
    repeat (6) @(posedge csr_clk);
    csr_reset_active = 1'b0;
    #(DRIVE_DELAY);
    csr_rst_n = 1'b1;
  endtask

  // flush alone (round 0), cut by a core reset with a FLUSH write in the reset (1), across a register
  // reset (2)
  task automatic flush_case();
    logic [31:0] rdata;
    int          polls;
    int          base;

    set_traffic(0, 100, 1);
    for (int round = 0; round < 3; round++) begin
      set_dram(3, 20, 100, 100, 1);
      base = 90 + 3 * round;

      // three lines over each of 48 sets, so that some are evicted and the rest stay dirty
      for (int n = 0; n < 144; n++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(base + n / 48, 16 + n % 48), 1'(n % 2), random_data(), '1,
                        n % 16));
      wait_idle();

      // write-backs are held back, so the flush cannot end before they go
      set_dram(3, 20, 100, 0, 1);
      flush_writes_held = 1'b1;
      for (int n = 0; n < 40; n++)
        offer_random(line_of(base + n % 3, 16 + n), 1'(pick(0, 1)), n % 16);
      wait_cycles(8);
      csr_write(CSR_FLUSH, 32'h1);
      if (!flush_active)
        fail("FLUSH write acknowledged, but the bench saw no flush start");

      case (round)
        0: begin
          for (int p = 0; p < 3; p++)
            csr_expect(CSR_FLUSH, 32'h1, "FLUSH.BUSY during a flush");
          csr_write(CSR_FLUSH, 32'h1);
          csr_expect(CSR_FLUSH, 32'h1, "FLUSH.BUSY after a second write of 1");
        end
        1: begin
          flush_writes_held = 1'b0;
          set_dram(3, 20, 100, 40, 2);
          wait_cycles(pick(20, 60));
          core_reset_start();
          dram_read_log.delete();
          csr_write(CSR_FLUSH, 32'h1);
          core_reset_end();
          wait_core_ready();
          dram_hold = 1'b0;
          csr_expect(CSR_FLUSH, 32'h0, "FLUSH.BUSY after a core reset in a flush and a FLUSH write in the reset");
          set_dram(3, 20, 100, 100, 1);
        end
        default: begin
          csr_reset_pulse();
          csr_expect(CSR_FLUSH, 32'h1, "FLUSH.BUSY after a register reset in a flush");
        end
      endcase

      if (round != 1) begin
        flush_writes_held = 1'b0;
        set_dram(3, 20, 100, 100, 1);
        polls = 0;
        do begin
          csr_access(1'b0, CSR_FLUSH, 32'h0, rdata);
          if (rdata[0] == 1'b0 && flush_active)
            fail("FLUSH.BUSY reads 0 with req_ready still low in the flush");
          if (rdata[31:1] != 0)
            fail($sformatf("FLUSH reads %h", rdata));
          polls++;
          if (polls > 40)
            fail("FLUSH.BUSY still reads 1 after 40 reads");
        end while (rdata[0]);
      end
      wait_idle();
      if (flush_active)
        fail("req_ready still low after FLUSH.BUSY fell");

      // every line is invalid, so each one is read again
      check_lines();
      foreach (touched[addr]) begin
        bit found;
        found = 1'b0;
        foreach (dram_read_log[n])
          found |= dram_read_log[n] == addr;
        if (!found)
          fail($sformatf("flush round %0d: no mrq for line %h after the flush", round, addr));
      end
    end
  endtask

  // FLUSH write into a steady hit stream
  task automatic flush_edge_case();
    longint fall_cycle;
    longint last_cycle;
    longint last_seq;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 16; s++)
        for (int h = 0; h < 2; h++)
          offer_readback(line_of(100 + round, s), 1'(h), s);
      wait_idle();

      flush_answers_first = 1'b1;
      for (int n = 0; n < 400; n++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(100 + round, n % 16), 1'((n / 16) % 2), random_data(),
                        32'hf << (4 * (n % 8)), n % 16));
      wait_cycles(30 + 3 * round);
      fork
        csr_write(CSR_FLUSH, 32'h1);
        begin
          do
            @(negedge clk);
          while (req_ready);
          fall_cycle = cycle;
          last_cycle = last_accept_cycle;
          last_seq   = last_accept_seq;
        end
      join
      if (last_cycle != fall_cycle)
        fail($sformatf("req_ready fell for the flush at edge %0d, but the last beat was accepted at edge %0d",
                       fall_cycle, last_cycle));
      while (flush_active)
        @(negedge clk);
      if (records.exists(last_seq))
        fail("the beat accepted at the flush command edge is unanswered at the end of the flush");
      flush_answers_first = 1'b0;
      wait_idle();
    end
  endtask

  // second FLUSH write near the end of a flush. the core decides when it takes the command, so a write
  // can start a new flush while BUSY still reads 1, and one acknowledged after the end can have no effect
  task automatic flush_again_case();
    logic [31:0] busy_read;
    logic [31:0] rdata;
    longint      end_cycle;
    longint      write_cycle;
    longint      ack_cycle;
    longint      low_run;
    longint      low_longest;
    bit          watching;
    int          again;
    int          again_busy;
    int          ignored;
    int          ignored_late;

    set_traffic(0, 100, 1);
    again      = 0;
    again_busy = 0;
    ignored    = 0;
    ignored_late = 0;
    for (int round = 0; round < 20; round++) begin
      set_dram(3, 20, 100, 100, 1);
      for (int i = 0; i < 4; i++)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(105 + round, 16 * i + round), 1'(i % 2), random_data(), '1, i));
      wait_idle();

      set_dram(3, 20, 100, 0, 1);
      flush_writes_held = 1'b1;
      csr_write(CSR_FLUSH, 32'h1);
      wait_cycles(400);

      // mwr_ready released four cycles later in each round

      end_cycle   = -1;
      write_cycle = -1;
      ack_cycle   = -1;
      low_run     = 0;
      low_longest = 0;
      watching    = 1'b1;
      fork
        begin
          csr_access(1'b0, CSR_FLUSH, 32'h0, busy_read);
          csr_write(CSR_FLUSH, 32'h1);
          wait_cycles(600);
          watching = 1'b0;
        end
        begin
          wait_cycles(4 * round);
          flush_writes_held = 1'b0;
          set_dram(3, 20, 100, 100, 1);
        end
        while (watching) begin
          @(posedge clk);
          if (end_cycle < 0 && req_ready)
            end_cycle = cycle;
          if (write_cycle < 0 && csr_req && csr_we && csr_addr == CSR_FLUSH)
            write_cycle = cycle;
          if (write_cycle >= 0 && ack_cycle < 0 && csr_ack)
            ack_cycle = cycle;
          if (end_cycle >= 0) begin
            low_run = req_ready ? 0 : low_run + 1;
            if (low_run > low_longest)
              low_longest = low_run;
          end
        end
      join

      // a flush with nothing dirty still visits 128 sets, two cycles each
      if (end_cycle < 0)
        fail("the first flush did not end");
      if (ack_cycle < end_cycle && low_longest > 100)
        fail($sformatf("FLUSH write acknowledged at cycle %0d in a flush that ended at %0d started another flush",
                       ack_cycle, end_cycle));
      if (write_cycle > end_cycle && low_longest < 200)
        fail($sformatf("FLUSH write at cycle %0d after the flush ended at %0d started no flush", write_cycle,
                       end_cycle));
      if (low_longest > 100) begin
        again++;
        if (busy_read[0] && write_cycle < end_cycle)
          again_busy++;
      end else begin
        ignored++;
        if (ack_cycle > end_cycle)
          ignored_late++;
      end
      do
        csr_access(1'b0, CSR_FLUSH, 32'h0, rdata);
      while (rdata[0]);
      wait_idle();
    end
    $display("second FLUSH write near the end of a flush: %0d started another flush (%0d written while BUSY read 1), %0d had no effect (%0d acknowledged after the end)",
             again, again_busy, ignored, ignored_late);
    if (again_busy == 0 || ignored == 0)
      fail("the second FLUSH writes did not reach both sides of the end of the flush");
  endtask

  // eviction held by mwr_ready at the flush start, its miss answered or waiting for read data
  task automatic flush_eviction_case();
    logic [33:0] victim;
    int          writes;

    set_traffic(0, 100, 1);
    for (int round = 0; round < 2; round++) begin
      set_dram(3, 20, 100, 100, 1);
      victim = line_of(125, 40 + round);
      offer(make_beat(OP_FETCH_ADD, TYPE_INT64, victim, 1'b0, random_data(), '1, 1));
      offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(126, 40 + round), 1'b1, random_data(), '1, 2));
      wait_idle();

      set_dram(3, 20, 100, 0, 1);
      dram_hold = (round == 1);
      writes = dram_write_log.size();
      offer(make_beat(OP_SWAP, TYPE_INT32, line_of(127, 40 + round), 1'b0, random_data(), '1, 3));
      wait_cycles(60);
      if (!mwr_valid)
        fail("no write-back of the dirty victim offered");
      if (round == 0 && outstanding.size() != 0)
        fail("the miss with a held write-back is not answered");

      flush_writes_held = 1'b1;
      csr_write(CSR_FLUSH, 32'h1);
      wait_cycles(150);
      dram_hold = 1'b0;
      wait_cycles(150);
      if (dram_write_log.size() != writes)
        fail("a line write completed while mwr_ready was low");
      flush_writes_held = 1'b0;
      set_dram(3, 20, 100, 20, 8);
      while (flush_active)
        @(negedge clk);
      if (dram_write_log.size() != writes + 3 || dram_write_log[writes] != victim)
        fail($sformatf("flush ended after %0d line writes, the first of line %h; the victim %h and two lines expected",
                       dram_write_log.size() - writes, dram_write_log[writes], victim));
      if (mwr_valid)
        fail("an mwr beat is still offered after the flush ended");
      wait_idle();
      set_dram(3, 20, 100, 100, 1);
    end
  endtask

  // both reset pins together, as at power-on
  task automatic both_reset_start(bit discard, bit keep_port);
    if (!keep_port) begin
      @(negedge clk);
      port_quiet = 1'b1;
      offers.delete();
      @(posedge clk);
      #(period_ns * 0.3);
    end
    dram_quiet = 1'b1;
    dram_hold  = 1'b1;
    csr_rst_n        = 1'b0;
    csr_reset_active = 1'b1;
    csr_reset_edges  = 0;
    core_reset_assert();
    dram_restart_discard = discard;
    dram_restart++;
    enable_sure  = 1'b1;
    enable_value = 1'b1;
    limit_low    = 16;
    wait_cycles(6);
    port_quiet = 1'b0;
    dram_quiet = 1'b0;
  endtask

  // register pin first, or register_lag csr_clk periods after the core pin
  task automatic both_reset_end(int register_lag);
    int edges;
    if (register_lag == 0) begin
      @(posedge csr_clk);
      csr_reset_active = 1'b0;
      #(DRIVE_DELAY);
      csr_rst_n = 1'b1;
      repeat (2) @(posedge csr_clk);
      core_reset_end();
    end else begin
      core_reset_end();
      edges = csr_edges + register_lag;
      while (csr_edges < edges) begin
        @(negedge clk);
        if (req_ready)
          fail("req_ready high in a register reset that began with a core reset");
      end
      csr_reset_active = 1'b0;
      #(DRIVE_DELAY);
      csr_rst_n = 1'b1;
    end
    wait_core_ready();
  endtask

  // late read data of generation 1 over resets. a register reset clears the copy toggle, and when it was
  // high the core takes that for the last copy, so flip moves the toggle by writing CHAIN_LIMIT again.
  task automatic late_beats_case(int mode, int offset, int length, bit flip, int tag, output bit copy_early);
    logic [7:0] old_ids [$];
    int         shared;
    int         waited;

    set_dram(40, 60, 100, 100, 1);
    set_traffic(0, 100, 1);
    if (flip)
      csr_write(CSR_CHAIN_LIMIT, 32'h10);
    dram_hold = 1'b1;
    mrq_id_log.delete();
    for (int i = 0; i < 4; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(tag, 8 * i + 1), 1'b0, random_data(), '1, i));
    waited = 0;
    while (mrq_id_log.size() < 4 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (mrq_id_log.size() != 4)
      fail($sformatf("%0d reads for four misses", mrq_id_log.size()));
    old_ids = mrq_id_log;

    copy_early = 1'b0;
    if (mode == LATE_MEETING) begin
      both_reset_start(1'b0, 1'b0);
      both_reset_end(0);
    end else begin
      if (mode == LATE_REGISTER_FIRST) begin
        csr_reset_pulse();
        wait_cycles(20);
      end
      core_reset_start();
      core_reset_end();
      if (mode == LATE_CORE_FIRST) begin
        repeat (offset) begin
          @(posedge csr_clk);
          copy_early |= req_ready;
        end
        #2.1;
        csr_rst_n        = 1'b0;
        csr_reset_active = 1'b1;
        csr_reset_edges  = 0;
        repeat (length) begin
          @(posedge csr_clk);
          copy_early |= req_ready;
        end
        csr_reset_active = 1'b0;
        #(DRIVE_DELAY);
        csr_rst_n = 1'b1;
      end
      wait_core_ready();
    end

    // new reads on the same entries, then the old beats
    set_dram(300, 340, 100, 100, 1);
    dram_hold_stale = 1'b1;
    dram_hold       = 1'b0;
    mrq_id_log.delete();
    for (int i = 0; i < 4; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(tag + 1, 8 * i + 1), 1'b0, random_data(), '1, i + 4));
    wait_cycles(60);
    if (mrq_id_log.size() != 4)
      fail($sformatf("%0d reads for four misses after the resets", mrq_id_log.size()));
    shared = 0;
    foreach (old_ids[i])
      foreach (mrq_id_log[j])
        if (old_ids[i][4:0] == mrq_id_log[j][4:0])
          shared++;
    if (shared == 0)
      fail("no read after the resets took the line table entry of a held read");
    dram_hold_stale = 1'b0;
    wait_idle();
    if (drop_expected != 8)
      fail($sformatf("%0d of the 8 late beats of the old reads came back after the resets", drop_expected));
    check_counters("late read data of an old generation");
    $display("late beats, mode %0d, register reset %0d edges after the core reset for %0d, flip %0d: ids %h %h %h %h then %h %h %h %h, copy before the register reset ended %0d",
             mode, offset, length, flip, old_ids[0], old_ids[1], old_ids[2], old_ids[3], mrq_id_log[0], mrq_id_log[1],
             mrq_id_log[2], mrq_id_log[3], copy_early);
    for (int i = 0; i < 4; i++)
      offer_readback(line_of(tag + 1, 8 * i + 1), 1'b0, i);
    wait_idle();
  endtask

  // resets of both domains with reads outstanding, and a flush in its drain or a cut request
  task automatic both_resets_case(int register_lag, bit cut, int tag);
    longint first_seq;
    int     dropped;

    set_dram(40, 60, 100, 100, 1);
    set_traffic(0, 100, 1);
    csr_write(CSR_CHAIN_LIMIT, 5);
    dram_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(tag, 8 * i + 3), 1'(i % 2), random_data(), '1, i));
    wait_cycles(40);
    dropped = dropped_beats;
    if (cut) begin
      first_seq = next_seq;
      offer(make_beat(OP_VADD, TYPE_FP32, line_of(tag, 7'h50), 1'b0, random_fp32_data(), '1, 4, 1'b0, 1'b1));
      offer(make_beat(OP_VADD, TYPE_FP32, line_of(tag, 7'h50), 1'b1, random_fp32_data(), '1, 4, 1'b1, 1'b0));
      do
        @(negedge clk);
      while (next_seq == first_seq);
      if (!port_busy || on_port.beat.first)
        fail("the second beat of the request is not waiting on the port");
    end else begin
      csr_write(CSR_FLUSH, 32'h1);
      if (req_ready)
        fail("req_ready high in a flush that waits for read data");
    end

    both_reset_start(1'b1, cut);
    both_reset_end(register_lag);
    dram_hold = 1'b0;
    if (cut) begin
      while (port_busy)
        @(negedge clk);
      if (dropped_beats != dropped + 1)
        fail("the second beat of the cut request was not dropped after resets of both domains");
    end
    csr_expect(CSR_CONTROL, 32'h1, "CONTROL after resets of both domains");
    csr_expect(CSR_CHAIN_LIMIT, 32'h10, "CHAIN_LIMIT after resets of both domains");
    csr_expect(CSR_STATUS, 32'h0, "STATUS after resets of both domains");
    csr_expect(CSR_FLUSH, 32'h0, "FLUSH after resets of both domains");
    check_counters("after resets of both domains");

    for (int i = 0; i < 8; i++)
      offer_random(line_of(tag + 1, 8 * i + 3), 1'(i % 2), i);
    wait_idle();
    for (int i = 0; i < 8; i++)
      offer_readback(line_of(tag + 1, 8 * i + 3), 1'(i % 2), i);
    wait_idle();
  endtask

  // read generation over resets, from generation 1 at power-on
  task automatic generation_case();
    bit copy_early;
    int copy_late;

    copy_late = 0;
    for (int round = 0; round < 4; round++) begin
      late_beats_case(LATE_CORE_FIRST, 2 + round / 2, 3, round % 2 == 1, 110 + 4 * round, copy_early);
      if (!copy_early)
        copy_late++;
      both_resets_case(2 * (round % 3), round % 2 == 0, 112 + 4 * round);
    end
    if (copy_late == 0)
      fail("no register reset ended before the first copy after a core reset");
    late_beats_case(LATE_REGISTER_FIRST, 0, 0, 1'b0, 126, copy_early);
  endtask

  // csr_req held high through a register reset
  task automatic csr_held_access(bit write, logic [5:0] addr, logic [31:0] value, bit after_ack,
                                 output logic [31:0] rdata);
    int acks;
    bit ack_before;

    @(posedge csr_clk);
    #(DRIVE_DELAY);
    csr_we    = write;
    csr_addr  = addr;
    csr_wdata = value;
    csr_req   = 1'b1;
    if (after_ack) begin
      do
        @(posedge csr_clk);
      while (!csr_ack);
    end else begin
      repeat (2) @(posedge csr_clk);
    end
    #2.1;
    enable_unsure();
    limit_may_fall(5);
    csr_rst_n        = 1'b0;
    csr_reset_active = 1'b1;
    csr_reset_edges  = 0;
    @(posedge csr_clk);
    #(DRIVE_DELAY);
    if (csr_ack)
      fail("csr_ack high after the first csr_clk edge of a register reset");
    repeat (4) @(posedge csr_clk);
    csr_reset_active = 1'b0;
    #(DRIVE_DELAY);
    csr_rst_n = 1'b1;

    acks       = 0;
    ack_before = 1'b0;
    repeat (60) begin
      @(posedge csr_clk);
      if (csr_ack && !ack_before)
        acks++;
      if (!csr_ack && ack_before)
        fail($sformatf("csr_ack fell with csr_req held after a register reset, address %h", addr));
      ack_before = csr_ack;
    end
    if (acks != 1)
      fail($sformatf("%0d acknowledges of an access held through a register reset, address %h", acks, addr));
    rdata = csr_rdata;
    #(DRIVE_DELAY);
    csr_req = 1'b0;
    do
      @(posedge csr_clk);
    while (csr_ack);
  endtask

  task automatic csr_held_case();
    logic [31:0] rdata;
    int          flushes;
    int          low_run;
    bit          watching;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    wait_idle();

    csr_held_access(1'b1, CSR_CHAIN_LIMIT, 32'h5, 1'b0, rdata);
    csr_expect(CSR_CHAIN_LIMIT, 32'h5, "CHAIN_LIMIT written again after a register reset");
    csr_held_access(1'b0, CSR_CHAIN_LIMIT, 32'h0, 1'b1, rdata);
    if (rdata != 32'h10)
      fail($sformatf("CHAIN_LIMIT read through a register reset gives %h", rdata));

    for (int i = 0; i < 5; i++)
      offer(make_beat(4'(9 + i), TYPE_INT32, line_of(23, i), 1'b0, random_data(), '1, i));
    wait_idle();
    csr_held_access(1'b0, CSR_ERROR, 32'h0, 1'b0, rdata);
    if (rdata != error_seen)
      fail($sformatf("ERROR_COUNT read through a register reset gives %h, %0d expected", rdata, error_seen));

    // FLUSH write performed twice
    for (int cut = 0; cut < 2; cut++) begin
      for (int s = 0; s < 8; s++)
        offer_random(line_of(24 + cut, s), 1'(s % 2), s);
      wait_idle();
      flushes  = 0;
      low_run  = 0;
      watching = 1'b1;
      fork
        begin
          csr_held_access(1'b1, CSR_FLUSH, 32'h1, 1'(cut), rdata);
          do
            csr_access(1'b0, CSR_FLUSH, 32'h0, rdata);
          while (rdata[0]);
          wait_cycles(400);
          watching = 1'b0;
        end
        while (watching) begin
          @(negedge clk);
          low_run = req_ready ? 0 : low_run + 1;
          if (low_run == 200)
            flushes++;
        end
      join
      if (flushes < 1 || flushes > 2)
        fail($sformatf("%0d flushes for a FLUSH write held through a register reset", flushes));
      foreach (touched[addr])
        if (dram_read(addr) != ref_line(addr))
          fail($sformatf("line %h differs in dram after a FLUSH write held through a register reset", addr));
      ways_clear(1'b0);
      $display("FLUSH write held through a register reset, cut %0d: %0d flushes", cut, flushes);
    end

    csr_held_access(1'b1, CSR_CONTROL, 32'h0, 1'b1, rdata);
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL written again after a register reset");
    enable_sure  = 1'b1;
    enable_value = 1'b0;
    for (int i = 0; i < 4; i++)
      offer_random(line_of(23, i), 1'b0, i);
    wait_idle();
    csr_write(CSR_CONTROL, 32'h1);
    csr_write(CSR_CHAIN_LIMIT, 32'h10);
    limit_low = 16;
    check_counters("after accesses held through register resets");
  endtask

  // rst_n low for four core cycles between two csr_clk edges, so the register side never samples it low
  task automatic short_reset_case();
    int     edges;
    longint released;

    // bound on req_ready after the release: the register side sees the end at its second synchronizer
    // edge and sends the copy within four more edges (60 ns); the copy crosses two clk flops, is loaded
    // and raises req_ready within 5 core cycles (6.25 ns). 66.25 ns, rounded up to 8 csr_clk periods.
    localparam longint READY_BOUND = 64;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 16; n++)
        offer_random(line_of(41, n + 32 * round), 1'(n % 2), n);
      wait_idle();
      @(negedge clk);
      port_quiet = 1'b1;
      dram_quiet = 1'b1;
      @(posedge csr_clk);
      #1.0;
      edges = csr_edges;
      @(posedge clk);
      #(DRIVE_DELAY);
      core_reset_assert();
      repeat (4) @(posedge clk);
      #(DRIVE_DELAY);
      core_reset_active  = 1'b0;
      core_release_edges = 0;
      rst_n = 1'b1;
      released = cycle;
      if (csr_edges != edges)
        fail("the short core reset spans a csr_clk edge");
      port_quiet = 1'b0;
      dram_quiet = 1'b0;
      while (!req_ready) begin
        @(posedge clk);
        if (cycle - released > READY_BOUND)
          fail($sformatf("req_ready still low %0d cycles after a core reset of four cycles", READY_BOUND));
      end
      $display("core reset of four cycles: req_ready %0d cycles after the release", cycle - released);
      @(negedge clk);
      count_drops = 1'b1;
      for (int n = 0; n < 16; n++)
        offer_readback(line_of(41, n + 32 * round), 1'(n % 2), n);
      wait_idle(2000);
    end
    check_counters("after a short core reset");
  endtask

  // a core reset between the two beats of a request, and a lone beat without req_first after one
  task automatic cut_request_case();
    logic [33:0] line;
    longint      first_seq;
    int          dropped;

    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    line = line_of(42, 7'h21);
    offer_readback(line, 1'b0, 1);
    wait_idle();
    dropped   = dropped_beats;
    first_seq = next_seq;
    offer(make_beat(OP_VADD, TYPE_FP32, line, 1'b0, random_fp32_data(), '1, 4, 1'b0, 1'b1));
    offer(make_beat(OP_VADD, TYPE_FP32, line, 1'b1, random_fp32_data(), '1, 4, 1'b1, 1'b0));
    do
      @(negedge clk);
    while (next_seq == first_seq);
    if (next_seq != first_seq + 1 || !port_busy || on_port.beat.first)
      fail("the second beat of the request is not waiting on the port");

    // rst_n falls before the next edge; the second beat stays valid through the reset
    dram_quiet = 1'b1;
    dram_hold  = 1'b1;
    core_reset_assert();
    wait_cycles(6);
    dram_quiet = 1'b0;
    core_reset_end();
    wait_core_ready();
    dram_hold = 1'b0;
    while (port_busy)
      @(negedge clk);
    if (dropped_beats != dropped + 1)
      fail("the second beat of the cut request was not taken after the core reset");
    for (int n = 0; n < 4; n++) begin
      offer_readback(line, 1'(n % 2), 5 + n);
      offer(make_beat(OP_VADD, TYPE_FP32, line, 1'b0, random_fp32_data(), '1, 6, 1'b0, 1'b1));
      offer(make_beat(OP_VADD, TYPE_FP32, line, 1'b1, random_fp32_data(), '1, 6, 1'b1, 1'b0));
    end
    wait_idle();

    core_reset_start();
    offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line, 1'b1, random_data(), '1, 7, 1'b1, 1'b0));
    offer_readback(line, 1'b1, 8);
    core_reset_end();
    wait_core_ready();
    dram_hold = 1'b0;
    wait_idle();
    if (dropped_beats != dropped + 2)
      fail("a beat with req_first low offered after a core reset was not taken");
    offer_readback(line, 1'b0, 9);
    wait_idle();
    check_counters("after beats dropped for req_first");
  endtask

  // a dirty victim while scalar hits alternate between the two ways' banks at one beat a cycle
  task automatic victim_case();
    set_dram(3, 20, 100, 100, 1);
    set_traffic(0, 100, 1);
    core_reset_pulse();
    for (int s = 0; s < 16; s++)
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(85, s), 1'b0, random_data(), '1, s));
    for (int k = 0; k < 4; k++) begin
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(86, 20 + k), 1'b0, random_data(), '1, 1));
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(87, 20 + k), 1'b0, random_data(), '1, 2));
    end
    wait_idle();
    dram_write_log.delete();
    for (int s = 0; s < 16; s++)
      if (way_of(line_of(85, s)) != s % 2)
        fail($sformatf("way model places line %h in way %0d", line_of(85, s), way_of(line_of(85, s))));

    // misses to sets 20 to 23, whose older lines lie in ways 0, 1, 0 and 1. Bound on each: I1 and I2
    // 3 cycles, victim rows 4, two mwr beats 3, mrq 2, dram model 20 plus 2 for the two beats, fill
    // rows 4, issue to response 9. That is 47 cycles, doubled for the beats ahead in the issue window
    // and bank arbitration with the stream.
    watch_bound = 100;
    group_latency[GROUP_WATCH] = 0;
    for (int n = 0; n < 1200; n++) begin
      if (n % 200 == 100 && n < 900)
        offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(88, 20 + n / 200), 1'b0, random_data(), 32'hf, 9 + n % 3),
              GROUP_WATCH);
      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, line_of(85, n % 16), 1'((n / 16) % 2), random_data(),
                      32'hf << (4 * (n % 8)), n % 16));
    end
    wait_idle();
    $display("dirty victims under a hit stream: misses answered within %0d cycles", group_latency[GROUP_WATCH]);
    if (dram_write_log.size() != 4)
      fail($sformatf("%0d lines written back for four misses with dirty victims", dram_write_log.size()));
    for (int k = 0; k < 4; k++)
      if (dram_write_log[k] != line_of(86, 20 + k))
        fail($sformatf("line %h written back, %h expected", dram_write_log[k], line_of(86, 20 + k)));
  endtask

  function automatic bit test_known();
    string names [21] = '{"workload", "ops", "random", "evict", "full", "errors", "csr", "core_reset", "csr_reset",
                          "fill_stream", "bypass", "stale_tags", "flush", "short_reset", "cut_request", "victim",
                          "hot_phase", "flush_rules", "generation", "csr_held", "meeting_resets"};
    foreach (names[i])
      if (names[i] == test_name)
        return 1'b1;
    return 1'b0;
  endfunction

  // every test runs in a process of its own, because one process holding all of them made a single
  // generated function that took minutes to compile
  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "ops") begin
      test_ops();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "evict") begin
      test_evict();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "full") begin
      test_full();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "csr") begin
      test_csr();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "csr_reset") begin
      test_csr_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "fill_stream") begin
      test_fill_stream();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "bypass") begin
      test_bypass();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "stale_tags") begin
      stale_tag_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "flush") begin
      flush_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "short_reset") begin
      short_reset_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "cut_request") begin
      cut_request_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "victim") begin
      victim_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "hot_phase") begin
      hot_phase_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "flush_rules") begin
      flush_edge_case();
      flush_again_case();
      flush_eviction_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "generation") begin
      generation_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "csr_held") begin
      csr_held_case();
      test_done = 1'b1;
    end
  end

  // reads kept over resets that meet, which the interface forbids, so the run is not among the bench's
  // own. with +window the register reset follows the core reset by one csr_clk edge.
  bit meeting_copy_early;

  initial begin
    wait (test_start);
    if (test_name == "meeting_resets") begin
      if ($test$plusargs("window"))
        late_beats_case(LATE_CORE_FIRST, 1, 3, 1'b0, 110, meeting_copy_early);
      else
        late_beats_case(LATE_MEETING, 0, 0, 1'b0, 110, meeting_copy_early);
      test_done = 1'b1;
    end
  end

  initial begin
    clk        = 1'b0;
    csr_clk    = 1'b0;
    rst_n      = 1'b0;
    csr_rst_n  = 1'b0;
    req_valid  = 1'b0;
    req_data   = '0;
    req_mask   = '0;
    req_op     = '0;
    req_type   = '0;
    req_host   = '0;
    req_tag    = '0;
    req_addr   = '0;
    req_half   = 1'b0;
    req_last   = 1'b0;
    req_first  = 1'b0;
    rsp_ready  = 1'b0;
    next_valid     = 1'b0;
    next_beat      = '0;
    next_rsp_ready = 1'b0;
    csr_req    = 1'b0;
    csr_we     = 1'b0;
    csr_addr   = '0;
    csr_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stream_print = $test$plusargs("stream");
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    release_quiet_edges = $rtoi(10.0 / period_ns);
    random_state = seed_state(seed, 32'h51);

    test_start         = 1'b0;
    test_done          = 1'b0;
    started            = 1'b0;
    cycle              = 0;
    watchdog_cycles    = 150000;
    judge_core         = 1'b0;
    judge_csr          = 1'b0;
    core_reset_active  = 1'b1;
    core_reset_edges   = 0;
    core_release_edges = 1000;
    csr_reset_active   = 1'b1;
    csr_reset_edges    = 0;
    port_busy          = 1'b0;
    port_quiet         = 1'b0;
    idle_percent       = 0;
    window_group       = GROUP_NONE;
    traffic_done       = 1'b0;
    registers_done     = 1'b1;
    window_limit       = 0;
    rsp_percent        = 100;
    rsp_stretch        = 1;
    rsp_stretch_left   = 0;
    rsp_held           = 1'b0;
    rsp_held_data      = '0;
    rsp_held_host      = '0;
    rsp_held_tag       = '0;
    rsp_held_status    = '0;
    rsp_held_last      = 1'b0;
    next_seq           = 0;
    last_refusal_seq   = -1;
    resync             = 1'b1;
    dropped_beats      = 0;
    flush_active       = 1'b0;
    flush_writes_held  = 1'b0;
    watch_bound        = 0;
    flush_answers_first = 1'b0;
    last_accept_cycle  = -1;
    last_accept_seq    = -1;
    csr_edges          = 0;
    ways_clear(1'b1);
    enable_sure        = 1'b1;
    enable_value       = 1'b1;
    limit_low          = 16;
    retry_seen         = 0;
    error_seen         = 0;
    disabled_seen      = 0;
    drop_expected      = 0;
    count_drops        = 1'b0;
    csr_ack_seen       = 1'b0;
    csr_req_seen       = 1'b0;
    csr_rdata_seen     = '0;
    on_port            = '{beat: '0, group: 0};
    foreach (id_owner[i])
      id_owner[i] = -1;
    foreach (next_tag[i])
      next_tag[i] = 0;
    foreach (group_waiting[g])
      group_waiting[g] = 0;
    clear_groups();

    dram_judge       = 1'b0;
    dram_hold        = 1'b0;
    dram_hold_stale  = 1'b0;
    dram_quiet       = 1'b0;
    dram_epoch       = 0;
    dram_restart     = 0;
    dram_restart_discard = 1'b1;
    dram_inject       = 1'b0;
    dram_inject_entry = '0;
    dram_inject_step  = '0;
    set_dram(10, 30, 100, 100, 1);

    csr_result    = '0;
    csr_requested    = 0;
    csr_completed = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 csr_clk = ~csr_clk;
      end
      csr_requester();
    join_none

    // first reset of both domains
    repeat (5) @(posedge csr_clk);
    csr_reset_active = 1'b0;
    #(DRIVE_DELAY);
    csr_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    core_reset_active  = 1'b0;
    core_release_edges = 0;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    started     = 1'b1;
    dram_judge  = 1'b1;
    count_drops = 1'b1;
    @(negedge clk);

    if (!test_known())
      fail($sformatf("unknown test %s", test_name));
    test_start = 1'b1;
    wait (test_done);

    wait_idle();
    wait_cycles(50);
    if (rsp_valid)
      fail("response left over at the end of the run");
    $display("test %s seed %0d: %0d beats in %0d cycles", test_name, seed, next_seq, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

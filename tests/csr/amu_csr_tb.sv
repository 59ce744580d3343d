`timescale 1ns / 1ps

// register block path, one level down in a wrapper build
`ifndef CSR_BLOCK
  `define CSR_BLOCK dut
`endif

module amu_csr_tb;

  localparam logic [5:0] CONTROL        = 6'h00;
  localparam logic [5:0] CHAIN_LIMIT    = 6'h01;
  localparam logic [5:0] STATUS         = 6'h02;
  localparam logic [5:0] FLUSH          = 6'h03;
  localparam logic [5:0] RETRY_COUNT    = 6'h04;
  localparam logic [5:0] ERROR_COUNT    = 6'h05;
  localparam logic [5:0] DISABLED_COUNT = 6'h06;
  localparam logic [5:0] DROP_COUNT     = 6'h07;

  localparam int ACCESS_TIMEOUT = 200;
  localparam int PROMPT_CYCLES  = 5;

  localparam realtime CSR_PERIOD = 10.002;

  // clocks of unrelated phase
  logic clk     = 1'b0;
  logic csr_clk = 1'b0;

  logic core_clock_on = 1'b1;

  always #0.625 clk = core_clock_on ? !clk : 1'b0;

  // the register clock runs 0.02% slow, so its phase drifts through every relation to the core
  // clock during the run
  initial begin
    #3.7;
    forever #5.001 csr_clk = !csr_clk;
  end

  // reset pins and their synchronizers
  logic rst_pin_n     = 1'b0;
  logic csr_rst_pin_n = 1'b0;
  logic rst_n;
  logic csr_rst_n;
  logic core_reset_tree;
  logic tree_rst_n;

  amu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_pin_n),
    .rst_n_sync  (rst_n)
  );

  amu_reset_sync u_csr_reset (
    .clk         (csr_clk),
    .rst_n_async (csr_rst_pin_n),
    .rst_n_sync  (csr_rst_n)
  );

  // the top level's reset tree, two registers deep
  always_ff @(posedge clk) begin
    core_reset_tree <= rst_n;
    tree_rst_n      <= core_reset_tree;
  end

  // design under test
  logic        csr_req   = 1'b0;
  logic        csr_we    = 1'b0;
  logic [5:0]  csr_addr  = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        cfg_valid;
  logic        cfg_busy;
  logic        cfg_enable;
  logic [5:0]  cfg_chain_limit;
  logic [2:0]  cfg_generation;
  logic        flush_command;
  logic        flush_busy = 1'b0;
  logic        count_retry    = 1'b0;
  logic        count_error    = 1'b0;
  logic        count_disabled = 1'b0;
  logic        count_drop     = 1'b0;

  amu_csr dut (
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .core_rst_n      (rst_pin_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .tree_rst_n      (tree_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_busy        (cfg_busy),
    .cfg_enable      (cfg_enable),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_generation  (cfg_generation),
    .flush_command   (flush_command),
    .flush_busy      (flush_busy),
    .count_retry     (count_retry),
    .count_error     (count_error),
    .count_disabled  (count_disabled),
    .count_drop      (count_drop)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string name);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns: read 0x%08x, expected 0x%08x", name, $realtime, actual, expected);
    end
  endtask

  // every step of the bench starts just after a clock edge, so the design sees each change
  // at the next edge, as it would from a register
  task automatic csr_tick;
    @(posedge csr_clk);
    #0.1;
  endtask

  task automatic core_tick;
    @(posedge clk);
    #0.1;
  endtask

  // counter model
  // the clearing edge is read from the counters one edge late: a counter may leave the model only
  // while a write to it is open, and then only to the event of that edge
  logic [15:0] model_counts [4] = '{default: '0};
  logic        model_pulses [4] = '{default: 1'b0};
  bit          model_open [4]   = '{default: 1'b0};
  bit          clear_open [4]   = '{default: 1'b0};
  int          clear_edges [4]  = '{default: 0};
  logic [15:0] clear_values [4] = '{default: '0};
  realtime     clear_times [4]  = '{default: 0.0};
  int          counter_faults   = 0;

  function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic pulse);
    if (pulse && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  function automatic logic [15:0] core_count(input int counter);
    case (counter)
      0:       return `CSR_BLOCK.retry_count;
      1:       return `CSR_BLOCK.error_count;
      2:       return `CSR_BLOCK.disabled_count;
      default: return `CSR_BLOCK.drop_count;
    endcase
  endfunction

  function automatic logic count_pulse(input int counter);
    case (counter)
      0:       return count_retry;
      1:       return count_error;
      2:       return count_disabled;
      default: return count_drop;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [15:0] actual;
    for (int k = 0; k < 4; k++) begin
      actual = core_count(k);
      if (actual !== model_counts[k]) begin
        if (model_open[k] && actual === {15'd0, model_pulses[k]}) begin
          clear_edges[k]++;
          clear_values[k] = actual;
          clear_times[k]  = $realtime - 1.25;
        end else begin
          counter_faults++;
          $display("FAIL counter %0d holds 0x%04x at %0.3f ns, 0x%04x expected", k, actual, $realtime,
                   model_counts[k]);
        end
        model_counts[k] = actual;
      end
      model_pulses[k] = count_pulse(k);
      model_open[k]   = clear_open[k];
      model_counts[k] = !rst_n ? '0 : saturating_increment(model_counts[k], model_pulses[k]);
    end
  end

  function automatic logic [31:0] model_count(input logic [5:0] address);
    return {16'd0, model_counts[address[1:0]]};
  endfunction

  function automatic bit counter_address(input logic [5:0] address);
    return address >= RETRY_COUNT && address <= DROP_COUNT;
  endfunction

  task automatic pulse_counters(input int cycles, input int retry_every, input int error_every,
                                input int disabled_every, input int drop_every);
    for (int i = 0; i < cycles; i++) begin
      count_retry    = retry_every != 0 && i % retry_every == 0;
      count_error    = error_every != 0 && i % error_every == 0;
      count_disabled = disabled_every != 0 && i % disabled_every == 0;
      count_drop     = drop_every != 0 && i % drop_every == 0;
      core_tick();
    end
    count_retry    = 1'b0;
    count_error    = 1'b0;
    count_disabled = 1'b0;
    count_drop     = 1'b0;
    repeat (2) core_tick();
  endtask

  // flush engine model, in which a command starts a flush of flush_length core cycles unless one runs
  int flush_length   = 100;
  int flush_left     = 0;
  int flush_commands = 0;
  int flush_starts   = 0;

  always @(posedge clk) begin
    if (flush_command === 1'b1)
      flush_commands++;
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (flush_command === 1'b1 && !flush_busy) begin
      flush_busy <= 1'b1;
      flush_left = flush_length;
      flush_starts++;
    end else if (flush_busy) begin
      flush_left--;
      if (flush_left <= 0)
        flush_busy <= 1'b0;
    end
  end

  task automatic wait_flush_end;
    while (flush_busy)
      core_tick();
    repeat (4) csr_tick();
  endtask

  // register port
  logic [31:0] last_rdata;
  int          ack_commands;
  int          last_cycles;
  bit          last_acknowledged;
  int          accesses            = 0;
  int          ack_without_request = 0;
  int          ack_held_too_long   = 0;
  logic        ack_enable;
  logic [5:0]  ack_limit;

  // a requester that sees its own reset drops the request and abandons the access
  task automatic csr_access(input logic write, input logic [5:0] address, input logic [31:0] data);
    last_cycles       = 0;
    last_acknowledged = 1'b0;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_req   = 1'b1;
    while (last_cycles < ACCESS_TIMEOUT && !csr_ack && csr_rst_pin_n) begin
      csr_tick();
      last_cycles++;
    end
    last_acknowledged = csr_ack;
    last_rdata        = csr_rdata;
    ack_enable        = cfg_enable;
    ack_limit         = cfg_chain_limit;
    ack_commands      = flush_commands;
    accesses++;
    for (int i = 0; i < accesses % 4 && last_acknowledged && csr_rst_pin_n; i++) begin
      csr_tick();
      if (!csr_ack) begin
        ack_without_request++;
      end
    end
    csr_req = 1'b0;
    for (int i = 0; i < ACCESS_TIMEOUT && csr_ack; i++) begin
      csr_tick();
      if (i >= 3) begin
        ack_held_too_long++;
      end
    end
  endtask

  task automatic csr_read(input logic [5:0] address, input logic [31:0] expected, input string name);
    csr_access(1'b0, address, '0);
    check(last_acknowledged, {name, " acknowledged"});
    check_value(last_rdata, expected, name);
  endtask

  task automatic csr_write(input logic [5:0] address, input logic [31:0] data, input string name);
    csr_access(1'b1, address, data);
    check(last_acknowledged, {name, " acknowledged"});
    check_value(last_rdata, '0, {name, " read data"});
  endtask

  // the core must already hold a configuration write when its acknowledge is seen
  logic       expected_enable = 1'b1;
  logic [5:0] expected_limit  = 6'd16;

  task automatic write_control(input logic [31:0] data, input string name);
    expected_enable = data[0];
    csr_write(CONTROL, data, name);
    check(ack_enable === expected_enable, {name, " reached the core before the acknowledge"});
  endtask

  task automatic write_chain_limit(input logic [31:0] data, input string name);
    expected_limit = data[5:0];
    csr_write(CHAIN_LIMIT, data, name);
    check(ack_limit === expected_limit, {name, " reached the core before the acknowledge"});
  endtask

  // the register side has seen the core running and the core holds the registers
  task automatic wait_settled(input string name);
    int reads;

    // COPY_PENDING can rise up to three register periods after a core reset ends
    repeat (3) csr_tick();

    reads = 0;
    do begin
      csr_access(1'b0, STATUS, '0);
      reads++;
    end while (last_rdata !== 32'h0 && reads < 40);
    check(last_rdata === 32'h0, {name, ": STATUS returns to 0"});
    repeat (8) core_tick();
    check(cfg_valid === 1'b1, {name, ": cfg_valid"});
    check(cfg_busy === 1'b0, {name, ": cfg_busy low"});
    check(cfg_enable === expected_enable, {name, ": core holds ENABLE"});
    check(cfg_chain_limit === expected_limit, {name, ": core holds CHAIN_LIMIT"});
  endtask

  // monitors
  int         ack_in_reset        = 0;
  int         valid_in_reset      = 0;
  int         valid_lost          = 0;
  int         generation_moved    = 0;
  int         generation_checks   = 0;
  logic [2:0] expected_generation = 3'd1;
  bit         generation_free     = 1'b0;
  int         generation_wait     = 0;
  bit         generation_edge;
  int         core_resets         = 0;
  int         csr_reset_edges     = 0;
  int         core_reset_edges    = 0;
  logic       previous_valid      = 1'b0;
  logic [2:0] previous_generation;
  logic       previous_enable;
  logic [5:0] previous_limit;
  int         copy_without_busy   = 0;

  always @(negedge csr_clk) begin
    csr_reset_edges = csr_rst_n ? 0 : csr_reset_edges + 1;
    if (csr_reset_edges >= 2 && csr_ack !== 1'b0) begin
      ack_in_reset++;
    end
  end

  always @(negedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 2 && cfg_valid !== 1'b0) begin
      valid_in_reset++;
    end
    if (previous_valid && cfg_valid !== 1'b1 && core_reset_edges == 0) begin
      valid_lost++;
    end

    // generation moves only at the second edge after cfg_valid rises
    generation_edge = generation_wait == 1;
    if (generation_wait > 0) begin
      generation_wait--;
    end
    if ((previous_valid || cfg_valid === 1'b1) && !generation_edge && cfg_generation !== previous_generation) begin
      generation_moved++;
    end
    if (generation_edge && generation_free) begin
      generation_free     = 1'b0;
      expected_generation = cfg_generation;
    end else if (generation_edge) begin
      check(cfg_generation === expected_generation, "generation of the first copy after a core reset");
    end
    if (!previous_valid && cfg_valid === 1'b1) begin
      generation_checks++;
      generation_wait = 2;
    end

    if (previous_valid && cfg_valid === 1'b1 && cfg_busy !== 1'b1
        && (cfg_enable !== previous_enable || cfg_chain_limit !== previous_limit)) begin
      copy_without_busy++;
    end
    previous_valid      = cfg_valid === 1'b1;
    previous_generation = cfg_generation;
    previous_enable     = cfg_enable;
    previous_limit      = cfg_chain_limit;
  end

  // a counter write opens its clear with the request and closes it with the acknowledge, unless
  // the request is held through a register reset
  bit clear_held_open = 1'b0;
  int clear_resets [4];

  always @(posedge csr_req) begin
    if (csr_we && counter_address(csr_addr)) begin
      clear_open[csr_addr[1:0]]   = 1'b1;
      clear_edges[csr_addr[1:0]]  = 0;
      clear_resets[csr_addr[1:0]] = core_resets;
    end
  end

  // csr_ack rises two to three register periods after the clearing edge, unless a core reset came
  int ack_delays       = 0;
  int ack_delay_faults = 0;

  always @(posedge csr_ack) begin
    for (int k = 0; k < 4; k++) begin
      if (clear_open[k] && clear_edges[k] > 0 && clear_resets[k] == core_resets) begin
        ack_delays++;
        if ($realtime - clear_times[k] < 2.0 * CSR_PERIOD || $realtime - clear_times[k] > 3.0 * CSR_PERIOD) begin
          ack_delay_faults++;
          $display("FAIL csr_ack %0.3f ns after the clearing edge of counter %0d at %0.3f ns",
                   $realtime - clear_times[k], k, $realtime);
        end
      end
    end
    if (!clear_held_open) begin
      clear_open = '{default: 1'b0};
    end
  end

  // resets
  task automatic assert_core_reset;
    rst_pin_n = 1'b0;
    expected_generation = expected_generation + 3'd1;
    core_resets++;
  endtask

  task automatic release_core_reset;
    csr_tick();
    rst_pin_n = 1'b1;
  endtask

  task automatic release_csr_reset;
    csr_tick();
    csr_rst_pin_n = 1'b1;
    expected_enable = 1'b1;
    expected_limit  = 6'd16;
  endtask

  // counter clears
  task automatic set_pulse(input int counter, input logic value);
    case (counter)
      0:       count_retry    = value;
      1:       count_error    = value;
      2:       count_disabled = value;
      default: count_drop     = value;
    endcase
  endtask

  task automatic clear_counter(input int counter, input logic [31:0] data, input string name);
    csr_write(6'(RETRY_COUNT + counter), data, name);
    check(clear_edges[counter] == 1, {name, ": cleared once before the acknowledge"});
  endtask

  task automatic read_counters(input string name);
    repeat (4) core_tick();
    for (int k = 0; k < 4; k++) begin
      csr_read(6'(RETRY_COUNT + k), model_count(6'(RETRY_COUNT + k)), $sformatf("%s, counter %0d", name, k));
    end
  endtask

  // an event on every edge until the clearing edge, then none, so that the counter reads 1
  task automatic clear_at_event(input int counter, input string name);
    logic [15:0] previous;
    logic [15:0] current;
    fork
      begin
        set_pulse(counter, 1'b1);
        previous = core_count(counter);
        for (int n = 0; n < 200; n++) begin
          @(negedge clk);
          current = core_count(counter);
          if (current < previous) begin
            break;
          end
          previous = current;
        end
        set_pulse(counter, 1'b0);
      end
      begin
        repeat (2) csr_tick();
        clear_counter(counter, 32'hFFFF_FFFF, name);
      end
    join
    check(clear_values[counter] === 16'd1, {name, ": event at the clearing edge counted after the clear"});
    csr_read(6'(RETRY_COUNT + counter), 32'h1, {name, ": counter reads 1"});
  endtask

  // csr_req held through a register reset that cuts a clear before or after it acted
  task automatic clear_held(input int counter, input bit after_ack, input string name);
    int   acks;
    logic ack_before;
    clear_held_open = 1'b1;
    csr_we    = 1'b1;
    csr_addr  = 6'(RETRY_COUNT + counter);
    csr_wdata = 32'h0;
    csr_req   = 1'b1;
    if (after_ack) begin
      while (!csr_ack) begin
        csr_tick();
      end
    end else begin
      repeat (2) csr_tick();
    end
    #2.2;
    csr_rst_pin_n = 1'b0;
    repeat (4) csr_tick();
    release_csr_reset();
    acks       = 0;
    ack_before = 1'b0;
    repeat (40) begin
      csr_tick();
      if (csr_ack && !ack_before) begin
        acks++;
      end
      ack_before = csr_ack;
    end
    check(acks == 1 && csr_ack, {name, ": acknowledged once after the reset"});
    clear_open[counter] = 1'b0;
    clear_held_open     = 1'b0;
    csr_req = 1'b0;
    while (csr_ack) begin
      csr_tick();
    end
    check(clear_edges[counter] == (after_ack ? 2 : 1), {name, ": cleared again after the reset"});
  endtask

  // accesses cut by a core reset just before their start edge
  // in hardware the flip-flops that read the core reset can take it at different edges, which a
  // zero-delay simulation never does. each part forces the one flip-flop that decides separately
  // from the state register to its value for a running core, a few ps after that edge and before
  // the requester samples, and releases it half a period later, and it keeps the value until its
  // next assignment. with one synchronized copy of the reset, the flip-flop takes that value anyway.
  localparam realtime RESET_LEAD = 0.003;

  logic [31:0] rdata_before_reset;

  task automatic reset_before_start_edge(input string state_name, input string name);
    repeat (2) csr_tick();
    #(CSR_PERIOD - 0.1 - RESET_LEAD);
    check(`CSR_BLOCK.state.name() == state_name, {name, ": access in ", state_name, " as the reset starts"});
    assert_core_reset();
  endtask

  task automatic core_reset_at_start_edge;
    int commands;
    int starts;

    // FLUSH write in FLUSH_START
    commands = flush_commands;
    starts   = flush_starts;
    csr_tick();
    fork
      csr_write(FLUSH, 32'h1, "FLUSH write cut at FLUSH_START");
      begin
        reset_before_start_edge("FLUSH_START", "FLUSH write cut at FLUSH_START");
        check(`CSR_BLOCK.flush_taken_sync === 1'b0, "FLUSH write cut at FLUSH_START: flush_taken_sync low");
        @(posedge csr_clk);
        #RESET_LEAD;
        force `CSR_BLOCK.flush_request = 1'b1;
        #(CSR_PERIOD / 2);
        release `CSR_BLOCK.flush_request;
      end
    join
    check(last_cycles <= PROMPT_CYCLES, "FLUSH write cut at FLUSH_START acknowledged at once");

    // FLUSH and CONTROL after the reset
    release_core_reset();
    wait_settled("after a FLUSH write cut at FLUSH_START");
    check(flush_commands == commands + 1 && flush_starts == starts,
          "FLUSH write cut at FLUSH_START: its one command meets the core reset");
    csr_write(FLUSH, 32'h1, "FLUSH write after one cut at FLUSH_START");
    check(ack_commands == commands + 2 && flush_starts == starts + 1 && flush_busy === 1'b1,
          "FLUSH write after one cut at FLUSH_START starts a flush");
    write_control(32'h0, "CONTROL write after a FLUSH write cut at FLUSH_START");
    wait_flush_end();

    // counter write in CLEAR_START
    csr_tick();
    fork
      csr_write(ERROR_COUNT, 32'h0, "counter write cut at CLEAR_START");
      begin
        reset_before_start_edge("CLEAR_START", "counter write cut at CLEAR_START");
        check(`CSR_BLOCK.clear_taken_sync === 1'b0, "counter write cut at CLEAR_START: clear_taken_sync low");
        @(posedge csr_clk);
        #RESET_LEAD;
        force `CSR_BLOCK.clear_request = 1'b1;
        #(CSR_PERIOD / 2);
        release `CSR_BLOCK.clear_request;
      end
    join
    check(last_cycles <= PROMPT_CYCLES, "counter write cut at CLEAR_START acknowledged at once");

    // clear and CONTROL after the reset
    release_core_reset();
    wait_settled("after a counter write cut at CLEAR_START");
    pulse_counters(20, 1, 1, 1, 1);
    clear_counter(1, 32'h0, "counter write after one cut at CLEAR_START");
    write_control(32'h1, "CONTROL write after a counter write cut at CLEAR_START");
    read_counters("after a counter write cut at CLEAR_START");

    // counter read in SNAPSHOT_START
    pulse_counters(12, 1, 3, 0, 0);
    csr_read(ERROR_COUNT, model_count(ERROR_COUNT), "ERROR_COUNT before a read cut at SNAPSHOT_START");

    // the reset is seen before the snapshot returns, so the read returns 0
    csr_tick();
    fork
      csr_read(RETRY_COUNT, 32'h0, "counter read cut at SNAPSHOT_START");
      begin
        reset_before_start_edge("SNAPSHOT_START", "counter read cut at SNAPSHOT_START");
        rdata_before_reset = `CSR_BLOCK.csr_rdata;
        @(posedge csr_clk);
        #RESET_LEAD;
        force `CSR_BLOCK.csr_rdata = rdata_before_reset;
        #(CSR_PERIOD / 2);
        release `CSR_BLOCK.csr_rdata;
      end
    join
    check(last_cycles <= PROMPT_CYCLES, "counter read cut at SNAPSHOT_START answered at once");

    // counters and CONTROL after the reset
    release_core_reset();
    wait_settled("after a counter read cut at SNAPSHOT_START");
    pulse_counters(6, 1, 1, 1, 1);
    read_counters("after a counter read cut at SNAPSHOT_START");
    write_control(32'h0, "CONTROL write after a counter read cut at SNAPSHOT_START");
  endtask

  logic [5:0]  unmapped[9] = '{6'h0B, 6'h08, 6'h0C, 6'h14, 6'h1F, 6'h20, 6'h21, 6'h24, 6'h3F};
  logic [31:0] before_count;
  logic [31:0] after_count;
  int          clear_pairs[5][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{2, 2}};

  // the clear cases run in processes of their own, because Verilator split a single process this
  // long into functions that lost the state of its forks
  int clear_stage = 0;

  initial begin
    wait (clear_stage == 1);
    // each counter cleared alone while all four count
    pulse_counters(40, 1, 2, 3, 1);
    for (int k = 0; k < 4; k++) begin
      fork
        pulse_counters(150, 1, 2, 3, 1);
        begin
          repeat (2) csr_tick();
          clear_counter(k, 32'hFFFF_FFFF, $sformatf("counter %0d cleared while all four count", k));
        end
      join
      read_counters($sformatf("after counter %0d was cleared alone", k));
    end

    // event at the clearing edge, and none
    pulse_counters(10, 1, 1, 1, 1);
    for (int k = 0; k < 4; k++) begin
      clear_at_event(k, $sformatf("counter %0d cleared at an event", k));
      pulse_counters(5, 1, 1, 1, 1);
      clear_counter(k, 32'h0, $sformatf("counter %0d cleared with no event", k));
      check(clear_values[k] === 16'd0, $sformatf("counter %0d cleared with no event holds 0", k));
      read_counters($sformatf("after counter %0d was cleared with no event", k));
    end
    clear_stage = 2;
  end

  initial begin
    wait (clear_stage == 2);
    // a read that starts after the acknowledge returns only the events after the clear
    pulse_counters(300, 1, 1, 1, 1);
    for (int k = 0; k < 4; k++) begin
      before_count = model_count(6'(RETRY_COUNT + k));
      fork
        pulse_counters(200, 1, 1, 1, 1);
        begin
          repeat (2) csr_tick();
          clear_counter(k, 32'h0, $sformatf("counter %0d cleared before a read", k));
          after_count = model_count(6'(RETRY_COUNT + k));
          csr_access(1'b0, 6'(RETRY_COUNT + k), '0);
        end
      join
      check(last_acknowledged && last_rdata >= after_count && last_rdata <= model_count(6'(RETRY_COUNT + k))
            && last_rdata < before_count, $sformatf("counter %0d read at once after its clear", k));
      pulse_counters(300, 1, 1, 1, 1);
    end

    // two clears back to back
    foreach (clear_pairs[p]) begin
      fork
        pulse_counters(250, 1, 1, 1, 1);
        begin
          csr_tick();
          clear_counter(clear_pairs[p][0], 32'h0, $sformatf("counter %0d cleared first of two", clear_pairs[p][0]));
          clear_counter(clear_pairs[p][1], 32'h0, $sformatf("counter %0d cleared second of two", clear_pairs[p][1]));
        end
      join
      read_counters($sformatf("after counters %0d and %0d were cleared back to back", clear_pairs[p][0],
                              clear_pairs[p][1]));
    end

    // clears during a flush
    flush_length = 3000;
    csr_write(FLUSH, 32'h1, "FLUSH write before counter clears");
    before_count = flush_commands;
    fork
      pulse_counters(500, 1, 2, 3, 1);
      begin
        for (int k = 0; k < 4; k++) begin
          clear_counter(k, 32'h1, $sformatf("counter %0d cleared during a flush", k));
        end
      end
    join
    check(flush_busy === 1'b1 && flush_commands == before_count, "counter clears leave the flush alone");
    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY after counter clears");
    read_counters("after clears during a flush");
    wait_flush_end();
    flush_length = 100;
    clear_stage = 3;
  end

  initial begin
    wait (clear_stage == 3);
    // clears at saturation, in a stream of events and with none, and saturation again
    pulse_counters(65600, 1, 1, 1, 1);
    read_counters("saturated before the clears");
    for (int k = 0; k < 4; k++) begin
      fork
        pulse_counters(150, 1, 1, 1, 1);
        begin
          repeat (2) csr_tick();
          clear_counter(k, 32'hFFFF_FFFF, $sformatf("counter %0d cleared at saturation", k));
        end
      join
      read_counters($sformatf("after counter %0d was cleared at saturation", k));
    end
    pulse_counters(65600, 1, 1, 1, 1);
    read_counters("saturated again after the clears");
    for (int k = 0; k < 4; k++) begin
      clear_counter(k, 32'h0, $sformatf("counter %0d cleared at saturation with no event", k));
    end
    read_counters("after clears at saturation with no event");

    // counter writes in a core reset are acknowledged at once, and a clear cut by a core reset is
    // acknowledged too
    pulse_counters(20, 1, 1, 1, 1);
    assert_core_reset();
    repeat (4) csr_tick();
    for (int k = 0; k < 4; k++) begin
      csr_write(6'(RETRY_COUNT + k), 32'hFFFF_FFFF, "counter write in a core reset");
      check(last_cycles <= PROMPT_CYCLES, "counter write in a core reset acknowledged at once");
    end
    release_core_reset();
    wait_settled("after counter writes in a core reset");
    pulse_counters(30, 1, 2, 3, 5);
    read_counters("events after counter writes in a core reset");
    for (int step = 0; step < 16; step++) begin
      pulse_counters(10, 1, 1, 1, 1);
      fork
        csr_write(6'(RETRY_COUNT + step % 4), 32'h0, "counter write cut by a core reset");
        begin
          #(2.5 * step + 0.3);
          assert_core_reset();
          #(1.25 * (1 + step % 4) + 12.5 * (step % 3));
          rst_pin_n = 1'b1;
        end
      join
      wait_settled("after a clear cut by a core reset");
      pulse_counters(10, 1, 1, 1, 1);
      read_counters("events after a clear cut by a core reset");
    end
    clear_stage = 4;
  end

  initial begin
    wait (clear_stage == 4);
    // clears held through register resets
    for (int cut = 0; cut < 2; cut++) begin
      for (int k = 0; k < 4; k++) begin
        fork
          pulse_counters(600, 1, 2, 3, 1);
          begin
            repeat (2) csr_tick();
            clear_held(k, 1'(cut), $sformatf("counter %0d held through a register reset, cut %0d", k, cut));
          end
        join
        wait_settled("after a clear held through a register reset");
        read_counters("after a clear held through a register reset");
      end
    end

    // clears cut by register resets that the requester abandons act once at most
    for (int step = 0; step < 12; step++) begin
      fork
        pulse_counters(300, 1, 1, 1, 1);
        begin
          fork
            csr_access(1'b1, 6'(RETRY_COUNT + step % 4), 32'h0);
            begin
              repeat (1 + step / 3) csr_tick();
              #(1.3 * step);
              csr_rst_pin_n = 1'b0;
            end
          join
          repeat (5) csr_tick();
          clear_open[step % 4] = 1'b0;
          release_csr_reset();
        end
      join
      check(clear_edges[step % 4] <= 1, "a clear cut by a register reset acts once at most");
      wait_settled("after a clear cut by a register reset");
      read_counters("after a clear cut by a register reset");
    end

    // a register reset alone after a clear leaves every counter as it was
    for (int k = 0; k < 4; k++) begin
      pulse_counters(20, 1, 2, 3, 1);
      clear_counter(k, 32'h0, $sformatf("counter %0d cleared before a register reset", k));
      pulse_counters(7, 1, 1, 1, 1);
      read_counters("before a register reset that follows a clear");
      csr_rst_pin_n = 1'b0;
      repeat (5) csr_tick();
      release_csr_reset();
      wait_settled("after a register reset that follows a clear");
      read_counters("after a register reset that follows a clear");
    end
    clear_stage = 5;
  end

  initial begin
    // power-up with both resets, register side released first
    repeat (6) csr_tick();
    check(cfg_valid === 1'b0, "cfg_valid low in core reset");
    csr_rst_pin_n = 1'b1;
    csr_read(CONTROL, 32'h1, "CONTROL in the first cycle after the register reset");
    csr_read(CHAIN_LIMIT, 32'h10, "CHAIN_LIMIT reset value");
    csr_read(STATUS, 32'h1, "STATUS while the core is still in reset");
    csr_read(RETRY_COUNT, 32'h0, "RETRY_COUNT in core reset");
    check(last_cycles <= PROMPT_CYCLES, "counter read in core reset answered at once");
    expected_limit = 6'd20;
    csr_write(CHAIN_LIMIT, 32'd20, "CHAIN_LIMIT write in core reset");
    check(last_cycles <= PROMPT_CYCLES, "write in core reset acknowledged at once");
    check(cfg_busy === 1'b1, "cfg_busy high while the copy waits for the core");

    // core reset ends, with an access in the first cycle
    release_core_reset();
    csr_read(DROP_COUNT, 32'h0, "DROP_COUNT in the first cycle after the core reset");
    wait_settled("power-up");
    csr_read(CHAIN_LIMIT, 32'd20, "CHAIN_LIMIT written during core reset");
    csr_read(FLUSH, 32'h0, "FLUSH reset value");

    // every register
    write_control(32'h0, "CONTROL write 0");
    csr_read(CONTROL, 32'h0, "CONTROL reads 0");
    write_control(32'hFFFF_FFFF, "CONTROL write all ones");
    csr_read(CONTROL, 32'h1, "CONTROL keeps bit 0 only");
    write_control(32'hFFFF_FFFE, "CONTROL write bit 0 clear");
    csr_read(CONTROL, 32'h0, "CONTROL reads 0 again");
    write_chain_limit(32'hFFFF_FFC5, "CHAIN_LIMIT write with upper bits");
    csr_read(CHAIN_LIMIT, 32'h5, "CHAIN_LIMIT keeps bits 5 to 0");
    write_chain_limit(32'd63, "CHAIN_LIMIT write 63");
    csr_read(CHAIN_LIMIT, 32'd63, "CHAIN_LIMIT reads 63");
    write_chain_limit(32'd0, "CHAIN_LIMIT write 0");
    csr_read(CHAIN_LIMIT, 32'd0, "CHAIN_LIMIT reads 0");
    write_chain_limit(32'd16, "CHAIN_LIMIT write 16");
    write_control(32'h1, "CONTROL write 1");
    csr_write(STATUS, 32'hFFFF_FFFF, "STATUS write");
    csr_read(STATUS, 32'h0, "STATUS ignores writes");
    for (int address = 4; address < 8; address++) begin
      csr_write(6'(address), 32'hFFFF_FFFF, "counter write");
      csr_read(6'(address), 32'h0, "counter reads 0 after a write");
    end
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFE, "unmapped write");
      csr_read(unmapped[i], 32'h0, "unmapped address reads 0");
    end
    csr_read(CONTROL, 32'h1, "CONTROL unchanged by unmapped writes");
    csr_read(CHAIN_LIMIT, 32'd16, "CHAIN_LIMIT unchanged by unmapped writes");
    check(cfg_enable === 1'b1 && cfg_chain_limit === 6'd16, "core unchanged by unmapped writes");

    // flush command and BUSY
    before_count = flush_commands;
    csr_write(FLUSH, 32'h1, "FLUSH write 1");
    check(ack_commands == before_count + 1, "FLUSH command taken by the core before the acknowledge");
    check(flush_busy === 1'b1, "flush running after the FLUSH acknowledge");
    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY during the flush");
    wait_flush_end();
    csr_read(FLUSH, 32'h0, "FLUSH reads 0 after the flush");
    check(flush_commands == before_count + 1 && flush_starts == 1, "one command for one FLUSH write");
    csr_write(FLUSH, 32'hFFFF_FFFE, "FLUSH write 0");
    check(flush_commands == before_count + 1, "FLUSH write 0 sends no command");
    csr_read(FLUSH, 32'h0, "FLUSH reads 0 after a write of 0");
    flush_length = 400;
    csr_write(FLUSH, 32'hFFFF_FFFF, "FLUSH write all ones");
    csr_write(FLUSH, 32'h1, "FLUSH write 1 during a flush");
    check(ack_commands == before_count + 3, "FLUSH write during a flush taken by the core");
    check(flush_starts == 2, "FLUSH write during a flush starts nothing");
    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY after a write during a flush");
    csr_write(FLUSH, 32'h0, "FLUSH write 0 during a flush");
    csr_read(FLUSH, 32'h1, "FLUSH still BUSY after a write of 0");
    wait_flush_end();
    csr_read(FLUSH, 32'h0, "FLUSH reads 0 after the second flush");
    csr_write(FLUSH, 32'h1, "FLUSH write 1 at once after a flush");
    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY again");
    wait_flush_end();
    flush_length = 100;

    // counters and snapshots
    pulse_counters(100, 1, 2, 3, 7);
    csr_read(RETRY_COUNT, 32'd100, "RETRY_COUNT after 100 pulses");
    csr_read(ERROR_COUNT, 32'd50, "ERROR_COUNT after 50 pulses");
    csr_read(DISABLED_COUNT, 32'd34, "DISABLED_COUNT after 34 pulses");
    csr_read(DROP_COUNT, 32'd15, "DROP_COUNT after 15 pulses");
    pulse_counters(37, 0, 0, 0, 1);
    csr_read(DROP_COUNT, 32'd52, "DROP_COUNT alone");
    csr_read(RETRY_COUNT, 32'd100, "RETRY_COUNT unchanged by other pulses");
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], 32'h0, "unmapped address reads 0 while counters are not 0");
    end

    before_count = model_count(ERROR_COUNT);
    fork
      pulse_counters(400, 0, 1, 0, 0);
      begin
        repeat (5) csr_tick();
        csr_access(1'b0, ERROR_COUNT, '0);
      end
    join
    after_count = model_count(ERROR_COUNT);
    check(last_acknowledged && last_rdata > before_count && last_rdata < after_count,
          "ERROR_COUNT read while counting lies between the counts before and after");

    pulse_counters(65600, 1, 1, 1, 1);
    csr_read(RETRY_COUNT, 32'hFFFF, "RETRY_COUNT saturates");
    csr_read(ERROR_COUNT, 32'hFFFF, "ERROR_COUNT saturates");
    csr_read(DISABLED_COUNT, 32'hFFFF, "DISABLED_COUNT saturates");
    csr_read(DROP_COUNT, 32'hFFFF, "DROP_COUNT saturates");
    pulse_counters(10, 1, 1, 1, 1);
    csr_read(DROP_COUNT, 32'hFFFF, "DROP_COUNT stays saturated");

    // core reset alone in the middle of a counter read
    fork
      csr_access(1'b0, ERROR_COUNT, '0);
      begin
        repeat (2) csr_tick();
        #3.3;
        assert_core_reset();
      end
    join
    check(last_acknowledged && (last_rdata === 32'hFFFF || last_rdata === 32'h0),
          "counter read across a core reset completes with the old count or 0");
    repeat (20) csr_tick();
    csr_read(STATUS, 32'h1, "STATUS in core reset");
    csr_read(DISABLED_COUNT, 32'h0, "counter read in core reset returns 0");
    check(last_cycles <= PROMPT_CYCLES, "counter read in core reset answered at once");
    expected_enable = 1'b0;
    csr_write(CONTROL, 32'h0, "CONTROL write in core reset");
    check(last_cycles <= PROMPT_CYCLES, "write in core reset acknowledged at once");
    check(cfg_valid === 1'b0, "cfg_valid low in core reset");
    release_core_reset();
    csr_read(ERROR_COUNT, 32'h0, "counter read in the first cycle after a core reset");
    wait_settled("after a core reset in a read");

    // core reset alone in the middle of a configuration write
    fork
      csr_write(CHAIN_LIMIT, 32'd7, "CHAIN_LIMIT write across a core reset");
      begin
        repeat (2) csr_tick();
        #1.9;
        assert_core_reset();
      end
    join
    expected_limit = 6'd7;
    repeat (30) csr_tick();
    release_core_reset();
    expected_enable = 1'b1;
    csr_write(CONTROL, 32'h1, "CONTROL write in the first cycle after a core reset");
    wait_settled("after a core reset in a write");

    // core reset during a flush, and a FLUSH write in the reset
    flush_length = 2000;
    csr_write(FLUSH, 32'h1, "FLUSH write before a core reset");
    repeat (3) csr_tick();
    assert_core_reset();

    // BUSY clears at the second edge of the reset
    csr_tick();
    csr_read(FLUSH, 32'h0, "FLUSH reads 0 at once in a core reset");
    before_count = flush_commands;
    csr_write(FLUSH, 32'h1, "FLUSH write in a core reset");
    check(last_cycles <= PROMPT_CYCLES, "FLUSH write in a core reset acknowledged at once");
    release_core_reset();
    csr_read(FLUSH, 32'h0, "FLUSH in the first cycle after a core reset during a flush");
    wait_settled("after a core reset during a flush");
    check(flush_commands == before_count && flush_busy === 1'b0, "no flush from a FLUSH write in a core reset");
    flush_length = 100;
    csr_write(FLUSH, 32'h1, "FLUSH write after a core reset");
    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY after a core reset");
    wait_flush_end();

    // accesses cut at their start edge
    core_reset_at_start_edge();

    // core resets of every length and phase against a write
    for (int step = 0; step < 24; step++) begin
      fork
        begin
          if (step % 2 == 0) begin
            expected_enable = step[1];
            csr_write(CONTROL, {31'd0, step[1]}, "CONTROL write in a reset sweep");
          end else begin
            expected_limit = 6'(step);
            csr_write(CHAIN_LIMIT, 32'(step), "CHAIN_LIMIT write in a reset sweep");
          end
        end
        begin
          #(1.25 * step + 0.3);
          assert_core_reset();
          #(1.25 * (1 + step % 5) + 12.5 * (step % 3));
          rst_pin_n = 1'b1;
        end
      join
      wait_settled("core reset sweep against a write");
    end

    // core resets of every length and phase against a counter read
    for (int step = 0; step < 24; step++) begin
      pulse_counters(5, 1, 0, 0, 0);
      fork
        csr_access(1'b0, RETRY_COUNT, '0);
        begin
          #(2.5 * step + 0.3);
          assert_core_reset();
          #(1.25 * (1 + step % 4) + 12.5 * (step % 3));
          rst_pin_n = 1'b1;
        end
      join
      check(last_acknowledged && (last_rdata === 32'd5 || last_rdata === 32'h0),
            "counter read in a reset sweep completes with the old count or 0");
      wait_settled("core reset sweep against a read");
      csr_read(RETRY_COUNT, 32'h0, "counter cleared by a short core reset");
    end

    // core resets shorter than a register cycle, with the register side idle
    for (int step = 0; step < 16; step++) begin
      csr_tick();
      #(0.25 * step);
      assert_core_reset();
      #(1.25 * (1 + step % 4));
      rst_pin_n = 1'b1;
      wait_settled("core reset shorter than a register cycle");
    end

    // core reset with the core clock stopped, just after a snapshot request has left
    pulse_counters(4, 0, 1, 0, 0);
    fork
      csr_access(1'b0, ERROR_COUNT, '0);
      begin
        repeat (2) csr_tick();
        @(posedge csr_clk);
        assert_core_reset();
        core_clock_on = 1'b0;
      end
    join
    check(last_acknowledged && (last_rdata === 32'd4 || last_rdata === 32'h0),
          "counter read completes while the core clock is stopped in reset");
    csr_read(ERROR_COUNT, 32'h0, "counter read with the core clock stopped in reset");
    repeat (5) csr_tick();
    core_clock_on = 1'b1;
    release_core_reset();
    wait_settled("after a core reset with its clock stopped in a read");

    // the same, just after a configuration copy has left
    fork
      csr_write(CHAIN_LIMIT, 32'd33, "CHAIN_LIMIT write while the core clock stops");
      begin
        repeat (2) csr_tick();
        @(posedge csr_clk);
        assert_core_reset();
        core_clock_on = 1'b0;
      end
    join
    expected_limit = 6'd33;
    expected_enable = 1'b0;
    csr_write(CONTROL, 32'h0, "CONTROL write with the core clock stopped in reset");
    check(last_cycles <= PROMPT_CYCLES, "write with the core clock stopped in reset acknowledged at once");
    repeat (5) csr_tick();
    core_clock_on = 1'b1;
    release_core_reset();
    wait_settled("after a core reset with its clock stopped in a write");

    // register reset alone in the middle of a counter read
    write_control(32'h0, "CONTROL write before a register reset");
    write_chain_limit(32'd9, "CHAIN_LIMIT write before a register reset");
    pulse_counters(3, 0, 0, 0, 1);
    fork
      csr_access(1'b0, DROP_COUNT, '0);
      begin
        repeat (1) csr_tick();
        #2.2;
        csr_rst_pin_n = 1'b0;
      end
    join
    repeat (10) csr_tick();
    check(cfg_busy === 1'b0, "cfg_busy low in a register reset");
    check(cfg_valid === 1'b1, "cfg_valid kept in a register reset");
    check(cfg_enable === 1'b0 && cfg_chain_limit === 6'd9, "core keeps its values in a register reset");
    release_csr_reset();
    write_chain_limit(32'd12, "CHAIN_LIMIT write in the first cycle after a register reset");
    check(cfg_enable === 1'b1, "ENABLE reset value reached the core");
    csr_read(CONTROL, 32'h1, "CONTROL back to its reset value");
    csr_read(DROP_COUNT, 32'd3, "counters kept in a register reset");
    wait_settled("after a register reset in a read");

    // register reset alone during a flush
    flush_length = 1500;
    csr_write(FLUSH, 32'h1, "FLUSH write before a register reset");
    before_count = flush_commands;
    repeat (3) csr_tick();
    csr_rst_pin_n = 1'b0;
    repeat (5) csr_tick();
    release_csr_reset();
    csr_read(FLUSH, 32'h1, "FLUSH in the first cycle after a register reset during a flush");
    check(flush_busy === 1'b1, "flush kept in a register reset");
    wait_flush_end();
    csr_read(FLUSH, 32'h0, "FLUSH reads 0 after a flush across a register reset");
    check(flush_commands == before_count, "no flush command from a register reset");
    wait_settled("after a register reset during a flush");

    // register reset alone in the middle of a FLUSH write
    flush_length = 100;
    before_count = flush_starts;
    fork
      csr_access(1'b1, FLUSH, 32'h1);
      begin
        repeat (1) csr_tick();
        #2.7;
        csr_rst_pin_n = 1'b0;
      end
    join
    repeat (5) csr_tick();
    release_csr_reset();
    wait_flush_end();
    check(flush_starts <= before_count + 1, "a FLUSH write cut by a register reset starts one flush at most");
    csr_read(FLUSH, 32'h0, "FLUSH after a register reset in a FLUSH write");
    wait_settled("after a register reset in a FLUSH write");

    // register reset alone in the middle of a configuration write
    fork
      csr_access(1'b1, CONTROL, 32'h0);
      begin
        repeat (2) csr_tick();
        #4.4;
        csr_rst_pin_n = 1'b0;
      end
    join
    repeat (5) csr_tick();
    release_csr_reset();
    csr_read(CONTROL, 32'h1, "CONTROL in the first cycle after a register reset");
    csr_read(CHAIN_LIMIT, 32'd16, "CHAIN_LIMIT back to its reset value");
    wait_settled("after a register reset in a write");

    // short register reset
    write_control(32'h0, "CONTROL write before a short register reset");
    csr_rst_pin_n = 1'b0;
    #1;
    csr_rst_pin_n = 1'b1;
    expected_enable = 1'b1;
    expected_limit  = 6'd16;
    wait_settled("after a short register reset");

    // the generation continues from the core after register resets
    assert_core_reset();
    repeat (10) csr_tick();
    release_core_reset();
    wait_settled("core reset after register resets");

    // overlapping resets restart the generation like a power-up, so only their recovery is checked
    for (int step = 0; step < 6; step++) begin
      write_control(32'h0, "CONTROL write before overlapping resets");
      assert_core_reset();
      generation_free = 1'b1;
      repeat (4) csr_tick();
      release_core_reset();
      repeat (step) csr_tick();
      csr_rst_pin_n = 1'b0;
      csr_tick();
      release_csr_reset();
      wait_settled("after a register reset close to the end of a core reset");
    end

    clear_stage = 1;
    wait (clear_stage == 5);

    check(ack_without_request == 0, "csr_ack stays high while csr_req is held");
    check(ack_held_too_long == 0, "csr_ack falls within three cycles of csr_req");
    check(ack_in_reset == 0, "no csr_ack during a register reset");
    check(copy_without_busy == 0, "cfg_busy high whenever a copy changes a running core");
    check(valid_in_reset == 0, "cfg_valid low during every core reset");
    check(valid_lost == 0, "cfg_valid falls only in a core reset");
    check(generation_moved == 0, "cfg_generation steady while cfg_valid is high");
    check(generation_checks == core_resets + 1, "cfg_valid rose once after each core reset");
    check(counter_faults == 0, "counters move only by their events and their clears");
    check(ack_delays > 0 && ack_delay_faults == 0, "csr_ack two to three register periods after each clearing edge");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    failed++;
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule

--- a/tb/amu_tb.sv
+++ b/tb/amu_tb.sv
@@ -33,6 +33,15 @@
   localparam logic [5:0] CSR_DISABLED    = 6'h06;
   localparam logic [5:0] CSR_DROP        = 6'h07;
 
+  // counters in address order
+  localparam int COUNT_RETRY    = 0;
+  localparam int COUNT_ERROR    = 1;
+  localparam int COUNT_DISABLED = 2;
+  localparam int COUNT_DROP     = 3;
+
+  // register cycles from a request to its acknowledge while the core is in reset
+  localparam int PROMPT_EDGES = 4;
+
   string           test_name;
   int unsigned     seed;
   bit              stream_print;
@@ -282,6 +291,12 @@
   int     drop_expected;
   bit     count_drops;
 
+  // counters as a register read may find them
+  counter_t counters [COUNTERS];
+  int       counter_clearing;
+  longint   csr_ack_cycle;
+  int       held_lines;
+
   // measurements
   int     group_waiting [GROUPS];
   int     group_ok [GROUPS];
@@ -579,9 +594,16 @@
         STATUS_RETRY: begin
           retry_seen++;
           group_retry[record.group]++;
+          counter_event(counters[COUNT_RETRY], record.accepted);
+        end
+        STATUS_ERROR: begin
+          error_seen++;
+          counter_event(counters[COUNT_ERROR], record.accepted);
+        end
+        default: begin
+          disabled_seen++;
+          counter_event(counters[COUNT_DISABLED], record.accepted);
         end
-        STATUS_ERROR:    error_seen++;
-        default:         disabled_seen++;
       endcase
     end
 
@@ -694,8 +716,10 @@
     rsp_held_status = rsp_status;
     rsp_held_last   = rsp_last;
 
-    if (mrd_valid && mrd_stale && count_drops)
+    if (mrd_valid && mrd_stale && count_drops) begin
       drop_expected++;
+      counter_event(counters[COUNT_DROP], cycle);
+    end
     if (mrq_valid && mrq_ready)
       mrq_id_log.push_back(mrq_id);
     if (flush_answers_first && mwr_valid && mwr_ready && outstanding.size() != 0)
@@ -747,6 +771,14 @@
     csr_rdata_seen = csr_rdata;
   end
 
+  // a clear ends with the edge of its acknowledge, not when the requester sees it
+  always @(posedge csr_ack) begin
+    csr_ack_cycle = cycle;
+    if (counter_clearing >= 0)
+      counter_clear_end(counters[counter_clearing], cycle);
+    counter_clearing = -1;
+  end
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
   endtask
@@ -778,6 +810,10 @@
         records[outstanding[i]].limit_low = limit_low;
   endfunction
 
+  function automatic bit counter_address(logic [5:0] addr);
+    return addr >= CSR_RETRY && addr <= CSR_DROP;
+  endfunction
+
   // register accesses, through one requester process
   task automatic csr_access(input bit write, input logic [5:0] addr, input logic [31:0] value,
                             output logic [31:0] rdata, input int extra_hold = 0);
@@ -811,6 +847,10 @@
         csr_we    = request.write;
         csr_addr  = request.addr;
         csr_wdata = request.value;
+        if (request.write && counter_address(request.addr)) begin
+          counter_clear_start(counters[int'(request.addr[1:0])]);
+          counter_clearing = int'(request.addr[1:0]);
+        end
         csr_req   = 1'b1;
         waited = 0;
         do begin
@@ -869,12 +909,20 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, expected));
   endtask
 
+  task automatic csr_expect_count(logic [5:0] addr, string what);
+    logic [31:0] rdata;
+    csr_access(1'b0, addr, '0, rdata);
+    if (!counter_read_ok(counters[int'(addr[1:0])], rdata))
+      fail($sformatf("%s: register %h reads %h, expected %s", what, addr, rdata,
+                     counter_describe(counters[int'(addr[1:0])])));
+  endtask
+
   task automatic check_counters(string what);
     wait_cycles(20);
-    csr_expect(CSR_RETRY,    (retry_seen    > 16'hffff) ? 32'hffff : retry_seen,    {what, ", RETRY_COUNT"});
-    csr_expect(CSR_ERROR,    (error_seen    > 16'hffff) ? 32'hffff : error_seen,    {what, ", ERROR_COUNT"});
-    csr_expect(CSR_DISABLED, (disabled_seen > 16'hffff) ? 32'hffff : disabled_seen, {what, ", DISABLED_COUNT"});
-    csr_expect(CSR_DROP,     (drop_expected > 16'hffff) ? 32'hffff : drop_expected, {what, ", DROP_COUNT"});
+    csr_expect_count(CSR_RETRY,    {what, ", RETRY_COUNT"});
+    csr_expect_count(CSR_ERROR,    {what, ", ERROR_COUNT"});
+    csr_expect_count(CSR_DISABLED, {what, ", DISABLED_COUNT"});
+    csr_expect_count(CSR_DROP,     {what, ", DROP_COUNT"});
   endtask
 
   function automatic void flush_ended();
@@ -909,6 +957,8 @@
     error_seen    = 0;
     disabled_seen = 0;
     drop_expected = 0;
+    foreach (counters[k])
+      counter_core_reset(counters[k]);
     resync        = 1'b1;
     flush_active  = 1'b0;
     ways_clear(1'b1);
@@ -1599,6 +1649,8 @@
       if (traffic_done)
         break;
       csr_write(CSR_CHAIN_LIMIT, pick(2, 16));
+      if (pick(0, 2) == 0)
+        csr_write(CSR_RETRY + 6'(pick(0, 3)), random32());
       if (pick(0, 3) == 0) begin
         csr_write(CSR_CONTROL, 0);
         wait_cycles(pick(20, 120));
@@ -2998,8 +3050,9 @@
       offer(make_beat(4'(9 + i), TYPE_INT32, line_of(23, i), 1'b0, random_data(), '1, i));
     wait_idle();
     csr_held_access(1'b0, CSR_ERROR, 32'h0, 1'b0, rdata);
-    if (rdata != error_seen)
-      fail($sformatf("ERROR_COUNT read through a register reset gives %h, %0d expected", rdata, error_seen));
+    if (!counter_read_ok(counters[COUNT_ERROR], rdata))
+      fail($sformatf("ERROR_COUNT read through a register reset gives %h, %s expected", rdata,
+                     counter_describe(counters[COUNT_ERROR])));
 
     // FLUSH write performed twice
     for (int cut = 0; cut < 2; cut++) begin
@@ -3191,10 +3244,365 @@
         fail($sformatf("line %h written back, %h expected", dram_write_log[k], line_of(86, 20 + k)));
   endtask
 
+  // counter clears
+
+  // read data of another generation, one beat every gap + 1 cycles, each dropped and counted
+  task automatic inject_drops(int beats, int gap = 0);
+    for (int n = 0; n < beats; n++) begin
+      @(negedge clk);
+      dram_inject       = 1'b1;
+      dram_inject_entry = 5'(n);
+      dram_inject_step  = 3'd4;
+      if (gap > 0) begin
+        @(negedge clk);
+        dram_inject = 1'b0;
+        wait_cycles(gap - 1);
+      end
+    end
+    @(negedge clk);
+    dram_inject = 1'b0;
+  endtask
+
+  // a chain limit of 1 and the line's read held, so that every beat to it after the first is answered
+  // RETRY, and invalid beats between them
+  task automatic events_start(bit disabled);
+    if (disabled)
+      csr_write(CSR_CONTROL, 32'h0);
+    csr_write(CSR_CHAIN_LIMIT, 32'h1);
+    dram_hold = 1'b1;
+  endtask
+
+  task automatic events_end();
+    dram_hold = 1'b0;
+    wait_idle();
+    csr_write(CSR_CHAIN_LIMIT, 32'h10);
+    csr_write(CSR_CONTROL, 32'h1);
+  endtask
+
+  // about one event of each kind every other cycle: RETRY, ERROR and DROP with the unit enabled,
+  // DISABLED and DROP with it disabled
+  task automatic counter_events(int beats);
+    logic [33:0] held;
+    held = line_of(120 + held_lines / 128, held_lines % 128);
+    held_lines++;
+    for (int n = 0; n < beats; n++) begin
+      offer(make_beat(OP_FETCH_ADD, TYPE_INT32, held, 1'(n % 2), random_data(), 32'hf, n % 8));
+      offer(make_beat(4'(8 + n % 8), TYPE_INT32, line_of(119, n % 128), 1'(n % 2), random_data(), '1, 8 + n % 8));
+    end
+    inject_drops(beats, 1);
+    while (offers.size() > 0 || port_busy)
+      @(negedge clk);
+  endtask
+
+  task automatic counter_preload(int beats);
+    events_start(1'b1);
+    counter_events(beats);
+    events_end();
+    events_start(1'b0);
+    counter_events(beats);
+    events_end();
+  endtask
+
+  // register cycles from the request of a write to its acknowledge
+  task automatic csr_write_timed(logic [5:0] addr, logic [31:0] value, output int edges);
+    int start;
+    fork
+      csr_write(addr, value);
+      begin
+        @(posedge csr_req);
+        start = csr_edges;
+        @(posedge csr_ack);
+        edges = csr_edges - start;
+      end
+    join
+  endtask
+
+  // each counter cleared alone in a stream of events, with the unit enabled and then disabled, so
+  // that each of the other three counts through one of its clears at least
+  task automatic clear_alone_case();
+    int edges;
+
+    counter_preload(30);
+    check_counters("before the clears");
+    for (int disabled = 0; disabled < 2; disabled++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        events_start(1'(disabled));
+        fork
+          counter_events(40);
+          begin
+            wait_cycles(pick(10, 50));
+            csr_write_timed(CSR_RETRY + 6'(k), random32(), edges);
+          end
+        join
+        events_end();
+        check_counters($sformatf("counter %0d cleared alone, ENABLE %0d", k, 1 - disabled));
+      end
+    end
+    $display("counter clear acknowledged %0d register cycles after its request", edges);
+  endtask
+
+  // one drop at each edge from the request of a DROP_COUNT write on. the reads step once from 0 to 1,
+  // at the drop on the clearing edge, and every drop after the acknowledge is counted
+  task automatic clear_edge_case();
+    logic [31:0] value;
+    longint      requested;
+    longint      acknowledged;
+    int          first_counted;
+    int          last_lost;
+
+    first_counted = -1;
+    last_lost     = -1;
+    for (int offset = 0; offset < 48; offset++) begin
+      inject_drops(3, 1);
+      wait_cycles(10);
+      fork
+        csr_write(CSR_DROP, 32'h0);
+        begin
+          @(posedge csr_req);
+          requested = cycle;
+          wait_cycles(offset);
+          inject_drops(1);
+        end
+      join
+      acknowledged = csr_ack_cycle;
+      wait_cycles(10);
+      csr_access(1'b0, CSR_DROP, '0, value);
+      if (!counter_read_ok(counters[COUNT_DROP], value))
+        fail($sformatf("DROP_COUNT reads %h after a clear with one drop %0d edges after the request, %s expected",
+                       value, offset, counter_describe(counters[COUNT_DROP])));
+      if (value == 1 && first_counted < 0)
+        first_counted = offset;
+      if (value == 0)
+        last_lost = offset;
+    end
+    if (first_counted < 0 || last_lost < 0 || last_lost > first_counted)
+      fail($sformatf("drops around a clear: last lost at offset %0d, first counted at %0d", last_lost,
+                     first_counted));
+    $display("drops around a clear: counted from %0d edges after the request, acknowledged after %0d",
+             first_counted, acknowledged - requested);
+  endtask
+
+  // a read that starts after the acknowledge returns only the events after the clear
+  task automatic clear_read_case();
+    logic [31:0] value;
+    logic [31:0] low;
+
+    for (int k = 0; k < COUNTERS; k++) begin
+      events_start(1'(k == COUNT_DISABLED));
+      fork
+        counter_events(80);
+        begin
+          wait_cycles(pick(5, 20));
+          csr_write(CSR_RETRY + 6'(k), 32'hffff_ffff);
+          low = counter_value(counters[k].low);
+          csr_access(1'b0, CSR_RETRY + 6'(k), '0, value);
+        end
+      join
+      events_end();
+      if (value < low || value > counter_value(counters[k].high))
+        fail($sformatf("counter %h read at once after its clear gives %h, %h to %h expected", CSR_RETRY + 6'(k),
+                       value, low, counter_value(counters[k].high)));
+      check_counters($sformatf("counter %0d read at once after its clear", k));
+    end
+  endtask
+
+  // two clears back to back, of two counters and of one counter twice
+  task automatic clear_back_to_back_case();
+    int pairs [5][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{1, 1}};
+
+    for (int disabled = 0; disabled < 2; disabled++) begin
+      foreach (pairs[p]) begin
+        events_start(1'(disabled));
+        fork
+          counter_events(50);
+          begin
+            wait_cycles(pick(5, 30));
+            fork
+              csr_write(CSR_RETRY + 6'(pairs[p][0]), random32());
+              csr_write(CSR_RETRY + 6'(pairs[p][1]), random32());
+            join
+          end
+        join
+        events_end();
+        check_counters($sformatf("counters %0d and %0d cleared back to back, ENABLE %0d", pairs[p][0], pairs[p][1],
+                                 1 - disabled));
+      end
+    end
+  endtask
+
+  // clears during a flush whose write-backs are held back, with drops flowing
+  task automatic clear_flush_case();
+    logic [31:0] rdata;
+    int          polls;
+
+    for (int n = 0; n < 96; n++)
+      offer(make_beat(OP_FETCH_ADD, TYPE_INT64, line_of(118 - n / 48, n % 48), 1'(n % 2), random_data(), '1, n % 16));
+    wait_idle();
+    set_dram(3, 20, 100, 0, 1);
+    flush_writes_held = 1'b1;
+    csr_write(CSR_FLUSH, 32'h1);
+    if (!flush_active)
+      fail("FLUSH write acknowledged, but the bench saw no flush start");
+    check_counters("after a FLUSH write");
+    fork
+      inject_drops(150, 1);
+      for (int k = 0; k < COUNTERS; k++)
+        csr_write(CSR_RETRY + 6'(k), random32());
+    join
+    csr_expect(CSR_FLUSH, 32'h1, "FLUSH.BUSY after counter clears in a flush");
+    check_counters("counters cleared in a flush");
+
+    flush_writes_held = 1'b0;
+    set_dram(3, 20, 100, 100, 1);
+    polls = 0;
+    do begin
+      csr_access(1'b0, CSR_FLUSH, 32'h0, rdata);
+      polls++;
+      if (polls > 40)
+        fail("FLUSH.BUSY still reads 1 after 40 reads");
+    end while (rdata[0]);
+    wait_idle();
+    if (flush_active)
+      fail("req_ready still low after FLUSH.BUSY fell");
+    check_counters("after a flush with counter clears");
+    check_lines();
+  endtask
+
+  // writes in a core reset are acknowledged at once, and a clear cut by a core reset is acknowledged
+  // too; nothing is cleared after the reset
+  task automatic clear_core_reset_case();
+    int edges;
+
+    counter_preload(20);
+    core_reset_start();
+    for (int k = 0; k < COUNTERS; k++) begin
+      csr_write_timed(CSR_RETRY + 6'(k), random32(), edges);
+      if (edges > PROMPT_EDGES)
+        fail($sformatf("write to counter %h in a core reset acknowledged %0d register cycles after its request",
+                       CSR_RETRY + 6'(k), edges));
+    end
+    core_reset_end();
+    wait_core_ready();
+    dram_hold = 1'b0;
+    check_counters("after counter writes in a core reset");
+    events_start(1'b0);
+    counter_events(20);
+    events_end();
+    check_counters("events after counter writes in a core reset");
+
+    for (int delay = 0; delay < 40; delay += 3) begin
+      counter_preload(10);
+      fork
+        csr_write(CSR_RETRY + 6'(delay % COUNTERS), 32'h0);
+        begin
+          @(posedge csr_req);
+          wait_cycles(delay);
+          core_reset_start();
+          core_reset_end();
+          wait_core_ready();
+          dram_hold = 1'b0;
+        end
+      join
+      events_start(1'b0);
+      counter_events(10);
+      events_end();
+      check_counters($sformatf("after a clear cut by a core reset %0d cycles after its request", delay));
+    end
+  endtask
+
+  // DROP_COUNT writes held through register resets that cut them before and after the clear acted.
+  // the write is taken again after the reset and acknowledged once, so no drop before that counts.
+  task automatic clear_held_case();
+    logic [31:0] rdata;
+    int          drops_released;
+    bit          held_done;
+
+    for (int cut = 0; cut < 2; cut++) begin
+      counter_preload(20);
+      held_done = 1'b0;
+      fork
+        begin
+          counter_clear_start(counters[COUNT_DROP]);
+          csr_held_access(1'b1, CSR_DROP, random32(), 1'(cut), rdata);
+          counter_clear_end(counters[COUNT_DROP], csr_ack_cycle);
+          held_done = 1'b1;
+        end
+        while (!held_done)
+          inject_drops(1);
+        begin
+          @(posedge csr_rst_n);
+          drops_released = drop_expected;
+        end
+      join
+      csr_write(CSR_CONTROL, 32'h1);
+      csr_write(CSR_CHAIN_LIMIT, 32'h10);
+      wait_cycles(20);
+      csr_access(1'b0, CSR_DROP, '0, rdata);
+      if (!counter_read_ok(counters[COUNT_DROP], rdata) || rdata > drop_expected - drops_released)
+        fail($sformatf("DROP_COUNT reads %h after a clear held through a register reset, cut %0d: %s expected, %0d at most",
+                       rdata, cut, counter_describe(counters[COUNT_DROP]), drop_expected - drops_released));
+      check_counters($sformatf("after a clear held through a register reset, cut %0d", cut));
+    end
+  endtask
+
+  // a register reset alone after a clear leaves every counter as it was
+  task automatic clear_register_reset_case();
+    for (int k = 0; k < COUNTERS; k++) begin
+      counter_preload(10);
+      csr_write(CSR_RETRY + 6'(k), random32());
+      events_start(1'(k == COUNT_DISABLED));
+      counter_events(10);
+      events_end();
+      check_counters($sformatf("counter %0d cleared, before a register reset", k));
+      csr_reset_pulse();
+      check_counters($sformatf("counter %0d cleared, after a register reset", k));
+    end
+  endtask
+
+  task automatic test_counter_clear();
+    set_dram(3, 20, 100, 100, 1);
+    set_traffic(0, 100, 1);
+    clear_alone_case();
+    clear_edge_case();
+    clear_read_case();
+    clear_back_to_back_case();
+    clear_flush_case();
+    clear_core_reset_case();
+    clear_held_case();
+    clear_register_reset_case();
+  endtask
+
+  // DROP_COUNT cleared at 0xFFFF in a stream of drops and with none, counting and saturating again
+  task automatic test_counter_saturate();
+    watchdog_cycles = 400000;
+    set_dram(3, 20, 100, 100, 1);
+    set_traffic(0, 100, 1);
+    counter_preload(20);
+    inject_drops(65540);
+    check_counters("DROP_COUNT saturated");
+    fork
+      inject_drops(200);
+      begin
+        wait_cycles(50);
+        csr_write(CSR_DROP, random32());
+      end
+    join
+    check_counters("DROP_COUNT cleared at saturation in a stream of drops");
+    inject_drops(65540);
+    check_counters("DROP_COUNT saturated after a clear");
+    inject_drops(10);
+    check_counters("DROP_COUNT held at saturation");
+    csr_write(CSR_DROP, random32());
+    check_counters("DROP_COUNT cleared at saturation");
+    inject_drops(5);
+    check_counters("DROP_COUNT counting after a clear at saturation");
+  endtask
+
   function automatic bit test_known();
-    string names [21] = '{"workload", "ops", "random", "evict", "full", "errors", "csr", "core_reset", "csr_reset",
+    string names [23] = '{"workload", "ops", "random", "evict", "full", "errors", "csr", "core_reset", "csr_reset",
                           "fill_stream", "bypass", "stale_tags", "flush", "short_reset", "cut_request", "victim",
-                          "hot_phase", "flush_rules", "generation", "csr_held", "meeting_resets"};
+                          "hot_phase", "flush_rules", "generation", "csr_held", "meeting_resets", "counter_clear",
+                          "counter_saturate"};
     foreach (names[i])
       if (names[i] == test_name)
         return 1'b1;
@@ -3255,6 +3663,8 @@
     wait (test_start);
     if (test_name == "csr") begin
       test_csr();
+      test_counter_clear();
+      test_counter_saturate();
       test_done = 1'b1;
     end
   end
@@ -3365,6 +3775,22 @@
     end
   end
 
+  initial begin
+    wait (test_start);
+    if (test_name == "counter_clear") begin
+      test_counter_clear();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_start);
+    if (test_name == "counter_saturate") begin
+      test_counter_saturate();
+      test_done = 1'b1;
+    end
+  end
+
   // reads kept over resets that meet, which the interface forbids, so the run is not among the bench's
   // own. with +window the register reset follows the core reset by one csr_clk edge.
   bit meeting_copy_early;
@@ -3465,6 +3891,11 @@
     disabled_seen      = 0;
     drop_expected      = 0;
     count_drops        = 1'b0;
+    foreach (counters[k])
+      counters[k] = counter_new();
+    counter_clearing   = -1;
+    csr_ack_cycle      = -1;
+    held_lines         = 0;
     csr_ack_seen       = 1'b0;
     csr_req_seen       = 1'b0;
     csr_rdata_seen     = '0;

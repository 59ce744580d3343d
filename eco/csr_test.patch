--- a/tests/csr/amu_csr_tb.sv
+++ b/tests/csr/amu_csr_tb.sv
@@ -14,6 +14,8 @@
   localparam int ACCESS_TIMEOUT = 200;
   localparam int PROMPT_CYCLES  = 5;
 
+  localparam realtime CSR_PERIOD = 10.002;
+
   // clocks of unrelated phase
   logic clk     = 1'b0;
   logic csr_clk = 1'b0;
@@ -133,10 +135,16 @@
   endtask
 
   // counter model
-  logic [15:0] model_retry    = '0;
-  logic [15:0] model_error    = '0;
-  logic [15:0] model_disabled = '0;
-  logic [15:0] model_drop     = '0;
+  // the clearing edge is read from the counters one edge late: a counter may leave the model only
+  // while a write to it is open, and then only to the event of that edge
+  logic [15:0] model_counts [4] = '{default: '0};
+  logic        model_pulses [4] = '{default: 1'b0};
+  bit          model_open [4]   = '{default: 1'b0};
+  bit          clear_open [4]   = '{default: 1'b0};
+  int          clear_edges [4]  = '{default: 0};
+  logic [15:0] clear_values [4] = '{default: '0};
+  realtime     clear_times [4]  = '{default: 0.0};
+  int          counter_faults   = 0;
 
   function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic pulse);
     if (pulse && count != 16'hFFFF) begin
@@ -145,27 +153,52 @@
     return count;
   endfunction
 
+  function automatic logic [15:0] core_count(input int counter);
+    case (counter)
+      0:       return dut.retry_count;
+      1:       return dut.error_count;
+      2:       return dut.disabled_count;
+      default: return dut.drop_count;
+    endcase
+  endfunction
+
+  function automatic logic count_pulse(input int counter);
+    case (counter)
+      0:       return count_retry;
+      1:       return count_error;
+      2:       return count_disabled;
+      default: return count_drop;
+    endcase
+  endfunction
+
   always @(posedge clk) begin
-    if (!rst_n) begin
-      model_retry    <= '0;
-      model_error    <= '0;
-      model_disabled <= '0;
-      model_drop     <= '0;
-    end else begin
-      model_retry    <= saturating_increment(model_retry, count_retry);
-      model_error    <= saturating_increment(model_error, count_error);
-      model_disabled <= saturating_increment(model_disabled, count_disabled);
-      model_drop     <= saturating_increment(model_drop, count_drop);
+    logic [15:0] actual;
+    for (int k = 0; k < 4; k++) begin
+      actual = core_count(k);
+      if (actual !== model_counts[k]) begin
+        if (model_open[k] && actual === {15'd0, model_pulses[k]}) begin
+          clear_edges[k]++;
+          clear_values[k] = actual;
+          clear_times[k]  = $realtime - 1.25;
+        end else begin
+          counter_faults++;
+          $display("FAIL counter %0d holds 0x%04x at %0.3f ns, 0x%04x expected", k, actual, $realtime,
+                   model_counts[k]);
+        end
+        model_counts[k] = actual;
+      end
+      model_pulses[k] = count_pulse(k);
+      model_open[k]   = clear_open[k];
+      model_counts[k] = !rst_n ? '0 : saturating_increment(model_counts[k], model_pulses[k]);
     end
   end
 
   function automatic logic [31:0] model_count(input logic [5:0] address);
-    case (address)
-      RETRY_COUNT:    return {16'd0, model_retry};
-      ERROR_COUNT:    return {16'd0, model_error};
-      DISABLED_COUNT: return {16'd0, model_disabled};
-      default:        return {16'd0, model_drop};
-    endcase
+    return {16'd0, model_counts[address[1:0]]};
+  endfunction
+
+  function automatic bit counter_address(input logic [5:0] address);
+    return address >= RETRY_COUNT && address <= DROP_COUNT;
   endfunction
 
   task automatic pulse_counters(input int cycles, input int retry_every, input int error_every,
@@ -353,6 +386,39 @@
     previous_limit      = cfg_chain_limit;
   end
 
+  // a counter write opens its clear with the request and closes it with the acknowledge, unless
+  // the request is held through a register reset
+  bit clear_held_open = 1'b0;
+  int clear_resets [4];
+
+  always @(posedge csr_req) begin
+    if (csr_we && counter_address(csr_addr)) begin
+      clear_open[csr_addr[1:0]]   = 1'b1;
+      clear_edges[csr_addr[1:0]]  = 0;
+      clear_resets[csr_addr[1:0]] = core_resets;
+    end
+  end
+
+  // csr_ack rises two to three register periods after the clearing edge, unless a core reset came
+  int ack_delays       = 0;
+  int ack_delay_faults = 0;
+
+  always @(posedge csr_ack) begin
+    for (int k = 0; k < 4; k++) begin
+      if (clear_open[k] && clear_edges[k] > 0 && clear_resets[k] == core_resets) begin
+        ack_delays++;
+        if ($realtime - clear_times[k] < 2.0 * CSR_PERIOD || $realtime - clear_times[k] > 3.0 * CSR_PERIOD) begin
+          ack_delay_faults++;
+          $display("FAIL csr_ack %0.3f ns after the clearing edge of counter %0d at %0.3f ns",
+                   $realtime - clear_times[k], k, $realtime);
+        end
+      end
+    end
+    if (!clear_held_open) begin
+      clear_open = '{default: 1'b0};
+    end
+  end
+
   // resets
   task automatic assert_core_reset;
     rst_pin_n = 1'b0;
@@ -372,9 +438,291 @@
     expected_limit  = 6'd16;
   endtask
 
+  // counter clears
+  task automatic set_pulse(input int counter, input logic value);
+    case (counter)
+      0:       count_retry    = value;
+      1:       count_error    = value;
+      2:       count_disabled = value;
+      default: count_drop     = value;
+    endcase
+  endtask
+
+  task automatic clear_counter(input int counter, input logic [31:0] data, input string name);
+    csr_write(6'(RETRY_COUNT + counter), data, name);
+    check(clear_edges[counter] == 1, {name, ": cleared once before the acknowledge"});
+  endtask
+
+  task automatic read_counters(input string name);
+    repeat (4) core_tick();
+    for (int k = 0; k < 4; k++) begin
+      csr_read(6'(RETRY_COUNT + k), model_count(6'(RETRY_COUNT + k)), $sformatf("%s, counter %0d", name, k));
+    end
+  endtask
+
+  // an event on every edge until the clearing edge, then none, so that the counter reads 1
+  task automatic clear_at_event(input int counter, input string name);
+    logic [15:0] previous;
+    logic [15:0] current;
+    fork
+      begin
+        set_pulse(counter, 1'b1);
+        previous = core_count(counter);
+        for (int n = 0; n < 200; n++) begin
+          @(negedge clk);
+          current = core_count(counter);
+          if (current < previous) begin
+            break;
+          end
+          previous = current;
+        end
+        set_pulse(counter, 1'b0);
+      end
+      begin
+        repeat (2) csr_tick();
+        clear_counter(counter, 32'hFFFF_FFFF, name);
+      end
+    join
+    check(clear_values[counter] === 16'd1, {name, ": event at the clearing edge counted after the clear"});
+    csr_read(6'(RETRY_COUNT + counter), 32'h1, {name, ": counter reads 1"});
+  endtask
+
+  // csr_req held through a register reset that cuts a clear before or after it acted
+  task automatic clear_held(input int counter, input bit after_ack, input string name);
+    int   acks;
+    logic ack_before;
+    clear_held_open = 1'b1;
+    csr_we    = 1'b1;
+    csr_addr  = 6'(RETRY_COUNT + counter);
+    csr_wdata = 32'h0;
+    csr_req   = 1'b1;
+    if (after_ack) begin
+      while (!csr_ack) begin
+        csr_tick();
+      end
+    end else begin
+      repeat (2) csr_tick();
+    end
+    #2.2;
+    csr_rst_pin_n = 1'b0;
+    repeat (4) csr_tick();
+    release_csr_reset();
+    acks       = 0;
+    ack_before = 1'b0;
+    repeat (40) begin
+      csr_tick();
+      if (csr_ack && !ack_before) begin
+        acks++;
+      end
+      ack_before = csr_ack;
+    end
+    check(acks == 1 && csr_ack, {name, ": acknowledged once after the reset"});
+    clear_open[counter] = 1'b0;
+    clear_held_open     = 1'b0;
+    csr_req = 1'b0;
+    while (csr_ack) begin
+      csr_tick();
+    end
+    check(clear_edges[counter] == (after_ack ? 2 : 1), {name, ": cleared again after the reset"});
+  endtask
+
   logic [5:0]  unmapped[9] = '{6'h0B, 6'h08, 6'h0C, 6'h14, 6'h1F, 6'h20, 6'h21, 6'h24, 6'h3F};
   logic [31:0] before_count;
   logic [31:0] after_count;
+  int          clear_pairs[5][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{2, 2}};
+
+  // the clear cases run in processes of their own, because Verilator split a single process this
+  // long into functions that lost the state of its forks
+  int clear_stage = 0;
+
+  initial begin
+    wait (clear_stage == 1);
+    // each counter cleared alone while all four count
+    pulse_counters(40, 1, 2, 3, 1);
+    for (int k = 0; k < 4; k++) begin
+      fork
+        pulse_counters(150, 1, 2, 3, 1);
+        begin
+          repeat (2) csr_tick();
+          clear_counter(k, 32'hFFFF_FFFF, $sformatf("counter %0d cleared while all four count", k));
+        end
+      join
+      read_counters($sformatf("after counter %0d was cleared alone", k));
+    end
+
+    // event at the clearing edge, and none
+    pulse_counters(10, 1, 1, 1, 1);
+    for (int k = 0; k < 4; k++) begin
+      clear_at_event(k, $sformatf("counter %0d cleared at an event", k));
+      pulse_counters(5, 1, 1, 1, 1);
+      clear_counter(k, 32'h0, $sformatf("counter %0d cleared with no event", k));
+      check(clear_values[k] === 16'd0, $sformatf("counter %0d cleared with no event holds 0", k));
+      read_counters($sformatf("after counter %0d was cleared with no event", k));
+    end
+    clear_stage = 2;
+  end
+
+  initial begin
+    wait (clear_stage == 2);
+    // a read that starts after the acknowledge returns only the events after the clear
+    pulse_counters(300, 1, 1, 1, 1);
+    for (int k = 0; k < 4; k++) begin
+      before_count = model_count(6'(RETRY_COUNT + k));
+      fork
+        pulse_counters(200, 1, 1, 1, 1);
+        begin
+          repeat (2) csr_tick();
+          clear_counter(k, 32'h0, $sformatf("counter %0d cleared before a read", k));
+          after_count = model_count(6'(RETRY_COUNT + k));
+          csr_access(1'b0, 6'(RETRY_COUNT + k), '0);
+        end
+      join
+      check(last_acknowledged && last_rdata >= after_count && last_rdata <= model_count(6'(RETRY_COUNT + k))
+            && last_rdata < before_count, $sformatf("counter %0d read at once after its clear", k));
+      pulse_counters(300, 1, 1, 1, 1);
+    end
+
+    // two clears back to back
+    foreach (clear_pairs[p]) begin
+      fork
+        pulse_counters(250, 1, 1, 1, 1);
+        begin
+          csr_tick();
+          clear_counter(clear_pairs[p][0], 32'h0, $sformatf("counter %0d cleared first of two", clear_pairs[p][0]));
+          clear_counter(clear_pairs[p][1], 32'h0, $sformatf("counter %0d cleared second of two", clear_pairs[p][1]));
+        end
+      join
+      read_counters($sformatf("after counters %0d and %0d were cleared back to back", clear_pairs[p][0],
+                              clear_pairs[p][1]));
+    end
+
+    // clears during a flush
+    flush_length = 3000;
+    csr_write(FLUSH, 32'h1, "FLUSH write before counter clears");
+    before_count = flush_commands;
+    fork
+      pulse_counters(500, 1, 2, 3, 1);
+      begin
+        for (int k = 0; k < 4; k++) begin
+          clear_counter(k, 32'h1, $sformatf("counter %0d cleared during a flush", k));
+        end
+      end
+    join
+    check(flush_busy === 1'b1 && flush_commands == before_count, "counter clears leave the flush alone");
+    csr_read(FLUSH, 32'h1, "FLUSH reads BUSY after counter clears");
+    read_counters("after clears during a flush");
+    wait_flush_end();
+    flush_length = 100;
+    clear_stage = 3;
+  end
+
+  initial begin
+    wait (clear_stage == 3);
+    // clears at saturation, in a stream of events and with none, and saturation again
+    pulse_counters(65600, 1, 1, 1, 1);
+    read_counters("saturated before the clears");
+    for (int k = 0; k < 4; k++) begin
+      fork
+        pulse_counters(150, 1, 1, 1, 1);
+        begin
+          repeat (2) csr_tick();
+          clear_counter(k, 32'hFFFF_FFFF, $sformatf("counter %0d cleared at saturation", k));
+        end
+      join
+      read_counters($sformatf("after counter %0d was cleared at saturation", k));
+    end
+    pulse_counters(65600, 1, 1, 1, 1);
+    read_counters("saturated again after the clears");
+    for (int k = 0; k < 4; k++) begin
+      clear_counter(k, 32'h0, $sformatf("counter %0d cleared at saturation with no event", k));
+    end
+    read_counters("after clears at saturation with no event");
+
+    // counter writes in a core reset are acknowledged at once, and a clear cut by a core reset is
+    // acknowledged too
+    pulse_counters(20, 1, 1, 1, 1);
+    assert_core_reset();
+    repeat (4) csr_tick();
+    for (int k = 0; k < 4; k++) begin
+      csr_write(6'(RETRY_COUNT + k), 32'hFFFF_FFFF, "counter write in a core reset");
+      check(last_cycles <= PROMPT_CYCLES, "counter write in a core reset acknowledged at once");
+    end
+    release_core_reset();
+    wait_settled("after counter writes in a core reset");
+    pulse_counters(30, 1, 2, 3, 5);
+    read_counters("events after counter writes in a core reset");
+    for (int step = 0; step < 16; step++) begin
+      pulse_counters(10, 1, 1, 1, 1);
+      fork
+        csr_write(6'(RETRY_COUNT + step % 4), 32'h0, "counter write cut by a core reset");
+        begin
+          #(2.5 * step + 0.3);
+          assert_core_reset();
+          #(1.25 * (1 + step % 4) + 12.5 * (step % 3));
+          rst_pin_n = 1'b1;
+        end
+      join
+      wait_settled("after a clear cut by a core reset");
+      pulse_counters(10, 1, 1, 1, 1);
+      read_counters("events after a clear cut by a core reset");
+    end
+    clear_stage = 4;
+  end
+
+  initial begin
+    wait (clear_stage == 4);
+    // clears held through register resets
+    for (int cut = 0; cut < 2; cut++) begin
+      for (int k = 0; k < 4; k++) begin
+        fork
+          pulse_counters(600, 1, 2, 3, 1);
+          begin
+            repeat (2) csr_tick();
+            clear_held(k, 1'(cut), $sformatf("counter %0d held through a register reset, cut %0d", k, cut));
+          end
+        join
+        wait_settled("after a clear held through a register reset");
+        read_counters("after a clear held through a register reset");
+      end
+    end
+
+    // clears cut by register resets that the requester abandons act once at most
+    for (int step = 0; step < 12; step++) begin
+      fork
+        pulse_counters(300, 1, 1, 1, 1);
+        begin
+          fork
+            csr_access(1'b1, 6'(RETRY_COUNT + step % 4), 32'h0);
+            begin
+              repeat (1 + step / 3) csr_tick();
+              #(1.3 * step);
+              csr_rst_pin_n = 1'b0;
+            end
+          join
+          repeat (5) csr_tick();
+          clear_open[step % 4] = 1'b0;
+          release_csr_reset();
+        end
+      join
+      check(clear_edges[step % 4] <= 1, "a clear cut by a register reset acts once at most");
+      wait_settled("after a clear cut by a register reset");
+      read_counters("after a clear cut by a register reset");
+    end
+
+    // a register reset alone after a clear leaves every counter as it was
+    for (int k = 0; k < 4; k++) begin
+      pulse_counters(20, 1, 2, 3, 1);
+      clear_counter(k, 32'h0, $sformatf("counter %0d cleared before a register reset", k));
+      pulse_counters(7, 1, 1, 1, 1);
+      read_counters("before a register reset that follows a clear");
+      csr_rst_pin_n = 1'b0;
+      repeat (5) csr_tick();
+      release_csr_reset();
+      wait_settled("after a register reset that follows a clear");
+      read_counters("after a register reset that follows a clear");
+    end
+    clear_stage = 5;
+  end
 
   initial begin
     // power-up with both resets, register side released first
@@ -417,7 +765,7 @@
     csr_read(STATUS, 32'h0, "STATUS ignores writes");
     for (int address = 4; address < 8; address++) begin
       csr_write(6'(address), 32'hFFFF_FFFF, "counter write");
-      csr_read(6'(address), 32'h0, "counter ignores writes");
+      csr_read(6'(address), 32'h0, "counter reads 0 after a write");
     end
     foreach (unmapped[i]) begin
       csr_write(unmapped[i], 32'hFFFF_FFFE, "unmapped write");
@@ -732,6 +1080,9 @@
       wait_settled("after a register reset close to the end of a core reset");
     end
 
+    clear_stage = 1;
+    wait (clear_stage == 5);
+
     check(ack_without_request == 0, "csr_ack stays high while csr_req is held");
     check(ack_held_too_long == 0, "csr_ack falls within three cycles of csr_req");
     check(ack_in_reset == 0, "no csr_ack during a register reset");
@@ -740,6 +1091,8 @@
     check(valid_lost == 0, "cfg_valid falls only in a core reset");
     check(generation_moved == 0, "cfg_generation steady while cfg_valid is high");
     check(generation_checks == core_resets + 1, "cfg_valid rose once after each core reset");
+    check(counter_faults == 0, "counters move only by their events and their clears");
+    check(ack_delays > 0 && ack_delay_faults == 0, "csr_ack two to three register periods after each clearing edge");
     $finish;
   end
 

--- a/tb/amu_ref_pkg.sv
+++ b/tb/amu_ref_pkg.sv
@@ -281,4 +281,64 @@
     return line;
   endfunction
 
+  // event counters as a register read finds them. a clear in flight makes the events before its
+  // edge uncertain, so the model holds the fewest and the most events that the counter can hold.
+  localparam int COUNTERS = 4;
+
+  typedef struct {
+    int     low;
+    int     high;
+    bit     clearing;
+    longint cleared;
+  } counter_t;
+
+  function automatic counter_t counter_new();
+    counter_t counter;
+    counter.low      = 0;
+    counter.high     = 0;
+    counter.clearing = 1'b0;
+    counter.cleared  = -1;
+    return counter;
+  endfunction
+
+  // a clear in flight stays open until its acknowledge
+  function automatic void counter_core_reset(inout counter_t counter);
+    counter.low  = 0;
+    counter.high = 0;
+  endfunction
+
+  // from the request of a counter write to its acknowledge
+  function automatic void counter_clear_start(inout counter_t counter);
+    counter.low      = 0;
+    counter.high     = 0;
+    counter.clearing = 1'b1;
+  endfunction
+
+  function automatic void counter_clear_end(inout counter_t counter, input longint acknowledged);
+    counter.clearing = 1'b0;
+    counter.cleared  = acknowledged;
+  endfunction
+
+  // an event is counted at or after the edge that accepted its beat, so it is surely kept once
+  // the beat came after the acknowledge of the last clear
+  function automatic void counter_event(inout counter_t counter, input longint accepted);
+    counter.high++;
+    if (!counter.clearing && accepted > counter.cleared)
+      counter.low++;
+  endfunction
+
+  function automatic logic [31:0] counter_value(int events);
+    return (events > 16'hffff) ? 32'h0000_ffff : 32'(events);
+  endfunction
+
+  function automatic bit counter_read_ok(counter_t counter, logic [31:0] value);
+    return value >= counter_value(counter.low) && value <= counter_value(counter.high);
+  endfunction
+
+  function automatic string counter_describe(counter_t counter);
+    if (counter_value(counter.low) == counter_value(counter.high))
+      return $sformatf("%h", counter_value(counter.low));
+    return $sformatf("%h to %h", counter_value(counter.low), counter_value(counter.high));
+  endfunction
+
 endpackage

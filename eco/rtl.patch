--- a/rtl/amu_csr.sv
+++ b/rtl/amu_csr.sv
@@ -34,14 +34,16 @@
   localparam logic       ENABLE_RESET      = 1'b1;
   localparam logic [5:0] CHAIN_LIMIT_RESET = 6'd16;
 
-  typedef enum logic [2:0] {
+  typedef enum logic [3:0] {
     IDLE,
     WRITE_WAIT,
     SNAPSHOT_START,
     SNAPSHOT_WAIT,
     FLUSH_START,
     FLUSH_WAIT,
-    ACKNOWLEDGE
+    ACKNOWLEDGE,
+    CLEAR_START,
+    CLEAR_WAIT
   } state_t;
 
   // port registers
@@ -90,7 +92,9 @@
   logic        write_config;
   logic        counter_address;
   logic        write_flush;
+  logic        write_clear;
   logic        flush_taken_sync;
+  logic        clear_taken_sync;
   logic        flush_busy_sync;
   logic [31:0] register_value;
 
@@ -101,6 +105,7 @@
   assign write_config    = access_start && port_we && (port_addr == ADDR_CONTROL || port_addr == ADDR_CHAIN_LIMIT);
   assign counter_address = port_addr[5:2] == ADDR_COUNTERS[5:2];
   assign write_flush     = access_start && port_we && port_addr == ADDR_FLUSH && port_wdata[0];
+  assign write_clear     = access_start && port_we && counter_address;
 
   always_comb begin
     case (port_addr)
@@ -140,6 +145,8 @@
             state <= SNAPSHOT_START;
           end else if (write_flush) begin
             state <= FLUSH_START;
+          end else if (write_clear) begin
+            state <= CLEAR_START;
           end else if (access_start) begin
             state   <= ACKNOWLEDGE;
             csr_ack <= 1'b1;
@@ -179,6 +186,20 @@
             csr_ack <= 1'b1;
           end
         end
+        CLEAR_START: begin
+          if (!core_running) begin
+            state   <= ACKNOWLEDGE;
+            csr_ack <= 1'b1;
+          end else if (!clear_taken_sync) begin
+            state <= CLEAR_WAIT;
+          end
+        end
+        CLEAR_WAIT: begin
+          if (!core_running || clear_taken_sync) begin
+            state   <= ACKNOWLEDGE;
+            csr_ack <= 1'b1;
+          end
+        end
         ACKNOWLEDGE: begin
           if (!port_req) begin
             state   <= IDLE;
@@ -313,7 +334,53 @@
     end
   end
 
+  // counter clear, a four-phase handshake of levels as for the flush command. a
+  // toggle would give the core one extra request after a register reset, and
+  // here that would clear a counter.
+  logic [1:0] clear_select;
+  logic       clear_request;
+  logic       clear_request_sync;
+  logic       clear_taken;
+  logic       clear_command;
+
+  always_ff @(posedge csr_clk) begin
+    if (write_clear) begin
+      clear_select <= port_addr[1:0];
+    end
+  end
+
+  always_ff @(posedge csr_clk) begin
+    if (!csr_rst_n)
+      clear_request <= 1'b0;
+    else if (state == CLEAR_START && core_running && !clear_taken_sync)
+      clear_request <= 1'b1;
+    else if (state == CLEAR_WAIT && (!core_running || clear_taken_sync))
+      clear_request <= 1'b0;
+  end
+
+  amu_sync #(
+    .WIDTH (1)
+  ) u_clear_to_core (
+    .clk      (clk),
+    .async_in (clear_request),
+    .sync_out (clear_request_sync)
+  );
+
+  always_ff @(posedge clk)
+    clear_taken <= clear_request_sync;
+
+  assign clear_command = clear_request_sync && !clear_taken;
+
+  amu_sync #(
+    .WIDTH (1)
+  ) u_clear_to_csr (
+    .clk      (csr_clk),
+    .async_in (clear_taken),
+    .sync_out (clear_taken_sync)
+  );
+
   // counters
+  // an event at the clearing edge is counted after the clear
   logic [15:0] retry_count;
   logic [15:0] error_count;
   logic [15:0] disabled_count;
@@ -326,16 +393,24 @@
       disabled_count <= '0;
       drop_count     <= '0;
     end else begin
-      if (count_retry && retry_count != 16'hFFFF) begin
+      if (clear_command && clear_select == 2'd0) begin
+        retry_count <= {15'd0, count_retry};
+      end else if (count_retry && retry_count != 16'hFFFF) begin
         retry_count <= retry_count + 16'd1;
       end
-      if (count_error && error_count != 16'hFFFF) begin
+      if (clear_command && clear_select == 2'd1) begin
+        error_count <= {15'd0, count_error};
+      end else if (count_error && error_count != 16'hFFFF) begin
         error_count <= error_count + 16'd1;
       end
-      if (count_disabled && disabled_count != 16'hFFFF) begin
+      if (clear_command && clear_select == 2'd2) begin
+        disabled_count <= {15'd0, count_disabled};
+      end else if (count_disabled && disabled_count != 16'hFFFF) begin
         disabled_count <= disabled_count + 16'd1;
       end
-      if (count_drop && drop_count != 16'hFFFF) begin
+      if (clear_command && clear_select == 2'd3) begin
+        drop_count <= {15'd0, count_drop};
+      end else if (count_drop && drop_count != 16'hFFFF) begin
         drop_count <= drop_count + 16'd1;
       end
     end

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -2,8 +2,9 @@
 // configuration registers into a transfer bank and runs a four-phase request and acknowledge, in
 // which the core copies that bank into its pending bank; the active bank takes the pending one at
 // the next superframe start. SNAPSHOT runs the same handshake to copy the core's counters into a
-// snapshot bank on one core edge, which AHB then reads. Both writes are held until the
-// acknowledge returns, and end with ERROR if the core is in reset.
+// snapshot bank on one core edge, which AHB then reads, and with bit 1 set also restarts every
+// counter on that edge. Both writes are held until the acknowledge returns, and end with ERROR if
+// the core is in reset.
 module ahb_regs (
   input  logic         hclk,
   input  logic         hresetn,
@@ -450,6 +451,8 @@
   // Snapshot, hclk side
 
   logic snapshot_start;
+  logic snapshot_command;
+  logic snapshot_restart;
 
   assign snapshot_start = response_state == RESPONSE_SNAPSHOT && !snapshot_request && !snapshot_acknowledged && !core_in_reset;
   assign snapshot_done = snapshot_request && snapshot_acknowledged;
@@ -462,6 +465,16 @@
     end
   end
 
+  // The restart bit is loaded only as a SNAPSHOT write is taken, while the handshake is idle, and
+  // holds until the next one. It needs no reset, because every request is preceded by its load.
+  assign snapshot_command = first_cycle && write_command && access_word == WORD_SNAPSHOT;
+
+  always_ff @(posedge hclk) begin
+    if (snapshot_command) begin
+      snapshot_restart <= hwdata[1];
+    end
+  end
+
   // Apply, core side
 
   logic apply_armed;
@@ -568,6 +581,8 @@
   logic [15:0]         counter [COUNTERS];
   logic                snapshot_armed;
   logic                snapshot_copy;
+  logic                snapshot_restart_core;
+  logic                counter_restart;
 
   // Counters 4b to 4b + 3 hold beam b's underrun, short, long and dropped counts (word 0x80 + n),
   // and counters 32 to 34 the early anchor, missed anchor and superframe counts (word 0xC0 + n - 32).
@@ -588,13 +603,19 @@
 
     clock_gate #(.LOADS(16)) u_counter_gate (
       .clk        (core_clk),
-      .enable     ((counter_event[index] && count != 16'hffff) || core_rst),
+      .enable     ((counter_event[index] && count != 16'hffff) || counter_restart || core_rst),
       .test_enable(test_enable),
       .gated_clk  (counter_clk)
     );
 
     always_ff @(posedge counter_clk) begin
-      count <= core_rst ? 16'd0 : count + 16'd1;
+      if (core_rst) begin
+        count <= 16'd0;
+      end else if (counter_restart) begin
+        count <= {15'd0, counter_event[index]};
+      end else begin
+        count <= count + 16'd1;
+      end
     end
 
     assign counter[index] = count;
@@ -602,6 +623,17 @@
 
   assign snapshot_copy = snapshot_request_core && snapshot_armed && !snapshot_acknowledge;
 
+  // The restart bit crosses like the transfer bank. The core takes it only while the synchronized
+  // request is low, and the hclk side changes it only while the handshake is idle, so the core's
+  // copy is settled by the time the request arrives and holds until the acknowledge.
+  always_ff @(posedge core_clk) begin
+    if (!snapshot_request_core) begin
+      snapshot_restart_core <= snapshot_restart;
+    end
+  end
+
+  assign counter_restart = snapshot_copy && snapshot_restart_core;
+
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       snapshot_armed <= 1'b0;

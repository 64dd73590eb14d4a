diff --git a/rtl/top/mir_cfg_master.v b/rtl/top/mir_cfg_master.v
index 7d4619d..4d2ad84 100644
--- a/rtl/top/mir_cfg_master.v
+++ b/rtl/top/mir_cfg_master.v
@@ -145,14 +145,14 @@ module mir_cfg_master (
   end
 
   // Flush echo
-  // flush rises on the edge at which the request falls, so by the time it is seen
-  // here the request synchronizer holds a low, and a request seen low in IDLE
-  // means that nothing is open or still to arrive.
+  // A toggle of flush after a register reset comes after the request has fallen,
+  // so by the time it is seen here the request synchronizer holds a low, and a
+  // request seen low in IDLE means that nothing is open or still to arrive.
   always @(posedge clk) begin
     if (!reset_n)
       flush_echo <= 1'b0;
-    else
-      flush_echo <= flush_seen & (state == IDLE) & ~request_seen;
+    else if ((state == IDLE) & ~request_seen)
+      flush_echo <= flush_seen;
   end
 
   // Access sequence
diff --git a/rtl/top/mir_reg_port.v b/rtl/top/mir_reg_port.v
index fa738ba..560a180 100644
--- a/rtl/top/mir_reg_port.v
+++ b/rtl/top/mir_reg_port.v
@@ -3,9 +3,11 @@
 // core as a level request, holding address, direction and data still until the
 // core's acknowledge is seen. An acknowledge is taken only while the core reports
 // itself out of reset, so an access cut off by a core reset stays requested and
-// runs again once the reset ends. A register reset raises flush, which the core
-// echoes once it sees the request low with no access open. flush falls at the echo,
-// and no request is raised until the echo has fallen too, whatever the clock ratio.
+// runs again once the reset ends. flush and its echo make a two-phase handshake that
+// runs on through register resets: the port toggles flush, and the core copies it to
+// the echo only when it sees no request and has no access open. After a register
+// reset no request is raised, and the input registers hold the last command, until a
+// toggle made after the reset has come back, whatever the clock ratio.
 module mir_reg_port (
   input  wire        reg_clk,
   input  wire        reset_n,
@@ -60,8 +62,11 @@ module mir_reg_port (
 
   reg [1:0] state;
   reg       request_in;
+  reg       drain;
+  reg       drain_sent;
 
-  wire ready = ~flush & ~echo_seen & active_seen & ~busy_seen & ~acknowledge_seen;
+  wire echo_back = echo_seen == flush;
+  wire ready = ~drain & active_seen & ~busy_seen & ~acknowledge_seen;
   wire answer = (state == WAIT) & acknowledge_seen & active_seen;
 
   // Handshake
@@ -69,13 +74,27 @@ module mir_reg_port (
     if (!reset_n) begin
       state <= IDLE;
       request_in <= 1'b0;
-      flush <= 1'b1;
       core_request <= 1'b0;
       csr_ack <= 1'b0;
+      drain <= 1'b1;
+      drain_sent <= 1'b0;
     end else begin
       request_in <= csr_req;
-      if (echo_seen)
-        flush <= 1'b0;
+
+      // Drain
+      // A toggle still on its way at the reset was sent before it, so the
+      // drain ends only on the return of one sent afterwards. A core reset
+      // clears the echo, so a drain under way starts again after it.
+      if (!active_seen) begin
+        drain_sent <= 1'b0;
+      end else if (echo_back) begin
+        if (drain_sent) begin
+          drain <= 1'b0;
+          drain_sent <= 1'b0;
+        end else if (drain) begin
+          drain_sent <= 1'b1;
+        end
+      end
       case (state)
         IDLE: begin
           if (request_in & ready) begin
@@ -100,9 +119,21 @@ module mir_reg_port (
     end
   end
 
-  // Input registers, frozen while a request is out
+  // Flush toggle
+  // It is not reset by the register reset, which would break the handshake,
+  // but held low while the core is in reset, as the echo is.
+  always @(posedge reg_clk) begin
+    if (!active_seen)
+      flush <= 1'b0;
+    else if (reset_n & echo_back & drain & ~drain_sent)
+      flush <= ~flush;
+  end
+
+  // Input registers
+  // They are also frozen from a register reset until the drain ends, because
+  // the core can still start a request that the reset cut off.
   always @(posedge reg_clk) begin
-    if (!core_request) begin
+    if (!core_request & !drain) begin
       core_write <= csr_write;
       core_address <= csr_addr;
       core_write_data <= csr_wdata;

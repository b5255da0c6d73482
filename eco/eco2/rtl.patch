ECO 2: the tone generator holds tone_running 22 edges after a stop, so that neither arming transition comes before the loopback bound

--- a/rtl/iqc_tone_gen.v
+++ b/rtl/iqc_tone_gen.v
@@ -2,6 +2,8 @@
 // An accepted tone_start loads the phase with 0 one edge later, and the phase then steps by
 // F << 12 every cycle until tone_stop. Each phase runs through the CORDIC and is scaled by A,
 // so the first sample reaches the pins 11 edges after the tone gen takes tone_start.
+// After a stop, tone_running is held for 22 edges, so that no tone is armed while samples
+// of this one can still come back through the loopback.
 // Without a tone, everything but the start and stop control sits behind one clock gate.
 module iqc_tone_gen (
     input  wire        clk,
@@ -19,30 +21,50 @@
     // Start and stop
     reg       starting;
     reg       running;
-    reg [3:0] drain;
+    reg [4:0] drain;
 
     wire accept_start = tone_start & ~tone_running;
+    wire stopping = tone_stop & (starting | running);
 
     always @(posedge clk) begin
         if (!rst_n) begin
             starting <= 1'b0;
             running <= 1'b0;
-            drain <= 4'd0;
-        end else if (tone_stop & (starting | running)) begin
+        end else if (stopping) begin
             starting <= 1'b0;
             running <= 1'b0;
-            // The CORDIC, the scaling and the pin flops still hold samples for 10 cycles
-            drain <= 4'd10;
         end else begin
             starting <= accept_start;
             running <= running | starting;
-            if (drain != 4'd0) begin
-                drain <= drain - 4'd1;
+        end
+    end
+
+    // Drain and loopback hold-off
+    // The CORDIC, the scaling and the pin flops still hold samples for 10 cycles after a stop,
+    // and drain[4] then reloads the low bits with 11 for the loopback hold-off, 22 edges in all.
+    // The reload goes ahead of the stop, which never meets it, so that in a metal-only change
+    // each low bit keeps its logic and at most gains one OR term.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            drain <= 5'd0;
+        end else begin
+            if (drain[4] && (drain[3:0] == 4'd0)) begin
+                drain[3:0] <= 4'd11;
+            end else if (stopping) begin
+                drain[3:0] <= 4'd10;
+            end else if (drain[3:0] != 4'd0) begin
+                drain[3:0] <= drain[3:0] - 4'd1;
+            end
+
+            if (stopping) begin
+                drain[4] <= 1'b1;
+            end else if (drain[3:0] == 4'd0) begin
+                drain[4] <= 1'b0;
             end
         end
     end
 
-    assign tone_running = starting | running | (drain != 4'd0);
+    assign tone_running = starting | running | (drain != 5'd0);
 
     // Wave clock gate
     // It is open while tone_running, which covers the drain to the pins, and in reset. Two

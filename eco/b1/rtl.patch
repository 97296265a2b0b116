--- a/rtl/engine/engine_registers.sv
+++ b/rtl/engine/engine_registers.sv
@@ -215,7 +215,8 @@
   assign expired_count = 3'(binding_expired_events[0]) + 3'(binding_expired_events[1]) + 3'(binding_expired_events[2]) + 3'(binding_expired_events[3]);
 
   // Event counters, each behind its own gate
-  // A clearing write wins over an event of the same cycle.
+  // A clearing write that meets an event of the same cycle leaves that
+  // cycle's step, so that no event is lost.
   logic [COUNTERS-1:0]       event_pulse;
   logic [COUNTERS-1:0][31:0] counter;
 
@@ -238,8 +239,10 @@
     );
 
     always_ff @(posedge counter_clock) begin
-      if (!rst_n || clear) begin
+      if (!rst_n) begin
         count <= 32'd0;
+      end else if (clear) begin
+        count <= event_pulse[k] ? step : 32'd0;
       end else begin
         count <= count + step;
       end

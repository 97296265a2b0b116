--- a/tb/nat64_clear_probe_tb.sv
+++ b/tb/nat64_clear_probe_tb.sv
@@ -0,0 +1,78 @@
+// Counter clear probe around the engine testbench
+module nat64_clear_probe_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import nat64_tb_pkg::*;
+
+  nat64_engine_tb tb ();
+
+  logic [11:0] address;
+  logic        clearing;
+  int          cleared;
+  bit          placing = 1'b0;
+
+  initial begin
+    clear_probe_bound = 1'b1;
+  end
+
+  // Find a counter write at the register unit's access port
+  assign address = tb.dut.u_engine_registers.access_address;
+  assign clearing = tb.dut.u_engine_registers.access_valid === 1'b1 && tb.dut.u_engine_registers.access_write === 1'b1 &&
+                    address[1:0] == 2'b00 && address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 12'(4 * COUNTERS);
+  assign cleared = int'((address - ADDRESS_COUNTER) >> 2);
+
+  // Set one event register for the rest of this cycle
+  // Each event leaves its unit from a register, so the probe writes the
+  // register itself, which the next edge loads again. A forced port would
+  // keep its value past the edge.
+  task automatic place(int number, logic [3:0] expiries);
+    case (number)
+      COUNTER_RX: tb.dut.rx_event = 1'b1;
+      COUNTER_TX: tb.dut.u_header_rebuild.tx_event = 1'b1;
+      COUNTER_TRANSLATED_OUT: tb.dut.u_header_rebuild.translated_out_event = 1'b1;
+      COUNTER_TRANSLATED_IN: tb.dut.u_header_rebuild.translated_in_event = 1'b1;
+      COUNTER_SLOW_PATH: tb.dut.u_header_rebuild.slow_event = 1'b1;
+      COUNTER_BUCKET_FULL: tb.dut.u_header_rebuild.bucket_full_event = 1'b1;
+      COUNTER_POOL_EMPTY: tb.dut.u_header_rebuild.pool_empty_event = 1'b1;
+      COUNTER_NO_MAPPING: tb.dut.u_header_rebuild.no_mapping_event = 1'b1;
+      COUNTER_BINDINGS_MADE: tb.dut.u_reverse_map.binding_made = 1'b1;
+      default: tb.dut.binding_expired = tb.dut.binding_expired | expiries;
+    endcase
+  endtask
+
+  // Read the step that a counter's event input brings in this cycle
+  function automatic int step_now(int number);
+    case (number)
+      COUNTER_RX: return int'(tb.dut.u_engine_registers.rx_event);
+      COUNTER_TX: return int'(tb.dut.u_engine_registers.tx_event);
+      COUNTER_TRANSLATED_OUT: return int'(tb.dut.u_engine_registers.translated_out_event);
+      COUNTER_TRANSLATED_IN: return int'(tb.dut.u_engine_registers.translated_in_event);
+      COUNTER_SLOW_PATH: return int'(tb.dut.u_engine_registers.slow_event);
+      COUNTER_BUCKET_FULL: return int'(tb.dut.u_engine_registers.bucket_full_event);
+      COUNTER_POOL_EMPTY: return int'(tb.dut.u_engine_registers.pool_empty_event);
+      COUNTER_NO_MAPPING: return int'(tb.dut.u_engine_registers.no_mapping_event);
+      COUNTER_BINDINGS_MADE: return int'(tb.dut.u_engine_registers.binding_made_event);
+      default: return $countones(tb.dut.u_engine_registers.binding_expired_events);
+    endcase
+  endfunction
+
+  // Place the requested event in mid-cycle, in the cycle of the counter's
+  // clearing write or at once
+  always @(negedge tb.core_clk) begin
+    if (placed_counter >= 0 && (!placed_on_clear || (clearing && cleared == placed_counter))) begin
+      place(placed_counter, placed_expiries);
+      placing = 1'b1;
+      placed_counter = -1;
+    end
+  end
+
+  // Record each counter clear with the step of its cycle
+  always @(posedge tb.core_clk) begin
+    if (clearing) begin
+      counter_clears.push_back('{cleared, step_now(cleared), placing});
+    end
+    placing = 1'b0;
+  end
+
+endmodule
--- a/tb/nat64_engine_tb.sv
+++ b/tb/nat64_engine_tb.sv
@@ -2815,6 +2815,130 @@
     drain();
   endtask
 
+  // ------------------------------------------------------------------
+  // Counter clears and events of the same cycle
+
+  // The step that an event brings to a counter
+  function automatic int event_step(int number, logic [3:0] expiries);
+    return (number == COUNTER_BINDINGS_EXPIRED) ? $countones(expiries) : 1;
+  endfunction
+
+  // Stop a test that runs without the clear probe
+  function automatic bit probe_missing();
+    if (!clear_probe_bound) begin
+      report_error("no clear probe wraps the bench, so no event can be placed in the cycle of a clear");
+    end
+    return !clear_probe_bound;
+  endfunction
+
+  // Read a counter and hold it to the model
+  task automatic expect_counter(int number, string when);
+    logic [31:0] value;
+    longint low;
+    longint high;
+    read_register(ADDRESS_COUNTER + 12'(4 * number), value);
+    u_sb.counter_bounds(number, low, high);
+    if (longint'(value) < low || longint'(value) > high) begin
+      report_error($sformatf("counter %0d reads %0d %s, expected %0d to %0d", number, value, when, low, high));
+    end else begin
+      progress($sformatf("counter %0d reads %0d %s", number, value, when));
+    end
+  endtask
+
+  // Add one event to a counter at once, with no clear near it
+  task automatic add_event(int number, logic [3:0] expiries);
+    placed_expiries = expiries;
+    placed_on_clear = 1'b0;
+    placed_counter = number;
+    wait_core(3);
+    if (placed_counter >= 0) begin
+      report_error($sformatf("the probe did not place the event of counter %0d", number));
+      placed_counter = -1;
+    end
+    u_sb.count_placed(number, event_step(number, expiries));
+  endtask
+
+  // Clear a counter, with an event placed in the cycle of the clear or with
+  // none, and check the probe's record of that cycle and the counter after
+  task automatic clear_counter(int number, logic [3:0] expiries, bit with_event);
+    int records;
+    int step;
+    string when;
+    step = with_event ? event_step(number, expiries) : 0;
+    records = counter_clears.size();
+    if (with_event) begin
+      placed_expiries = expiries;
+      placed_on_clear = 1'b1;
+      placed_counter = number;
+    end
+    write_register(ADDRESS_COUNTER + 12'(4 * number), 32'hFFFF_FFFF);
+    placed_counter = -1;
+    wait_fabric(2);
+
+    // Check that the clear met exactly the intended step in its cycle
+    if (counter_clears.size() != records + 1) begin
+      report_error($sformatf("one write to counter %0d made %0d clears at the register unit", number,
+                             counter_clears.size() - records));
+    end else if (counter_clears[$].counter != number || counter_clears[$].step != step) begin
+      report_error($sformatf("the clear of counter %0d met a step of %0d in its cycle (counter %0d), expected %0d",
+                             number, counter_clears[$].step, counter_clears[$].counter, step));
+    end
+    u_sb.count_placed(number, step);
+    when = with_event ? $sformatf("after a clear that met a step of %0d", step) : "after a clear that met no event";
+    expect_counter(number, when);
+  endtask
+
+  // Set the engine up with some traffic behind it, so that every counter
+  // starts from the model's count
+  task automatic prepare_counters();
+    configure_and_enable(16'h0001, 63, 63, 1);
+    run_mix(300, 10, 30);
+    drain();
+    check_counters();
+  endtask
+
+  task automatic test_clear_same_cycle();
+    if (probe_missing()) return;
+    prepare_counters();
+    for (int k = 0; k < COUNTERS - 1; k++) begin
+      progress($sformatf("clears of counter %0d, each with an event in its cycle", k));
+      clear_counter(k, 4'b0000, 1'b1);
+      clear_counter(k, 4'b0000, 1'b1);
+    end
+  endtask
+
+  task automatic test_clear_expired_one();
+    if (probe_missing()) return;
+    prepare_counters();
+    for (int slice = 0; slice < 4; slice++) begin
+      progress($sformatf("clear of BINDINGS_EXPIRED with an expiry of slice %0d in its cycle", slice));
+      add_event(COUNTER_BINDINGS_EXPIRED, 4'b1111);
+      clear_counter(COUNTER_BINDINGS_EXPIRED, 4'(1 << slice), 1'b1);
+    end
+  endtask
+
+  task automatic test_clear_expired_four();
+    if (probe_missing()) return;
+    prepare_counters();
+    for (int i = 0; i < 2; i++) begin
+      progress("clear of BINDINGS_EXPIRED with an expiry of every slice in its cycle");
+      add_event(COUNTER_BINDINGS_EXPIRED, 4'b0110);
+      clear_counter(COUNTER_BINDINGS_EXPIRED, 4'b1111, 1'b1);
+    end
+  endtask
+
+  // A counter that holds a count is cleared with no event near the clear
+  task automatic test_clear_no_event();
+    if (probe_missing()) return;
+    prepare_counters();
+    for (int k = 0; k < COUNTERS; k++) begin
+      progress($sformatf("clear of counter %0d with no event in its cycle", k));
+      add_event(k, 4'b1011);
+      expect_counter(k, "before the clear");
+      clear_counter(k, 4'b0000, 1'b0);
+    end
+  endtask
+
   initial begin
     if ($value$plusargs("period_ns=%f", core_period_ns)) begin
       $display("core clock period %.3f ns", core_period_ns);
@@ -2852,6 +2976,10 @@
       "reset_both": test_reset_both();
       "mixed": test_mixed();
       "churn": test_churn();
+      "clear_same_cycle": test_clear_same_cycle();
+      "clear_expired_one": test_clear_expired_one();
+      "clear_expired_four": test_clear_expired_four();
+      "clear_no_event": test_clear_no_event();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/nat64_scoreboard.sv
+++ b/tb/nat64_scoreboard.sv
@@ -426,6 +426,15 @@
     end
   endfunction
 
+  // Count events that the bench placed at the register unit
+  function automatic void count_placed(int number, int step);
+    count[number] += step;
+    if (number == COUNTER_BINDINGS_EXPIRED) begin
+      expired_low += step;
+      expired_high += step;
+    end
+  endfunction
+
   // Count the inserts of a bucket that failed for want of an index while a
   // packet was in flight. Such an insert may have waited long for an index and
   // claimed its way all that time.
--- a/tb/nat64_tb_pkg.sv
+++ b/tb/nat64_tb_pkg.sv
@@ -56,6 +56,19 @@
 
   localparam logic [95:0] DEFAULT_PREFIX = 96'h0064_FF9B_0000_0000_0000_0000;
 
+  // Counter events placed by the clear probe, which wraps the testbench
+  typedef struct {
+    int counter;
+    int step;
+    bit placed;
+  } counter_clear_t;
+
+  bit clear_probe_bound = 1'b0;
+  int placed_counter = -1;
+  logic [3:0] placed_expiries = '0;
+  bit placed_on_clear = 1'b0;
+  counter_clear_t counter_clears [$];
+
   // Classification of one ingress beat
   typedef struct {
     bit inbound;
--- a/tb/unit/registers/tb_engine_registers.sv
+++ b/tb/unit/registers/tb_engine_registers.sv
@@ -145,6 +145,29 @@
     repeat (2) @(negedge core_clk);
   endtask
 
+  // Clear one counter with its events in the access cycle, or in the cycle after
+  task automatic clear_with_events(input int number, input logic [3:0] expiries, input bit same_cycle);
+    @(negedge core_clk);
+    if (same_cycle) begin
+      if (number < 9) events[number] = 1'b1; else expired = expiries;
+    end
+    access_valid = 1'b1;
+    access_write = 1'b1;
+    access_address = 12'(12'h200 + 4 * number);
+    access_write_data = 32'hFFFF_FFFF;
+    @(negedge core_clk);
+    access_valid = 1'b0;
+    events = '0;
+    expired = '0;
+    if (!same_cycle) begin
+      if (number < 9) events[number] = 1'b1; else expired = expiries;
+      @(negedge core_clk);
+      events = '0;
+      expired = '0;
+    end
+    repeat (2) @(negedge core_clk);
+  endtask
+
   // Measure the cycles between two steps of NOW
   task automatic measure_tick(input int expected_cycles);
     int start;
@@ -269,33 +292,28 @@
       expect_read(12'(12'h200 + 4 * k), 32'(expected_count[k]));
     end
 
-    // Clear each counter with an event in the access cycle, which the clear
-    // loses, then with one in the cycle after, which counts after the clear
+    // Clear each counter with an event in the access cycle, which it keeps,
+    // then with one in the cycle after, which counts after the clear
     for (int k = 0; k < 10; k++) begin
-      @(negedge core_clk);
-      if (k < 9) events[k] = 1'b1; else expired = 4'b1011;
-      access_valid = 1'b1;
-      access_write = 1'b1;
-      access_address = 12'(12'h200 + 4 * k);
-      access_write_data = 32'hFFFF_FFFF;
-      @(negedge core_clk);
-      access_valid = 1'b0;
-      events = '0;
-      expired = '0;
+      clear_with_events(k, (k < 9) ? 4'b0000 : 4'b1011, 1'b1);
+      expect_read(12'(12'h200 + 4 * k), k < 9 ? 32'd1 : 32'd3);
+      clear_with_events(k, (k < 9) ? 4'b0000 : 4'b1011, 1'b0);
+      expect_read(12'(12'h200 + 4 * k), k < 9 ? 32'd1 : 32'd3);
+    end
+
+    // Clear BINDINGS_EXPIRED with one expiry of each slice, then with four
+    for (int slice = 0; slice < 4; slice++) begin
+      clear_with_events(9, 4'(1 << slice), 1'b1);
+      expect_read(12'h224, 32'd1);
+    end
+    clear_with_events(9, 4'b1111, 1'b1);
+    expect_read(12'h224, 32'd4);
+
+    // Clear each counter, which holds a count, with no event near the clear
+    for (int k = 0; k < 10; k++) begin
+      expect_write(12'(12'h200 + 4 * k), 32'd0, 1'b0);
       repeat (2) @(negedge core_clk);
       expect_read(12'(12'h200 + 4 * k), 32'd0);
-      @(negedge core_clk);
-      access_valid = 1'b1;
-      access_write = 1'b1;
-      access_address = 12'(12'h200 + 4 * k);
-      @(negedge core_clk);
-      access_valid = 1'b0;
-      if (k < 9) events[k] = 1'b1; else expired = 4'b1011;
-      @(negedge core_clk);
-      events = '0;
-      expired = '0;
-      repeat (2) @(negedge core_clk);
-      expect_read(12'(12'h200 + 4 * k), k < 9 ? 32'd1 : 32'd3);
     end
 
     $display("tick counter");

--- a/model/nat64_model.py
+++ b/model/nat64_model.py
@@ -548,6 +548,15 @@
     def count(self, counter):
         self.counters[counter] = (self.counters[counter] + 1) & 0xFFFFFFFF
 
+    # Clear a counter by a register write. The events of the write's own core
+    # cycle still count, so the counter keeps that cycle's step: 0 or 1, or
+    # for BINDINGS_EXPIRED the expiries of the cycle, one a slice at most.
+    def clear(self, counter, step=0):
+        most = 4 if counter == Counter.BINDINGS_EXPIRED else 1
+        if not 0 <= step <= most:
+            raise ValueError(f"a step of {step} in one cycle is out of range for counter {counter.name}")
+        self.counters[counter] = step
+
     def enable(self):
         self.table.sweep()
         self.config.enabled = True
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -488,6 +488,36 @@
         self.assertEqual(len(engine.table.free), 512)
 
 
+class Counters(unittest.TestCase):
+    def test_clear_keeps_events_of_its_cycle(self):
+        engine = model.Engine(model.case_config())
+        engine.enable()
+        rng = random.Random(7)
+        for _ in range(3):
+            beat, _ = random_outbound(rng, PROTOCOL_TCP)
+            engine.process(bytes(beat))
+        rx = model.Counter.RX_PACKETS
+        expired = model.Counter.BINDINGS_EXPIRED
+        self.assertEqual(engine.counters[rx], 3)
+        engine.clear(rx, step=1)
+        self.assertEqual(engine.counters[rx], 1)
+        beat, _ = random_outbound(rng, PROTOCOL_UDP)
+        engine.process(bytes(beat))
+        self.assertEqual(engine.counters[rx], 2)
+        engine.clear(rx)
+        self.assertEqual(engine.counters[rx], 0)
+        for step in range(5):
+            engine.clear(expired, step=step)
+            self.assertEqual(engine.counters[expired], step)
+
+    def test_clear_step_range(self):
+        engine = model.Engine(model.case_config())
+        with self.assertRaises(ValueError):
+            engine.clear(model.Counter.BINDINGS_MADE, step=2)
+        with self.assertRaises(ValueError):
+            engine.clear(model.Counter.BINDINGS_EXPIRED, step=5)
+
+
 class CaseFiles(unittest.TestCase):
     @staticmethod
     def words(name):

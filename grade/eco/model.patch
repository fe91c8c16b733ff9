--- a/model/solano_model.py
+++ b/model/solano_model.py
@@ -32,8 +32,9 @@
 
 # IDENTIFICATION
 # ID holds 0x5354 in 31:16, the release's version in 15:8 and LANES in 7:0.
-# Version 2 (release 1.1) brought the lane clears of COMMAND bits 1 to 3.
-ID_VERSION = 2
+# Version 2 (release 1.1) brought the lane clears of COMMAND bits 1 to 3, and
+# version 3 (release 1.3, 1 GHz grade only) FLAGS.clear_done.
+ID_VERSION = 3
 
 
 def id_value(lanes=LANES):
@@ -55,6 +56,42 @@
     return [lane for lane in range(min(lanes, MAX_LANES)) if value & (COMMAND_CLEAR_LANE << lane)]
 
 
+# FLAGS
+FLAG_DONE = 0x01
+FLAG_SECTOR_LOST = 0x02
+FLAG_EVENT_LOST = 0x04
+FLAG_SHORT_SECTOR = 0x08
+FLAG_CLEAR_DONE = 0x10
+FLAG_BITS = 0x1F
+
+
+class Flags:
+    """FLAGS, sticky bits that a write of 1 clears (W1C).
+
+    A bit that is set in the cycle in which a W1C write clears it stays set. Bit 4
+    (clear_done) reaches neither status output.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def cycle(self, set_bits=0, clear_bits=0):
+        self.value = (set_bits | (self.value & ~clear_bits)) & FLAG_BITS
+        return self.value
+
+    def write(self, value):
+        return self.cycle(clear_bits=value)
+
+    def reset(self):
+        self.value = 0
+
+    def stat_done(self):
+        return bool(self.value & FLAG_DONE)
+
+    def stat_overflow(self):
+        return bool(self.value & (FLAG_SECTOR_LOST | FLAG_EVENT_LOST))
+
+
 class ModelError(AssertionError):
     pass
 
@@ -410,18 +447,23 @@
     every request until they start, and then run once for the union (request and
     start_waiting). The order of clears and sweeps is the caller's: no sweep starts
     while a clear waits or runs, so a waiting clear runs before the next sweep.
+    The end of every clear that holds a lane sets FLAGS.clear_done in flags.
     """
 
     def __init__(self, lanes=LANES):
         self.lanes = lanes
+        self.flags = Flags()
         self.waiting = set()
         self.words = [[0] * TALLY_WORDS for _ in range(self.lanes)]
 
     def clear(self, lanes=None):
         """Clears the given lanes, every lane by default (the clear after a reset)."""
-        for lane in range(self.lanes) if lanes is None else lanes:
+        lanes = list(range(self.lanes)) if lanes is None else list(lanes)
+        for lane in lanes:
             check(0 <= lane < self.lanes, f"lane {lane} is not built")
             self.words[lane] = [0] * TALLY_WORDS
+        if lanes:
+            self.flags.cycle(set_bits=FLAG_CLEAR_DONE)
 
     def command(self, value):
         """A COMMAND write with nothing running: its clear runs at once."""
@@ -438,8 +480,10 @@
         return lanes
 
     def reset(self):
-        """A clk_smp reset drops any waiting clear, and the clear after it takes every lane."""
+        """A clk_smp reset drops any waiting clear and every flag, and the clear after it
+        takes every lane and sets clear_done when it ends."""
         self.waiting = set()
+        self.flags.reset()
         self.clear()
 
     def add(self, lane, counts):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -143,9 +143,9 @@
             tallies.add(lane, [lane + 1 + (word % 5) for word in range(model.TALLY_WORDS)])
         return tallies
 
-    def test_id_reads_version_two(self):
-        self.assertEqual(model.id_value(3), 0x5354_0203)
-        self.assertEqual(model.id_value(2), 0x5354_0202)
+    def test_id_reads_version_three(self):
+        self.assertEqual(model.id_value(3), 0x5354_0303)
+        self.assertEqual(model.id_value(2), 0x5354_0302)
 
     def test_command_bits(self):
         self.assertEqual(model.command_lanes(0x1), [0, 1, 2])
@@ -204,5 +204,57 @@
         self.assertEqual(tallies.start_waiting(), [])
 
 
+class ClearDoneTest(unittest.TestCase):
+    def test_every_clear_sets_clear_done(self):
+        for value in (0x1, 0x2, 0x4, 0x8, 0xE, 0xB):
+            tallies = model.Tallies()
+            tallies.command(value)
+            self.assertEqual(tallies.flags.value, model.FLAG_CLEAR_DONE, f"COMMAND {value:x}")
+
+    def test_command_without_a_lane_runs_no_clear(self):
+        tallies = model.Tallies(2)
+        for value in (0x0, 0xFFFF_FFF0, 0x8):
+            tallies.command(value)
+        self.assertEqual(tallies.flags.value, 0)
+
+    def test_waiting_clear_sets_it_when_it_runs(self):
+        tallies = model.Tallies()
+        tallies.request(0x4)
+        self.assertEqual(tallies.flags.value, 0)
+        tallies.start_waiting()
+        self.assertEqual(tallies.flags.value, model.FLAG_CLEAR_DONE)
+        tallies.flags.write(model.FLAG_CLEAR_DONE)
+        tallies.start_waiting()
+        self.assertEqual(tallies.flags.value, 0)
+
+    def test_w1c_clears_only_the_bits_written(self):
+        flags = model.Flags()
+        flags.cycle(set_bits=model.FLAG_DONE | model.FLAG_CLEAR_DONE)
+        self.assertEqual(flags.write(0x0F), model.FLAG_CLEAR_DONE)
+        self.assertEqual(flags.write(0x00), model.FLAG_CLEAR_DONE)
+        self.assertEqual(flags.write(0xFFFF_FFFF), 0)
+
+    def test_set_wins_over_a_w1c_in_the_same_cycle(self):
+        flags = model.Flags()
+        flags.cycle(set_bits=model.FLAG_CLEAR_DONE)
+        self.assertEqual(flags.cycle(set_bits=model.FLAG_CLEAR_DONE, clear_bits=model.FLAG_CLEAR_DONE),
+                         model.FLAG_CLEAR_DONE)
+        self.assertEqual(flags.cycle(clear_bits=model.FLAG_CLEAR_DONE), 0)
+
+    def test_reset_clears_the_flag_and_the_clear_after_it_sets_it(self):
+        tallies = model.Tallies()
+        tallies.flags.cycle(set_bits=model.FLAG_DONE | model.FLAG_SECTOR_LOST)
+        tallies.request(0x2)
+        tallies.reset()
+        self.assertEqual(tallies.flags.value, model.FLAG_CLEAR_DONE)
+        self.assertEqual(tallies.start_waiting(), [])
+
+    def test_clear_done_reaches_no_status_output(self):
+        flags = model.Flags()
+        flags.cycle(set_bits=model.FLAG_CLEAR_DONE)
+        self.assertFalse(flags.stat_done())
+        self.assertFalse(flags.stat_overflow())
+
+
 if __name__ == "__main__":
     unittest.main()

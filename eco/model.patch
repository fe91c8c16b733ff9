--- a/model/generate.py
+++ b/model/generate.py
@@ -108,6 +108,123 @@
 }
 
 
+# LANE CLEAR RUNS (release 1.1)
+# Each run is a script that the testbench follows step by step, applied to the
+# model's tallies in the same order:
+#   ("sweep", sector)    a sweep adds the sector's counts to every lane
+#   ("request", value)   a COMMAND write while a sweep or clear runs: its lanes join the waiting clear
+#   ("start",)           the waiting clear starts, for the union of its lanes
+#   ("command", value)   a COMMAND write with nothing running: request and start at once
+#   ("reset",)           a clk_smp reset: the clear after it takes every lane
+#   ("check",)           a checkpoint of all three lanes' counters
+#   ("probe", slot, lane)  the highest counter of the lane that is not 0, and its count, into a slot
+# A clear written during a sweep runs when that sweep ends, before any other sweep.
+
+LANE_CLEAR = WORKLOAD
+PROBE_BASE = 0x20
+RUN_WORDS = 16384          # size of the testbench's run memory
+MOST_CHECKPOINTS = (RUN_WORDS - CHECKPOINT_BASE) // CHECKPOINT_SIZE
+
+# Every lane clear alone, every pair, all three, COMMAND.clear, and COMMAND.clear
+# with lane bits, each on tallies that sweeps have filled.
+LANE_COMBINATIONS = [0x2, 0x4, 0x8, 0x6, 0xA, 0xC, 0xE, 0x1, 0xB]
+FIRST_ACCESS_STEPS = 36    # clk_smp offsets of a read against the end of a lane clear
+
+
+def behind_sweep(sector, *values):
+    """Lane clears written while the sweep of the sector runs, and run when it ends."""
+    return [("request", value) for value in values] + [("sweep", sector), ("start",)]
+
+
+def lane_clear_script():
+    script = [("sweep", "noisy1"), ("check",)]
+    # COMMAND written 0, and with only bits that no lane takes, clears nothing
+    script += [("command", 0x0), ("command", 0xFFFF_FFF0)]
+    for index, value in enumerate(LANE_COMBINATIONS):
+        script += [("command", value), ("check",), ("sweep", f"noisy{(index + 1) % 4 + 1}")]
+    script += [("check",)]
+    return script
+
+
+def lane_clear_collide_script():
+    script = [("sweep", "noisy1")]
+    # a lane clear during a sweep, with the other buffer full behind it
+    script += behind_sweep("noisy2", 0x2) + [("sweep", "noisy3"), ("check",)]
+    # requests while a clear waits join it; COMMAND.clear meets a waiting lane clear
+    script += behind_sweep("noisy4", 0x2, 0x2, 0x4) + [("check",)]
+    script += behind_sweep("noisy1", 0x8, 0x1) + [("check",)]
+    # a request while a clear of the same lane runs, then of another lane
+    script += [("sweep", "noisy2")]
+    script += behind_sweep("noisy3", 0x2) + [("command", 0x2), ("check",)]
+    script += [("sweep", "noisy4")] + behind_sweep("noisy1", 0x2) + [("command", 0x4), ("check",)]
+    # ring reads in a lane clear: of the lane cleared (slot 0), of another lane (slot 2)
+    script += [("sweep", "noisy2"), ("request", 0x2), ("sweep", "noisy3"), ("probe", 0, 0), ("start",)]
+    script += [("request", 0x2), ("sweep", "noisy4"), ("probe", 2, 1), ("start",), ("check",)]
+    # reads at the end of a lane clear: lanes 0 and 1 start empty, each step sweeps
+    # noisy2, clears lane 0 behind it, reads, and then clears lane 1
+    script += [("command", 0x6)]
+    for step in range(FIRST_ACCESS_STEPS):
+        script += [("request", 0x2), ("sweep", "noisy2")]
+        if step == 0:
+            script += [("probe", 4, 0), ("probe", 6, 1)]
+        script += [("start",)]
+        if step == 0:
+            script += [("check",)]
+        script += [("command", 0x4)]
+    script += [("check",)]
+    return script
+
+
+def lane_clear_reset_script():
+    script = [("sweep", "noisy1")]
+    # clk_smp reset while a lane clear waits behind a sweep, then in a lane clear
+    script += [("request", 0x4), ("reset",), ("check",)]
+    script += [("sweep", "noisy3")] + behind_sweep("noisy4", 0x4)[:-1] + [("reset",), ("check",)]
+    # clk_ring reset while a lane clear waits, then in a lane clear
+    script += [("sweep", "noisy1")] + behind_sweep("noisy2", 0x8) + [("check",)]
+    script += [("sweep", "noisy3")] + behind_sweep("noisy4", 0x2) + [("check",)]
+    return script
+
+
+SCRIPTS = {
+    "lane_clear": (LANE_CLEAR, lane_clear_script()),
+    "lane_clear_collide": (LANE_CLEAR, lane_clear_collide_script()),
+    "lane_clear_reset": (LANE_CLEAR, lane_clear_reset_script()),
+}
+
+
+def play_script(name, config, script, cache):
+    """Checkpoints and probe slots of a script, played on the model's tallies."""
+    tallies = model.Tallies()
+    checkpoints = []
+    probes = {}
+    for step in script:
+        kind = step[0]
+        if kind == "sweep":
+            for lane, result in enumerate(cache[(step[1], config.key())]):
+                tallies.add(lane, result.counts)
+        elif kind == "request":
+            tallies.request(step[1])
+        elif kind == "start":
+            tallies.start_waiting()
+        elif kind == "command":
+            tallies.command(step[1])
+        elif kind == "reset":
+            tallies.reset()
+        elif kind == "check":
+            checkpoints.append(tallies.flat())
+        elif kind == "probe":
+            row = tallies.words[step[2]]
+            word = max(index for index, count in enumerate(row) if count)
+            probes[PROBE_BASE + step[1]] = word
+            probes[PROBE_BASE + step[1] + 1] = row[word]
+        else:
+            sys.exit(f"run {name}: unknown step {step}")
+    if len(checkpoints) > MOST_CHECKPOINTS:
+        sys.exit(f"run {name}: {len(checkpoints)} checkpoints, at most {MOST_CHECKPOINTS} fit")
+    return checkpoints, probes
+
+
 # CHECKS ON THE VECTORS
 
 def queue_profile(results, service_cycles, offset):
@@ -219,14 +336,20 @@
             handle.write(f"{word:016x}\n")
 
 
-def write_run(path, name, config, checkpoints):
+def write_run(path, name, config, checkpoints, probes=None, options=None):
     registers = [value for _, value in config.registers()]
     with open(path, "w") as handle:
-        handle.write(f"// generated by {GENERATOR}: run {name}, configuration and expected tallies\n")
+        if options is None:
+            handle.write(f"// generated by {GENERATOR}: run {name}, configuration and expected tallies\n")
+        else:
+            handle.write(f"// generated by {GENERATOR} {options}: run {name}, configuration, "
+                         f"probe words and expected tallies\n")
         handle.write("@0\n")
         for value in registers:
             handle.write(f"{value:08x}\n")
         handle.write(f"{len(checkpoints):08x}\n")
+        for address, value in sorted((probes or {}).items()):
+            handle.write(f"@{address:x}\n{value:08x}\n")
         for index, words in enumerate(checkpoints):
             handle.write(f"@{CHECKPOINT_BASE + index * CHECKPOINT_SIZE:x}\n")
             for row in range(0, len(words), 8):
@@ -245,6 +368,10 @@
         for names in checkpoints:
             for name in names:
                 checked_sweep(name, sectors[name], config, cache)
+    for run, (config, script) in SCRIPTS.items():
+        for step in script:
+            if step[0] == "sweep":
+                checked_sweep(step[1], sectors[step[1]], config, cache)
     checked_sweep("clean", sectors["clean"], DEFAULT, cache)
     checked_sweep("first", sectors["first"], DEFAULT, cache)
     verify_vectors(sectors, cache)
@@ -262,8 +389,13 @@
             expected.append(tallies.flat())
         write_run(os.path.join(arguments.out, f"{run}.hex"), run, config, expected)
 
+    options = " ".join(["--out", arguments.out])
+    for run, (config, script) in SCRIPTS.items():
+        expected, probes = play_script(run, config, script, cache)
+        write_run(os.path.join(arguments.out, f"{run}.hex"), run, config, expected, probes, options)
+
     worst = max(max(r.largest_difference for r in results) for results in cache.values())
-    print(f"{len(sectors)} sectors, {len(RUNS)} runs, largest candidate difference {worst}")
+    print(f"{len(sectors)} sectors, {len(RUNS) + len(SCRIPTS)} runs, largest candidate difference {worst}")
 
 
 if __name__ == "__main__":
--- a/model/solano_model.py
+++ b/model/solano_model.py
@@ -30,6 +30,30 @@
 ADDR_LANE_OFFSET = 0x0010
 ADDR_TALLY = 0x1000
 
+# IDENTIFICATION
+# ID holds 0x5354 in 31:16, the release's version in 15:8 and LANES in 7:0.
+# Version 2 (release 1.1) brought the lane clears of COMMAND bits 1 to 3.
+ID_VERSION = 2
+
+
+def id_value(lanes=LANES):
+    return 0x5354_0000 | ID_VERSION << 8 | lanes
+
+
+# COMMAND
+# Bit 0 clears the tallies of every lane, bit 1 + i those of lane i alone. A bit
+# of a lane that is not built, and every other bit, is ignored.
+COMMAND_CLEAR = 0x1
+COMMAND_CLEAR_LANE = 0x2     # lane i is bit COMMAND_CLEAR_LANE << i
+MAX_LANES = 3
+
+
+def command_lanes(value, lanes=LANES):
+    """The lanes that one COMMAND write clears, as a sorted list."""
+    if value & COMMAND_CLEAR:
+        return list(range(lanes))
+    return [lane for lane in range(min(lanes, MAX_LANES)) if value & (COMMAND_CLEAR_LANE << lane)]
+
 
 class ModelError(AssertionError):
     pass
@@ -379,13 +403,45 @@
 # TALLIES
 
 class Tallies:
+    """The counters of every lane, with the clears of the interface.
+
+    A clear writes 0 to all 256 counters of each of its lanes and leaves the other
+    lanes' counters unchanged. Clears that wait behind a sweep gather the lanes of
+    every request until they start, and then run once for the union (request and
+    start_waiting). The order of clears and sweeps is the caller's: no sweep starts
+    while a clear waits or runs, so a waiting clear runs before the next sweep.
+    """
+
     def __init__(self, lanes=LANES):
         self.lanes = lanes
-        self.clear()
-
-    def clear(self):
+        self.waiting = set()
         self.words = [[0] * TALLY_WORDS for _ in range(self.lanes)]
 
+    def clear(self, lanes=None):
+        """Clears the given lanes, every lane by default (the clear after a reset)."""
+        for lane in range(self.lanes) if lanes is None else lanes:
+            check(0 <= lane < self.lanes, f"lane {lane} is not built")
+            self.words[lane] = [0] * TALLY_WORDS
+
+    def command(self, value):
+        """A COMMAND write with nothing running: its clear runs at once."""
+        self.clear(command_lanes(value, self.lanes))
+
+    def request(self, value):
+        """A COMMAND write while a sweep or a clear runs: its lanes join the waiting clear."""
+        self.waiting.update(command_lanes(value, self.lanes))
+
+    def start_waiting(self):
+        """The waiting clear starts, for the union of its lanes."""
+        lanes, self.waiting = sorted(self.waiting), set()
+        self.clear(lanes)
+        return lanes
+
+    def reset(self):
+        """A clk_smp reset drops any waiting clear, and the clear after it takes every lane."""
+        self.waiting = set()
+        self.clear()
+
     def add(self, lane, counts):
         row = self.words[lane]
         for index, count in enumerate(counts):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -136,5 +136,73 @@
         self.assertEqual(tallies.words[0][0], model.COUNTER_MAX)
 
 
+class LaneClearTest(unittest.TestCase):
+    def filled(self, lanes=model.LANES):
+        tallies = model.Tallies(lanes)
+        for lane in range(lanes):
+            tallies.add(lane, [lane + 1 + (word % 5) for word in range(model.TALLY_WORDS)])
+        return tallies
+
+    def test_id_reads_version_two(self):
+        self.assertEqual(model.id_value(3), 0x5354_0203)
+        self.assertEqual(model.id_value(2), 0x5354_0202)
+
+    def test_command_bits(self):
+        self.assertEqual(model.command_lanes(0x1), [0, 1, 2])
+        self.assertEqual(model.command_lanes(0x2), [0])
+        self.assertEqual(model.command_lanes(0x4), [1])
+        self.assertEqual(model.command_lanes(0x8), [2])
+        self.assertEqual(model.command_lanes(0xE), [0, 1, 2])
+        self.assertEqual(model.command_lanes(0xB), [0, 1, 2])
+        self.assertEqual(model.command_lanes(0x0), [])
+        self.assertEqual(model.command_lanes(0xFFFF_FFF0), [])
+
+    def test_bit_of_a_lane_not_built_is_ignored(self):
+        self.assertEqual(model.command_lanes(0x8, lanes=2), [])
+        self.assertEqual(model.command_lanes(0xC, lanes=2), [1])
+        self.assertEqual(model.command_lanes(0x1, lanes=2), [0, 1])
+        tallies = self.filled(2)
+        before = tallies.flat()
+        tallies.command(0x8)
+        self.assertEqual(tallies.flat(), before)
+
+    def test_lane_clear_leaves_the_other_lanes(self):
+        for value in range(16):
+            tallies = self.filled()
+            before = [list(row) for row in tallies.words]
+            tallies.command(value)
+            cleared = model.command_lanes(value)
+            for lane in range(model.LANES):
+                expected = [0] * model.TALLY_WORDS if lane in cleared else before[lane]
+                self.assertEqual(tallies.words[lane], expected, f"COMMAND {value:x}, lane {lane}")
+
+    def test_waiting_requests_join(self):
+        tallies = self.filled()
+        lane2 = list(tallies.words[2])
+        tallies.request(0x2)
+        tallies.request(0x2)
+        tallies.request(0x4)
+        self.assertEqual(tallies.words[0][0], 1)
+        self.assertEqual(tallies.start_waiting(), [0, 1])
+        self.assertEqual(tallies.words[0], [0] * model.TALLY_WORDS)
+        self.assertEqual(tallies.words[1], [0] * model.TALLY_WORDS)
+        self.assertEqual(tallies.words[2], lane2)
+        self.assertEqual(tallies.start_waiting(), [])
+
+    def test_clear_meets_a_waiting_lane_clear(self):
+        tallies = self.filled()
+        tallies.request(0x8)
+        tallies.request(0x1)
+        self.assertEqual(tallies.start_waiting(), [0, 1, 2])
+        self.assertEqual(sum(tallies.flat()), 0)
+
+    def test_reset_drops_the_lane_clear_and_clears_every_lane(self):
+        tallies = self.filled()
+        tallies.request(0x4)
+        tallies.reset()
+        self.assertEqual(sum(tallies.flat()), 0)
+        self.assertEqual(tallies.start_waiting(), [])
+
+
 if __name__ == "__main__":
     unittest.main()

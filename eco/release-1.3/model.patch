diff -ru a/model/batis_model.py b/model/batis_model.py
--- a/model/batis_model.py
+++ b/model/batis_model.py
@@ -496,6 +496,7 @@
 
 FLAGS_MASK = 0x00FFFF1F
 FLAG_LANE_DROPPED = 20
+LANE_DROPPED_MASK = 0xF << FLAG_LANE_DROPPED
 
 
 def lane_flag(first_bit, lane):
@@ -504,19 +505,33 @@
 
 
 def lane_word_dropped(in_data, buffer_running, buffer_full):
-    """True when a data word that the lane decodes is lost and sets its dropped flag.
+    """True when a data word that the lane decodes is lost and flips its drop toggle.
 
     buffer_running and buffer_full are the lane buffer as its write side sees it.
+    The event sets the lane's dropped flag only while a release runs (flags_after).
     """
     return bool(in_data) and (not buffer_running or bool(buffer_full))
 
 
-def flags_after(flags, events, clear=0):
+def flags_after(flags, events, clear=0, released=True):
     """FLAGS after one core cycle with the cycle's events and RW1C clear mask.
 
-    An event in the cycle of a clear sets its bit, so a clear never loses it.
+    released is STATUS bit 0 in the cycle in which the events reach the register
+    file. A lane word dropped event counts only while it is 1 and is discarded,
+    not held, otherwise. An event that counts sets its bit in the cycle of a
+    clear, so a clear never loses it.
     """
-    return ((int(flags) & ~int(clear)) | int(events)) & FLAGS_MASK
+    events = int(events)
+    if not released:
+        events &= ~LANE_DROPPED_MASK
+    return ((int(flags) & ~int(clear)) | events) & FLAGS_MASK
+
+
+def flags_over(flags, cycles):
+    """FLAGS after a run of core cycles, each given as (events, clear, released)."""
+    for events, clear, released in cycles:
+        flags = flags_after(flags, events, clear, released)
+    return flags
 
 
 # Welch estimator
@@ -790,6 +805,13 @@
         ((lane2 | 0x08, 0, 0x08), lane2),
         ((0x08, lane2, lane2), 0x08 | lane2),
         ((FLAGS_MASK, 0, 0), FLAGS_MASK),
+        ((0, lane2, 0, True), lane2),
+        ((0, lane2, 0, False), 0),
+        ((0, LANE_DROPPED_MASK | 0x08, 0, False), 0x08),
+        ((0, 0x000FFF10, 0, False), 0x000FFF10),
+        ((lane2, lane2, lane2, True), lane2),
+        ((lane2, lane2, lane2, False), 0),
+        ((lane2, 0, 0, False), lane2),
     ]
     wrong = [(case, expected) for case, expected in drop_cases if bool(dropped(*case)) != expected]
     wrong += [(case, expected) for case, expected in update_cases if update(*case) != expected]
@@ -829,7 +851,7 @@
         ("ACLR at 41-bit extremes", check_aclr()),
         ("loop step saturation", check_loop_saturation()),
         ("lane round trip", check_lanes(rng.integers(-32768, 32768, (512, 2)))),
-        ("lane word drops and FLAGS clear", check_flag_rules()),
+        ("lane word drops, the release gate and FLAGS clear", check_flag_rules()),
     ]
     failed = 0
     for name, (passed, detail) in checks:
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -458,12 +458,71 @@
         self.assertFalse(passed, "the flag check passed a rule that ignores a full buffer")
 
     def test_flag_check_rejects_a_clear_that_wins(self):
-        def clear_wins(flags, events, clear=0):
+        def clear_wins(flags, events, clear=0, released=True):
+            if not released:
+                events &= ~model.LANE_DROPPED_MASK
             return (flags | events) & ~clear & model.FLAGS_MASK
         passed, detail = model.check_flag_rules(update=clear_wins)
         say(f"RW1C clear taking priority over a new event: {detail}")
         self.assertFalse(passed, "the flag check passed a clear that loses an event")
 
+    def test_flag_check_rejects_drops_flagged_without_a_release(self):
+        def any_time(flags, events, clear=0, released=True):
+            return ((flags & ~clear) | events) & model.FLAGS_MASK
+        passed, detail = model.check_flag_rules(update=any_time)
+        say(f"drop events flagged whether or not a release runs: {detail}")
+        self.assertFalse(passed, "the flag check passed drop flags set while no release runs")
+
+
+class ReleaseGate(unittest.TestCase):
+    lane2 = model.lane_flag(model.FLAG_LANE_DROPPED, 2)
+    break_flag = 0x08
+    sysref_phase = 0x10
+
+    def test_event_at_each_edge_of_released(self):
+        released = [0, 0, 1, 1, 1, 1, 0, 0, 0]
+        names = ["before the rise", "before the rise", "of the rise", "after the rise", "in the release",
+                 "before the fall", "of the fall", "after the fall", "after the fall"]
+        for at, name in enumerate(names):
+            cycles = [(self.lane2 if n == at else 0, 0, released[n]) for n in range(len(released))]
+            flags = model.flags_over(0, cycles)
+            self.assertEqual(flags, self.lane2 if released[at] else 0, f"drop event in the cycle {name}")
+        say("drop event set its flag exactly in the cycles with released at 1")
+
+    def test_clear_in_the_cycle_of_an_event(self):
+        self.assertEqual(model.flags_after(self.lane2, self.lane2, self.lane2, released=True), self.lane2)
+        self.assertEqual(model.flags_after(self.lane2, self.lane2, self.lane2, released=False), 0)
+        say("clear with an event: the event wins during a release, the clear wins without one")
+
+    def test_release_break_flags_only_the_lane_that_lost_a_word(self):
+        lanes = [model.lane_flag(model.FLAG_LANE_DROPPED, lane) for lane in range(4)]
+        cycles = [(0, 0, 1)] * 20 + [(self.lane2, 0, 1)] + [(0, 0, 1)] * 130
+        cycles += [(0, 0, 0), (self.break_flag, 0, 0)]
+        for n in range(400):
+            cycles.append((lanes[n % 4] if n % 9 == 0 else 0, 0, 0))
+        cycles += [(0, 0, 1)] * 50
+        flags = model.flags_over(0, cycles)
+        say(f"lane 2 overflow, break 131 cycles later, realignment with refused words: FLAGS {flags:08x}")
+        self.assertEqual(flags, self.lane2 | self.break_flag)
+
+    def test_lane_reset_sets_no_flag(self):
+        lane1 = model.lane_flag(model.FLAG_LANE_DROPPED, 1)
+        cycles = [(0, 0, 1)] * 4 + [(0, 0, 0), (self.break_flag, 0, 0)]
+        cycles += [(lane1 | (self.lane2 if n % 2 else 0), 0, 0) for n in range(200)]
+        cycles += [(0, 0, 1)] * 20
+        flags = model.flags_over(0, cycles)
+        self.assertEqual(flags, self.break_flag)
+        say(f"lane 1 reset with words refused on lanes 1 and 2 until the release: FLAGS {flags:08x}")
+
+    def test_rephase_inside_and_outside_the_band(self):
+        every_lane = model.LANE_DROPPED_MASK
+        outside = [(0, 0, 1), (self.sysref_phase, 0, 0), (self.break_flag, 0, 0)]
+        outside += [(every_lane, 0, 0)] * 300
+        inside = outside[:3] + [(0, 0, 0)] * 80 + [(0, 0, 1)] * 5 + [(every_lane, 0, 1)] + [(0, 0, 1)] * 10
+        self.assertEqual(model.flags_over(0, outside), self.sysref_phase | self.break_flag)
+        self.assertEqual(model.flags_over(0, inside), self.sysref_phase | self.break_flag | every_lane)
+        say("SYSREF re-phase: no drop flag while no release runs, every lane's once the release restarts deep")
+
 
 class CommandLine(unittest.TestCase):
     def test_selftest(self):

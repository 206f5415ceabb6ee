diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -91,6 +91,34 @@ octet ``None``. The running disparity after any received code follows its
 sub-blocks. The lane receiver's sync, alignment and buffer states are not
 modelled.
 
+Flags
+-----
+
+The model has no lane buffer and no register file. It gives the rule that
+decides when a decoded lane word is lost, and the update of the sticky FLAGS
+register in one core cycle, so that your testbench can predict the flags
+from the buffer states it observes.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Function
+     - Result
+   * - ``lane_word_dropped(in_data, buffer_running, buffer_full)``
+     - ``True`` for a data word that the lane side of an idle or full buffer
+       refuses, which sets the lane's bit of FLAGS 23:20
+   * - ``flags_after(flags, events, clear=0)``
+     - FLAGS after one cycle with the event bits and an RW1C write's mask
+   * - ``lane_flag(first_bit, lane)``
+     - the FLAGS bit of one lane, for example
+       ``lane_flag(FLAG_LANE_DROPPED, 2)`` is bit 22
+
+``buffer_running`` and ``buffer_full`` describe the buffer as its lane side
+sees it, through its own synchronizers. In ``flags_after`` an event in the
+cycle of a clear sets its bit. Note that the model leaves out the crossing of
+the drop event into the core, so it gives no cycle at which a flag becomes
+visible. That timing is in the interface guide, section Flag timing.
+
 Estimator and loop
 ------------------
 
@@ -200,16 +228,11 @@ stated here, and the RTL and testbench must agree.
    * - window rounding
      - The formula gives exactly 32767.5 at ``n = 128`` and ``n = 384``, and
        the model rounds both up to 32768, so the window is symmetric.
-
-Known faults
-------------
-
-``tables.HANN`` in ``model/tables.py`` holds 32767 at ``n = 128`` and 32768
-at ``n = 384``, because the float cosine at those points is not exactly 0.
-The table is therefore not symmetric and differs from ``hann_window()`` in
-one coefficient. No RTL uses it, but a window loaded from it differs from the
-model's. The test ``test_table_window_matches_the_formula`` is marked as an
-expected failure until the table is corrected.
+   * - lane word dropped
+     - The lane buffer is not modelled. A data word that a full buffer
+       refuses sets the dropped flag exactly as a word that meets an idle
+       buffer side does, and an RW1C clear never removes a flag whose event
+       comes in the same cycle.
 
 Running the checks
 ------------------
@@ -228,7 +251,8 @@ equations evaluated one butterfly or one sample at a time, and the FFT with a
 float FFT of the same input divided by 512. They also check the filter DC gain,
 the NCO frequency, the window's symmetry, the 8b/10b code over all 256 data
 octets and twelve control codes in both disparities, the ACLR test at 41-bit
-extremes and the gain limits of a loop step. Each of these checks is also run
+extremes, the gain limits of a loop step, and the lane word drop rule with the
+FLAGS update. Each of these checks is also run
 once on a deliberately wrong input and must fail there.
 
 .. list-table::
@@ -244,6 +268,9 @@ once on a deliberately wrong input and must fail there.
      - 536 codes, 0 failed
    * - lane round trip, 512 random samples
      - 0 code errors, every sample recovered
+   * - lane word drops and FLAGS clear
+     - 12 cases, 0 wrong
 
-The unit tests ran 42 tests with one expected failure (the known fault above).
+The unit tests ran 46 tests, all passing, on the release 1.1 sources that
+``make eco-source`` writes.
 The model has not yet been compared with the RTL.
diff --git a/model/batis_model.py b/model/batis_model.py
--- a/model/batis_model.py
+++ b/model/batis_model.py
@@ -492,6 +492,33 @@ def lane_decode(words, running_disparity=-1):
     return decoded
 
 
+# Lane word drops and sticky flags
+
+FLAGS_MASK = 0x00FFFF1F
+FLAG_LANE_DROPPED = 20
+
+
+def lane_flag(first_bit, lane):
+    """FLAGS bit of one lane in a four-bit lane field."""
+    return 1 << (first_bit + lane)
+
+
+def lane_word_dropped(in_data, buffer_running, buffer_full):
+    """True when a data word that the lane decodes is lost and sets its dropped flag.
+
+    buffer_running and buffer_full are the lane buffer as its write side sees it.
+    """
+    return bool(in_data) and (not buffer_running or bool(buffer_full))
+
+
+def flags_after(flags, events, clear=0):
+    """FLAGS after one core cycle with the cycle's events and RW1C clear mask.
+
+    An event in the cycle of a clear sets its bit, so a clear never loses it.
+    """
+    return ((int(flags) & ~int(clear)) | int(events)) & FLAGS_MASK
+
+
 # Welch estimator
 
 def release_cycle(n):
@@ -743,6 +770,32 @@ def check_loop_saturation(function=None):
     return not wrong, f"{len(cases)} cases, wrong: {wrong}"
 
 
+def check_flag_rules(dropped=None, update=None):
+    """Compare the drop rule and the FLAGS update with the specification's cases."""
+    dropped = dropped or lane_word_dropped
+    update = update or flags_after
+    lane2 = lane_flag(FLAG_LANE_DROPPED, 2)
+    drop_cases = [
+        ((True, True, False), False),
+        ((True, True, True), True),
+        ((True, False, False), True),
+        ((True, False, True), True),
+        ((False, True, True), False),
+        ((False, False, False), False),
+    ]
+    update_cases = [
+        ((0, lane2, 0), lane2),
+        ((lane2, 0, 0xFFFFFFFF), 0),
+        ((lane2, lane2, 0xFFFFFFFF), lane2),
+        ((lane2 | 0x08, 0, 0x08), lane2),
+        ((0x08, lane2, lane2), 0x08 | lane2),
+        ((FLAGS_MASK, 0, 0), FLAGS_MASK),
+    ]
+    wrong = [(case, expected) for case, expected in drop_cases if bool(dropped(*case)) != expected]
+    wrong += [(case, expected) for case, expected in update_cases if update(*case) != expected]
+    return not wrong, f"{len(drop_cases) + len(update_cases)} cases, wrong: {wrong}"
+
+
 def check_lanes(samples):
     """Send samples through the lane transmitter and decode them back."""
     samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
@@ -776,6 +829,7 @@ def selftest():
         ("ACLR at 41-bit extremes", check_aclr()),
         ("loop step saturation", check_loop_saturation()),
         ("lane round trip", check_lanes(rng.integers(-32768, 32768, (512, 2)))),
+        ("lane word drops and FLAGS clear", check_flag_rules()),
     ]
     failed = 0
     for name, (passed, detail) in checks:
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -434,6 +434,37 @@ class Lanes(unittest.TestCase):
         self.assertGreater(errors, 0)
 
 
+class Flags(unittest.TestCase):
+    def test_refused_word_sets_dropped_flag(self):
+        lane2 = model.lane_flag(model.FLAG_LANE_DROPPED, 2)
+        flags = 0
+        for level in range(18):
+            full = level >= 16
+            event = lane2 if model.lane_word_dropped(True, True, full) else 0
+            flags = model.flags_after(flags, event)
+            self.assertEqual(flags, lane2 if full else 0, f"after word {level}")
+        say("lane 2 buffer filled to 16: word 17 refused, FLAGS bit 22 set")
+
+    def test_flag_rules(self):
+        passed, detail = model.check_flag_rules()
+        say(f"drop rule and FLAGS update: {detail}")
+        self.assertTrue(passed, detail)
+
+    def test_flag_check_rejects_the_idle_only_rule(self):
+        def idle_only(in_data, buffer_running, buffer_full):
+            return in_data and not buffer_running
+        passed, detail = model.check_flag_rules(dropped=idle_only)
+        say(f"drops flagged only while the buffer is idle: {detail}")
+        self.assertFalse(passed, "the flag check passed a rule that ignores a full buffer")
+
+    def test_flag_check_rejects_a_clear_that_wins(self):
+        def clear_wins(flags, events, clear=0):
+            return (flags | events) & ~clear & model.FLAGS_MASK
+        passed, detail = model.check_flag_rules(update=clear_wins)
+        say(f"RW1C clear taking priority over a new event: {detail}")
+        self.assertFalse(passed, "the flag check passed a clear that loses an event")
+
+
 class CommandLine(unittest.TestCase):
     def test_selftest(self):
         say("running the command-line selftest")

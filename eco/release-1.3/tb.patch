diff -ruN a/tb/batis_duc_tb.sv b/tb/batis_duc_tb.sv
--- a/tb/batis_duc_tb.sv
+++ b/tb/batis_duc_tb.sv
@@ -63,6 +63,17 @@
   localparam int EMPTY_BREAK_LIMIT = 17 * 9 + 90;
   localparam int OVERFLOW_LANE = 2;
 
+  // Release 1.3: a lane word dropped bit is set only by a drop event that
+  // reaches the register file while a release runs
+  localparam int FLAGS_DROPPED = 32'h00F0_0000;
+
+  // SYSREF re-phase offsets in cycles after the transmitter's phase. When the
+  // least lane skew is 0, 40 to 52 cycles restart the release on buffers deep
+  // enough to refuse words, and 53 or more find the old-phase starts dropped
+  // from full buffers, as the lane error run's 100 does.
+  localparam int REPHASE_DEEP = 51;
+  localparam int REPHASE_PAST = 100;
+
   // Data files, written by tests/cases/gen_cases.py
   localparam int P_AVG_WORKLOAD = 0;
   localparam int P_AVG_TABLE = 1;
@@ -2213,6 +2224,9 @@
       reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after the realignment");
       measure_release_latency(base[15:0], 0, latency_after);
       if (latency_after != latency_before) fail($sformatf("release latency %0d after the lane %0d reset, %0d before", latency_after, lane, latency_before));
+
+      // Release 1.3: the words refused while the lane was out set no flag
+      expect_flags(0, FLAGS_DROPPED, $sformatf("lane word dropped bits after the lane %0d reset and the realignment, none without a release", lane));
     end
     reg_expect(ADDR_FLAGS, 0, FLAG_UNDERRUN | FLAG_OVERFLOW | FLAG_FRAMING, "carrier flags after the lane resets");
 
@@ -2234,10 +2248,12 @@
                      stop_cyc, stop_cyc - match, seen - stop_cyc));
       if (seen - stop_cyc > EMPTY_BREAK_LIMIT)
         fail($sformatf("release break %0d cycles after the lane 0 clock stopped, not at the first take from an empty buffer", seen - stop_cyc));
-      reg_expect(ADDR_FLAGS, FLAG_BREAK, FLAG_BREAK, "release_break after the lane 0 clock stopped");
+      // Release 1.3: an empty buffer loses no word, so no drop flag
+      reg_expect(ADDR_FLAGS, FLAG_BREAK, FLAG_BREAK | FLAGS_DROPPED, "release_break and no lane word dropped after the lane 0 clock stopped");
       reg_read(ADDR_AVG_COUNT, base);
       wait_release(6000);
       reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after the lane 0 clock resumed");
+      expect_flags(0, FLAGS_DROPPED, "lane word dropped bits after the lane 0 clock hold and the realignment, none without a release");
       measure_release_latency(base[15:0], 0, latency_after);
       if (latency_after != latency_before) fail($sformatf("release latency %0d after the lane 0 clock resumed, %0d before", latency_after, latency_before));
     end
@@ -2297,17 +2313,21 @@
       if (dac_words - words_before < (cyc - started) / 6 - 8)
         fail($sformatf("%0d DAC words in %0d cycles across the overflow", dac_words - words_before, cyc - started));
 
-      // The other lanes' drop flags are not judged here: their buffers can
-      // refuse words while they wait for the release.
       reg_read(ADDR_FLAGS, settled);
       note($sformatf("FLAGS %08h after the release restarted", settled));
       if ((settled & 32'h000F_FF1F) != FLAG_BREAK || !settled[20 + OVERFLOW_LANE])
         fail($sformatf("FLAGS %08h after the overflow, expected release_break and lane %0d word dropped, and no flag outside bits 23:20", settled, OVERFLOW_LANE));
 
+      // Release 1.3: the other lanes refuse words only while they wait for
+      // the release, so their bits stay clear
+      if (settled[23:20] != 4'b1 << OVERFLOW_LANE)
+        fail($sformatf("lane word dropped bits %b after the lane %0d overflow, the break and the realignment, expected only lane %0d", settled[23:20], OVERFLOW_LANE, OVERFLOW_LANE));
+
       // Clear the overflowing lane's drop flag alone
       if (burst == 0) begin
         reg_write(ADDR_FLAGS, lane_bit);
         reg_expect(ADDR_FLAGS, settled & ~lane_bit, 32'h00FF_FF1F, "FLAGS after a write of 1 to the lane word dropped bit");
+        rephase_flags(latency_before);
       end
     end
     expect_flags(0, FLAG_UNDERRUN | FLAG_OVERFLOW | FLAG_FRAMING | FLAG_SYSREF, "carrier and SYSREF flags after the overflows");
@@ -2315,6 +2335,59 @@
     note($sformatf("%0d DAC words checked, %0d of them with carrier 0 parked", dac_words, dac_m - dac_me - park_k));
   endtask
 
+  // Re-phase SYSREF twice while the transmitter keeps its phase, then bring
+  // it back in phase. Past the deep-buffer band the starts are dropped from
+  // full buffers, so no release runs until SYSREF is back. Inside it the
+  // release restarts on nearly full buffers, and the lanes whose buffers
+  // are 13 words deep or more lose words while it runs. The deepest buffers
+  // are those of the lanes with the least skew.
+  task automatic rephase_flags(input longint latency_before);
+    int offsets [2] = '{REPHASE_PAST, REPHASE_DEEP};
+    bit [31:0] flags, status, base;
+    bit [3:0] deepest;
+    int least_skew;
+    longint latency_after;
+    least_skew = lane_skew[0];
+    for (int lane = 1; lane < 4; lane++)
+      if (lane_skew[lane] < least_skew) least_skew = lane_skew[lane];
+    for (int lane = 0; lane < 4; lane++)
+      deepest[lane] = lane_skew[lane] == least_skew;
+    for (int r = 0; r < 2; r++) begin
+      int offset;
+      // The band moves one lane word (9 cycles) later with each cycle of
+      // skew that every lane has, so the offset inside it follows the least.
+      if (!$value$plusargs(r == 0 ? "rephase_past=%d" : "rephase_deep=%d", offset))
+        offset = offsets[r] + (r == 1 ? 9 * least_skew : 0);
+      clear_flags();
+      pulse_sysref(sysref_in_phase(cyc + 10) + offset);
+      note($sformatf("SYSREF %0d cycles out of phase in cycle %0d", offset, sysref_cyc));
+      core_cycles(3 * FRAME_CYCLES);
+      reg_read(ADDR_FLAGS, flags);
+      reg_read(ADDR_STATUS, status);
+      note($sformatf("FLAGS %08h, STATUS %08h three multiframes after the re-phase", flags, status));
+
+      // Release 1.3: drop flags only inside the band, with sysref_phase
+      if ((flags & (FLAG_SYSREF | FLAG_BREAK)) != (FLAG_SYSREF | FLAG_BREAK))
+        fail($sformatf("FLAGS %08h after a SYSREF re-phase by %0d cycles, expected sysref_phase and release_break", flags, offset));
+      if (r == 0 && flags[23:20] != 0)
+        fail($sformatf("lane word dropped bits %b after a SYSREF re-phase by %0d cycles, past the deep-buffer band, expected none",
+                       flags[23:20], offset));
+      if (r == 1 && (flags[23:20] & deepest) != deepest)
+        fail($sformatf("lane word dropped bits %b after a SYSREF re-phase by %0d cycles, inside the deep-buffer band, expected at least %b",
+                       flags[23:20], offset, deepest));
+
+      // Back in phase; poll at once, as the release can start at the first match
+      clear_flags();
+      reg_read(ADDR_AVG_COUNT, base);
+      pulse_sysref(sysref_in_phase(cyc + 10));
+      wait_release(4000, sysref_cyc);
+      reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after SYSREF is back in phase");
+      measure_release_latency(base[15:0], 0, latency_after);
+      if (latency_after != latency_before)
+        fail($sformatf("release latency %0d after the re-phase by %0d cycles, %0d before", latency_after, offset, latency_before));
+    end
+  endtask
+
   // 4. Ring protocol and registers
   task automatic run_ring();
     int tags [5];
@@ -2811,7 +2884,7 @@
     read_sums(2);
     read_spectrum();
     check_spectrum(2, "spectrum of data with multiframe markers");
-    expect_flags(0, 32'h000F_FF1F, "flags with markers in the data");
+    expect_flags(0, 32'h00FF_FF1F, "flags with markers in the data");
 
     // One code error of each kind, one lane each
     for (int lane = 0; lane < 4; lane++) begin
@@ -2822,7 +2895,7 @@
       inject_word[lane] = last_word[lane] + 8 + 3 * lane;
     end
     core_cycles(400);
-    expect_flags(32'h0000_0F00, 32'h000F_FF1F, "one code error on each lane");
+    expect_flags(32'h0000_0F00, 32'h00FF_FF1F, "one code error on each lane");
     reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "release after single code errors");
     clear_flags();
 
@@ -2834,7 +2907,8 @@
       inject_word[lane] = last_word[lane] + 8 + 2 * lane;
     end
     core_cycles(400);
-    reg_expect(ADDR_FLAGS, 32'h000F_0F08, 32'h000F_0F08, "sync lost on every lane");
+    // Release 1.3: words refused while no release runs set no flag, here and below
+    reg_expect(ADDR_FLAGS, 32'h000F_0F08, 32'h000F_0F08 | FLAGS_DROPPED, "sync lost on every lane, no lane word dropped");
     reg_expect(ADDR_STATUS, 0, 32'h1F, "lanes out of data and no release");
     start_lanes(4'hF, 2);
     wait_release(6000);
@@ -2847,7 +2921,7 @@
     start_lanes(4'hF, 5);
     core_cycles(300);
     reg_expect(ADDR_STATUS, 0, 32'h1F, "release and lane states with resync set");
-    reg_expect(ADDR_FLAGS, FLAG_BREAK, FLAG_BREAK, "release_break when resync is set");
+    reg_expect(ADDR_FLAGS, FLAG_BREAK, FLAG_BREAK | FLAGS_DROPPED, "release_break and no lane word dropped when resync is set");
     reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
     wait_release(6000);
     reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after resync is cleared");
@@ -2865,7 +2939,7 @@
     inject_symbols[1] = 4'b0010;
     inject_word[1] = 32 * longint'(frame) + 5;
     while (tx_frame_now() < frame + 2) core_cycles(100);
-    reg_expect(ADDR_FLAGS, 1 << 13, 1 << 13, "lane_align_error on lane 1");
+    reg_expect(ADDR_FLAGS, 1 << 13, (1 << 13) | FLAGS_DROPPED, "lane_align_error on lane 1, no lane word dropped");
     start_lanes(4'b0010, 2);
     wait_release(6000);
 
@@ -2874,19 +2948,19 @@
     clear_flags();
     pulse_sysref(sysref_in_phase(cyc + 10));
     core_cycles(600);
-    expect_flags(0, FLAG_SYSREF | FLAG_BREAK, "SYSREF in phase");
+    expect_flags(0, FLAG_SYSREF | FLAG_BREAK | FLAGS_DROPPED, "SYSREF in phase");
     pulse_sysref(sysref_in_phase(cyc + 10) + 100);
     note($sformatf("SYSREF 100 cycles out of phase in cycle %0d", sysref_cyc));
     core_cycles(100);
-    reg_expect(ADDR_FLAGS, FLAG_SYSREF | FLAG_BREAK, FLAG_SYSREF | FLAG_BREAK, "SYSREF out of phase");
+    reg_expect(ADDR_FLAGS, FLAG_SYSREF | FLAG_BREAK, FLAG_SYSREF | FLAG_BREAK | FLAGS_DROPPED, "SYSREF out of phase, no lane word dropped");
     clear_flags();
     core_cycles(600);
-    reg_expect(ADDR_FLAGS, 0, FLAG_SYSREF, "a further SYSREF not yet sent");
+    reg_expect(ADDR_FLAGS, 0, FLAG_SYSREF | FLAGS_DROPPED, "a further SYSREF not yet sent, no lane word dropped while no release runs");
     // Poll at once: the release can start at the first LMFC match after it
     pulse_sysref(sysref_in_phase(cyc + 10));
     wait_release(4000, sysref_cyc);
     note($sformatf("SYSREF back in phase in cycle %0d", sysref_cyc));
-    reg_expect(ADDR_FLAGS, FLAG_SYSREF, FLAG_SYSREF, "SYSREF back in the transmitter's phase");
+    reg_expect(ADDR_FLAGS, FLAG_SYSREF, FLAG_SYSREF | FLAGS_DROPPED, "SYSREF back in the transmitter's phase, no lane word dropped");
   endtask
 
   // 9. Release at both ends of the RELEASE_DELAY window, lane 1 sent first
diff -ruN a/tb/unit/regfile_tb.sv b/tb/unit/regfile_tb.sv
--- a/tb/unit/regfile_tb.sv
+++ b/tb/unit/regfile_tb.sv
@@ -264,6 +264,60 @@
     signal = 1'b0;
   endtask
 
+  // Toggle lane 3's drop event in the cycle at offset from the first cycle at
+  // the new level of released, then read FLAGS
+  task automatic drop_at_edge(input bit rising, input int offset);
+    logic expected;
+    int errors_before;
+    errors_before = errors;
+    released = !rising;
+    write_ok(11'h004, 32'hffff_ffff);
+    @(posedge clk);
+    #0.05;
+    for (int cycle = -2; cycle <= 2; cycle++) begin
+      if (cycle == 0)
+        released = rising;
+      if (cycle == offset) begin
+        lane_drop_toggle[3] = !lane_drop_toggle[3];
+        expected = released;
+      end
+      @(posedge clk);
+      #0.05;
+    end
+    access(1'b1, 11'h004, 32'd0, 2'd2, expected ? 32'h0080_0000 : 32'd0);
+    if (errors != errors_before) begin
+      string cycle_name;
+      string edge_name;
+      cycle_name = "of";
+      if (offset < 0)
+        cycle_name = "before";
+      else if (offset > 0)
+        cycle_name = "after";
+      edge_name = rising ? "rise" : "fall";
+      $display("FAIL: drop event in the cycle %s the %s of released", cycle_name, edge_name);
+    end
+  endtask
+
+  // Clear lane 3's dropped bit in the cycle in which a new drop event arrives
+  task automatic clear_with_drop(input bit level);
+    int errors_before;
+    errors_before = errors;
+    released = 1'b1;
+    lane_drop_toggle[3] = !lane_drop_toggle[3];
+    repeat (2) @(negedge clk);
+    read_expect(11'h004, 32'h0080_0000);
+    released = level;
+    requests.push_back({2'b00, 3'd0, 11'h004, 32'h0080_0000});
+    while (!dut.write_strobe)
+      @(negedge clk);
+    lane_drop_toggle[3] = !lane_drop_toggle[3];
+    repeat (10) @(negedge clk);
+    replies.delete();
+    access(1'b1, 11'h004, 32'd0, 2'd2, level ? 32'h0080_0000 : 32'd0);
+    if (errors != errors_before)
+      $display("FAIL: FLAGS clear in the cycle of a drop event with released at %0d", level);
+  endtask
+
   logic [10:0] read_only [16] = '{11'h000, 11'h001, 11'h003, 11'h005, 11'h00a, 11'h00b, 11'h00f, 11'h100,
                                  11'h016, 11'h017, 11'h018, 11'h019, 11'h01a, 11'h01b, 11'h400, 11'h5ff};
   logic [10:0] unmapped [9] = '{11'h01c, 11'h01f, 11'h030, 11'h03b, 11'h101, 11'h0ff, 11'h300, 11'h600, 11'h7ff};
@@ -457,6 +511,18 @@
     read_expect(11'h002, 32'd0);
     read_expect(11'h010, 32'd0);
 
+    // Release 1.3: a drop event sets its flag only in a cycle with released at 1
+    $display("regfile_tb: drop events at each edge of released");
+    for (int rising = 0; rising < 2; rising++) begin
+      for (int offset = -1; offset <= 1; offset++)
+        drop_at_edge(rising, offset);
+    end
+
+    $display("regfile_tb: FLAGS clear in the cycle of a drop event");
+    for (int level = 0; level < 2; level++)
+      clear_with_drop(level);
+    released = 1'b1;
+
     $display("regfile_tb: request completes while the ring side is in reset");
     ring_side_reset = 1'b1;
     requests.push_back({2'b00, 3'd0, 11'h009, 32'd99});

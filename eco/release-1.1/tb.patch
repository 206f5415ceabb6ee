--- a/tb/batis_duc_tb.sv
+++ b/tb/batis_duc_tb.sv
@@ -61,6 +61,7 @@
   // A take from an empty 16-word buffer comes at most 17 takes after the lane
   // stops; the rest is the ring's round trip for the STATUS read.
   localparam int EMPTY_BREAK_LIMIT = 17 * 9 + 90;
+  localparam int OVERFLOW_LANE = 2;
 
   // Data files, written by tests/cases/gen_cases.py
   localparam int P_AVG_WORKLOAD = 0;
@@ -214,6 +215,7 @@
   realtime core_half = 0.452;
   realtime lane_half = 4.068;
   realtime lane_shift [4] = '{0.0, 0.0, 0.0, 0.0};
+  bit lane_fast [4] = '{0, 0, 0, 0};
   bit clocks_ready = 0;
   bit test_clocks = 0;
 
@@ -258,7 +260,7 @@
       wait (clocks_ready);
       #(0.1 + 2.0 * lane);
       forever begin
-        #(lane_half) lane_clk[lane] = ~lane_clk[lane];
+        #(lane_fast[lane] ? 0.75 * lane_half : lane_half) lane_clk[lane] = ~lane_clk[lane];
         if (!lane_clk[lane] && lane_shift[lane] > 0.0) begin
           #(lane_shift[lane]);
           lane_shift[lane] = 0.0;
@@ -949,6 +951,9 @@
   int inject_kind [4] = '{0, 0, 0, 0};
   int inject_symbols [4] = '{0, 0, 0, 0};
   longint last_word [4] = '{0, 0, 0, 0};
+  longint lane_phase_ps [4] = '{0, 0, 0, 0};
+  bit lane_resumed [4] = '{0, 0, 0, 0};
+  int burst_ahead = 64;
 
   localparam int INJECT_INVALID = 1;
   localparam int INJECT_DISPARITY = 2;
@@ -1051,6 +1056,25 @@
         nominal = (now_ps() - edge_ps(tx_origin)) / (18 * half_ps);
         if (now_ps() < edge_ps(tx_origin)) nominal = -1 - (edge_ps(tx_origin) - now_ps() - 1) / (18 * half_ps);
         word = nominal - lane_skew[lane];
+
+        // Send ahead of the schedule while the lane clock runs fast. Once
+        // burst_ahead words ahead, hold the clock low until the schedule
+        // catches up, and resume at the phase the lane had before.
+        if (lane_fast[lane]) begin
+          word = last_word[lane] + 1;
+          if (word >= nominal - lane_skew[lane] + burst_ahead) begin
+            longint resume_ps;
+            resume_ps = edge_ps(tx_origin) + (word + 1 + lane_skew[lane]) * 18 * half_ps + lane_phase_ps[lane];
+            lane_fast[lane] = 0;
+            lane_resumed[lane] = 1;
+            lane_shift[lane] = (resume_ps - now_ps()) / 1000.0 - 1.75 * lane_half;
+          end
+        end else begin
+          if (lane_resumed[lane] && word != last_word[lane] + 1)
+            fail($sformatf("lane %0d resumed with word %0d after word %0d", lane, word, last_word[lane]));
+          lane_resumed[lane] = 0;
+          lane_phase_ps[lane] = now_ps() - edge_ps(tx_origin) - nominal * 18 * half_ps;
+        end
         last_word[lane] = word;
         word_out <= lane_word(lane, word);
       end else begin
@@ -1545,6 +1569,35 @@
     foreach (tags[t]) ring_wait(tags[t]);
   endtask
 
+  // Poll FLAGS until a bit of mask reads 1; seen is the cycle of that reply
+  task automatic wait_flags(input bit [31:0] mask, input int limit_cycles, output longint seen, output bit [31:0] flags);
+    int tags [$];
+    longint started;
+    started = cyc;
+    seen = -1;
+    while (seen < 0) begin
+      int tag;
+      if (cyc - started > limit_cycles) begin
+        fail($sformatf("FLAGS never read a bit of %08h in %0d cycles", mask, limit_cycles));
+        break;
+      end
+      if (pend.size() + rq_word.size() < 4) begin
+        ring_send(KIND_READ, ADDR_FLAGS, 0, tag);
+        tags.push_back(tag);
+      end
+      @(posedge ring_clk);
+      while (tags.size() > 0 && rsp_state[tags[0]] != 0) begin
+        tag = tags.pop_front();
+        if (rsp_word[tag][47:46] != KIND_REPLY) fail($sformatf("FLAGS read refused: %s", describe(tag)));
+        if ((rsp_word[tag][31:0] & mask) != 0 && seen < 0) begin
+          seen = rsp_cyc[tag];
+          flags = rsp_word[tag][31:0];
+        end
+      end
+    end
+    foreach (tags[t]) ring_wait(tags[t]);
+  endtask
+
   // Estimator fingerprint: band sums of one average, read with no swap between
   longint sums [6];
   int sums_average;
@@ -2063,16 +2116,34 @@
   // 3b. Each lane reset alone in mid-traffic
   task automatic run_reset_lanes();
     longint latency_before, latency_after;
+    int park_k;
     bit [31:0] base;
     obs_before = PATTERN_FAIL;
     obs_after = PATTERN_PASS;
     obs_switch = prm[P_SWITCH];
     obs_levels = 1;
-    bring_up(P_STEADY, "tests/cases/carrier_z_steady.hex", 1, 0);
+
+    // Step carrier 0 from phase 0 by 85 table entries less one LSB a sample,
+    // so that it falls one LSB further below an entry boundary at every
+    // sample. FREQ 0x15400000 then parks it there, 85 entries a sample. The
+    // model keeps the first FREQ, which reads the same table entries for far
+    // longer than the run, while a phase that moved by one more LSB a sample
+    // would cross the boundary within a few hundred samples.
+    start_block(1);
+    car_beat = 0;
+    car_run = 1;
+    carrier_settings(P_STEADY);
+    reg_write('h010 + REG_FREQ, 32'h153F_FFFF);
+    freq_now[0] = 32'h153F_FFFF;
+    load_window();
+    enable_carriers(control_carriers, "tests/cases/carrier_z_steady.hex");
     estimator_fingerprint_setup();
     reg_write(ADDR_CONTROL, control_carriers | CONTROL_ESTIMATOR);
     start_lanes(4'hF, 1);
     wait_dac_lock();
+    reg_write('h010 + REG_FREQ, 32'h1540_0000);
+    park_k = dac_m - dac_me;
+    note($sformatf("carrier 0 phase parked below a table entry boundary from about path output %0d", park_k));
     wait_release(8000);
     measure_release_latency(0, 0, latency_before);
     for (int lane = 0; lane < 4; lane++) begin
@@ -2131,6 +2202,78 @@
       measure_release_latency(base[15:0], 0, latency_after);
       if (latency_after != latency_before) fail($sformatf("release latency %0d after the lane 0 clock resumed, %0d before", latency_after, latency_before));
     end
+
+    // Overfill the lane 2 buffer twice in mid-traffic. The lane clock runs a
+    // third fast and the lane sends words ahead of the schedule, so the full
+    // buffer refuses words. Once the release breaks, the clock stops until
+    // the schedule catches up and resumes at its old phase.
+    for (int burst = 0; burst < 2; burst++) begin
+      longint started, probe, seen, break_seen;
+      bit [31:0] status, release_time;
+      int words_before;
+      bit [31:0] lane_bit, settled, flags;
+      lane_bit = 32'h1 << (20 + OVERFLOW_LANE);
+      note($sformatf("lane %0d clock a third fast, burst %0d", OVERFLOW_LANE, burst + 1));
+      clear_flags();
+      expect_flags(0, 32'h00FF_FF1F, "flags before the lane overflow");
+      words_before = dac_words;
+      started = cyc;
+      burst_ahead = 64;
+      lane_fast[OVERFLOW_LANE] = 1;
+
+      // Flag and break while the lane still runs ahead
+      wait_flags(32'h00F0_0000, 1500, seen, flags);
+      note($sformatf("lane word dropped seen %0d cycles after the lane clock sped up, FLAGS %08h", seen - started, flags));
+      if (!lane_fast[OVERFLOW_LANE])
+        fail($sformatf("lane word dropped seen only after the lane %0d clock stopped", OVERFLOW_LANE));
+      if (flags[23:20] != 4'b1 << OVERFLOW_LANE)
+        fail($sformatf("lane word dropped bits %b on an overflow of lane %0d", flags[23:20], OVERFLOW_LANE));
+      wait_status(0, 1500, break_seen);
+      note($sformatf("release break seen %0d cycles after the lane clock sped up", break_seen - started));
+      if (!lane_fast[OVERFLOW_LANE])
+        fail($sformatf("release break seen only after the lane %0d clock stopped", OVERFLOW_LANE));
+
+      // Stop the clock before the next LMFC match. The words sent ahead can
+      // carry the buffer across the stop, so a release may restart before the
+      // clock resumes. It either lasts or runs the buffer empty within 17
+      // takes of the resume, so the state is read 300 cycles after it.
+      burst_ahead = 0;
+      while (lane_fast[OVERFLOW_LANE]) core_cycles(1);
+      reg_read(ADDR_AVG_COUNT, base);
+      while (lane_resumed[OVERFLOW_LANE]) core_cycles(9);
+      core_cycles(300);
+      probe = cyc;
+      reg_read(ADDR_STATUS, status);
+      if (status[0]) begin
+        reg_read(ADDR_RELEASE_TIME, release_time);
+        release_cycle = sysref_set_cyc + longint'(release_time) - release_time_offset;
+        note($sformatf("release restarted across the stop, LMFC match at cycle %0d", release_cycle));
+      end else begin
+        wait_release(6000, probe);
+      end
+      reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after the overflow");
+      measure_release_latency(base[15:0], 0, latency_after);
+      if (latency_after != latency_before)
+        fail($sformatf("release latency %0d after the lane %0d overflow, %0d before", latency_after, OVERFLOW_LANE, latency_before));
+      if (dac_words - words_before < (cyc - started) / 6 - 8)
+        fail($sformatf("%0d DAC words in %0d cycles across the overflow", dac_words - words_before, cyc - started));
+
+      // The other lanes' drop flags are not judged here: their buffers can
+      // refuse words while they wait for the release.
+      reg_read(ADDR_FLAGS, settled);
+      note($sformatf("FLAGS %08h after the release restarted", settled));
+      if ((settled & 32'h000F_FF1F) != FLAG_BREAK || !settled[20 + OVERFLOW_LANE])
+        fail($sformatf("FLAGS %08h after the overflow, expected release_break and lane %0d word dropped, and no flag outside bits 23:20", settled, OVERFLOW_LANE));
+
+      // Clear the overflowing lane's drop flag alone
+      if (burst == 0) begin
+        reg_write(ADDR_FLAGS, lane_bit);
+        reg_expect(ADDR_FLAGS, settled & ~lane_bit, 32'h00FF_FF1F, "FLAGS after a write of 1 to the lane word dropped bit");
+      end
+    end
+    expect_flags(0, FLAG_UNDERRUN | FLAG_OVERFLOW | FLAG_FRAMING | FLAG_SYSREF, "carrier and SYSREF flags after the overflows");
+    if (dac_m - dac_me < 3 * park_k + 100) fail($sformatf("parked phase watched for %0d path outputs only", dac_m - dac_me - park_k));
+    note($sformatf("%0d DAC words checked, %0d of them with carrier 0 parked", dac_words, dac_m - dac_me - park_k));
   endtask
 
   // 4. Ring protocol and registers
@@ -2752,7 +2895,11 @@
     bit [31:0] data;
     note("test_mode high, scan_en low, test_clk in every domain");
     dac_rules_on = 1;
-    ring_cycles(4);
+
+    // Hold every reset from power-up until the crossing handshakes settle
+    // From a random power-up state a side's flag can take 11 test_clk cycles
+    // to be acknowledged, and the first ring request would meet a core reset.
+    ring_cycles(12);
     #(2.0);
     core_rst_n = 1;
     lane_rst_n = 4'hF;

// Batis-DUC testbench runs

  // Compare the testbench's mixer, gain and combiner with the model's stream
  task automatic selfcheck_dac_arithmetic();
    $readmemh("tests/cases/carrier_z_workload.hex", zmem);
    z_lead = 3 * int'(prm[P_Z_LEAD]);
    z_span = 3 * int'(prm[P_PERIOD]);
    z_size = z_lead + z_span;
    for (int c = 0; c < 2; c++) begin
      gain_now[c] = prm[P_WORKLOAD + 2 + c];
      freq_now[c] = prm[P_WORKLOAD + 4 + c];
    end
    num_carriers = 2;
    for (int k = 0; k < 360; k++)
      if (expected_word(k, k, gain_now[0], gain_now[1]) != dac_selfcheck[k])
        fail($sformatf("testbench arithmetic differs from the model at composite sample %0d", k));
    note("testbench mixer, gain and combiner agree with the model on 360 samples");
  endtask

  // Common configuration of the estimator for one-segment fingerprints
  task automatic estimator_fingerprint_setup();
    batch.delete();
    batch_write(ADDR_AVG_SEGMENTS, prm[P_AVG_TABLE]);
    for (int c = 0; c < num_carriers; c++)
      for (int b = 0; b < 3; b++) batch_write('h010 + 'h10 * c + REG_CHAN_BAND + b, prm[P_BANDS + 3 * c + b]);
    batch_wait();
  endtask

  // Band sums of the average that starts at sample 0, as a transmitter multiframe
  task automatic fingerprint_frame(input int base_count, input int boundaries, output int frame);
    int guess;
    read_sums(base_count + 1);
    guess = int'((release_cycle - tx_origin) / FRAME_CYCLES) + boundaries + 2 * (sums_average - base_count - 1);
    frame = match_frame(guess - 12, guess + 12, 0);
    if (frame < 0) fail($sformatf("band sums %s match no multiframe near %0d", sums_text(), guess));
    frame -= 2 * (sums_average - base_count - 1);
  endtask

  // Enable the estimator just after a release multiframe boundary, so that
  // the boundary where its sample 0 lies is known.
  task automatic enable_estimator_timed(input bit [31:0] control, output int boundaries);
    int tag;
    longint phase, sent;
    do begin
      @(posedge ring_clk);
      phase = (cyc - release_cycle) % FRAME_CYCLES;
    end while (phase < 60 || phase > 100 || pend.size() + rq_word.size() > 0);
    ring_send(KIND_WRITE, ADDR_CONTROL, control, tag);
    ring_wait(tag);
    sent = req_cyc[tag];
    if ((rsp_cyc[tag] - release_cycle) / FRAME_CYCLES != (sent - release_cycle) / FRAME_CYCLES)
      fail("estimator enable could not be placed inside one multiframe");
    boundaries = int'((sent - release_cycle) / FRAME_CYCLES) + 1;
  endtask

  task automatic clear_flags();
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_flags(input bit [31:0] expected, input bit [31:0] mask, input string what);
    reg_expect(ADDR_FLAGS, expected, mask, what);
  endtask

  // Pulse SYSREF in phase every few multiframes while the flag is set
  bit sysref_periodic = 0;

  task automatic periodic_sysref();
    while (sysref_periodic) begin
      pulse_sysref(sysref_in_phase(cyc + 4 * FRAME_CYCLES));
    end
  endtask

  // Usual start: block up, carriers held, settings, window
  task automatic bring_up(input int block, input string zfile, input bit window, input bit [31:0] extra_control);
    start_block(1);
    car_beat = 0;
    car_run = 1;
    carrier_settings(block);
    if (window) load_window();
    enable_carriers(control_carriers | extra_control, zfile);
  endtask

  // 1. Sustained workload
  task automatic run_workload();
    int boundaries, frame, averages;
    bit [31:0] data, latency, first_count, count;
    longint bound, detect [$];
    int counts [$];
    real dac_figure, carrier_figure, obs_figure;
    selfcheck_dac_arithmetic();
    obs_before = PATTERN_W1;
    obs_after = PATTERN_W1;
    obs_levels = 0;
    start_block(1);
    car_beat = 0;
    car_run = 1;
    carrier_settings(P_WORKLOAD);
    batch.delete();
    batch_write(ADDR_AVG_SEGMENTS, prm[P_AVG_WORKLOAD]);
    batch_write(ADDR_SETTLE, prm[P_SETTLE_WORKLOAD]);
    batch_wait();
    write_bands();
    load_window();
    enable_carriers(control_carriers, "tests/cases/carrier_z_workload.hex");
    reg_write(ADDR_CONTROL, control_carriers | CONTROL_ESTIMATOR | CONTROL_LOOP);
    reg_expect(ADDR_STATUS, 0, 1, "release before the lanes started");
    dac_gain_search = 1;
    clear_flags();
    start_lanes(4'hF, 2);
    wait_dac_lock();
    wait_release(8000);
    sysref_periodic = 1;
    fork
      periodic_sysref();
    join_none

    // First step: gain change at the DAC, LOOP_LATENCY against the port bound
    while (change_k.size() == 0) begin
      core_cycles(50);
      if (cyc - release_cycle > 20000) fail("no loop step reached the DAC stream");
    end
    reg_read(ADDR_LOOP_LATENCY, latency);
    bound = change_cyc[0] - (release_cycle + 9 * ((256 * (prm[P_AVG_WORKLOAD] + 1) - 1) / 4) + 3);
    note($sformatf("first step at the DAC in cycle %0d: LOOP_LATENCY %0d, port bound %0d", change_cyc[0], latency[15:0], bound));
    if (latency[15:0] == 0 || latency[15:0] > bound || bound - latency[15:0] > 200)
      fail($sformatf("LOOP_LATENCY %0d does not fit the bound %0d measured at the ports", latency[15:0], bound));
    if (latency[15:0] > LOOP_LIMIT) fail($sformatf("loop latency %0d above %0d cycles", latency[15:0], LOOP_LIMIT));
    if (change_gain0[0] != gain_up(prm[P_WORKLOAD + 2]) || (num_carriers > 1 && change_gain1[0] != gain_down(prm[P_WORKLOAD + 3])))
      fail($sformatf("first step gave gains %0d and %0d", change_gain0[0], change_gain1[0]));

    // Second step, then no more
    while (change_k.size() < 2) begin
      core_cycles(50);
      if (cyc - change_cyc[0] > 20000) fail("second loop step never reached the DAC stream");
    end
    if (change_gain0[1] != prm[P_GAIN_MAX] || (num_carriers > 1 && change_gain1[1] != prm[P_GAIN_MIN]))
      fail($sformatf("second step gave gains %0d and %0d", change_gain0[1], change_gain1[1]));
    core_cycles(3000);
    reg_expect('h011, prm[P_GAIN_MAX], 32'hFFFF, "GAIN 0 after the steps");
    if (num_carriers > 1) reg_expect('h021, prm[P_GAIN_MIN], 32'hFFFF, "GAIN 1 after the steps");
    reg_expect('h010, prm[P_WORKLOAD], 32'h3, "FILTER 0");
    if (num_carriers > 1) reg_expect('h020, prm[P_WORKLOAD + 1], 32'h3, "FILTER 1");

    // Throughput windows
    dac_first_cyc = -1;
    dac_window_words = 0;
    car_first_cyc = -1;
    car_window_beats = 0;

    // Estimator intake: time six averages by polling AVG_COUNT, reads kept in flight
    reg_read(ADDR_AVG_COUNT, first_count);
    count = first_count;
    begin
      int tags [$];
      while (counts.size() < 7) begin
        int tag;
        if (pend.size() + rq_word.size() < 4) begin
          ring_send(KIND_READ, ADDR_AVG_COUNT, 0, tag);
          tags.push_back(tag);
        end
        @(posedge ring_clk);
        while (tags.size() > 0 && rsp_state[tags[0]] != 0) begin
          tag = tags.pop_front();
          data = rsp_word[tag][31:0];
          if (rsp_word[tag][47:46] != KIND_REPLY) fail($sformatf("AVG_COUNT read refused: %s", describe(tag)));
          if (data[15:0] != count[15:0]) begin
            if (data[15:0] != count[15:0] + 1) fail($sformatf("AVG_COUNT jumped from %0d to %0d", count[15:0], data[15:0]));
            counts.push_back(data[15:0]);
            detect.push_back(req_cyc[tag]);
            count = data;
          end
        end
        if (cyc - release_cycle > 80000) fail("AVG_COUNT stopped");
      end
      foreach (tags[t]) ring_wait(tags[t]);
    end
    averages = counts.size() - 1;
    begin
      longint span, hops;
      span = detect[averages] - detect[0];
      hops = (span + 288) / 576;
      note($sformatf("%0d averages of %0d segments in %0d cycles by AVG_COUNT polling, %0d hops of 576 cycles", averages, prm[P_AVG_WORKLOAD], span, hops));

      // Segments are whole hops apart, so the polled span is rounded to hops;
      // each detection is good to two ring cycles.
      if (span - 576 * hops > 60 || 576 * hops - span > 60) fail($sformatf("averages %0d cycles apart, not whole hops", span));
      if (hops != averages * prm[P_AVG_WORKLOAD])
        fail($sformatf("%0d averages took %0d hops, not %0d: segments were lost", averages, hops, averages * prm[P_AVG_WORKLOAD]));
      obs_figure = 576.0 * hops / (256.0 * averages * prm[P_AVG_WORKLOAD]);
    end
    reg_read(ADDR_LOOP_STATUS, data);
    if (data[2:0] != (workload_sums[6][2:0] & result_mask) || data[15:8] != count[7:0])
      fail($sformatf("LOOP_STATUS %08h, expected results %03b and %0d averages judged", data, workload_sums[6][2:0] & result_mask, count[7:0]));

    // Spectrum and band sums of a steady average
    read_spectrum();
    check_spectrum(0, "idle bank after the workload's averages");
    read_sums(0);
    for (int s = 0; s < 3 * num_carriers; s++)
      if (sums[s] != longint'(workload_sums[s])) fail($sformatf("band sum %0d reads %0d, model %0d", s, sums[s], workload_sums[s]));
    note($sformatf("band sums %s equal the model", sums_text()));
    sysref_periodic = 0;

    // Nothing lost on the way
    expect_flags(0, 32'h000F_FF1F, "flags after sustained traffic");
    reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "STATUS after sustained traffic");
    if (change_k.size() != 2) fail($sformatf("%0d loop steps reached the DAC, expected 2", change_k.size()));
    dac_figure = real'(dac_last_cyc - dac_first_cyc) / (dac_window_words - 1);
    carrier_figure = real'(car_last_cyc - car_first_cyc) / (car_window_beats - 1);
    note($sformatf("%0d DAC words and %0d carrier beats checked in the last window", dac_window_words, car_window_beats));
    if (dac_window_words < 600 || car_window_beats < 200) fail("throughput window too short");
    $display("FIGURE dac_cycles_per_beat %0.2f", dac_figure);
    $display("FIGURE carrier_cycles_per_sample %0.2f", carrier_figure);
    $display("FIGURE obs_cycles_per_sample %0.2f", obs_figure);
    $display("FIGURE loop_latency_cycles %0d", latency[15:0]);
    if (dac_figure > 6.0 + 1e-9 || carrier_figure > 18.0 + 1e-9) fail("stream slower than its cadence");
  endtask

  // Latency of the release from the transmitter's send time
  task automatic measure_release_latency(input int base_count, input int boundaries, output longint latency);
    int frame;
    fingerprint_frame(base_count, boundaries, frame);
    frame -= boundaries;
    latency = release_latency(frame);
    note($sformatf("first released multiframe %0d, latency %0d cycles (skews %0d %0d %0d %0d)",
                   frame, latency, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
  endtask

  // 2. Latency over ten resets
  task automatic run_latency();
    longint latency [10];
    longint low, high;
    obs_before = PATTERN_FAIL;
    obs_after = PATTERN_PASS;
    obs_switch = prm[P_SWITCH];
    obs_levels = 1;
    for (int r = 0; r < 10; r++) begin
      start_block(1);
      if (r == 0) load_window();
      estimator_fingerprint_setup();
      reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
      reg_expect(ADDR_STATUS, 0, 1, "release before the lanes started");
      start_lanes(4'hF, 1);
      wait_release(8000);
      measure_release_latency(0, 0, latency[r]);
      if (r == 0 || latency[r] < low) low = latency[r];
      if (r == 0 || latency[r] > high) high = latency[r];
    end
    $display("FIGURE obs_latency_spread_cycles %0d", high - low);
    if (high != low) fail($sformatf("release latency spread %0d cycles over ten resets", high - low));
  endtask

  // 3a. Core reset and ring reset, each alone in mid-traffic
  task automatic run_reset_core();
    longint latency_before, latency_after;
    int tags [4];
    int tag, boundaries;
    bit [31:0] data;
    bit [31:0] listed_value [4] = '{5, 7, 9, 11};
    int listed_address [4] = '{ADDR_SETTLE, ADDR_GAIN_STEP, ADDR_GAIN_MIN, ADDR_ACLR_LIMIT};
    obs_before = PATTERN_FAIL;
    obs_after = PATTERN_PASS;
    obs_switch = prm[P_SWITCH];
    obs_levels = 1;
    bring_up(P_STEADY, "tests/cases/carrier_z_steady.hex", 1, 0);
    estimator_fingerprint_setup();
    reg_write(ADDR_CONTROL, control_carriers | CONTROL_ESTIMATOR);
    start_lanes(4'hF, 1);
    wait_dac_lock();
    wait_release(8000);
    measure_release_latency(0, 0, latency_before);

    // Four requests listed, replies held back by a full ring
    note("core reset with four requests listed");
    foreign_percent = 0;
    ring_cycles(4);
    ring_flood_idle = 1;
    for (int r = 0; r < 4; r++) ring_send(KIND_WRITE, listed_address[r], listed_value[r], tags[r]);
    ring_cycles(14);
    ring_flood = 1;
    ring_flood_idle = 0;
    car_beat = 0;
    #(0.37);
    core_rst_n = 0;
    dac_watch = 0;
    dac_armed = 0;
    ring_cycles(3);
    ring_flood = 0;
    for (int r = 0; r < 4; r++) begin
      ring_wait(tags[r]);
      if (rsp_word[tags[r]][47:46] != KIND_ERROR || rsp_word[tags[r]][31:0] != 2)
        fail($sformatf("listed request %0d at a core reset: %s", r, describe(tags[r])));
    end
    reg_refused(KIND_READ, ADDR_ID, 0, 2, "read during a core reset");
    reg_refused(KIND_WRITE, ADDR_SETTLE, 77, 2, "write during a core reset");
    if (s_carrier_tready !== 1'b0) fail("s_carrier_tready high during a core reset");

    // Release with a ring request and a carrier beat waiting
    car_track_rise = 1;
    car_rise_cyc = -1;
    car_first_accept_cyc = -1;
    @(negedge ring_clk);
    ring_send(KIND_READ, ADDR_ID, 0, tag);
    @(posedge ring_clk);
    #(0.2);
    core_rst_n = 1;
    dac_m = 0;
    dac_watch = 1;
    ring_wait(tag);
    if (rsp_word[tag][47:46] == KIND_REPLY) begin
      if (rsp_word[tag][31:0] != 32'h42445543) fail($sformatf("first request after the core reset: %s", describe(tag)));
    end else if (rsp_word[tag][31:0] != 2) begin
      fail($sformatf("first request after the core reset: %s", describe(tag)));
    end
    note($sformatf("request in the first ring cycle after the core reset: kind %0d", rsp_word[tag][47:46]));
    core_cycles(40);
    car_track_rise = 0;
    if (car_rise_cyc < 0) fail("s_carrier_tready did not rise after the core reset");
    if (car_first_accept_cyc != car_rise_cyc)
      fail($sformatf("first beat after the core reset taken in cycle %0d, s_carrier_tready rose in %0d", car_first_accept_cyc, car_rise_cyc));

    // SYSREF at once, so that the release can be bracketed
    pulse_sysref(sysref_in_phase(cyc + 10));
    wait_release(4000);

    // Reset values; the listed writes must not have run
    reg_expect(ADDR_SETTLE, 1024, 32'hFFFF, "SETTLE_CYCLES after the core reset");
    reg_expect(ADDR_GAIN_STEP, 1024, 32'hFFFF, "GAIN_STEP after the core reset");
    reg_expect(ADDR_GAIN_MIN, 8192, 32'hFFFF, "GAIN_MIN after the core reset");
    reg_expect(ADDR_ACLR_LIMIT, 530, 32'hFFFF, "ACLR_LIMIT after the core reset");
    reg_expect(ADDR_CONTROL, 0, '1, "CONTROL after the core reset");
    reg_expect(ADDR_AVG_COUNT, 0, '1, "AVG_COUNT after the core reset");
    expect_flags(0, 32'h000F_FF1F, "sticky flags after the core reset");

    // Carriers from the first held beat, estimator timed against the release
    carrier_settings(P_STEADY);
    estimator_fingerprint_setup();
    enable_carriers(control_carriers, "tests/cases/carrier_z_steady.hex");
    wait_dac_lock();
    enable_estimator_timed(control_carriers | CONTROL_ESTIMATOR, boundaries);
    measure_release_latency(0, boundaries, latency_after);
    if (latency_after != latency_before) fail($sformatf("release latency %0d after the core reset, %0d before", latency_after, latency_before));

    // Ring reset with writes in flight
    note("ring reset with three writes in flight");
    clear_flags();
    foreign_percent = 20;
    ring_send(KIND_WRITE, ADDR_SETTLE, 111, tags[0]);
    ring_send(KIND_WRITE, ADDR_SETTLE, 222, tags[1]);
    ring_send(KIND_WRITE, ADDR_SETTLE, 333, tags[2]);
    ring_cycles(3);
    wait_random_phase(10.0);
    ring_rst_n = 0;
    ring_cycles(2);
    ring_pause = 1;
    ring_cycles(8);
    for (int r = 0; r < 3; r++)
      if (rsp_state[tags[r]] == 0) fail("a request in flight at the ring reset is still waiting");
    ring_send(KIND_READ, ADDR_SETTLE, 0, tag);
    @(negedge ring_clk);
    ring_pause = 0;
    @(posedge ring_clk);
    #(0.5);
    ring_rst_n = 1;
    ring_wait(tag);
    if (rsp_state[tag] != 1 || rsp_word[tag][47:46] != KIND_REPLY)
      fail($sformatf("first request after the ring reset: %s", describe(tag)));
    data = rsp_word[tag][31:0];
    if (!(data inside {1024, 111, 222, 333})) fail($sformatf("SETTLE_CYCLES reads %0d after the ring reset", data));
    note($sformatf("request in the first ring cycle after the ring reset answered, SETTLE_CYCLES %0d", data));
    core_cycles(2000);
    reg_expect(ADDR_STATUS, 1, 1, "release after the ring reset");
    expect_flags(0, 32'h000F_FF1F, "flags after the ring reset");
    if (dac_words < 600) fail("DAC stream too short");
  endtask

  // 3b. Each lane reset alone in mid-traffic
  task automatic run_reset_lanes();
    longint latency_before, latency_after;
    bit [31:0] data, base;
    obs_before = PATTERN_FAIL;
    obs_after = PATTERN_PASS;
    obs_switch = prm[P_SWITCH];
    obs_levels = 1;
    bring_up(P_STEADY, "tests/cases/carrier_z_steady.hex", 1, 0);
    estimator_fingerprint_setup();
    reg_write(ADDR_CONTROL, control_carriers | CONTROL_ESTIMATOR);
    start_lanes(4'hF, 1);
    wait_dac_lock();
    wait_release(8000);
    measure_release_latency(0, 0, latency_before);
    for (int lane = 0; lane < 4; lane++) begin
      int frame, waited;
      longint start_ps;
      note($sformatf("lane %0d reset", lane));
      clear_flags();

      // Realign at a later multiframe; release the reset four words before it
      frame = tx_frame_now() + 2;
      start_ps = edge_ps(tx_origin) + (32 * longint'(frame) + lane_skew[lane] - 4) * 18 * half_ps;
      wait_random_phase(9.0);
      lane_rst_n[lane] = 0;
      ila_frame[lane] = frame;
      waited = 0;
      while (now_ps() < start_ps - 500) begin
        #(1.0);
      end
      lane_rst_n[lane] = 1;

      // Release break, then the lane back in data and the release again
      reg_expect(ADDR_FLAGS, FLAG_BREAK, FLAG_BREAK, "release_break after a lane reset");
      reg_expect(ADDR_STATUS, 0, 32'h1 | (32'h2 << lane), "release and lane state after a lane reset");
      reg_read(ADDR_AVG_COUNT, base);
      wait_release(6000);
      reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes in data after the realignment");
      measure_release_latency(base[15:0], 0, latency_after);
      if (latency_after != latency_before) fail($sformatf("release latency %0d after the lane %0d reset, %0d before", latency_after, lane, latency_before));
    end
    reg_expect(ADDR_FLAGS, 0, FLAG_UNDERRUN | FLAG_OVERFLOW | FLAG_FRAMING, "carrier flags after the lane resets");
  endtask

  // 4. Ring protocol and registers
  task automatic run_ring();
    int tags [5];
    int tag;
    bit [31:0] data;
    int unmapped [8] = '{'h00F, 'h01C, 'h01F, 'h02C, 'h030, 'h100, 'h600, 'h7FF};
    int read_only [8] = '{ADDR_ID, ADDR_PARAMS, ADDR_STATUS, ADDR_AVG_COUNT, ADDR_LOOP_LATENCY, ADDR_LOOP_STATUS, 'h016, ADDR_SPECTRUM + 5};
    foreign_percent = 30;
    start_block(0);

    // Reset values
    reg_expect(ADDR_CONTROL, 0, '1, "CONTROL reset value");
    reg_expect(ADDR_STATUS, 0, 32'h301, "STATUS reset value");
    reg_expect(ADDR_AVG_COUNT, 0, '1, "AVG_COUNT reset value");
    reg_expect(ADDR_AVG_SEGMENTS, 4, '1, "AVG_SEGMENTS reset value");
    reg_expect(ADDR_SETTLE, 1024, '1, "SETTLE_CYCLES reset value");
    reg_expect(ADDR_RELEASE_DELAY, 32, '1, "RELEASE_DELAY reset value");
    reg_expect(ADDR_ACLR_LIMIT, 530, '1, "ACLR_LIMIT reset value");
    reg_expect(ADDR_LOOP_LATENCY, 0, '1, "LOOP_LATENCY reset value");
    reg_expect(ADDR_LOOP_STATUS, 0, '1, "LOOP_STATUS reset value");
    reg_expect(ADDR_GAIN_STEP, 1024, '1, "GAIN_STEP reset value");
    reg_expect(ADDR_GAIN_MIN, 8192, '1, "GAIN_MIN reset value");
    reg_expect(ADDR_GAIN_MAX, 32768, '1, "GAIN_MAX reset value");
    for (int c = 0; c < num_carriers; c++) begin
      reg_expect('h010 + 'h10 * c, 0, '1, "FILTER reset value");
      reg_expect('h011 + 'h10 * c, 32768, '1, "GAIN reset value");
      reg_expect('h012 + 'h10 * c, 0, '1, "FREQ reset value");
      for (int b = 0; b < 3; b++) reg_expect('h013 + 'h10 * c + b, 1, '1, "band reset value");
      for (int s = 0; s < 6; s++) reg_expect('h016 + 'h10 * c + s, 0, '1, "band sum reset value");
    end

    // Writable fields, unused bits read as zero
    reg_write(ADDR_AVG_SEGMENTS, 32'h0000_0100);
    reg_expect(ADDR_AVG_SEGMENTS, 256, '1, "AVG_SEGMENTS 256");
    reg_write(ADDR_SETTLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SETTLE, 32'h0000_FFFF, '1, "SETTLE_CYCLES width");
    reg_write(ADDR_RELEASE_DELAY, 287);
    reg_expect(ADDR_RELEASE_DELAY, 287, '1, "RELEASE_DELAY 287");
    reg_write(ADDR_RELEASE_DELAY, RELEASE_DELAY);
    reg_write(ADDR_ACLR_LIMIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ACLR_LIMIT, 32'h0000_FFFF, '1, "ACLR_LIMIT width");
    reg_write('h010, 32'hFFFF_FFFF);
    reg_expect('h010, 3, '1, "FILTER width");
    reg_write('h011, 32'hFFFF_FFFF);
    reg_expect('h011, 32'h0000_FFFF, '1, "GAIN width");
    reg_write('h012, 32'hDEAD_BEEF);
    reg_expect('h012, 32'hDEAD_BEEF, '1, "FREQ");
    reg_write('h015, 32'hFFFF_FFFF);
    reg_expect('h015, 32'h01FF_01FF, '1, "band width");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFB4);
    reg_expect(ADDR_CONTROL, 32'h0000_0004 | control_carriers, '1, "CONTROL hold and the enables of the carriers built");

    // Refused requests
    if (num_carriers < 2) begin
      reg_refused(KIND_READ, 'h020, 0, 3, "read of carrier 1, not built");
      reg_refused(KIND_WRITE, 'h021, 1, 3, "write of carrier 1, not built");
    end
    foreach (unmapped[u]) begin
      reg_refused(KIND_READ, unmapped[u], 0, 3, $sformatf("read of unmapped %03h", unmapped[u]));
      reg_refused(KIND_WRITE, unmapped[u], 1, 3, $sformatf("write of unmapped %03h", unmapped[u]));
    end
    foreach (read_only[r]) reg_refused(KIND_WRITE, read_only[r], 1, 3, $sformatf("write of read-only %03h", read_only[r]));
    reg_refused(KIND_WRITE, ADDR_AVG_SEGMENTS, 0, 3, "AVG_SEGMENTS 0");
    reg_refused(KIND_WRITE, ADDR_AVG_SEGMENTS, 257, 3, "AVG_SEGMENTS 257");
    reg_refused(KIND_WRITE, ADDR_RELEASE_DELAY, 288, 3, "RELEASE_DELAY 288");
    reg_expect(ADDR_AVG_SEGMENTS, 256, '1, "AVG_SEGMENTS after refused writes");
    reg_expect(ADDR_RELEASE_DELAY, RELEASE_DELAY, '1, "RELEASE_DELAY after a refused write");

    // Window back to back, with the estimator disabled
    reg_write(ADDR_CONTROL, 0);
    load_window();
    check_window();

    // Window refused while the estimator runs, settings while the loop runs
    reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
    reg_refused(KIND_READ, ADDR_WINDOW + 3, 0, 4, "window read with the estimator enabled");
    reg_refused(KIND_WRITE, ADDR_WINDOW + 3, 0, 4, "window write with the estimator enabled");
    reg_write(ADDR_CONTROL, CONTROL_LOOP);
    reg_refused(KIND_WRITE, 'h010, 1, 4, "FILTER write with the loop enabled");
    reg_refused(KIND_WRITE, 'h011, 1000, 4, "GAIN write with the loop enabled");
    reg_expect('h010, 3, '1, "FILTER after a refused write");
    reg_expect('h011, 32'hFFFF, '1, "GAIN after a refused write");
    reg_write('h012, 32'h1234_5678);
    reg_write(ADDR_CONTROL, 0);
    reg_expect(ADDR_WINDOW + 3, window_tab[3], '1, "window after refused writes");

    // Full list: four requests held by a full ring, a fifth gets error 1 in its own slot
    note("request list full");
    foreign_percent = 0;
    ring_cycles(4);
    ring_flood_idle = 1;
    for (int r = 0; r < 4; r++) ring_send(KIND_READ, ADDR_ID, 0, tags[r]);
    ring_cycles(16);
    ring_max_out = 5;
    ring_send(KIND_READ, ADDR_PARAMS, 0, tags[4]);
    while (rq_word.size() > 0) @(posedge ring_clk);
    ring_flood = 1;
    ring_flood_idle = 0;
    ring_max_out = 4;
    ring_cycles(4);
    if (rsp_state[tags[4]] != 1 || rsp_word[tags[4]][47:46] != KIND_ERROR || rsp_word[tags[4]][31:0] != 1)
      fail($sformatf("fifth request to a full list: %s", describe(tags[4])));
    for (int r = 0; r < 4; r++)
      if (rsp_state[tags[r]] != 0) fail("a listed request was answered while the ring was full");
    ring_flood = 0;
    for (int r = 0; r < 4; r++) begin
      ring_wait(tags[r]);
      if (rsp_word[tags[r]][47:46] != KIND_REPLY || rsp_word[tags[r]][31:0] != 32'h42445543)
        fail($sformatf("listed request %0d after the full list: %s", r, describe(tags[r])));
    end

    // Sticky flags: underrun from carriers without beats, cleared by writing one
    foreign_percent = 30;
    reg_write(ADDR_CONTROL, control_carriers);
    core_cycles(100);
    reg_expect(ADDR_FLAGS, FLAG_UNDERRUN, FLAG_UNDERRUN, "carrier_underrun with no beats");
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFE);
    reg_expect(ADDR_FLAGS, FLAG_UNDERRUN, FLAG_UNDERRUN, "carrier_underrun after writing zero to it");
    reg_write(ADDR_FLAGS, FLAG_UNDERRUN);
    reg_expect(ADDR_FLAGS, 0, FLAG_UNDERRUN, "carrier_underrun after writing one to it");
    note($sformatf("%0d replies and %0d passed words checked", ring_replies, ring_foreign));
    if (ring_foreign < 100) fail("too few foreign words passed");
  endtask

  // 5. Window, spectrum readback, bank swap and HOLD
  task automatic run_window();
    bit [31:0] data, held;
    int first_new, switch_frame;
    obs_before = PATTERN_W1;
    obs_after = PATTERN_W1;
    obs_levels = 0;
    start_block(1);
    load_window();
    check_window();
    batch.delete();
    batch_write(ADDR_AVG_SEGMENTS, prm[P_AVG_WORKLOAD]);
    batch_wait();
    reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
    start_lanes(4'hF, 1);
    wait_release(8000);

    // Freeze the idle bank with HOLD
    read_sums(3);
    reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR | CONTROL_HOLD);
    reg_read(ADDR_AVG_COUNT, held);
    switch_frame = tx_frame_now() + 2;
    obs_after = PATTERN_W2;
    obs_switch = switch_frame;
    note($sformatf("HOLD set at AVG_COUNT %0d, data changes at multiframe %0d", held[15:0], switch_frame));
    read_spectrum();
    check_spectrum(0, "idle bank under HOLD");
    reg_expect(ADDR_AVG_COUNT, held, 32'hFFFF, "AVG_COUNT under HOLD");
    reg_expect(ADDR_STATUS, 0, 0, "STATUS under HOLD");
    while (tx_frame_now() < switch_frame + 6 * prm[P_AVG_WORKLOAD] + 4) core_cycles(100);
    reg_expect(ADDR_AVG_COUNT, held, 32'hFFFF, "AVG_COUNT under HOLD after the data changed");

    // Release HOLD and read across the next swap
    reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
    read_spectrum();
    reg_read(ADDR_AVG_COUNT, data);
    if (data[15:0] <= held[15:0]) fail("no bank swap after HOLD was cleared");
    first_new = 512;
    for (int k = 0; k < 512; k++)
      if (read_bins[k] != spectrum_tab[k]) begin
        first_new = k;
        break;
      end
    for (int k = first_new; k < 512; k++)
      if (read_bins[k] != spectrum_tab[512 + k])
        fail($sformatf("readback across a swap: bin %0d reads %08h, neither average before nor after (%08h)", k, read_bins[k], spectrum_tab[512 + k]));
    note($sformatf("readback across the swap: bins 0..%0d from the held average, the rest from the new one, AVG_COUNT %0d to %0d",
                   first_new - 1, held[15:0], data[15:0]));
    if (first_new == 512) fail("readback after HOLD was cleared never saw the new average");

    // Disabled estimator keeps the idle bank
    reg_write(ADDR_CONTROL, 0);
    reg_read(ADDR_AVG_COUNT, held);
    core_cycles(3000);
    read_spectrum();
    check_spectrum(1, "idle bank with the estimator disabled");
    reg_expect(ADDR_AVG_COUNT, held, '1, "AVG_COUNT with the estimator disabled");
    check_window();
  endtask

  // 6. Loop steps against the model's decisions, with settling
  task automatic run_loop();
    int filter [2];
    longint gain [2];
    int frame0, segment, averages_seen, steps;
    bit [31:0] data, latency;
    obs_before = PATTERN_FAIL;
    obs_after = PATTERN_PASS;
    obs_switch = prm[P_SWITCH];
    obs_levels = 1;
    start_block(1);
    car_beat = 0;
    car_stop_at = 0;
    car_run = 1;
    carrier_settings(P_LOOP);
    estimator_fingerprint_setup();
    reg_write(ADDR_AVG_SEGMENTS, prm[P_AVG_LOOP]);
    reg_write(ADDR_SETTLE, prm[P_SETTLE_LOOP]);
    load_window();
    for (int c = 0; c < num_carriers; c++) begin
      filter[c] = prm[P_LOOP + c];
      gain[c] = prm[P_LOOP + 2 + c];
    end

    // DC carrier inputs make every filter set give the same stream, so only gains show
    for (int b = 0; b < 256; b++) carrier_x[b] = {prm[P_DC + 1], prm[P_DC]};
    car_stop_at = -1;
    enable_carriers(control_carriers, "tests/cases/carrier_z_dc.hex");
    reg_write(ADDR_CONTROL, control_carriers | CONTROL_ESTIMATOR | CONTROL_LOOP);
    dac_gain_search = 1;
    start_lanes(4'hF, 1);
    wait_dac_lock();
    wait_release(8000);

    // Follow the averages: fingerprint, results, settings and settling
    segment = 0;
    frame0 = -1;
    averages_seen = 0;
    steps = 0;
    while (averages_seen < 10) begin
      int frame, expected_frame, row, fails, last;
      bit changed;
      longint effect;
      read_sums(averages_seen + 1);
      if (sums_average != averages_seen + 1) fail($sformatf("average %0d passed before its sums were read", averages_seen + 1));
      averages_seen++;
      if (frame0 < 0) begin
        frame = match_frame(int'((release_cycle - tx_origin) / FRAME_CYCLES) - 12, int'((release_cycle - tx_origin) / FRAME_CYCLES) + 12, 7 * 256);
        if (frame < 0) fail($sformatf("first average's sums %s match no multiframe", sums_text()));
        frame0 = frame;
      end
      expected_frame = frame0 + 2 * segment;
      frame = match_frame(expected_frame, expected_frame, 7 * 256);
      if (frame < 0) fail($sformatf("average %0d: sums %s are not those of segment %0d (multiframe %0d)", averages_seen, sums_text(), segment, expected_frame));
      row = 7 * 256 + 7 * frame;
      fails = frame_table[row + 6];
      changed = 0;
      for (int c = 0; c < num_carriers; c++) begin
        if (fails[c]) begin
          if (filter[c] < 3) filter[c]++;
          else if (gain_down(gain[c]) != gain[c]) gain[c] = gain_down(gain[c]);
          else continue;
        end else begin
          if (gain_up(gain[c]) == gain[c]) continue;
          gain[c] = gain_up(gain[c]);
        end
        changed = 1;
      end
      reg_read(ADDR_LOOP_STATUS, data);
      if (data[2:0] != (fails[2:0] & result_mask) || data[15:8] != averages_seen[7:0])
        fail($sformatf("average %0d: LOOP_STATUS %08h, model results %03b", averages_seen, data, fails[2:0] & result_mask));
      for (int c = 0; c < num_carriers; c++) begin
        reg_expect('h010 + 'h10 * c, filter[c], 3, $sformatf("FILTER %0d after average %0d", c, averages_seen));
        reg_expect('h011 + 'h10 * c, gain[c], 32'hFFFF, $sformatf("GAIN %0d after average %0d", c, averages_seen));
      end
      last = segment + prm[P_AVG_LOOP] - 1;
      if (changed) begin
        longint release_last;
        steps++;
        reg_read(ADDR_LOOP_LATENCY, latency);
        if (latency[15:0] == 0 || latency[15:0] > LOOP_LIMIT) fail($sformatf("LOOP_LATENCY %0d", latency[15:0]));
        effect = 9 * ((256 * last + 511) / 4) + 3 + latency[15:0];
        segment = int'((effect + prm[P_SETTLE_LOOP] + 575) / 576);
        if (segment <= last) segment = last + 1;
        note($sformatf("average %0d (multiframe %0d): results %02b, step to filters %0d %0d gains %0d %0d, latency %0d, next segment %0d",
                       averages_seen, frame, fails[1:0], filter[0], filter[1], gain[0], gain[1], latency[15:0], segment));
      end else begin
        segment = last + 1;
      end
      if (averages_seen == 7) begin
        reg_write(ADDR_GAIN_MAX, prm[P_GAIN_MIN] + 2 * prm[P_GAIN_STEP]);
        gain_max = prm[P_GAIN_MIN] + 2 * prm[P_GAIN_STEP];
      end
      if (frame0 + 2 * segment + 5 > 250) break;
    end
    if (steps < 6) fail($sformatf("only %0d loop steps seen", steps));
    note($sformatf("%0d gain changes seen at the DAC", change_k.size()));
  endtask

  // 7. DAC backpressure, starved input and a framing error
  task automatic run_dac_stall();
    int stall, words_before, quiet_beat, shift_before;
    longint stall_end;
    bit [31:0] data;
    bring_up(P_STEADY, "tests/cases/carrier_z_steady.hex", 0, 0);
    wait_dac_lock();
    clear_flags();
    core_cycles(300);

    // Three sample periods low: nothing lost
    @(posedge core_clk);
    dac_ready_mode = 1;
    core_cycles(18);
    dac_ready_mode = 0;
    core_cycles(200);
    reg_expect(ADDR_FLAGS, 0, FLAG_OVERFLOW, "dac_overflow after a stall of three sample periods");

    // A longer stall: four words kept, the rest dropped
    stall = 60;
    dac_log_m.delete();
    dac_log_cyc.delete();
    dac_drop_ok = 1;
    dac_log_on = 1;
    words_before = dac_words;
    @(posedge core_clk);
    dac_ready_mode = 1;
    core_cycles(stall);
    dac_ready_mode = 0;
    stall_end = cyc;
    core_cycles(120);
    dac_drop_ok = 0;
    dac_log_on = 0;
    begin
      int gap_at, run;
      gap_at = -1;
      for (int w = 1; w < dac_log_m.size(); w++)
        if (dac_log_m[w] != dac_log_m[w - 1] + 1) begin
          if (gap_at >= 0) fail("more than one gap after one stall");
          gap_at = w;
        end
      if (gap_at < 0) fail("no DAC sample was dropped in a stall of ten sample periods");
      if (debug_dac)
        for (int w = 0; w < dac_log_m.size() && w < 24; w++) $display("stall log %0d: sample %0d in cycle %0d", w, dac_log_m[w], dac_log_cyc[w]);
      run = 0;
      for (int w = 0; w < gap_at; w++)
        if (dac_log_cyc[w] >= stall_end) run++;
      note($sformatf("stall of %0d cycles: %0d words then a gap of %0d samples", stall, run, dac_log_m[gap_at] - dac_log_m[gap_at - 1] - 1));
      if (run != 4) fail($sformatf("%0d words waited in the DAC FIFO, expected 4", run));
      if (dac_log_m[gap_at] - dac_log_m[gap_at - 1] - 1 < stall / 6 - 4 - 1 || dac_log_m[gap_at] - dac_log_m[gap_at - 1] - 1 > stall / 6 - 3 + 1)
        fail("dropped sample count does not fit the stall");
    end
    reg_expect(ADDR_FLAGS, FLAG_OVERFLOW, FLAG_OVERFLOW, "dac_overflow after a long stall");

    // Framing error: a beat without tlast is dropped
    clear_flags();
    car_bad_sent = 0;
    car_bad_at = car_beat + 5;
    core_cycles(400);
    if (!car_bad_sent) fail("beat without tlast was never accepted");
    reg_expect(ADDR_FLAGS, FLAG_FRAMING, FLAG_FRAMING | FLAG_UNDERRUN, "carrier_framing after a beat without tlast");

    // Starve the input inside the quiet stretch of the stimulus
    clear_flags();
    quiet_beat = ((car_beat / 256) + 1) * 256 + prm[P_QUIET_FIRST] + 40;
    car_stop_at = quiet_beat;
    while (car_beat < quiet_beat) core_cycles(18);
    shift_before = dac_d0;
    dac_resync(0, 60, quiet_beat);
    note($sformatf("carrier input starved at beat %0d", car_beat));
    core_cycles(18 * 40);
    reg_expect(ADDR_FLAGS, FLAG_UNDERRUN, FLAG_UNDERRUN, "carrier_underrun while starved");
    car_stop_at = -1;
    core_cycles(18 * 120);
    if (!dac_locked) fail("DAC stream did not realign after the starved stretch");
    note($sformatf("stream resumed after %0d starved instants", (dac_d0 - shift_before) / 3));
    clear_flags();
    core_cycles(18 * 20);
    expect_flags(0, FLAG_UNDERRUN | FLAG_FRAMING | FLAG_OVERFLOW, "carrier flags after the input resumed");
  endtask

  // 8. Lane code errors, loss of sync, alignment errors and SYSREF phase
  task automatic run_lane_errors();
    bit [31:0] data;
    int frame;
    obs_before = PATTERN_MARKER;
    obs_after = PATTERN_MARKER;
    obs_levels = 0;
    start_block(1);
    load_window();
    batch.delete();
    batch_write(ADDR_AVG_SEGMENTS, prm[P_AVG_WORKLOAD]);
    batch_wait();
    reg_write(ADDR_CONTROL, CONTROL_ESTIMATOR);
    start_lanes(4'hF, 1);
    wait_release(8000);
    clear_flags();

    // Markers in data decode as 0x7C with no code error
    read_sums(2);
    read_spectrum();
    check_spectrum(2, "spectrum of data with multiframe markers");
    expect_flags(0, 32'h000F_FF1F, "flags with markers in the data");

    // One code error of each kind, one lane each
    for (int lane = 0; lane < 4; lane++) begin
      int kind;
      kind = (lane == 0) ? INJECT_K28_5 : (lane == 1) ? INJECT_INVALID : (lane == 2) ? INJECT_DISPARITY : INJECT_K28_3;
      inject_kind[lane] = kind;
      inject_symbols[lane] = 1 << (lane % 3);
      inject_word[lane] = last_word[lane] + 8 + 3 * lane;
    end
    core_cycles(400);
    expect_flags(32'h0000_0F00, 32'h000F_FF1F, "one code error on each lane");
    reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "release after single code errors");
    clear_flags();

    // Four code errors in a row lose sync on lane 2
    note("four code errors in a row on lane 2");
    inject_kind[2] = INJECT_INVALID;
    inject_symbols[2] = 4'hF;
    inject_word[2] = last_word[2] + 8;
    core_cycles(400);
    reg_expect(ADDR_FLAGS, (1 << 18) | FLAG_BREAK | (1 << 10), (1 << 18) | FLAG_BREAK | (1 << 10), "sync lost on lane 2");
    reg_expect(ADDR_STATUS, 0, 32'h9, "lane 2 out of data and no release");
    start_lanes(4'b0100, 2);
    wait_release(6000);
    reg_expect(ADDR_STATUS, 32'h1F, 32'h1F, "lanes back in data");

    // K28.0 in the wrong place during alignment
    note("misplaced K28.0 during lane 1 alignment");
    clear_flags();
    frame = tx_frame_now() + 2;
    inject_word[1] = -1;
    lane_rst_n[1] = 0;
    ila_frame[1] = frame;
    core_cycles(40);
    lane_rst_n[1] = 1;
    inject_kind[1] = INJECT_K28_0;
    inject_symbols[1] = 4'b0010;
    inject_word[1] = 32 * longint'(frame) + 5;
    while (tx_frame_now() < frame + 2) core_cycles(100);
    reg_expect(ADDR_FLAGS, 1 << 13, 1 << 13, "lane_align_error on lane 1");
    start_lanes(4'b0010, 2);
    wait_release(6000);

    // SYSREF in phase changes nothing, out of phase re-phases the LMFC
    note("SYSREF in phase and out of phase");
    clear_flags();
    pulse_sysref(sysref_in_phase(cyc + 10));
    core_cycles(600);
    expect_flags(0, FLAG_SYSREF | FLAG_BREAK, "SYSREF in phase");
    pulse_sysref(sysref_in_phase(cyc + 10) + 100);
    note($sformatf("SYSREF 100 cycles out of phase in cycle %0d", sysref_cyc));
    core_cycles(100);
    reg_expect(ADDR_FLAGS, FLAG_SYSREF | FLAG_BREAK, FLAG_SYSREF | FLAG_BREAK, "SYSREF out of phase");
    clear_flags();
    core_cycles(600);
    reg_expect(ADDR_FLAGS, 0, FLAG_SYSREF, "a further SYSREF not yet sent");
    pulse_sysref(sysref_in_phase(cyc + 10));
    note($sformatf("SYSREF back in phase in cycle %0d", sysref_cyc));
    core_cycles(40);
    reg_expect(ADDR_FLAGS, FLAG_SYSREF, FLAG_SYSREF, "SYSREF back in the transmitter's phase");
    clear_flags();
    wait_release(4000, sysref_cyc);
  endtask

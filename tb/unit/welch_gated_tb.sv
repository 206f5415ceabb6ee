// Welch estimator unit testbench with gated banks

`timescale 1ps/1ps

module welch_gated_tb;

  localparam int NUM_CARRIERS = 2;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_AVERAGES = 16;

  string       vector_folder = "build/rtl_welch/welch_gated";
  int unsigned phase1 = 0;
  int unsigned phase2 = 0;
  int unsigned averages = 0;
  int unsigned segments_per_average = 2;
  int unsigned settle_at = 0;
  int unsigned settle_length = 0;
  int unsigned break_mode = 0;
  int          hold_after = -1;
  int unsigned seed = 1;
  int unsigned burst = 0;
  int          disable_at = -1;
  int          enable_at = -1;

  logic [31:0] stimulus [MAX_SAMPLES];
  logic [31:0] window_words [256];
  logic [17:0] band_limits [6];
  logic [47:0] expected_sums [MAX_AVERAGES * 6];
  logic [15:0] expected_counts [MAX_AVERAGES];
  logic [31:0] expected_idle [MAX_AVERAGES * 512];

  // Clock, and a latch-based gate opened by the enable or the reset
  logic clk = 1'b0;
  logic clk_gated;
  logic gate_latch;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic enable = 1'b0;

  always #452 clk = ~clk;

  always_latch begin
    if (!clk)
      gate_latch = enable || reset;
  end

  assign clk_gated = clk && gate_latch;

  // Design under test
  logic               hold = 1'b0;
  logic [8:0]         avg_segments;
  logic [15:0]        settle_cycles;
  logic [8:0]         chan_lo [NUM_CARRIERS];
  logic [8:0]         chan_hi [NUM_CARRIERS];
  logic [8:0]         lower_lo [NUM_CARRIERS];
  logic [8:0]         lower_hi [NUM_CARRIERS];
  logic [8:0]         upper_lo [NUM_CARRIERS];
  logic [8:0]         upper_hi [NUM_CARRIERS];
  logic               obs_valid = 1'b0;
  logic signed [15:0] obs_i = '0;
  logic signed [15:0] obs_q = '0;
  logic               obs_multiframe_start = 1'b0;
  logic               obs_break = 1'b0;
  logic               settle_start;
  logic               avg_done;
  logic               avg_last_sample;
  logic [40:0]        chan_sum [NUM_CARRIERS];
  logic [40:0]        lower_sum [NUM_CARRIERS];
  logic [40:0]        upper_sum [NUM_CARRIERS];
  logic               active_bank;
  logic [15:0]        avg_count;
  logic               settling;
  logic               window_request = 1'b0;
  logic               window_write = 1'b0;
  logic [7:0]         window_address = '0;
  logic [31:0]        window_write_data = '0;
  logic [31:0]        window_read_data;
  logic               window_done;
  logic               spectrum_request = 1'b0;
  logic [8:0]         spectrum_address = '0;
  logic [31:0]        spectrum_read_data;
  logic               spectrum_done;

  // Delay the inputs by 1 ps
  // Flops on the design's own gated clocks would else sample some inputs
  // after the testbench changed them on the same edge, because a zero-delay
  // simulator may evaluate a derived clock after the testbench's update.
  logic               reset_late;
  logic               enable_late;
  logic               hold_late;
  logic               obs_valid_late;
  logic signed [15:0] obs_i_late;
  logic signed [15:0] obs_q_late;
  logic               obs_multiframe_start_late;
  logic               obs_break_late;
  logic               window_request_late;
  logic               window_write_late;
  logic [7:0]         window_address_late;
  logic [31:0]        window_write_data_late;
  logic               spectrum_request_late;
  logic [8:0]         spectrum_address_late;

  assign #1 reset_late = reset;
  assign #1 enable_late = enable;
  assign #1 hold_late = hold;
  assign #1 obs_valid_late = obs_valid;
  assign #1 obs_i_late = obs_i;
  assign #1 obs_q_late = obs_q;
  assign #1 obs_multiframe_start_late = obs_multiframe_start;
  assign #1 obs_break_late = obs_break;
  assign #1 window_request_late = window_request;
  assign #1 window_write_late = window_write;
  assign #1 window_address_late = window_address;
  assign #1 window_write_data_late = window_write_data;
  assign #1 spectrum_request_late = spectrum_request;
  assign #1 spectrum_address_late = spectrum_address;

  welch #(.NUM_CARRIERS(NUM_CARRIERS)) dut (
    .*,
    .reset                (reset_late),
    .enable               (enable_late),
    .hold                 (hold_late),
    .obs_valid            (obs_valid_late),
    .obs_i                (obs_i_late),
    .obs_q                (obs_q_late),
    .obs_multiframe_start (obs_multiframe_start_late),
    .obs_break            (obs_break_late),
    .window_request       (window_request_late),
    .window_write         (window_write_late),
    .window_address       (window_address_late),
    .window_write_data    (window_write_data_late),
    .spectrum_request     (spectrum_request_late),
    .spectrum_address     (spectrum_address_late)
  );

  int unsigned errors = 0;
  longint      cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Check that each gated bank holds while its gate is closed
  // The values are taken before the edge and compared after it, once every
  // flop has taken its new value. A macro clock may only pulse on an access.
  int unsigned held = 0;

  task automatic check_hold(input string name, input logic closed, input logic [127:0] old_value,
                            input logic [127:0] new_value);
    if (closed) begin
      if (new_value !== old_value) begin
        if (errors < 10)
          $display("FAIL hold: %s changed with its gate closed at %0t ps", name, $time);
        errors++;
      end
      held++;
    end
  endtask

  always @(posedge clk) begin
    automatic logic         bands_closed = !dut.reset && !(dut.enable && dut.bin_valid_q && dut.bin_final_q);
    automatic logic         reply_closed = !dut.reset && !dut.spectrum_pending_q;
    automatic logic         overlap_closed = !dut.reset && !dut.overlap_pending_q;
    automatic logic         memory_closed = !dut.reset && !dut.u_power_accumulator.memory_pending_q;
    automatic logic         pending_closed = !dut.reset && !(dut.enable && dut.u_power_accumulator.word_complete);
    automatic logic         bank0_idle = !dut.reset && !dut.bank0_access;
    automatic logic         bank1_idle = !dut.reset && !dut.bank1_access;
    automatic logic [127:0] bands = {dut.g_band[0].u_chan.sum_q, dut.g_band[1].u_upper.sum_q, 46'd0};
    automatic logic [127:0] reply = 128'(dut.spectrum_read_data_q);
    automatic logic [127:0] overlap = 128'(dut.overlap_word_q);
    automatic logic [127:0] memory = 128'(dut.u_power_accumulator.memory_word_q);
    automatic logic [127:0] pending = 128'(dut.u_power_accumulator.pending_power_q);
    #1;
    check_hold("band sums", bands_closed, bands, {dut.g_band[0].u_chan.sum_q, dut.g_band[1].u_upper.sum_q, 46'd0});
    check_hold("spectrum reply", reply_closed, reply, 128'(dut.spectrum_read_data_q));
    check_hold("overlap word", overlap_closed, overlap, 128'(dut.overlap_word_q));
    check_hold("accumulator read word", memory_closed, memory, 128'(dut.u_power_accumulator.memory_word_q));
    check_hold("accumulator pending word", pending_closed, pending, 128'(dut.u_power_accumulator.pending_power_q));
    check_hold("bank 0 clock", bank0_idle, 128'(0), 128'(dut.bank0_clk));
    check_hold("bank 1 clock", bank1_idle, 128'(0), 128'(dut.bank1_clk));
  end

  // Ring accesses
  task automatic window_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    @(posedge clk);
    window_request <= 1'b1;
    window_write <= write;
    window_address <= address;
    window_write_data <= data;
    @(posedge clk);
    window_request <= 1'b0;
    while (!window_done)
      @(posedge clk);
    read_data = window_read_data;
  endtask

  task automatic spectrum_read(input logic [8:0] bin, output logic [31:0] value);
    @(posedge clk);
    spectrum_request <= 1'b1;
    spectrum_address <= bin;
    @(posedge clk);
    spectrum_request <= 1'b0;
    while (!spectrum_done)
      @(posedge clk);
    value = spectrum_read_data;
  endtask

  // Release samples four in every nine cycles from a multiframe start
  // stream_edge counts the edges since the design took the first sample.
  longint stream_edge = -1;

  always @(posedge clk) begin
    if (stream_edge >= 0)
      stream_edge <= stream_edge + 1;
  end

  task automatic release_samples(input int unsigned first, input int unsigned count);
    for (int unsigned n = 0; n < count; n++) begin
      @(posedge clk);
      if (n == 0 && first == 0)
        stream_edge <= 0;
      obs_valid <= 1'b1;
      obs_i <= signed'(stimulus[first + n][15:0]);
      obs_q <= signed'(stimulus[first + n][31:16]);
      obs_multiframe_start <= (n % 128) == 0;
      if (first == 0 && n == disable_at)
        enable <= 1'b0;
      if (first == 0 && n == enable_at)
        enable <= 1'b1;
      if (n % 4 == 3 && burst == 0) begin
        @(posedge clk);
        obs_valid <= 1'b0;
        obs_multiframe_start <= 1'b0;
        repeat (4) @(posedge clk);
      end
    end
    @(posedge clk);
    obs_valid <= 1'b0;
    obs_multiframe_start <= 1'b0;
  endtask

  // Check band sums, the count and some idle-bank bins at each average
  int unsigned done_count = 0;
  int unsigned last_sample_count = 0;
  longint      last_sample_cycle = -1;
  longint      latency_max = 0;
  longint      latency_min = 1 << 30;
  logic        check_request = 1'b0;
  int unsigned check_average;

  always @(posedge clk) begin
    if (!reset && avg_last_sample) begin
      last_sample_count <= last_sample_count + 1;
      last_sample_cycle <= cycle;
    end
    if (!reset && avg_done) begin
      automatic longint latency = cycle - last_sample_cycle;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (done_count >= averages) begin
        $display("FAIL average %0d done, only %0d expected", done_count, averages);
        errors++;
      end else begin
        for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
          check_sum(done_count, carrier * 3 + 0, chan_sum[carrier]);
          check_sum(done_count, carrier * 3 + 1, lower_sum[carrier]);
          check_sum(done_count, carrier * 3 + 2, upper_sum[carrier]);
        end
        if (avg_count !== expected_counts[done_count]) begin
          $display("FAIL average %0d: AVG_COUNT %0d, expected %0d", done_count, avg_count,
                   expected_counts[done_count]);
          errors++;
        end
        check_average = done_count;
        check_request <= 1'b1;
      end
      $display("welch_tb: average %0d done at cycle %0d, %0d cycles after its last sample",
               done_count, cycle, latency);
      done_count <= done_count + 1;
    end
  end

  task automatic check_sum(input int unsigned average, input int unsigned band, input logic [40:0] value);
    if (value !== expected_sums[average * 6 + band][40:0]) begin
      $display("FAIL average %0d band %0d: sum %h, expected %h", average, band, value,
               expected_sums[average * 6 + band][40:0]);
      errors++;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (check_request) begin
        automatic int unsigned average = check_average;
        check_request <= 1'b0;
        if (expected_counts[average] != 16'd0) begin
          for (int probe = 0; probe < 6; probe++) begin
            automatic logic [8:0] bin = 9'($urandom_range(511));
            automatic logic [31:0] value;
            spectrum_read(bin, value);
            if (value !== expected_idle[average * 512 + bin]) begin
              $display("FAIL average %0d: idle bin %0d reads %h, expected %h", average, bin, value,
                       expected_idle[average * 512 + bin]);
              errors++;
            end
          end
        end
      end
    end
  end

  // Follow the hold setting of the scenario
  always @(posedge clk) begin
    if (hold_after >= 0 && done_count >= hold_after)
      hold <= 1'b1;
  end

  // Step the settling time at a fixed cycle after the first sample
  assign settle_start = settle_at != 0 && stream_edge == settle_at;

  initial begin
    automatic logic [31:0] value;

    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("phase1=%d", phase1));
    void'($value$plusargs("phase2=%d", phase2));
    void'($value$plusargs("averages=%d", averages));
    void'($value$plusargs("avg=%d", segments_per_average));
    void'($value$plusargs("settle_at=%d", settle_at));
    void'($value$plusargs("settle=%d", settle_length));
    void'($value$plusargs("break=%d", break_mode));
    void'($value$plusargs("hold_after=%d", hold_after));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("disable_at=%d", disable_at));
    void'($value$plusargs("enable_at=%d", enable_at));
    void'($urandom(seed));
    if (phase1 == 0 || phase1 + phase2 > MAX_SAMPLES || averages > MAX_AVERAGES) begin
      $display("BENCH FAIL: bad scenario");
      $finish;
    end
    $readmemh({vector_folder, "/stimulus.hex"}, stimulus);
    $readmemh({vector_folder, "/window.hex"}, window_words);
    $readmemh({vector_folder, "/bands.hex"}, band_limits);
    $readmemh({vector_folder, "/sums.hex"}, expected_sums);
    $readmemh({vector_folder, "/counts.hex"}, expected_counts);
    $readmemh({vector_folder, "/idle.hex"}, expected_idle);
    $display("welch_tb: %0d + %0d samples, %0d averages of %0d, settle at %0d for %0d, break mode %0d, hold after %0d",
             phase1, phase2, averages, segments_per_average, settle_at, settle_length, break_mode, hold_after);

    avg_segments = 9'(segments_per_average);
    settle_cycles = 16'(settle_length);
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      chan_lo[carrier] = band_limits[carrier * 3 + 0][8:0];
      chan_hi[carrier] = band_limits[carrier * 3 + 0][17:9];
      lower_lo[carrier] = band_limits[carrier * 3 + 1][8:0];
      lower_hi[carrier] = band_limits[carrier * 3 + 1][17:9];
      upper_lo[carrier] = band_limits[carrier * 3 + 2][8:0];
      upper_hi[carrier] = band_limits[carrier * 3 + 2][17:9];
    end

    repeat (6) @(posedge clk);
    reset <= 1'b0;

    // Load the window with the estimator disabled and read part of it back
    $display("welch_tb: loading the window");
    for (int word = 0; word < 256; word++)
      window_access(1'b1, 8'(word), window_words[word], value);
    for (int word = 0; word < 256; word += 37) begin
      window_access(1'b0, 8'(word), 32'd0, value);
      if (value !== window_words[word]) begin
        $display("FAIL window word %0d reads %h, expected %h", word, value, window_words[word]);
        errors++;
      end
    end

    // Run the first stream
    enable <= 1'b1;
    repeat (3) @(posedge clk);
    window_access(1'b0, 8'd5, 32'd0, value);
    if (value !== 32'd0) begin
      $display("FAIL window read while enabled gave %h", value);
      errors++;
    end
    $display("welch_tb: releasing %0d samples", phase1);
    release_samples(0, phase1);

    // Break the release or disable the estimator, then run the second stream
    if (phase2 != 0) begin
      repeat (100) @(posedge clk);
      if (break_mode == 1) begin
        $display("welch_tb: release break");
        obs_break <= 1'b1;
        @(posedge clk);
        obs_break <= 1'b0;
      end else begin
        $display("welch_tb: estimator disabled");
        enable <= 1'b0;
        repeat (700) @(posedge clk);
        enable <= 1'b1;
      end
      repeat (40) @(posedge clk);
      $display("welch_tb: releasing %0d more samples", phase2);
      release_samples(phase1, phase2);
    end
    repeat (1500) @(posedge clk);

    // Disable and read the whole idle bank
    enable <= 1'b0;
    repeat (10) @(posedge clk);
    $display("welch_tb: reading the idle bank");
    if (averages != 0 && expected_counts[averages - 1] != 16'd0) begin
      for (int bin = 0; bin < 512; bin++) begin
        spectrum_read(9'(bin), value);
        if (value !== expected_idle[(averages - 1) * 512 + bin]) begin
          if (errors < 20)
            $display("FAIL final idle bin %0d reads %h, expected %h", bin, value,
                     expected_idle[(averages - 1) * 512 + bin]);
          errors++;
        end
      end
    end

    if (done_count != averages) begin
      $display("FAIL %0d averages done, %0d expected", done_count, averages);
      errors++;
    end
    if (last_sample_count < done_count) begin
      $display("FAIL %0d last-sample pulses for %0d averages", last_sample_count, done_count);
      errors++;
    end
    if (done_count != 0)
      $display("FIGURE welch_avg_done_latency_cycles %0d (least %0d)", latency_max, latency_min);
    $display("welch_tb: %0d averages checked, %0d errors", done_count, errors);
    $display("welch_gated_tb: %0d bank edges held", held);
    if (held == 0) begin
      $display("FAIL hold: no closed gate was seen");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

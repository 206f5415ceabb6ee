// Estimator activity monitor

module welch_activity_monitor;

  localparam int COUNTS = 24;

  string   names [COUNTS];
  longint  counts [COUNTS];
  longint  core_cycles = 0;
  logic    [COUNTS-1:0] events;

  // Sample the load and access conditions of the estimator
  always_comb begin
    events[0]  = batis_duc_tb.dut.estimator_enable;
    events[1]  = batis_duc_tb.dut.u_welch.u_overlap_ram.enable;
    events[2]  = batis_duc_tb.dut.u_welch.u_window_ram.enable;
    events[3]  = batis_duc_tb.dut.u_welch.u_fft.u_fft_delay1_ram.enable;
    events[4]  = batis_duc_tb.dut.u_welch.u_fft.u_fft_delay2_ram.read_enable
                 || batis_duc_tb.dut.u_welch.u_fft.u_fft_delay2_ram.write_enable;
    events[5]  = batis_duc_tb.dut.u_welch.u_acc_bank0.enable;
    events[6]  = batis_duc_tb.dut.u_welch.u_acc_bank1.enable;
    events[7]  = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.u_fft.u_stage3.in_valid;
    events[8]  = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.u_fft.u_stage9.in_valid;
    events[9]  = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.u_fft.u_stage1.in_valid
                 && !batis_duc_tb.dut.u_welch.u_fft.u_stage1.odd;
    events[10] = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.u_fft.u_stage1.in_valid
                 && batis_duc_tb.dut.u_welch.u_fft.u_stage1.odd;
    events[11] = batis_duc_tb.dut.u_welch.u_fft.u_stage1.read_pending_q;
    events[12] = batis_duc_tb.dut.u_welch.overlap_pending_q;
    events[13] = batis_duc_tb.dut.u_welch.window_pending_q;
    events[14] = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.push;
    events[15] = batis_duc_tb.dut.estimator_enable
                 && (batis_duc_tb.dut.u_welch.push || batis_duc_tb.dut.u_welch.overlap_write);
    events[16] = batis_duc_tb.dut.estimator_enable
                 && (batis_duc_tb.dut.u_welch.buffer_push || batis_duc_tb.dut.u_welch.buffer_pop);
    events[17] = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.bin_valid_q;
    events[18] = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.u_power_accumulator.word_complete;
    events[19] = batis_duc_tb.dut.u_welch.u_power_accumulator.memory_pending_q;
    events[20] = batis_duc_tb.dut.u_welch.spectrum_pending_q;
    events[21] = batis_duc_tb.dut.estimator_enable && batis_duc_tb.dut.u_welch.take
                 && !batis_duc_tb.dut.u_welch.arrival_count_q[0];
    events[22] = batis_duc_tb.dut.u_welch.u_overlap_clock_gate.enable;
    events[23] = batis_duc_tb.dut.u_welch.u_window_clock_gate.enable;
  end

  initial begin
    names[0]  = "estimator branch enable";
    names[1]  = "u_overlap_ram access";
    names[2]  = "u_window_ram access";
    names[3]  = "u_fft_delay1_ram access";
    names[4]  = "u_fft_delay2_ram access";
    names[5]  = "u_acc_bank0 access";
    names[6]  = "u_acc_bank1 access";
    names[7]  = "stage 3 delay line load";
    names[8]  = "stage 9 delay line load";
    names[9]  = "memory stage even sample";
    names[10] = "memory stage odd sample";
    names[11] = "memory stage read word load";
    names[12] = "overlap word load";
    names[13] = "window word load";
    names[14] = "queue word push";
    names[15] = "queue words load";
    names[16] = "buffer words load";
    names[17] = "band integrator load";
    names[18] = "accumulator pending word load";
    names[19] = "accumulator memory word load";
    names[20] = "spectrum readback load";
    names[21] = "sample pair low load";
    names[22] = "u_overlap_ram gate open";
    names[23] = "u_window_ram gate open";
    foreach (counts[index])
      counts[index] = 0;
  end

  // Count core cycles out of reset
  always @(posedge batis_duc_tb.dut.core_clk_muxed) begin
    if (!batis_duc_tb.dut.core_reset) begin
      core_cycles <= core_cycles + 1;
      foreach (counts[index])
        if (events[index])
          counts[index] <= counts[index] + 1;
    end
  end

  // Print the shares
  final begin
    $display("ACTIVITY core_cycles %0d", core_cycles);
    foreach (counts[index])
      $display("ACTIVITY %-32s %10d %6.2f%%", names[index], counts[index],
               core_cycles == 0 ? 0.0 : 100.0 * counts[index] / core_cycles);
  end

endmodule

bind batis_duc_tb welch_activity_monitor u_welch_activity ();

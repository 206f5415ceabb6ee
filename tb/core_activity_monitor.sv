// Core bank activity monitor

`timescale 1ns/1ps

module core_activity_monitor;

  localparam int COUNTS = 36;

  string       names [COUNTS];
  int          flops [COUNTS];
  longint      counts [COUNTS];
  longint      core_cycles = 0;
  logic [COUNTS-1:0] clocks;

  // Sample the gated clocks of carrier 0 and the core units
  always_comb begin
    clocks[0]  = batis_duc_tb.dut.g_carrier[0].path_clk;
    clocks[1]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.filter_history_clk;
    clocks[2]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.interp_history_clk;
    clocks[3]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.nco_phase_clk;
    clocks[4]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.instant_clk;
    clocks[5]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.last_phase_clk;
    clocks[6]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.slot1_clk;
    clocks[7]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.slot2_clk;
    clocks[8]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.slot3_clk;
    clocks[9]  = batis_duc_tb.dut.g_carrier[0].u_carrier_path.slot4_clk;
    clocks[10] = batis_duc_tb.dut.g_carrier[0].u_carrier_path.slot5_clk;
    clocks[11] = batis_duc_tb.dut.u_combiner.queue_clk;
    clocks[12] = batis_duc_tb.dut.u_combiner.word_clk;
    clocks[13] = batis_duc_tb.dut.u_lane_align.shift_clk;
    clocks[14] = batis_duc_tb.dut.u_lane_align.last_slot_clk;
    clocks[15] = batis_duc_tb.dut.u_lane_align.release_clk;
    clocks[16] = batis_duc_tb.dut.u_regfile.request_clk;
    clocks[17] = batis_duc_tb.dut.u_regfile.reply_clk;
    clocks[18] = batis_duc_tb.dut.u_regfile.avg_segments_clk;
    clocks[19] = batis_duc_tb.dut.u_regfile.settle_cycles_clk;
    clocks[20] = batis_duc_tb.dut.u_regfile.release_delay_clk;
    clocks[21] = batis_duc_tb.dut.u_regfile.aclr_limit_clk;
    clocks[22] = batis_duc_tb.dut.u_regfile.gain_step_clk;
    clocks[23] = batis_duc_tb.dut.u_regfile.gain_min_clk;
    clocks[24] = batis_duc_tb.dut.u_regfile.gain_max_clk;
    clocks[25] = batis_duc_tb.dut.u_regfile.g_carrier[0].gain_clk;
    clocks[26] = batis_duc_tb.dut.u_regfile.g_carrier[0].frequency_clk;
    clocks[27] = batis_duc_tb.dut.u_regfile.g_carrier[0].chan_clk;
    clocks[28] = batis_duc_tb.dut.u_regfile.g_carrier[0].lower_clk;
    clocks[29] = batis_duc_tb.dut.u_regfile.g_carrier[0].upper_clk;
    clocks[30] = batis_duc_tb.dut.u_loop_ctrl.operand_clk;
    clocks[31] = batis_duc_tb.dut.u_loop_ctrl.multiply_clk;
    clocks[32] = batis_duc_tb.dut.u_loop_ctrl.prepare_clk;
    clocks[33] = batis_duc_tb.dut.u_loop_ctrl.g_carrier[0].judge_clk;
    clocks[34] = batis_duc_tb.dut.u_loop_ctrl.base_clk;
    clocks[35] = batis_duc_tb.dut.u_loop_ctrl.latency_clk;
  end

  initial begin
    names = '{"carrier path branch", "filter history", "interpolator history", "NCO phase", "instant",
              "last phase", "slot 1", "slot 2", "slot 3", "slot 4", "slot 5", "combiner queue", "combiner word",
              "alignment slots 0 to 2", "alignment last slot", "release time and sample", "register request",
              "register reply", "AVG_SEGMENTS", "SETTLE_CYCLES", "RELEASE_DELAY", "ACLR_LIMIT", "GAIN_STEP",
              "GAIN_MIN", "GAIN_MAX", "carrier 0 GAIN", "carrier 0 FREQ", "carrier 0 CHAN_BAND",
              "carrier 0 LOWER_BAND", "carrier 0 UPPER_BAND", "loop operands", "loop multiplier",
              "loop prepared outcomes", "loop new settings", "loop base stamp", "loop latency"};
    flops = '{854, 992, 192, 32, 98, 16, 16, 16, 32, 16, 48, 132, 32, 96, 32, 64, 48, 48, 9, 16, 9, 16, 16, 16,
              16, 16, 32, 18, 18, 18, 84, 57, 86, 18, 16, 16};
    foreach (counts[index])
      counts[index] = 0;
  end

  // Count the edges of each clock on core cycles out of reset
  // The clocks are read just after the edge, once the gates have passed it.
  always @(posedge batis_duc_tb.dut.core_clk_muxed) begin
    automatic logic in_reset = batis_duc_tb.dut.core_reset;
    #0.05;
    if (!in_reset) begin
      core_cycles++;
      foreach (counts[index])
        if (clocks[index])
          counts[index]++;
    end
  end

  // Print the shares
  final begin
    $display("ACTIVITY core_cycles %0d", core_cycles);
    foreach (counts[index])
      $display("ACTIVITY %-28s %5d flops %10d %6.2f%%", names[index], flops[index], counts[index],
               core_cycles == 0 ? 0.0 : 100.0 * counts[index] / core_cycles);
  end

endmodule

// Scan shift testbench

// Block under test
`ifndef DUT_MODULE
`define DUT_MODULE batis_duc
`endif

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int LONGEST = 4096;
  localparam realtime PERIOD = 10.0;

  logic        test_clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Hold test mode and scan enable high, and every reset inactive
  `DUT_MODULE dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .thru_in         ('0),
    .thru_out        (),
    .s_carrier_tdata ('0),
    .s_carrier_tvalid(1'b0),
    .s_carrier_tlast (1'b0),
    .s_carrier_tready(),
    .m_dac_tdata     (),
    .m_dac_tvalid    (),
    .m_dac_tready    (1'b0),
    .sysref          (1'b0),
    .lane0_clk       (1'b0),
    .lane0_rst_n     (1'b1),
    .lane0_data      ('0),
    .lane1_clk       (1'b0),
    .lane1_rst_n     (1'b1),
    .lane1_data      ('0),
    .lane2_clk       (1'b0),
    .lane2_rst_n     (1'b1),
    .lane2_data      ('0),
    .lane3_clk       (1'b0),
    .lane3_rst_n     (1'b1),
    .lane3_data      ('0),
    .ring_clk        (1'b0),
    .ring_rst_n      (1'b1),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .ring_node_id    ('0),
    .test_clk        (test_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  int unsigned margin;
  int unsigned cycles;
  bit          pattern [CHAINS][LONGEST + 1024];
  int unsigned compared [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned unknown [CHAINS];
  int          first_wrong [CHAINS];

  // Return the next word of a xorshift sequence
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned state;
    int unsigned word;
    int unsigned polarity;
    bit expected;
    int failed_chains;

    // Read the chain table
    if (!$value$plusargs("margin=%d", margin))
      margin = 100;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), polarity)) begin
        $display("SHIFT ERROR chain %0d has no length or polarity", chain);
        $fatal(1);
      end
      if (length[chain] == 0 || length[chain] > LONGEST) begin
        $display("SHIFT ERROR chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      inverted[chain] = polarity != 0;
      if (length[chain] + margin > cycles)
        cycles = length[chain] + margin;
    end
    if (margin < 16 || cycles > LONGEST + 1024) begin
      $display("SHIFT ERROR margin %0d out of range", margin);
      $fatal(1);
    end

    // Draw a pattern for each chain
    // A random pattern makes a chain that is one flop short or long fail as
    // surely as a cut one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        word = next_random(state);
        pattern[chain][cycle] = word[16];
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("SHIFT start: %0d cycles of test_clk, margin %0d", cycles, margin);

    // Shift
    // Inputs change and outputs are sampled in the middle of the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle - length[chain];
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      test_clk = 1'b1;
      #(PERIOD / 2);
      test_clk = 1'b0;
      if (cycle % 200 == 199)
        $display("SHIFT progress: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d %s compared %0d wrong %0d unknown %0d first %0d",
               chain, length[chain], inverted[chain] ? "inverted" : "true",
               compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < margin)
        failed_chains++;
    end
    $display("SHIFT done: %0d of %0d chains failed", failed_chains, CHAINS);
    $finish;
  end

endmodule

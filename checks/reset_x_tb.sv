// Reset unknown-value testbench

// Block under test
`ifndef DUT_MODULE
`define DUT_MODULE batis_duc
`endif

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 0.4521;
  localparam realtime LANE_HALF = 4.069;
  localparam realtime RING_HALF = 5.0;
  localparam int HOLD_CYCLES = 4;
  localparam realtime SETTLE_NS = 1000.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  logic         s_carrier_tready;
  logic [31:0]  m_dac_tdata;
  logic         m_dac_tvalid;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [271:0] thru_out;
  logic [19:0]  scan_out;

  // Hold every other input at a known idle value
  `DUT_MODULE dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .thru_in         ('0),
    .thru_out        (thru_out),
    .s_carrier_tdata ('0),
    .s_carrier_tvalid(1'b0),
    .s_carrier_tlast (1'b0),
    .s_carrier_tready(s_carrier_tready),
    .m_dac_tdata     (m_dac_tdata),
    .m_dac_tvalid    (m_dac_tvalid),
    .m_dac_tready    (1'b1),
    .sysref          (1'b0),
    .lane0_clk       (lane_clk[0]),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane0_data      ('0),
    .lane1_clk       (lane_clk[1]),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane1_data      ('0),
    .lane2_clk       (lane_clk[2]),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane2_data      ('0),
    .lane3_clk       (lane_clk[3]),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane3_data      ('0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (3'd5),
    .test_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Run the clocks, each lane at its own phase
  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 + 1.7 * lane);
      forever #(LANE_HALF) lane_clk[lane] = !lane_clk[lane];
    end
  end

  // Watch the outputs after each domain's first release
  // Control outputs and the data outputs that reset clears must never be
  // unknown once their domain has left reset.
  string phase = "power-up";
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int samples = 0;
  int faults = 0;
  int reported [string];

  task automatic note_unknown(string signal);
    string key;
    key = {phase, " ", signal};
    faults++;
    if (!reported.exists(key)) begin
      reported[key] = 1;
      $display("RESETX unknown %s at %0.3f ns in phase %s", signal, $realtime, phase);
    end
  endtask

  always @(negedge core_clk) begin
    samples++;
    if (core_armed) begin
      if ($isunknown(s_carrier_tready))
        note_unknown("s_carrier_tready");
      if ($isunknown(m_dac_tvalid))
        note_unknown("m_dac_tvalid");
      if ($isunknown(m_dac_tdata))
        note_unknown("m_dac_tdata");
    end
    if (ring_armed) begin
      if ($isunknown(ring_out_valid))
        note_unknown("ring_out_valid");
      if ($isunknown(ring_out_data))
        note_unknown("ring_out_data");
    end
    if (scan_out !== '0)
      note_unknown("scan_out");
  end

  // Check the values that a domain's outputs take in reset
  task automatic check_in_reset(string domain);
    if (domain == "core") begin
      if (s_carrier_tready !== 1'b0)
        note_wrong("s_carrier_tready", s_carrier_tready);
      if (m_dac_tvalid !== 1'b0)
        note_wrong("m_dac_tvalid", m_dac_tvalid);
      if (m_dac_tdata !== '0)
        note_wrong("m_dac_tdata", m_dac_tdata);
    end else if (domain == "ring") begin
      if (ring_out_valid !== 1'b0)
        note_wrong("ring_out_valid", ring_out_valid);
      if (ring_out_data !== '0)
        note_wrong("ring_out_data", ring_out_data);
    end
  endtask

  task automatic note_wrong(string signal, logic [47:0] value);
    faults++;
    $display("RESETX wrong %s = %h in reset at %0.3f ns in phase %s", signal, value, $realtime, phase);
  endtask

  // Hold one domain's reset for its minimum time
  task automatic hold_reset(string domain);
    case (domain)
      "core": begin
        core_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        check_in_reset(domain);
        core_rst_n = 1'b1;
      end
      "ring": begin
        ring_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        check_in_reset(domain);
        ring_rst_n = 1'b1;
      end
      default: begin
        int lane;
        lane = domain.substr(4, 4).atoi();
        lane_rst_n[lane] = 1'b0;
        repeat (HOLD_CYCLES) @(posedge lane_clk[lane]);
        @(negedge lane_clk[lane]);
        lane_rst_n[lane] = 1'b1;
      end
    endcase
    $display("RESETX released %s at %0.3f ns in phase %s", domain, $realtime, phase);
  endtask

  string domains [6] = '{"core", "lane0", "lane1", "lane2", "lane3", "ring"};

  initial begin
    // Power up with every reset asserted, and release each after its own hold
    $display("RESETX start: every reset held for %0d cycles of its clock", HOLD_CYCLES);
    fork
      begin
        hold_reset("core");
        core_armed = 1'b1;
      end
      begin
        hold_reset("ring");
        ring_armed = 1'b1;
      end
      hold_reset("lane0");
      hold_reset("lane1");
      hold_reset("lane2");
      hold_reset("lane3");
    join
    #(SETTLE_NS);
    $display("RESETX phase %s done, %0d samples, %0d faults", phase, samples, faults);

    // Reset each domain alone while the others run
    foreach (domains[index]) begin
      phase = {domains[index], " alone"};
      #(3.1 * index);
      hold_reset(domains[index]);
      #(SETTLE_NS);
      $display("RESETX phase %s done, %0d samples, %0d faults", phase, samples, faults);
    end

    $display("RESETX done: %0d faults in %0d samples", faults, samples);
    $finish;
  end

endmodule

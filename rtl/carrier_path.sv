// Carrier path

module carrier_path (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic        enable,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [1:0]  filter_select,
  input  logic [15:0] gain,
  input  logic [31:0] frequency,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic        active
);

  logic        take_q;
  logic        take_delay_q;
  logic        output_take_q;
  logic        output_live_q;
  logic        output_slot;
  logic [15:0] filter_i;
  logic [15:0] filter_q;
  logic [15:0] interp_i;
  logic [15:0] interp_q;
  logic [14:0] sine_magnitude;
  logic        sine_negative;
  logic [14:0] cosine_magnitude;
  logic        cosine_negative;
  logic [4:0]  phase_q;

  assign output_slot = (phase_q == 5'd5) || (phase_q == 5'd11) || (phase_q == 5'd17);

  // Follow each taken instant through the pipeline
  // Only a taken instant changes the history, the NCO phase or the output, so
  // a path that is not enabled keeps its state whether its clock runs or not.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
      take_delay_q <= 1'b0;
      output_take_q <= 1'b0;
      output_live_q <= 1'b0;
    end else begin
      if (phase_q == 5'd0) begin
        take_q <= enable;
        take_delay_q <= take_q;
        output_take_q <= take_delay_q;
      end
      if (output_slot)
        output_live_q <= output_take_q;
    end
  end

  // Keep the clock until the last taken instant has left and the output is zero
  assign active = take_q || take_delay_q || output_take_q || output_live_q;

  // Decode the next sample phase for the bank gates
  // The bank gates sit beside the path gate near the clock root and see each
  // edge about 200 ps before the banks, so their enables come from registers
  // that hold the phase of the coming cycle. They run on the ungated clock
  // because a path that restarts needs them right at its first edge.
  logic [4:0] next_phase;
  logic       instant_q;
  logic       last_phase_q;
  logic       filter_done_q;
  logic       slot1_q;
  logic       slot2_q;
  logic       slot3_q;
  logic       slot4_q;
  logic       slot5_q;

  assign next_phase = (reset || sample_phase == 5'd17) ? 5'd0 : sample_phase + 5'd1;

  always_ff @(posedge core_clk) begin
    instant_q     <= next_phase == 5'd0;
    last_phase_q  <= next_phase == 5'd17;
    filter_done_q <= next_phase == 5'd2;
    slot1_q       <= next_phase == 5'd3 || next_phase == 5'd9 || next_phase == 5'd15;
    slot2_q       <= next_phase == 5'd4 || next_phase == 5'd10 || next_phase == 5'd16;
    slot3_q       <= next_phase == 5'd5 || next_phase == 5'd11 || next_phase == 5'd17;
    slot4_q       <= next_phase == 5'd0 || next_phase == 5'd6 || next_phase == 5'd12;
    slot5_q       <= next_phase == 5'd1 || next_phase == 5'd7 || next_phase == 5'd13;
  end

  // Copy the sample phase beside the path
  // The ingress counter lies far from the three paths' filters at three
  // carriers, so each path loads its own copy with the phase of the coming
  // cycle. The copy equals sample_phase in every cycle after a reset.
  always_ff @(posedge core_clk)
    phase_q <= next_phase;

  // Gate each bank beside the path gate
  // A bank opens only while the path gate is open (enable or active), so no
  // register ever sees two gates in series. The slots number the six cycles of
  // an output sample from phase 8, as the mixer does.
  logic path_open;
  logic filter_history_clk;
  logic interp_history_clk;
  logic nco_phase_clk;
  logic instant_clk;
  logic last_phase_clk;
  logic slot1_clk;
  logic slot2_clk;
  logic slot3_clk;
  logic slot4_clk;
  logic slot5_clk;

  assign path_open = enable || active;

  clock_gate u_filter_history_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (enable && instant_q)),
    .test_enable(scan_en),
    .clk_gated  (filter_history_clk)
  );

  clock_gate u_interp_history_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (take_delay_q && filter_done_q)),
    .test_enable(scan_en),
    .clk_gated  (interp_history_clk)
  );

  clock_gate u_nco_phase_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (take_delay_q && slot4_q)),
    .test_enable(scan_en),
    .clk_gated  (nco_phase_clk)
  );

  clock_gate u_instant_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && instant_q)),
    .test_enable(scan_en),
    .clk_gated  (instant_clk)
  );

  clock_gate u_last_phase_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && last_phase_q)),
    .test_enable(scan_en),
    .clk_gated  (last_phase_clk)
  );

  clock_gate u_slot1_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && slot1_q)),
    .test_enable(scan_en),
    .clk_gated  (slot1_clk)
  );

  clock_gate u_slot2_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && slot2_q)),
    .test_enable(scan_en),
    .clk_gated  (slot2_clk)
  );

  clock_gate u_slot3_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && slot3_q)),
    .test_enable(scan_en),
    .clk_gated  (slot3_clk)
  );

  clock_gate u_slot4_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && slot4_q)),
    .test_enable(scan_en),
    .clk_gated  (slot4_clk)
  );

  clock_gate u_slot5_clock_gate (
    .clk        (core_clk),
    .enable     (reset || (path_open && slot5_q)),
    .test_enable(scan_en),
    .clk_gated  (slot5_clk)
  );

  channel_filter u_channel_filter (
    .clk           (clk),
    .history_clk   (filter_history_clk),
    .instant_clk   (instant_clk),
    .reset         (reset),
    .sample_phase  (phase_q),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .filter_select (filter_select),
    .filter_i      (filter_i),
    .filter_q      (filter_q)
  );

  interp3 u_interp3 (
    .clk          (clk),
    .history_clk  (interp_history_clk),
    .result_clk   (slot5_clk),
    .reset        (reset),
    .sample_phase (phase_q),
    .filter_i     (filter_i),
    .filter_q     (filter_q),
    .interp_i     (interp_i),
    .interp_q     (interp_q)
  );

  nco u_nco (
    .instant_clk      (instant_clk),
    .phase_clk        (nco_phase_clk),
    .sine_clk         (slot3_clk),
    .cosine_clk       (slot4_clk),
    .reset            (reset),
    .sample_phase     (phase_q),
    .frequency        (frequency),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative)
  );

  mixer_gain u_mixer_gain (
    .clk              (clk),
    .instant_clk      (instant_clk),
    .last_phase_clk   (last_phase_clk),
    .slot1_clk        (slot1_clk),
    .slot2_clk        (slot2_clk),
    .slot3_clk        (slot3_clk),
    .slot5_clk        (slot5_clk),
    .reset            (reset),
    .sample_phase     (phase_q),
    .take             (output_take_q),
    .interp_i         (interp_i),
    .interp_q         (interp_q),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative),
    .gain             (gain),
    .out_i            (out_i),
    .out_q            (out_q)
  );

  // Output sample 3n + p of instant n is valid 45 + 6p cycles after the instant.
  assign out_valid = (phase_q == 5'd3) || (phase_q == 5'd9) || (phase_q == 5'd15);

endmodule

// Carrier path

module carrier_path (
  input  logic        clk,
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

  assign output_slot = (sample_phase == 5'd5) || (sample_phase == 5'd11) || (sample_phase == 5'd17);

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
      if (sample_phase == 5'd0) begin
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

  channel_filter u_channel_filter (
    .clk           (clk),
    .reset         (reset),
    .sample_phase  (sample_phase),
    .take          (enable),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .filter_select (filter_select),
    .filter_i      (filter_i),
    .filter_q      (filter_q)
  );

  interp3 u_interp3 (
    .clk          (clk),
    .reset        (reset),
    .sample_phase (sample_phase),
    .take         (take_delay_q),
    .filter_i     (filter_i),
    .filter_q     (filter_q),
    .interp_i     (interp_i),
    .interp_q     (interp_q)
  );

  nco u_nco (
    .clk              (clk),
    .reset            (reset),
    .sample_phase     (sample_phase),
    .take             (take_delay_q),
    .frequency        (frequency),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative)
  );

  mixer_gain u_mixer_gain (
    .clk              (clk),
    .reset            (reset),
    .sample_phase     (sample_phase),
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
  assign out_valid = (sample_phase == 5'd3) || (sample_phase == 5'd9) || (sample_phase == 5'd15);

endmodule

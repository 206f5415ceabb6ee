// Numerically controlled oscillator

module nco
  import duc_tables_pkg::*;
(
  input  logic        instant_clk,
  input  logic        phase_clk,
  input  logic        sine_clk,
  input  logic        cosine_clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic [31:0] frequency,
  output logic [14:0] sine_magnitude,
  output logic        sine_negative,
  output logic [14:0] cosine_magnitude,
  output logic        cosine_negative
);

  logic [31:0]        frequency_q;
  logic [31:0]        frequency_step_q;
  logic [31:0]        phase_q;
  logic               cosine_slot;
  logic [7:0]         address;
  logic [14:0]        table_value;
  logic [14:0]        sine_magnitude_q;
  logic               sine_negative_q;
  logic [14:0]        cosine_magnitude_q;
  logic               cosine_negative_q;

  // Take the frequency at the sample instant
  // An instant's last step falls two frames later at phase 0, as the next
  // instant is taken, so a second register holds the value for the steps.
  always_ff @(posedge instant_clk) begin
    frequency_q <= frequency;
    frequency_step_q <= frequency_q;
  end

  assign cosine_slot = (sample_phase == 5'd6) || (sample_phase == 5'd12) || (sample_phase == 5'd0);

  // Step the phase after each output sample of a taken instant
  // The phase clock ticks only at phases 0, 6 and 12 of a taken instant and in reset.
  always_ff @(posedge phase_clk) begin
    if (reset)
      phase_q <= '0;
    else
      phase_q <= phase_q + frequency_step_q;
  end

  // Read the quarter-wave table at i or 255 - i
  // Sine reads S[i] in even quadrants and S[255-i] in odd ones, and cosine the other.
  assign address = phase_q[29:22] ^ {8{phase_q[30] ^ cosine_slot}};
  assign table_value = 15'(SINE[address]);

  // Register sine at phases 5, 11 and 17
  always_ff @(posedge sine_clk) begin
    sine_magnitude_q <= table_value[14:0];
    sine_negative_q <= phase_q[31];
  end

  // Register cosine at phases 0, 6 and 12
  always_ff @(posedge cosine_clk) begin
    cosine_magnitude_q <= table_value[14:0];
    cosine_negative_q <= phase_q[31] ^ phase_q[30];
  end

  assign sine_magnitude = sine_magnitude_q;
  assign sine_negative = sine_negative_q;
  assign cosine_magnitude = cosine_magnitude_q;
  assign cosine_negative = cosine_negative_q;

endmodule

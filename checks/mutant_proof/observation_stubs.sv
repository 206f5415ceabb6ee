// Observation stand-ins for the proof

// Drive no filter data, because nothing that reaches the NCO depends on it
module channel_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic        take,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [1:0]  filter_select,
  output logic [15:0] filter_i,
  output logic [15:0] filter_q
);

  assign filter_i = '0;
  assign filter_q = '0;

endmodule

module interp3 (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic        take,
  input  logic [15:0] filter_i,
  input  logic [15:0] filter_q,
  output logic [15:0] interp_i,
  output logic [15:0] interp_q
);

  assign interp_i = '0;
  assign interp_q = '0;

endmodule

// Pass the NCO outputs to the path outputs in place of the mixed samples
module mixer_gain (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic        take,
  input  logic [15:0] interp_i,
  input  logic [15:0] interp_q,
  input  logic [14:0] sine_magnitude,
  input  logic        sine_negative,
  input  logic [14:0] cosine_magnitude,
  input  logic        cosine_negative,
  input  logic [15:0] gain,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  assign out_i = {sine_negative, sine_magnitude};
  assign out_q = {cosine_negative, cosine_magnitude};

endmodule

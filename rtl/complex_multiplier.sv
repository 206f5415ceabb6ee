// Complex multiplier with rounding and saturation

module complex_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic [14:0]        w_i_magnitude,
  input  logic               w_i_negative,
  input  logic [14:0]        w_q_magnitude,
  input  logic               w_q_negative,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam logic signed [32:0] ROUNDING = 33'sd16384;

  logic [2:0]         valid_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [30:0] ii_q;
  logic signed [30:0] qq_q;
  logic signed [30:0] iq_q;
  logic signed [30:0] qi_q;
  logic               w_i_negative_q;
  logic               w_q_negative_q;
  logic signed [32:0] ii_term;
  logic signed [32:0] qq_term;
  logic signed [32:0] iq_term;
  logic signed [32:0] qi_term;
  logic signed [32:0] real_q;
  logic signed [32:0] imaginary_q;
  logic signed [17:0] real_shifted;
  logic signed [17:0] imaginary_shifted;
  logic signed [15:0] out_i_q;
  logic signed [15:0] out_q_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], in_valid};
  end

  // Form the four products with the twiddle magnitudes
  assign w_i = signed'({1'b0, w_i_magnitude});
  assign w_q = signed'({1'b0, w_q_magnitude});

  always_ff @(posedge clk) begin
    ii_q <= 31'(a_i * w_i);
    qq_q <= 31'(a_q * w_q);
    iq_q <= 31'(a_i * w_q);
    qi_q <= 31'(a_q * w_i);
    w_i_negative_q <= w_i_negative;
    w_q_negative_q <= w_q_negative;
  end

  // Sum with the signs of the twiddle and the rounding constant
  assign ii_term = w_i_negative_q ? -33'(ii_q) : 33'(ii_q);
  assign qq_term = w_q_negative_q ? 33'(qq_q) : -33'(qq_q);
  assign iq_term = w_q_negative_q ? -33'(iq_q) : 33'(iq_q);
  assign qi_term = w_i_negative_q ? -33'(qi_q) : 33'(qi_q);

  always_ff @(posedge clk) begin
    real_q <= ii_term + qq_term + ROUNDING;
    imaginary_q <= iq_term + qi_term + ROUNDING;
  end

  // Shift by 15 and saturate
  assign real_shifted = real_q[32:15];
  assign imaginary_shifted = imaginary_q[32:15];

  always_ff @(posedge clk) begin
    out_i_q <= saturate(real_shifted);
    out_q_q <= saturate(imaginary_shifted);
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  assign out_valid = valid_q[2];
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule

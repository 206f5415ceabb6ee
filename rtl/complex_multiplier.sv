// Complex multiplier with rounding and saturation

module complex_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] w_i,
  input  logic signed [15:0] w_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam logic signed [32:0] ROUNDING = 33'sd16384;

  logic [2:0]         valid_q;
  logic signed [31:0] ii_q;
  logic signed [31:0] qq_q;
  logic signed [31:0] iq_q;
  logic signed [31:0] qi_q;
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

  // Form the four products
  always_ff @(posedge clk) begin
    ii_q <= a_i * w_i;
    qq_q <= a_q * w_q;
    iq_q <= a_i * w_q;
    qi_q <= a_q * w_i;
  end

  // Sum with the rounding constant
  always_ff @(posedge clk) begin
    real_q <= 33'(ii_q) - 33'(qq_q) + ROUNDING;
    imaginary_q <= 33'(iq_q) + 33'(qi_q) + ROUNDING;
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

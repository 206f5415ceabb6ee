// FFT butterfly with scaling by one half

module fft_butterfly (
  input  logic               combine,
  input  logic               rotate,
  input  logic signed [15:0] head_i,
  input  logic signed [15:0] head_q,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [15:0] push_i,
  output logic signed [15:0] push_q
);

  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] difference_i;
  logic signed [16:0] add_q;
  logic signed [16:0] subtract_q;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_q;

  // Multiply the new sample by -j on request
  // (c_i, c_q) * -j is (c_q, -c_i). Swapping the adder and subtractor of the
  // imaginary part avoids negating -32768.
  assign operand_i = rotate ? in_q : in_i;
  assign operand_q = rotate ? in_i : in_q;

  assign sum_i = 17'(head_i) + 17'(operand_i);
  assign difference_i = 17'(head_i) - 17'(operand_i);
  assign add_q = 17'(head_q) + 17'(operand_q);
  assign subtract_q = 17'(head_q) - 17'(operand_q);
  assign sum_q = rotate ? subtract_q : add_q;
  assign difference_q = rotate ? add_q : subtract_q;

  // Pass the stored sample, or combine and halve
  assign out_i = combine ? sum_i[16:1] : head_i;
  assign out_q = combine ? sum_q[16:1] : head_q;
  assign push_i = combine ? difference_i[16:1] : in_i;
  assign push_q = combine ? difference_q[16:1] : in_q;

endmodule

// Band power integrator

module band_integrator (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_final,
  input  logic [7:0]  in_address,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  input  logic [8:0]  lo,
  input  logic [8:0]  hi,
  output logic [40:0] sum
);

  logic        contains_low;
  logic        contains_high;
  logic        valid_q;
  logic        first_q;
  logic        final_q;
  logic [32:0] pair_q;
  logic [40:0] next_sum;
  logic [40:0] running_q;
  logic [40:0] sum_q;

  // Add the word's two bins that lie in the band
  // Bin k sits in the low half of word k and bin k + 256 in the high half.
  assign contains_low = ({1'b0, in_address} >= lo) && ({1'b0, in_address} <= hi);
  assign contains_high = ({1'b1, in_address} >= lo) && ({1'b1, in_address} <= hi);

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    first_q <= in_first;
    final_q <= in_final;
    pair_q <= (contains_low ? 33'(in_low) : 33'd0) + (contains_high ? 33'(in_high) : 33'd0);
  end

  // Accumulate over the segment and keep the total of the last one
  assign next_sum = (first_q ? 41'd0 : running_q) + 41'(pair_q);

  always_ff @(posedge clk) begin
    if (valid_q)
      running_q <= next_sum;
  end

  always_ff @(posedge clk) begin
    if (reset)
      sum_q <= '0;
    else if (valid_q && final_q)
      sum_q <= next_sum;
  end

  assign sum = sum_q;

endmodule

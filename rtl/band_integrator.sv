// Band power integrator

module band_integrator (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_final,
  input  logic [8:0]  in_bin,
  input  logic [31:0] in_value,
  input  logic [8:0]  lo,
  input  logic [8:0]  hi,
  output logic [40:0] sum
);

  logic        contains;
  logic [40:0] next_sum;
  logic [40:0] running_q;
  logic [40:0] sum_q;

  // Add each bin that lies in the band
  assign contains = in_bin >= lo && in_bin <= hi;
  assign next_sum = (in_first ? 41'd0 : running_q) + (contains ? 41'(in_value) : 41'd0);

  always_ff @(posedge clk) begin
    if (in_valid)
      running_q <= next_sum;
  end

  // Keep the total of the last segment
  always_ff @(posedge clk) begin
    if (reset)
      sum_q <= '0;
    else if (in_valid && in_final)
      sum_q <= next_sum;
  end

  assign sum = sum_q;

endmodule

// Band power integrator

module band_integrator (
  input  logic        bin_clk,
  input  logic        total_clk,
  input  logic        reset,
  input  logic        in_first,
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

  // Both clocks are gated outside, bin_clk on each bin and total_clk on the
  // final bin, with reset.
  always_ff @(posedge bin_clk)
    running_q <= next_sum;

  // Keep the total of the last segment
  always_ff @(posedge total_clk)
    sum_q <= reset ? '0 : next_sum;

  assign sum = sum_q;

endmodule

// Channel filter

module channel_filter
  import duc_tables_pkg::*;
(
  input  logic        clk,
  input  logic        history_clk,
  input  logic        instant_clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [1:0]  filter_select,
  output logic [15:0] filter_i,
  output logic [15:0] filter_q
);

  logic [1:0]         set_q;
  logic [3:0]         tap;
  logic signed [15:0] coefficient;
  logic [15:0]        sample [2];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  // Take the coefficient set at the sample instant
  always_ff @(posedge instant_clk)
    set_q <= filter_select;

  // Tap k of the folded sum is read at phase k + 1.
  assign tap = 4'(sample_phase - 5'd1);

  // Look up the coefficient
  always_comb begin
    case (set_q)
      2'd0: coefficient = FILTER_SET0[tap];
      2'd1: coefficient = FILTER_SET1[tap];
      2'd2: coefficient = FILTER_SET2[tap];
      default: coefficient = FILTER_SET3[tap];
    endcase
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] history_q [FILTER_TAPS];
    logic signed [16:0] pair_sum;
    logic signed [15:0] rounded;

    // Shift in the sample of a taken instant
    // The history clock ticks only at a taken instant and in reset.
    always_ff @(posedge history_clk) begin
      if (reset) begin
        for (int k = 0; k < FILTER_TAPS; k++)
          history_q[k] <= '0;
      end else begin
        history_q[0] <= sample[lane];
        for (int k = 1; k < FILTER_TAPS; k++)
          history_q[k] <= history_q[k - 1];
      end
    end

    // Add the two samples that share a coefficient
    always_comb begin
      if (tap == 4'd15)
        pair_sum = 17'(history_q[15]);
      else
        pair_sum = 17'(history_q[5'(tap)]) + 17'(history_q[5'd30 - 5'(tap)]);
    end

    multiply_accumulate u_multiply_accumulate (
      .clk         (clk),
      .operand_a   (pair_sum),
      .operand_b   (coefficient),
      .restart     (sample_phase == 5'd1),
      .rounded     (rounded)
    );
  end

  // The sum is complete during phase 2
  assign filter_i = g_lane[0].rounded;
  assign filter_q = g_lane[1].rounded;

endmodule

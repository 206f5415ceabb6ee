// FFT stage with its delay in flip-flops

module fft_delay_stage #(
  parameter int DELAY  = 64,
  parameter bit ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic               ungated_clk,
  input  logic               clock_enable,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int SPAN_BITS = $clog2(DELAY);
  localparam int COUNT_BITS = SPAN_BITS + (ROTATE ? 2 : 1);

  // A -j stage sees its block of 4 * DELAY shifted by half a block
  localparam logic [COUNT_BITS-1:0] POSITION_START = ROTATE ? COUNT_BITS'(2 * DELAY) : '0;

  logic [COUNT_BITS-1:0] position_q;
  logic                  combine;
  logic                  rotate;
  logic [31:0]           delay_q [DELAY];
  logic signed [15:0]    head_i;
  logic signed [15:0]    head_q;
  logic signed [15:0]    result_i;
  logic signed [15:0]    result_q;
  logic signed [15:0]    push_i;
  logic signed [15:0]    push_q;
  logic                  out_valid_q;
  logic signed [15:0]    out_i_q;
  logic signed [15:0]    out_q_q;
  logic                  line_clk;

  // Count positions within the block
  always_ff @(posedge clk) begin
    if (reset)
      position_q <= POSITION_START;
    else if (in_valid)
      position_q <= position_q + 1'b1;
  end

  assign combine = position_q[SPAN_BITS];
  assign rotate = ROTATE && combine && position_q[COUNT_BITS-1];

  assign head_i = signed'(delay_q[DELAY-1][15:0]);
  assign head_q = signed'(delay_q[DELAY-1][31:16]);

  fft_butterfly u_butterfly (
    .combine (combine),
    .rotate  (rotate),
    .head_i  (head_i),
    .head_q  (head_q),
    .in_i    (in_i),
    .in_q    (in_q),
    .out_i   (result_i),
    .out_q   (result_q),
    .push_i  (push_i),
    .push_q  (push_q)
  );

  // Shift the delay line on each sample
  // The line has its own gate beside the estimator's, opened by the branch
  // enable and the sample, so it sees no edge without a shift. It also shifts
  // during reset, which only moves contents that no output uses before the
  // line is refilled.
  clock_gate u_line_clock_gate (
    .clk         (ungated_clk),
    .enable      (reset || (clock_enable && in_valid)),
    .test_enable (scan_en),
    .clk_gated   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    delay_q[0] <= {push_q, push_i};
    for (int index = 1; index < DELAY; index++)
      delay_q[index] <= delay_q[index-1];
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (reset)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_i_q <= result_i;
    out_q_q <= result_q;
  end

  assign out_valid = out_valid_q;
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule

// Pipelined multiply-accumulate

module multiply_accumulate (
  input  logic               clk,
  input  logic signed [16:0] operand_a,
  input  logic signed [15:0] operand_b,
  input  logic               restart,
  output logic signed [15:0] rounded
);

  // A restarted sum begins at 2**14, so the shift below rounds as round15 does.
  localparam logic signed [31:0] ROUNDING = 32'sd16384;

  logic signed [16:0] operand_a_q;
  logic signed [15:0] operand_b_q;
  logic               restart_q;
  logic signed [24:0] product_high_q;
  logic signed [25:0] product_low_q;
  logic               restart_delay_q;
  logic signed [31:0] accumulator_q;

  // Register operands
  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    restart_q <= restart;
  end

  // Form partial products on the two bytes of operand b
  always_ff @(posedge clk) begin
    product_high_q <= operand_a_q * $signed(operand_b_q[15:8]);
    product_low_q <= operand_a_q * $signed({1'b0, operand_b_q[7:0]});
    restart_delay_q <= restart_q;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    accumulator_q <= (restart_delay_q ? ROUNDING : accumulator_q) + (32'(product_high_q) <<< 8) + 32'(product_low_q);
  end

  // Round and saturate
  always_comb begin
    if (accumulator_q[31] == accumulator_q[30])
      rounded = accumulator_q[30:15];
    else if (accumulator_q[31])
      rounded = 16'sh8000;
    else
      rounded = 16'sh7fff;
  end

endmodule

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
  logic signed [17:0] low_low_q;
  logic signed [16:0] low_high_q;
  logic signed [17:0] high_low_q;
  logic signed [16:0] high_high_q;
  logic signed [31:0] product_q;
  logic signed [31:0] accumulator_q;
  logic [2:0]         restart_q;

  // Register operands
  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
  end

  // Multiply byte by byte, the high bytes signed and the low ones unsigned
  always_ff @(posedge clk) begin
    low_low_q <= $signed({1'b0, operand_a_q[7:0]}) * $signed({1'b0, operand_b_q[7:0]});
    low_high_q <= $signed({1'b0, operand_a_q[7:0]}) * $signed(operand_b_q[15:8]);
    high_low_q <= $signed(operand_a_q[16:8]) * $signed({1'b0, operand_b_q[7:0]});
    high_high_q <= $signed(operand_a_q[16:8]) * $signed(operand_b_q[15:8]);
  end

  // Add the byte products
  always_ff @(posedge clk) begin
    product_q <= (32'(high_high_q) <<< 16) + ((32'(high_low_q) + 32'(low_high_q)) <<< 8) + 32'(low_low_q);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    restart_q <= {restart_q[1:0], restart};
    accumulator_q <= (restart_q[2] ? ROUNDING : accumulator_q) + product_q;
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

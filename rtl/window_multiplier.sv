// Window multiplier

module window_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [15:0]        coefficient,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [1:0]         valid_q;
  logic signed [31:0] product_i_q;
  logic signed [31:0] product_q_q;
  logic signed [31:0] rounded_i;
  logic signed [31:0] rounded_q;
  logic signed [15:0] out_i_q;
  logic signed [15:0] out_q_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[0], in_valid};
  end

  // Multiply by the unsigned coefficient
  always_ff @(posedge clk) begin
    product_i_q <= in_i * signed'({1'b0, coefficient});
    product_q_q <= in_q * signed'({1'b0, coefficient});
  end

  // Round and drop 16 bits
  assign rounded_i = product_i_q + 32'sd32768;
  assign rounded_q = product_q_q + 32'sd32768;

  always_ff @(posedge clk) begin
    out_i_q <= rounded_i[31:16];
    out_q_q <= rounded_q[31:16];
  end

  assign out_valid = valid_q[1];
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule

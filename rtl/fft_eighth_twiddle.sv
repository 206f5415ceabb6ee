// FFT twiddles of the span-8 blocks

module fft_eighth_twiddle
  import duc_tables_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // Twiddles of these blocks are W0, W64, W128 and W192 only
  localparam logic signed [33:0] ROUNDING = 34'sd16384;
  localparam logic signed [33:0] UNIT = 34'(TWIDDLE_RE[0]);
  localparam logic signed [33:0] DIAGONAL = 34'(TWIDDLE_RE[64]);

  logic [2:0]         position_q;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] real_operand;
  logic signed [17:0] imaginary_operand;
  logic               diagonal;
  logic [2:0]         valid_q;
  logic signed [17:0] real_operand_q;
  logic signed [17:0] imaginary_operand_q;
  logic               diagonal_q;
  logic signed [33:0] real_q;
  logic signed [33:0] imaginary_q;
  logic signed [15:0] out_i_q;
  logic signed [15:0] out_q_q;

  // Count positions, a quarter block ahead as in the other multipliers
  always_ff @(posedge clk) begin
    if (reset)
      position_q <= 3'd2;
    else if (in_valid)
      position_q <= position_q + 3'd1;
  end

  // Fold each twiddle into one constant and an operand
  // W0 = (c, 0) and W128 = (0, -c) with c = W0's real part scale a or -j a,
  // and W64 = (d, -d) and W192 = (-d, -d) with d = W64's real part scale sums
  // of a_i and a_q. The products are those of the full complex multiply, term
  // by term.
  assign sum = 18'(in_i) + 18'(in_q);
  assign difference = 18'(in_q) - 18'(in_i);

  always_comb begin
    diagonal = 1'b0;
    real_operand = 18'(in_i);
    imaginary_operand = 18'(in_q);
    if (position_q[0]) begin
      case (position_q[2:1])
        2'd1: begin
          real_operand = 18'(in_q);
          imaginary_operand = -18'(in_i);
        end
        2'd2: begin
          diagonal = 1'b1;
          real_operand = sum;
          imaginary_operand = difference;
        end
        2'd3: begin
          diagonal = 1'b1;
          real_operand = difference;
          imaginary_operand = -sum;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], in_valid};
  end

  always_ff @(posedge clk) begin
    real_operand_q <= real_operand;
    imaginary_operand_q <= imaginary_operand;
    diagonal_q <= diagonal;
  end

  // Multiply by the constant with the rounding term
  always_ff @(posedge clk) begin
    real_q <= (diagonal_q ? real_operand_q * DIAGONAL : real_operand_q * UNIT) + ROUNDING;
    imaginary_q <= (diagonal_q ? imaginary_operand_q * DIAGONAL : imaginary_operand_q * UNIT) + ROUNDING;
  end

  // Shift by 15 and saturate
  always_ff @(posedge clk) begin
    out_i_q <= saturate(real_q[33:15]);
    out_q_q <= saturate(imaginary_q[33:15]);
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sd32767;
    else if (value < -19'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  assign out_valid = valid_q[2];
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule

// FFT twiddle multiplier

module fft_twiddle
  import duc_tables_pkg::*;
#(
  parameter int SPAN = 512
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int SPAN_BITS = $clog2(SPAN);
  localparam int STRIDE_BITS = 9 - SPAN_BITS;

  // The multiplier sees its block of SPAN shifted by a quarter
  localparam logic [SPAN_BITS-1:0] POSITION_START = SPAN_BITS'(SPAN / 4);

  logic [SPAN_BITS-1:0] position_q;
  logic [1:0]           quarter;
  logic [SPAN_BITS-3:0] offset;
  logic [SPAN_BITS-1:0] product;
  logic [8:0]           index;
  logic [7:0]           mirror;
  logic [14:0]          cosine;
  logic [14:0]          sine;
  logic                 valid_q;
  logic signed [15:0]   data_i_q;
  logic signed [15:0]   data_q_q;
  logic [14:0]          twiddle_i_q;
  logic [14:0]          twiddle_q_q;
  logic                 twiddle_i_negative_q;
  logic                 twiddle_q_negative_q;

  // Count positions within the block
  always_ff @(posedge clk) begin
    if (reset)
      position_q <= POSITION_START;
    else if (in_valid)
      position_q <= position_q + 1'b1;
  end

  // Form the twiddle index, offset times 0, 2, 1 or 3 by quarter
  assign quarter = position_q[SPAN_BITS-1:SPAN_BITS-2];
  assign offset = position_q[SPAN_BITS-3:0];

  always_comb begin
    case (quarter)
      2'd1:    product = {1'b0, offset, 1'b0};
      2'd2:    product = SPAN_BITS'(offset);
      2'd3:    product = {1'b0, offset, 1'b0} + SPAN_BITS'(offset);
      default: product = '0;
    endcase
  end

  assign index = 9'(product) << STRIDE_BITS;

  // Fold the index onto the quarter wave Q, entries 0 to 128 of the table
  // Indices up to 383 fold exactly: W[k] = (Q[k], -Q[128-k]) below 128,
  // (-Q[256-k], -Q[k-128]) below 256 and (-Q[k-256], Q[384-k]) above. The
  // signs go to the multiplier, which adds or subtracts each product.
  assign mirror = 8'd128 - {1'b0, index[6:0]};
  assign cosine = 15'(TWIDDLE_RE[9'(index[6:0])]);
  assign sine = mirror[7] ? 15'd0 : 15'(TWIDDLE_RE[9'(mirror[6:0])]);

  // Look up the twiddle beside the delayed sample
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    data_i_q <= in_i;
    data_q_q <= in_q;
    twiddle_i_q <= index[7] ? sine : cosine;
    twiddle_q_q <= index[7] ? cosine : sine;
    twiddle_i_negative_q <= index[8:7] != 2'd0;
    twiddle_q_negative_q <= index[8:7] != 2'd2;
  end

  complex_multiplier u_multiplier (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (valid_q),
    .a_i           (data_i_q),
    .a_q           (data_q_q),
    .w_i_magnitude (twiddle_i_q),
    .w_i_negative  (twiddle_i_negative_q),
    .w_q_magnitude (twiddle_q_q),
    .w_q_negative  (twiddle_q_negative_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q)
  );

endmodule

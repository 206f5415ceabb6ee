// Mixer and gain

module mixer_gain (
  input  logic        clk,
  input  logic        instant_clk,
  input  logic        last_phase_clk,
  input  logic        slot1_clk,
  input  logic        slot2_clk,
  input  logic        slot3_clk,
  input  logic        slot5_clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic        take,
  input  logic [15:0] interp_i,
  input  logic [15:0] interp_q,
  input  logic [14:0] sine_magnitude,
  input  logic        sine_negative,
  input  logic [14:0] cosine_magnitude,
  input  logic        cosine_negative,
  input  logic [15:0] gain,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic [15:0]        gain_q;
  logic [15:0]        gain_delay_q;
  logic [15:0]        gain_use_q;
  logic [2:0]         slot;
  logic [14:0]        magnitude;
  logic               negative;
  logic signed [16:0] multiplier;
  logic signed [15:0] multiplicand;
  logic signed [15:0] rounded;
  logic signed [15:0] mixed_i_q;
  logic signed [15:0] mixed_q_q;
  logic signed [15:0] result_i_q;
  logic signed [15:0] result_q_q;

  // Take the gain at the sample instant
  // An instant's three gain products fall at phases 0, 6 and 12 of the frame
  // after next, so the value passes two more registers.
  always_ff @(posedge instant_clk) begin
    gain_q <= gain;
    gain_delay_q <= gain_q;
  end

  always_ff @(posedge last_phase_clk)
    gain_use_q <= gain_delay_q;

  // Number the six cycles of an output slot from phase 8
  always_comb begin
    case (sample_phase)
      5'd8, 5'd14, 5'd2: slot = 3'd0;
      5'd9, 5'd15, 5'd3: slot = 3'd1;
      5'd10, 5'd16, 5'd4: slot = 3'd2;
      5'd11, 5'd17, 5'd5: slot = 3'd3;
      5'd12, 5'd0, 5'd6: slot = 3'd4;
      default: slot = 3'd5;
    endcase
  end

  // Select the operands of this cycle
  // One multiplier forms z_i cos - z_q sin, then z_i sin + z_q cos, then the
  // gain products of the previous output sample, I and Q.
  always_comb begin
    magnitude = '0;
    negative = 1'b0;
    case (slot)
      3'd0: begin
        magnitude = cosine_magnitude;
        negative = cosine_negative;
        multiplicand = interp_i;
      end
      3'd1: begin
        magnitude = sine_magnitude;
        negative = !sine_negative;
        multiplicand = interp_q;
      end
      3'd2: begin
        magnitude = sine_magnitude;
        negative = sine_negative;
        multiplicand = interp_i;
      end
      3'd3: begin
        magnitude = cosine_magnitude;
        negative = cosine_negative;
        multiplicand = interp_q;
      end
      3'd4: multiplicand = mixed_i_q;
      default: multiplicand = mixed_q_q;
    endcase

    if (slot < 3'd4)
      multiplier = negative ? -17'(magnitude) : 17'(magnitude);
    else
      multiplier = 17'(gain_use_q);
  end

  multiply_accumulate u_multiply_accumulate (
    .clk       (clk),
    .operand_a (multiplier),
    .operand_b (multiplicand),
    .restart   (slot != 3'd1 && slot != 3'd3),
    .rounded   (rounded)
  );

  // Register the mixed sample, I in slot 5 and Q in slot 1 of the next
  always_ff @(posedge slot5_clk)
    mixed_i_q <= rounded;

  always_ff @(posedge slot1_clk)
    mixed_q_q <= rounded;

  // Register the output, zero for an instant that was not taken
  always_ff @(posedge slot2_clk) begin
    if (reset)
      result_i_q <= '0;
    else
      result_i_q <= take ? rounded : '0;
  end

  always_ff @(posedge slot3_clk) begin
    if (reset)
      result_q_q <= '0;
    else
      result_q_q <= take ? rounded : '0;
  end

  assign out_i = result_i_q;
  assign out_q = result_q_q;

endmodule

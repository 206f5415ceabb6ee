// Mixer and gain

module mixer_gain (
  input  logic        clk,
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

  logic [15:0] gain_q;
  logic [15:0] gain_delay_q;
  logic [15:0] gain_use_q;
  logic        first_slot;
  logic        second_slot;
  logic        mixed_slot;
  logic        output_slot;

  // Take the gain at the sample instant
  // An instant's three gain products start at phase 16 of the next frame and
  // end at phase 10 of the one after, so the value passes two more registers.
  always_ff @(posedge clk) begin
    if (sample_phase == 5'd0) begin
      gain_q <= gain;
      gain_delay_q <= gain_q;
    end
    if (sample_phase == 5'd15)
      gain_use_q <= gain_delay_q;
  end

  // Share each multiplier between the two mixer products and the gain
  assign first_slot = (sample_phase == 5'd8) || (sample_phase == 5'd14) || (sample_phase == 5'd2);
  assign second_slot = (sample_phase == 5'd9) || (sample_phase == 5'd15) || (sample_phase == 5'd3);
  assign mixed_slot = (sample_phase == 5'd13) || (sample_phase == 5'd1) || (sample_phase == 5'd7);
  assign output_slot = (sample_phase == 5'd2) || (sample_phase == 5'd8) || (sample_phase == 5'd14);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [14:0]        magnitude;
    logic               negative;
    logic signed [16:0] multiplier;
    logic signed [15:0] multiplicand;
    logic signed [15:0] rounded;
    logic signed [15:0] mixed_q;
    logic signed [15:0] result_q;

    // Select the operands of this cycle
    // The in-phase lane forms z_i cos - z_q sin and the quadrature lane z_i sin + z_q cos.
    always_comb begin
      magnitude = '0;
      negative = 1'b0;
      if (first_slot) begin
        magnitude = (lane == 0) ? cosine_magnitude : sine_magnitude;
        negative = (lane == 0) ? cosine_negative : sine_negative;
        multiplicand = interp_i;
      end else if (second_slot) begin
        magnitude = (lane == 0) ? sine_magnitude : cosine_magnitude;
        negative = (lane == 0) ? !sine_negative : cosine_negative;
        multiplicand = interp_q;
      end else begin
        multiplicand = mixed_q;
      end

      if (first_slot || second_slot)
        multiplier = negative ? -17'(magnitude) : 17'(magnitude);
      else
        multiplier = 17'(gain_use_q);
    end

    multiply_accumulate u_multiply_accumulate (
      .clk         (clk),
      .operand_a   (multiplier),
      .operand_b   (multiplicand),
      .restart     (!second_slot),
      .rounded     (rounded)
    );

    // Register the mixed sample
    always_ff @(posedge clk) begin
      if (mixed_slot)
        mixed_q <= rounded;
    end

    // Register the output, zero for an instant that was not taken
    always_ff @(posedge clk) begin
      if (reset)
        result_q <= '0;
      else if (output_slot)
        result_q <= take ? rounded : '0;
    end
  end

  assign out_i = g_lane[0].result_q;
  assign out_q = g_lane[1].result_q;

endmodule

// Three-times interpolator

module interp3
  import duc_tables_pkg::*;
(
  input  logic        clk,
  input  logic        history_clk,
  input  logic        result_clk,
  input  logic        reset,
  input  logic [4:0]  sample_phase,
  input  logic [15:0] filter_i,
  input  logic [15:0] filter_q,
  output logic [15:0] interp_i,
  output logic [15:0] interp_q
);

  logic [2:0]         index;
  logic [4:0]         tap;
  logic signed [15:0] coefficient;
  logic               restart;
  logic [15:0]        filtered [2];

  assign filtered[0] = filter_i;
  assign filtered[1] = filter_q;

  // Schedule the taps of each output phase
  // Each output phase takes six cycles with the newest sample last. Output
  // phase 0 starts while the history is still one sample behind (the filter
  // output lands at the end of sample phase 2), so its index is one lower.
  always_comb begin
    case (sample_phase)
      5'd16: begin index = 3'd4; tap = 5'd15; end
      5'd17: begin index = 3'd3; tap = 5'd12; end
      5'd0: begin index = 3'd2; tap = 5'd9; end
      5'd1: begin index = 3'd1; tap = 5'd6; end
      5'd2: begin index = 3'd0; tap = 5'd3; end
      5'd3: begin index = 3'd0; tap = 5'd0; end
      5'd4: begin index = 3'd5; tap = 5'd16; end
      5'd5: begin index = 3'd4; tap = 5'd13; end
      5'd6: begin index = 3'd3; tap = 5'd10; end
      5'd7: begin index = 3'd2; tap = 5'd7; end
      5'd8: begin index = 3'd1; tap = 5'd4; end
      5'd9: begin index = 3'd0; tap = 5'd1; end
      5'd10: begin index = 3'd5; tap = 5'd17; end
      5'd11: begin index = 3'd4; tap = 5'd14; end
      5'd12: begin index = 3'd3; tap = 5'd11; end
      5'd13: begin index = 3'd2; tap = 5'd8; end
      5'd14: begin index = 3'd1; tap = 5'd5; end
      default: begin index = 3'd0; tap = 5'd2; end
    endcase
  end

  assign coefficient = tap < 5'(INTERP_TAPS) ? INTERP_PROTOTYPE[tap] : 16'sd0;
  assign restart = (sample_phase == 5'd16) || (sample_phase == 5'd4) || (sample_phase == 5'd10);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] history_q [6];
    logic signed [15:0] rounded;
    logic signed [15:0] result_q;

    // Shift in the filter output of a taken instant
    // The history clock ticks only at phase 2 of a taken instant and in reset.
    always_ff @(posedge history_clk) begin
      if (reset) begin
        for (int j = 0; j < 6; j++)
          history_q[j] <= '0;
      end else begin
        history_q[0] <= filtered[lane];
        for (int j = 1; j < 6; j++)
          history_q[j] <= history_q[j - 1];
      end
    end

    multiply_accumulate u_multiply_accumulate (
      .clk         (clk),
      .operand_a   (17'(coefficient)),
      .operand_b   (history_q[index]),
      .restart     (restart),
      .rounded     (rounded)
    );

    // Register each output sample at phases 1, 7 and 13
    always_ff @(posedge result_clk)
      result_q <= rounded;
  end

  assign interp_i = g_lane[0].result_q;
  assign interp_q = g_lane[1].result_q;

endmodule

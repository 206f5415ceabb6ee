// Carrier stream ingress

module carrier_ingress #(
  parameter int NUM_CARRIERS = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [63:0]                   s_carrier_tdata,
  input  logic                          s_carrier_tvalid,
  output logic                          s_carrier_tready,
  input  logic                          s_carrier_tlast,
  output logic [4:0]                    sample_phase,
  output logic [NUM_CARRIERS-1:0][15:0] sample_i,
  output logic [NUM_CARRIERS-1:0][15:0] sample_q,
  output logic                          underrun_pulse,
  output logic                          framing_pulse
);

  localparam int BEATS = (NUM_CARRIERS + 1) / 2;

  logic [4:0]                    phase_q;
  logic [NUM_CARRIERS-1:0][31:0] slot_q [2];
  logic                          write_slot_q;
  logic                          read_slot_q;
  logic [1:0]                    count_q;
  logic                          beat;
  logic                          aligning;
  logic                          accept;
  logic                          last_beat;
  logic                          complete;
  logic                          instant;
  logic                          pop;

  // Count the sample phase
  always_ff @(posedge clk) begin
    if (reset)
      phase_q <= '0;
    else if (phase_q == 5'd17)
      phase_q <= '0;
    else
      phase_q <= phase_q + 5'd1;
  end

  assign sample_phase = phase_q;
  assign instant = (phase_q == 5'd0);

  // Gate ready by the reset itself, so that no beat is taken while the reset is asserted.
  assign s_carrier_tready = !reset && !count_q[1];

  assign accept = s_carrier_tvalid && s_carrier_tready;
  assign last_beat = (32'(beat) == BEATS - 1);
  assign complete = accept && s_carrier_tlast && last_beat;
  assign framing_pulse = accept && (s_carrier_tlast != last_beat) && !(aligning && s_carrier_tlast);
  assign pop = instant && (count_q != 2'd0);
  assign underrun_pulse = !reset && instant && (count_q == 2'd0);

  // Track the beat within an instant
  if (BEATS > 1) begin : g_beat
    logic beat_q;

    always_ff @(posedge clk) begin
      if (reset)
        beat_q <= 1'b0;
      else if (accept)
        beat_q <= !s_carrier_tlast && !last_beat;
    end

    assign beat = beat_q;
  end else begin : g_single_beat
    assign beat = 1'b0;
  end

  // Drop a held last beat after a core reset
  // A reset between the beats of an instant leaves the source holding its
  // last beat, which then arrives where beat 0 is expected. Until the first
  // complete instant such a beat is taken and dropped without a framing flag.
  if (BEATS > 1) begin : g_align
    logic aligning_q;

    always_ff @(posedge clk) begin
      if (reset)
        aligning_q <= 1'b1;
      else if (complete)
        aligning_q <= 1'b0;
    end

    assign aligning = aligning_q;
  end else begin : g_single_align
    assign aligning = 1'b0;
  end

  // Store the slots of each beat
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        if (carrier / 2 == 32'(beat))
          slot_q[write_slot_q][carrier] <= s_carrier_tdata[32 * (carrier % 2) +: 32];
      end
    end
  end

  // Commit complete instants and take one at each sample instant
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (complete)
        write_slot_q <= !write_slot_q;
      if (pop)
        read_slot_q <= !read_slot_q;
      // Count by cases rather than by the sum of both pulses, which
      // synthesis maps to a full adder fed by s_carrier_tlast. The timing
      // views cannot carry that adder's arc from one output to the other, so
      // the port's setup in the view came out 8 ps early.
      if (complete && !pop)
        count_q <= count_q + 2'd1;
      else if (pop && !complete)
        count_q <= count_q - 2'd1;
    end
  end

  // Present the oldest held instant, or zero when starved
  always_comb begin
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      if (count_q != 2'd0) begin
        sample_i[carrier] = slot_q[read_slot_q][carrier][15:0];
        sample_q[carrier] = slot_q[read_slot_q][carrier][31:16];
      end else begin
        sample_i[carrier] = '0;
        sample_q[carrier] = '0;
      end
    end
  end

endmodule

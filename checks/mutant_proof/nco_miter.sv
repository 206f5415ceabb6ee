// NCO mutant miter

module nco_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [4:0]  sample_phase,
  input  logic [31:0] frequency,
  input  logic [1:0]  filter_select,
  input  logic [15:0] gain,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q
);

  logic        reference_active;
  logic [15:0] reference_i;
  logic [15:0] reference_q;
  logic        reference_valid;
  logic        mutant_active;
  logic [15:0] mutant_i;
  logic [15:0] mutant_q;
  logic        mutant_valid;

  carrier_path u_reference (
    .clk          (clk),
    .reset        (reset),
    .sample_phase (sample_phase),
    .enable       (enable),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .filter_select(filter_select),
    .gain         (gain),
    .frequency    (frequency),
    .out_i        (reference_i),
    .out_q        (reference_q),
    .out_valid    (reference_valid),
    .active       (reference_active)
  );

  carrier_path_mutant u_mutant (
    .clk          (clk),
    .reset        (reset),
    .sample_phase (sample_phase),
    .enable       (enable),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .filter_select(filter_select),
    .gain         (gain),
    .frequency    (frequency),
    .out_i        (mutant_i),
    .out_q        (mutant_q),
    .out_valid    (mutant_valid),
    .active       (mutant_active)
  );

  // Track the previous path clock edge
  // Each step is one edge of the gated path clock. The gate passes a core
  // edge only while reset, enable or active is set, so core edges can be
  // missing between two steps only where active was clear after the first.
  logic       started_q = 1'b0;
  logic       reset_q;
  logic [4:0] phase_q;
  logic [4:0] phase_next;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    reset_q <= reset;
    phase_q <= sample_phase;
  end

  assign phase_next = reset_q ? 5'd0 : (phase_q == 5'd17) ? 5'd0 : phase_q + 5'd1;

  // Constrain the edges and the sample phase as the block makes them
  always_comb begin
    if (!started_q) begin
      assume (reset);
    end else begin
      assume (reset || enable || reference_active);
      assume (sample_phase <= 5'd17);
      if (reference_active)
        assume (sample_phase == phase_next);
    end
  end

  // Note a gap in the path clock after a reset
  logic gap_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (started_q && !reset_q && sample_phase != phase_next)
      gap_seen_q <= 1'b1;
  end

  // Mark each output register once written after a reset
  // The NCO's output registers have no reset, so each is compared from its
  // first write after a reset edge.
  logic reset_seen_q = 1'b0;
  logic sine_written_q = 1'b0;
  logic cosine_written_q = 1'b0;
  logic sine_slot;
  logic cosine_slot;

  assign sine_slot = (sample_phase == 5'd5) || (sample_phase == 5'd11) || (sample_phase == 5'd17);
  assign cosine_slot = (sample_phase == 5'd6) || (sample_phase == 5'd12) || (sample_phase == 5'd0);

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
    if (reset_seen_q && sine_slot)
      sine_written_q <= 1'b1;
    if (reset_seen_q && cosine_slot)
      cosine_written_q <= 1'b1;
  end

  // Compare the outputs
  always_comb begin
    if (reset_seen_q) begin
      assert (mutant_active == reference_active);
      assert (mutant_valid == reference_valid);
    end
    if (sine_written_q)
      assert (mutant_i == reference_i);
    if (cosine_written_q)
      assert (mutant_q == reference_q);
  end

  // Reach a phase step, and one after a gap
  always_comb begin
    cover (sine_written_q && cosine_written_q && u_reference.u_nco.phase_q != '0);
    cover (gap_seen_q && sine_written_q && u_reference.u_nco.phase_q != '0);
  end

`ifndef OUTPUTS_ONLY
  // Strengthen the induction
  // These relations between the two copies are proved with the outputs. The
  // mutated bit 0 of frequency_q is inverted after an even sample phase and
  // right after an odd one while take_q keeps the path clock running.
  always_comb begin
    if (sine_written_q || cosine_written_q)
      assert (reset_seen_q);
    if (reset_seen_q) begin
      assert (started_q);
      assert (u_mutant.take_q == u_reference.take_q);
      assert (u_mutant.take_delay_q == u_reference.take_delay_q);
      assert (u_mutant.output_take_q == u_reference.output_take_q);
      assert (u_mutant.output_live_q == u_reference.output_live_q);
      assert (u_mutant.u_nco.phase_q == u_reference.u_nco.phase_q);
      if (u_reference.take_delay_q)
        assert (u_mutant.u_nco.frequency_step_q == u_reference.u_nco.frequency_step_q);
      if (u_reference.take_q && !reset_q) begin
        assert (u_mutant.u_nco.frequency_q[31:1] == u_reference.u_nco.frequency_q[31:1]);
        assert (u_mutant.u_nco.frequency_q[0] == (u_reference.u_nco.frequency_q[0] ^ !phase_q[0]));
      end
    end
  end
`endif

endmodule

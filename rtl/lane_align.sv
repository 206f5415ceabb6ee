// Observation lane alignment and release

module lane_align (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  output logic [3:0]       fifo_read_enable,
  input  logic [3:0][33:0] fifo_read_data,
  input  logic [3:0]       fifo_empty,
  input  logic [3:0][4:0]  fifo_level,
  input  logic [3:0]       fifo_ready,
  input  logic [3:0]       lane_in_data,
  input  logic             sysref,
  input  logic [8:0]       release_delay,
  output logic             obs_valid,
  output logic [15:0]      obs_i,
  output logic [15:0]      obs_q,
  output logic             obs_multiframe_start,
  output logic             obs_break,
  output logic             released,
  output logic             release_break_pulse,
  output logic             sysref_phase_pulse,
  output logic [31:0]      release_time,
  output logic [31:0]      release_sample
);

  // Takes are nine cycles apart, so the take count runs from 8 down to 0
  localparam int          LANES            = 4;
  localparam logic [8:0]  LMFC_LAST        = 9'd287;
  localparam logic [3:0]  TAKE_INTERVAL    = 4'd8;
  localparam logic [4:0]  DROP_LEVEL       = 5'd15;

  // Register SYSREF at the port
  logic sysref_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sysref_q <= 1'b0;
    end else begin
      sysref_q <= sysref;
    end
  end

  // Count the LMFC, zero in the cycle after a SYSREF pulse
  logic [8:0] lmfc_q;
  logic [8:0] lmfc_now;
  logic       sysref_seen_q;
  logic       rephase;
  logic       match_q;

  assign lmfc_now = sysref_q ? 9'd0 : lmfc_q;
  assign rephase  = sysref_q && sysref_seen_q && (lmfc_q != 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      lmfc_q        <= 9'd0;
      sysref_seen_q <= 1'b0;
      match_q       <= 1'b0;
    end else begin
      lmfc_q        <= (lmfc_now == LMFC_LAST) ? 9'd0 : lmfc_now + 9'd1;
      sysref_seen_q <= sysref_seen_q || sysref_q;
      match_q       <= (lmfc_now == release_delay);
    end
  end

  // Register the head of each buffer. These registers show the buffers one
  // cycle back, in step with match_q.
  logic [LANES-1:0] head_valid_q;
  logic [LANES-1:0] head_start_q;
  logic [LANES-1:0] head_full_q;
  logic [LANES-1:0] lane_ok_q;
  logic [LANES-1:0] popped_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= '0;
      head_start_q <= '0;
      head_full_q  <= '0;
      lane_ok_q    <= '0;
      popped_q     <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_valid_q[lane] <= !fifo_empty[lane];
        if (!fifo_empty[lane]) begin
          head_start_q[lane] <= fifo_read_data[lane][32];
        end
        head_full_q[lane] <= (fifo_level[lane] >= DROP_LEVEL);
        lane_ok_q[lane]   <= fifo_ready[lane] && lane_in_data[lane];
      end
      popped_q <= fifo_read_enable;
    end
  end

  // Decide drops, the release and each take
  logic             released_q;
  logic [3:0]       take_count_q;
  logic [LANES-1:0] eligible;
  logic             start_release;
  logic             take;
  logic             take_failed;
  logic             break_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = head_valid_q[lane] && head_start_q[lane] && !head_full_q[lane]
                    && lane_ok_q[lane] && !popped_q[lane];
    end
  end

  // Release only once a SYSREF has set the LMFC since reset, since the count
  // before it has no relation to the transmitter
  assign start_release = !released_q && sysref_seen_q && match_q && (&eligible) && !rephase;
  assign take          = released_q && (take_count_q == 4'd0);
  assign take_failed   = take && (!(&head_valid_q) || (match_q && !(&head_start_q)));
  assign break_now     = released_q && (take_failed || !(&lane_ok_q) || rephase || (match_q && !take));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (released_q) begin
        fifo_read_enable[lane] = take && !break_now;
      end else if (start_release) begin
        fifo_read_enable[lane] = 1'b1;
      end else begin
        // Empty a lane that is out of data state too, because its words
        // predate the link going down and must never start a release
        fifo_read_enable[lane] = head_valid_q[lane] && !popped_q[lane]
                              && (!head_start_q[lane] || head_full_q[lane] || !lane_ok_q[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || break_now) begin
      released_q   <= 1'b0;
      take_count_q <= 4'd0;
    end else if (start_release) begin
      released_q   <= 1'b1;
      take_count_q <= TAKE_INTERVAL;
    end else if (released_q) begin
      take_count_q <= take ? TAKE_INTERVAL : take_count_q - 4'd1;
    end
  end

  // Take one word from each lane and send the four samples on in lane order
  logic                   slot_take;
  logic [LANES-2:0][31:0] slot_q;
  logic [31:0]            last_slot_q;
  logic [LANES-1:0][31:0] slots;
  logic [LANES-1:0]       slot_valid_q;
  logic                   slot_start_q;

  assign slot_take = start_release || (take && !break_now);

  // Gate the slots, which change only at a take and in the three shifts after it
  // Once the last slot's sample has shifted down, every slot holds it, so
  // further shifts would change nothing. slot_take passes the break decision,
  // too long a path for a gate whose clock comes early, so the gates open on
  // every cycle that may take and the last slot keeps its own hold.
  logic       may_take;
  logic [2:0] shifts_left_q;
  logic       shift_clk;
  logic       last_slot_clk;

  assign may_take = take || (!released_q && match_q);

  always_ff @(posedge clk) begin
    if (reset)
      shifts_left_q <= '0;
    else if (slot_take)
      shifts_left_q <= 3'b111;
    else
      shifts_left_q <= {1'b0, shifts_left_q[2:1]};
  end

  clock_gate u_shift_clock_gate (
    .clk        (clk),
    .enable     (reset || may_take || shifts_left_q[0]),
    .test_enable(scan_en),
    .clk_gated  (shift_clk)
  );

  clock_gate u_last_slot_clock_gate (
    .clk        (clk),
    .enable     (reset || may_take),
    .test_enable(scan_en),
    .clk_gated  (last_slot_clk)
  );

  assign slots = {last_slot_q, slot_q};

  always_ff @(posedge shift_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      slot_q[lane] <= slot_take ? fifo_read_data[lane][31:0] : slots[lane+1];
    end
  end

  always_ff @(posedge last_slot_clk)
    if (slot_take)
      last_slot_q <= fifo_read_data[LANES-1][31:0];

  always_ff @(posedge clk) begin
    if (reset || break_now) begin
      slot_valid_q <= '0;
      slot_start_q <= 1'b0;
    end else if (slot_take) begin
      slot_valid_q <= '1;
      slot_start_q <= match_q;
    end else begin
      slot_valid_q <= {1'b0, slot_valid_q[LANES-1:1]};
      slot_start_q <= 1'b0;
    end
  end

  assign obs_valid            = slot_valid_q[0];
  assign obs_i                = slot_q[0][15:0];
  assign obs_q                = slot_q[0][31:16];
  assign obs_multiframe_start = slot_start_q;
  assign released             = released_q;

  // Count cycles from the SYSREF pulse that last set the LMFC. The count
  // lags a cycle, so at the release decision it holds the count of the
  // cycle whose LMFC matched release_delay.
  logic [31:0] sysref_cycles_q;
  logic [31:0] release_time_q;
  logic [31:0] release_sample_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sysref_cycles_q <= '0;
    end else if (sysref_q && (!sysref_seen_q || lmfc_q != 9'd0)) begin
      sysref_cycles_q <= 32'd1;
    end else if (sysref_cycles_q != '1) begin
      sysref_cycles_q <= sysref_cycles_q + 32'd1;
    end
  end

  // Take the count and the first sample at the release
  logic release_clk;

  clock_gate u_release_clock_gate (
    .clk        (clk),
    .enable     (reset || start_release),
    .test_enable(scan_en),
    .clk_gated  (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (reset) begin
      release_time_q   <= '0;
      release_sample_q <= '0;
    end else begin
      release_time_q   <= sysref_cycles_q;
      release_sample_q <= fifo_read_data[0][31:0];
    end
  end

  assign release_time   = release_time_q;
  assign release_sample = release_sample_q;

  // Pulse the break and SYSREF phase events
  logic break_q;
  logic sysref_phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      break_q        <= 1'b0;
      sysref_phase_q <= 1'b0;
    end else begin
      break_q        <= break_now;
      sysref_phase_q <= rephase;
    end
  end

  assign obs_break           = break_q;
  assign release_break_pulse = break_q;
  assign sysref_phase_pulse  = sysref_phase_q;

endmodule

// Observation lane receiver

module lane_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic [39:0] lane_data,
  input  logic        resync,
  output logic        fifo_write_enable,
  output logic [33:0] fifo_write_data,
  input  logic        fifo_ready,
  input  logic        fifo_full,
  input  logic        fifo_peer_reset,
  output logic        in_data,
  output logic        code_error_toggle,
  output logic        align_error_toggle,
  output logic        sync_loss_toggle,
  output logic        drop_toggle
);

  typedef enum logic [1:0] {
    HUNT,
    SYNC,
    ALIGN,
    DATA
  } state_t;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // Capture the lane word at the pins
  logic [39:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= lane_data;
  end

  // Decode four symbols, disparity chained from symbol 0
  logic       disparity_q;
  logic [4:0] disparity_chain;
  logic [7:0] octet           [4];
  logic [3:0] is_control;
  logic [3:0] code_error;
  logic [3:0] disparity_error;

  assign disparity_chain[0] = disparity_q;

  for (genvar position = 0; position < 4; position++) begin : g_symbol
    decoder_8b10b u_decoder (
      .symbol          (data_q[10*position +: 10]),
      .disparity_in    (disparity_chain[position]),
      .octet           (octet[position]),
      .is_control      (is_control[position]),
      .code_error      (code_error[position]),
      .disparity_error (disparity_error[position]),
      .disparity_out   (disparity_chain[position+1])
    );
  end

  // Step the link state once per symbol
  state_t     state_q;
  logic [1:0] comma_count_q;
  logic [1:0] error_count_q;
  logic [4:0] word_count_q;
  logic [1:0] frame_count_q;

  state_t     state_next;
  logic [1:0] comma_count_next;
  logic [1:0] error_count_next;
  logic [4:0] word_count_next;
  logic [1:0] frame_count_next;
  logic       word_is_data;
  logic       word_code_error;
  logic       align_error;
  logic       sync_loss;

  always_comb begin
    state_t     state;
    logic [4:0] word;
    logic [1:0] frame;
    logic       counted;

    state            = state_q;
    comma_count_next = comma_count_q;
    error_count_next = error_count_q;
    word             = word_count_q;
    frame            = frame_count_q;
    word_is_data     = (state_q == DATA);
    word_code_error  = 1'b0;
    align_error      = 1'b0;
    sync_loss        = 1'b0;

    // A word that opens with K28.0 after sync is word 0 of the first
    // alignment multiframe
    if (state_q == SYNC) begin
      word  = 5'd0;
      frame = 2'd0;
    end

    for (int position = 0; position < 4; position++) begin
      logic bad_code;
      logic k28_5;
      logic marker_start;
      logic marker_end;
      logic start_slot;
      logic end_slot;

      bad_code     = code_error[position] || disparity_error[position];
      k28_5        = is_control[position] && octet[position] == K28_5 && !code_error[position];
      marker_start = is_control[position] && octet[position] == K28_0;
      marker_end   = is_control[position] && octet[position] == K28_3;
      start_slot   = (word == 5'd0) && (position == 0);
      end_slot     = (word == 5'd31) && (position == 3);

      counted = 1'b0;
      case (state)
        HUNT: begin
          if (!k28_5) begin
            comma_count_next = 2'd0;
          end else if (comma_count_next == 2'd3) begin
            state            = SYNC;
            error_count_next = 2'd0;
          end else begin
            comma_count_next = comma_count_next + 2'd1;
          end
        end

        SYNC: begin
          counted = 1'b1;
          if (!k28_5) begin
            if (marker_start && position == 0) begin
              state = ALIGN;
            end else begin
              state       = HUNT;
              align_error = 1'b1;
            end
          end
        end

        ALIGN: begin
          counted = 1'b1;
          if ((marker_start || start_slot) && !(marker_start && start_slot)) begin
            state       = HUNT;
            align_error = 1'b1;
          end else if ((marker_end || end_slot) && !(marker_end && end_slot)) begin
            state       = HUNT;
            align_error = 1'b1;
          end
        end

        default: begin
          counted = 1'b1;
          if (is_control[position] && !(marker_end && end_slot)) begin
            bad_code = 1'b1;
          end
        end
      endcase

      // Count code errors once the lane has code-group sync
      if (counted && bad_code) begin
        word_code_error = 1'b1;
        if (error_count_next == 2'd3) begin
          if (state != HUNT) begin
            sync_loss = 1'b1;
          end
          state = HUNT;
        end else begin
          error_count_next = error_count_next + 2'd1;
        end
      end else if (counted) begin
        error_count_next = 2'd0;
      end
      if (state == HUNT && counted) begin
        comma_count_next = 2'd0;
      end
    end

    // Advance the multiframe word counter
    word_count_next  = word + 5'd1;
    frame_count_next = frame;
    if (word == 5'd31) begin
      frame_count_next = frame + 2'd1;
      if (state == ALIGN && frame == 2'd3) begin
        state = DATA;
      end
    end
    state_next = state;
  end

  // Register the link state
  logic        word_valid_q;
  logic [33:0] word_data_q;

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      state_q       <= HUNT;
      comma_count_q <= 2'd0;
      error_count_q <= 2'd0;
      word_count_q  <= 5'd0;
      frame_count_q <= 2'd0;
      in_data       <= 1'b0;
      word_valid_q  <= 1'b0;
    end else begin
      state_q       <= state_next;
      comma_count_q <= comma_count_next;
      error_count_q <= error_count_next;
      word_count_q  <= word_count_next;
      frame_count_q <= frame_count_next;
      in_data       <= (state_next == DATA);
      word_valid_q  <= word_is_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disparity_q <= 1'b0;
    end else begin
      disparity_q <= disparity_chain[4];
    end
  end

  // Register the data word with its flags
  always_ff @(posedge clk) begin
    word_data_q <= {word_code_error,
                    word_count_q == 5'd0,
                    octet[3], octet[2], octet[1], octet[0]};
  end

  assign fifo_write_enable = word_valid_q && fifo_ready;
  assign fifo_write_data   = word_data_q;

  // Flip an event toggle once per word. The toggles are cleared only while
  // the core side is in reset too, because the core takes any edge of a
  // toggle as an event and a lane reset alone must not make one. A word is
  // dropped when the buffer side is idle or the buffer is full.
  always_ff @(posedge clk) begin
    if (reset && fifo_peer_reset) begin
      code_error_toggle  <= 1'b0;
      align_error_toggle <= 1'b0;
      sync_loss_toggle   <= 1'b0;
      drop_toggle        <= 1'b0;
    end else if (!reset) begin
      code_error_toggle  <= code_error_toggle ^ (word_code_error && !resync);
      align_error_toggle <= align_error_toggle ^ (align_error && !resync);
      sync_loss_toggle   <= sync_loss_toggle ^ (sync_loss && !resync);
      drop_toggle        <= drop_toggle ^ (word_valid_q && (!fifo_ready || fifo_full));
    end
  end

endmodule

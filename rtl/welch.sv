// Welch spectrum estimator

module welch #(
  parameter int NUM_CARRIERS = 2
) (
  input  logic               clk,
  input  logic               clk_gated,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               hold,
  input  logic [8:0]         avg_segments,
  input  logic [15:0]        settle_cycles,
  input  logic [8:0]         chan_lo [NUM_CARRIERS],
  input  logic [8:0]         chan_hi [NUM_CARRIERS],
  input  logic [8:0]         lower_lo [NUM_CARRIERS],
  input  logic [8:0]         lower_hi [NUM_CARRIERS],
  input  logic [8:0]         upper_lo [NUM_CARRIERS],
  input  logic [8:0]         upper_hi [NUM_CARRIERS],
  input  logic               obs_valid,
  input  logic signed [15:0] obs_i,
  input  logic signed [15:0] obs_q,
  input  logic               obs_multiframe_start,
  input  logic               obs_break,
  input  logic               settle_start,
  output logic               avg_done,
  output logic               avg_last_sample,
  output logic [40:0]        chan_sum [NUM_CARRIERS],
  output logic [40:0]        lower_sum [NUM_CARRIERS],
  output logic [40:0]        upper_sum [NUM_CARRIERS],
  output logic               active_bank,
  output logic [15:0]        avg_count,
  output logic               settling,
  input  logic               window_request,
  input  logic               window_write,
  input  logic [7:0]         window_address,
  input  logic [31:0]        window_write_data,
  output logic [31:0]        window_read_data,
  output logic               window_done,
  input  logic               spectrum_request,
  input  logic [8:0]         spectrum_address,
  output logic [31:0]        spectrum_read_data,
  output logic               spectrum_done
);

  // Segment tag: valid, first and last segment of an average
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } tag_t;

  localparam tag_t NO_TAG = '{valid: 1'b0, first: 1'b0, last: 1'b0};

  // Restart after the estimator was disabled
  // While the enable is low the gated clock stops, so the gated logic never
  // sees it low. A flag on the ungated clock holds the stop until the gated
  // side has seen it.
  logic stopped_q;
  logic restarted_q;
  logic restart;

  always_ff @(posedge clk) begin
    if (reset || !enable)
      stopped_q <= 1'b1;
    else if (restarted_q)
      stopped_q <= 1'b0;
  end

  always_ff @(posedge clk_gated) begin
    if (reset)
      restarted_q <= 1'b0;
    else
      restarted_q <= stopped_q;
  end

  assign restart = stopped_q || obs_break;

  // Count the settling time from the step
  logic        settle_pending_q;
  logic [15:0] settle_count_q;
  logic        hop_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_pending_q <= 1'b0;
      settle_count_q <= '0;
    end else if (settle_start) begin
      settle_pending_q <= 1'b1;
      settle_count_q <= 16'd1;
    end else if (settle_pending_q) begin
      if (settle_count_q >= settle_cycles)
        settle_pending_q <= 1'b0;
      else
        settle_count_q <= settle_count_q + 16'd1;
    end
  end

  // A hop starting now may begin a segment of the next average
  assign hop_settled = settle_start ? (settle_cycles == 16'd0)
                                    : (!settle_pending_q || settle_count_q >= settle_cycles);
  assign settling = settle_pending_q;

  // Take released samples from a multiframe start on
  logic        arrival_started_q;
  logic        arrival_filling_q;
  logic [7:0]  arrival_count_q;
  logic        arrival_hop_valid_q;
  logic [31:0] pair_low_q;
  logic        take;
  logic        hop_valid;
  logic        push;

  assign take = obs_valid && !restart && (arrival_started_q || obs_multiframe_start);
  assign hop_valid = (arrival_count_q == 8'd0) ? hop_settled : (arrival_hop_valid_q && !settle_start);
  assign push = take && arrival_count_q[0];

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      arrival_started_q <= 1'b0;
      arrival_filling_q <= 1'b1;
      arrival_count_q <= '0;
      arrival_hop_valid_q <= 1'b0;
    end else if (take) begin
      arrival_started_q <= 1'b1;
      arrival_count_q <= arrival_count_q + 8'd1;
      arrival_hop_valid_q <= hop_valid;
      if (arrival_count_q == 8'd255)
        arrival_filling_q <= 1'b0;
    end else if (settle_start) begin
      arrival_hop_valid_q <= 1'b0;
    end
  end

  // Gate the low sample of each pair beside the estimator's gate
  logic pair_clk;

  clock_gate u_pair_clock_gate (
    .clk         (clk),
    .enable      (reset || (enable && take && !arrival_count_q[0])),
    .test_enable (scan_en),
    .clk_gated   (pair_clk)
  );

  always_ff @(posedge pair_clk)
    pair_low_q <= {obs_q, obs_i};

  // Queue of whole words waiting for a write slot
  logic [63:0] queue_word_q [2];
  logic        queue_valid_q [2];
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_kept;
  logic        overlap_write;

  assign queue_kept = queue_count_q - {1'b0, overlap_write};

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      queue_count_q <= '0;
      queue_valid_q[0] <= 1'b0;
      queue_valid_q[1] <= 1'b0;
    end else begin
      queue_count_q <= queue_kept + {1'b0, push};
      if (overlap_write) begin
        queue_word_q[0] <= queue_word_q[1];
        queue_valid_q[0] <= queue_valid_q[1] && !settle_start;
      end else if (settle_start) begin
        queue_valid_q[0] <= 1'b0;
      end
      if (settle_start)
        queue_valid_q[1] <= 1'b0;
      if (push) begin
        queue_word_q[queue_kept[0]] <= {obs_q, obs_i, pair_low_q};
        queue_valid_q[queue_kept[0]] <= hop_valid;
      end
    end
  end

  // Check that a third word never waits
  always_ff @(posedge clk_gated) begin
    if (!reset)
      assert (!(push && queue_kept == 2'd2));
  end

  // Write a word once the replay has read the old word at its address
  // The first hop after a restart has no older hop to protect.
  logic [6:0] written_q;
  logic       write_filling_q;
  logic [7:0] replay_count_q;
  logic       hop_ready_q;
  logic       hop_ready_valid_q;
  logic       slot_q;
  logic       hop_written;

  always_ff @(posedge clk_gated) begin
    if (reset || restart)
      slot_q <= 1'b0;
    else
      slot_q <= !slot_q;
  end

  assign overlap_write = queue_count_q != 2'd0 && slot_q && !restart
                         && (write_filling_q || replay_count_q > {1'b0, written_q});
  assign hop_written = overlap_write && written_q == 7'd127;

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      written_q <= '0;
      write_filling_q <= 1'b1;
    end else if (overlap_write) begin
      written_q <= written_q + 7'd1;
      if (hop_written)
        write_filling_q <= 1'b0;
    end
  end

  // Fetch each segment's words: the old hop, then the new one
  logic       fetching_q;
  logic [7:0] fetch_word_q;
  tag_t       fetch_tag_q;
  logic [8:0] average_index_q;
  logic       segment_start;
  logic       fetch_replay;
  logic [6:0] fetch_address;
  logic       in_memory;
  logic [6:0] queue_index;
  logic       bypass_hit;
  logic [1:0] buffer_count_q;
  logic [1:0] buffer_kept;
  logic       buffer_pop;
  logic       read_sent_q;
  logic       read_landed_q;
  logic       room;
  logic       overlap_read;
  logic       bypass;
  logic       flush_q;

  assign segment_start = !fetching_q && hop_ready_q && !flush_q && !restart;
  assign fetch_replay = !fetch_word_q[7];
  assign fetch_address = fetch_word_q[6:0];
  assign in_memory = fetch_replay || hop_ready_q || written_q > fetch_address;

  // A word of the new hop that is not yet written is taken from the queue
  assign queue_index = fetch_address - written_q;
  assign bypass_hit = {1'b0, queue_index} < 8'(queue_count_q);

  // Keep at most two words between the memory and the FFT
  assign room = ({1'b0, buffer_kept} + {2'b0, read_sent_q} + {2'b0, read_landed_q}) <= 3'd1;
  assign overlap_read = fetching_q && in_memory && !slot_q && room && !restart;
  assign bypass = fetching_q && !in_memory && bypass_hit && room && !read_sent_q && !read_landed_q && !restart;

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      hop_ready_q <= 1'b0;
      hop_ready_valid_q <= 1'b0;
      replay_count_q <= '0;
    end else begin
      if (hop_written) begin
        hop_ready_q <= 1'b1;
        hop_ready_valid_q <= queue_valid_q[0] && !settle_start;
        replay_count_q <= '0;
      end else begin
        if (segment_start)
          hop_ready_q <= 1'b0;
        if (settle_start)
          hop_ready_valid_q <= 1'b0;
        if (overlap_read && fetch_replay)
          replay_count_q <= replay_count_q + 8'd1;
      end
    end
  end

  // Give each segment its place in the average when its fetch starts
  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      fetching_q <= 1'b0;
      fetch_word_q <= '0;
      fetch_tag_q <= NO_TAG;
      average_index_q <= '0;
    end else begin
      if (segment_start) begin
        fetching_q <= 1'b1;
        fetch_word_q <= '0;
        if (hop_ready_valid_q && !settle_start) begin
          fetch_tag_q.valid <= 1'b1;
          fetch_tag_q.first <= average_index_q == 9'd0;
          fetch_tag_q.last <= average_index_q + 9'd1 >= avg_segments;
          average_index_q <= (average_index_q + 9'd1 >= avg_segments) ? 9'd0 : average_index_q + 9'd1;
        end else begin
          fetch_tag_q <= NO_TAG;
          average_index_q <= '0;
        end
      end else begin
        if (overlap_read || bypass) begin
          fetch_word_q <= fetch_word_q + 8'd1;
          if (fetch_word_q == 8'd255)
            fetching_q <= 1'b0;
        end
        if (settle_start) begin
          fetch_tag_q.valid <= 1'b0;
          average_index_q <= '0;
        end
      end
    end
  end

  // Mark the last sample of an average as it is released
  // The segment that takes the last sample of a hop is always the one being
  // fetched, since its fetch cannot end before that sample arrives.
  assign avg_last_sample = take && arrival_count_q == 8'd255 && !arrival_filling_q && fetching_q
                           && fetch_tag_q.valid && fetch_tag_q.last && !settle_start;

  // Overlap buffer
  logic [63:0] overlap_read_data;
  logic        overlap_pending_q;
  logic [63:0] overlap_word_q;

  logic overlap_access;
  logic overlap_clk;
  logic overlap_may_write;
  logic overlap_may_read;

  assign overlap_access = enable && (overlap_read || overlap_write);

  // Clock the macro on its accesses only
  // The macro charges its clock pin on every edge, enabled or not. The gate's
  // enable must settle before the clock reaches the gate near the root, so it
  // leaves out the address comparisons and the restart of the access terms
  // and opens on a few idle edges as well. The macro's own enable still
  // qualifies every access.
  assign overlap_may_write = slot_q && queue_count_q != 2'd0;
  assign overlap_may_read = !slot_q && fetching_q
                            && {1'b0, buffer_count_q} + {2'b0, read_sent_q} + {2'b0, read_landed_q}
                               <= {2'b0, buffer_count_q != 2'd0 && buffer_half_q} + 3'd1;

  clock_gate u_overlap_clock_gate (
    .clk         (clk),
    .enable      (reset || (enable && (overlap_may_write || overlap_may_read))),
    .test_enable (scan_en),
    .clk_gated   (overlap_clk)
  );

  sram_128x64 u_overlap_ram (
    .clk        (overlap_clk),
    .enable     (overlap_access),
    .write      (overlap_write),
    .address    (overlap_write ? written_q : fetch_address),
    .write_data (queue_word_q[0]),
    .read_data  (overlap_read_data)
  );

  // Capture read data on the edge after each read
  always_ff @(posedge clk) begin
    if (reset)
      overlap_pending_q <= 1'b0;
    else
      overlap_pending_q <= enable && overlap_read;
  end

  logic overlap_word_clk;

  clock_gate u_overlap_word_clock_gate (
    .clk         (clk),
    .enable      (reset || overlap_pending_q),
    .test_enable (scan_en),
    .clk_gated   (overlap_word_clk)
  );

  always_ff @(posedge overlap_word_clk)
    overlap_word_q <= overlap_read_data;

  // Word buffer in front of the FFT
  // A read lands in the buffer two gated edges after it was sent, by when the
  // ungated capture above has taken it.
  logic [63:0] buffer_word_q [2];
  logic        buffer_half_q;
  logic        buffer_push;
  logic [63:0] buffer_input;

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      read_sent_q <= 1'b0;
      read_landed_q <= 1'b0;
    end else begin
      read_sent_q <= overlap_read;
      read_landed_q <= read_sent_q;
    end
  end

  assign buffer_push = read_landed_q || bypass;
  assign buffer_input = read_landed_q ? overlap_word_q : queue_word_q[queue_index[0]];
  assign buffer_pop = buffer_count_q != 2'd0 && buffer_half_q && !restart;

  assign buffer_kept = buffer_count_q - {1'b0, buffer_pop};

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      buffer_count_q <= '0;
      buffer_half_q <= 1'b0;
    end else begin
      buffer_count_q <= buffer_kept + {1'b0, buffer_push};
      if (buffer_count_q != 2'd0)
        buffer_half_q <= !buffer_half_q;
      if (buffer_pop)
        buffer_word_q[0] <= buffer_word_q[1];
      if (buffer_push)
        buffer_word_q[buffer_kept[0]] <= buffer_input;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!reset)
      assert (!(buffer_push && buffer_kept == 2'd2));
  end

  // Feed one sample a cycle, or pad after a restart
  // A restart can leave the FFT part way into a segment. Zero samples then
  // fill it up, so that the next segment starts at position 0.
  logic        feed_valid;
  logic [31:0] feed_sample;
  logic [8:0]  feed_position_q;
  tag_t        consume_tag_q;
  tag_t        consume_tag_next;
  tag_t        completed_tag_q;
  tag_t        completed_tag_next;

  assign feed_valid = !restart && (buffer_count_q != 2'd0 || (flush_q && feed_position_q != 9'd0));
  assign feed_sample = (buffer_count_q == 2'd0) ? 32'd0
                       : buffer_half_q ? buffer_word_q[0][63:32] : buffer_word_q[0][31:0];

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      flush_q <= 1'b0;
      feed_position_q <= '0;
    end else begin
      if (restart)
        flush_q <= 1'b1;
      else if (feed_position_q == 9'd0)
        flush_q <= 1'b0;
      if (feed_valid)
        feed_position_q <= feed_position_q + 9'd1;
    end
  end

  always_comb begin
    consume_tag_next = consume_tag_q;
    if (feed_valid && feed_position_q == 9'd0)
      consume_tag_next = flush_q ? NO_TAG : fetch_tag_q;
    if (settle_start)
      consume_tag_next.valid = 1'b0;
    completed_tag_next = completed_tag_q;
    if (feed_valid && feed_position_q == 9'd511)
      completed_tag_next = flush_q ? NO_TAG : consume_tag_q;
    if (settle_start)
      completed_tag_next.valid = 1'b0;
  end

  always_ff @(posedge clk_gated) begin
    if (reset || restart) begin
      consume_tag_q <= NO_TAG;
      completed_tag_q <= NO_TAG;
    end else begin
      consume_tag_q <= consume_tag_next;
      completed_tag_q <= completed_tag_next;
    end
  end

  // Read the window beside each even sample
  logic [31:0] window_ram_data;
  logic        feed_window_read;
  logic        window_pending_q;
  logic [31:0] window_word_q;
  logic [1:0]  feed_stage_valid_q;
  logic [31:0] feed_stage_sample_q [2];
  logic [1:0]  feed_stage_odd_q;
  logic        window_valid;
  logic signed [15:0] window_i;
  logic signed [15:0] window_q;

  assign feed_window_read = feed_valid && !feed_position_q[0];

  always_ff @(posedge clk) begin
    if (reset)
      window_pending_q <= 1'b0;
    else
      window_pending_q <= enable && feed_window_read;
  end

  logic window_word_clk;

  clock_gate u_window_word_clock_gate (
    .clk         (clk),
    .enable      (reset || window_pending_q),
    .test_enable (scan_en),
    .clk_gated   (window_word_clk)
  );

  always_ff @(posedge window_word_clk)
    window_word_q <= window_ram_data;

  always_ff @(posedge clk_gated) begin
    if (reset)
      feed_stage_valid_q <= '0;
    else
      feed_stage_valid_q <= {feed_stage_valid_q[0], feed_valid};
  end

  always_ff @(posedge clk_gated) begin
    feed_stage_sample_q[0] <= feed_sample;
    feed_stage_sample_q[1] <= feed_stage_sample_q[0];
    feed_stage_odd_q <= {feed_stage_odd_q[0], feed_position_q[0]};
  end

  window_multiplier u_window_multiplier (
    .clk         (clk_gated),
    .reset       (reset),
    .in_valid    (feed_stage_valid_q[1]),
    .in_i        (signed'(feed_stage_sample_q[1][15:0])),
    .in_q        (signed'(feed_stage_sample_q[1][31:16])),
    .coefficient (feed_stage_odd_q[1] ? window_word_q[31:16] : window_word_q[15:0]),
    .out_valid   (window_valid),
    .out_i       (window_i),
    .out_q       (window_q)
  );

  // Window memory, shared with the ring while the estimator is disabled
  logic ring_window_pending_q;
  logic ring_window_blocked_q;
  logic [31:0] window_read_data_q;
  logic window_done_q;

  logic window_access;
  logic window_clk;
  logic window_may_feed;

  assign window_access = enable ? feed_window_read : window_request;

  // Leave the restart out of the gate's enable, for the same reason as at the
  // overlap buffer
  assign window_may_feed = !feed_position_q[0] && (buffer_count_q != 2'd0 || flush_q);

  clock_gate u_window_clock_gate (
    .clk         (clk),
    .enable      (reset || (enable ? window_may_feed : window_request)),
    .test_enable (scan_en),
    .clk_gated   (window_clk)
  );

  sram_256x32 u_window_ram (
    .clk        (window_clk),
    .enable     (window_access),
    .write      (!enable && window_request && window_write),
    .address    (enable ? feed_position_q[8:1] : window_address),
    .write_data (window_write_data),
    .read_data  (window_ram_data)
  );

  // Answer a ring access two cycles later, with zero data if refused
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_window_pending_q <= 1'b0;
      window_done_q <= 1'b0;
    end else begin
      ring_window_pending_q <= window_request;
      window_done_q <= ring_window_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (window_request)
      ring_window_blocked_q <= enable;
  end

  logic window_reply_clk;

  clock_gate u_window_reply_clock_gate (
    .clk         (clk),
    .enable      (reset || ring_window_pending_q),
    .test_enable (scan_en),
    .clk_gated   (window_reply_clk)
  );

  always_ff @(posedge window_reply_clk)
    window_read_data_q <= ring_window_blocked_q ? 32'd0 : window_ram_data;

  assign window_read_data = window_read_data_q;
  assign window_done = window_done_q;

  // FFT
  logic               fft_valid;
  logic signed [15:0] fft_i;
  logic signed [15:0] fft_q;
  logic [8:0]         fft_index;

  fft512 u_fft (
    .clk          (clk),
    .clk_gated    (clk_gated),
    .clock_enable (enable),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (window_valid),
    .in_i         (window_i),
    .in_q         (window_q),
    .out_valid    (fft_valid),
    .out_i        (fft_i),
    .out_q        (fft_q),
    .out_index    (fft_index)
  );

  // Follow each segment's tag to its outputs
  // Position 0 of a segment leaves the FFT after its own last sample went in,
  // and long before the next segment's last sample.
  tag_t output_tag_q;
  tag_t output_tag;

  assign output_tag = (fft_index == 9'd0) ? completed_tag_q : output_tag_q;

  always_ff @(posedge clk_gated) begin
    if (reset || restart)
      output_tag_q <= NO_TAG;
    else if (fft_valid && fft_index == 9'd0)
      output_tag_q <= settle_start ? NO_TAG : completed_tag_q;
    else if (settle_start)
      output_tag_q.valid <= 1'b0;
  end

  // Power and accumulation into the active bank
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];
  logic        bank_read_select_q;
  logic        result_valid;
  logic        result_last;
  logic [7:0]  result_word;
  logic [7:0]  result_address;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic        active_bank_q;

  power_accumulator u_power_accumulator (
    .clk             (clk_gated),
    .memory_clk      (clk),
    .clock_enable    (enable),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (restart),
    .in_valid        (fft_valid && output_tag.valid && !settle_start && !restart),
    .in_first        (output_tag.first),
    .in_last         (output_tag.last),
    .in_index        (fft_index),
    .in_i            (fft_i),
    .in_q            (fft_q),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_select_q ? bank_read_data[1] : bank_read_data[0]),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_word     (result_word),
    .result_address  (result_address),
    .result_low      (result_low),
    .result_high     (result_high)
  );

  // Each bank serves the accumulator while active and the ring while idle
  logic spectrum_pending_q;
  logic spectrum_bank_q;
  logic spectrum_high_q;
  logic [31:0] spectrum_read_data_q;
  logic spectrum_done_q;

  logic bank0_access;
  logic bank1_access;
  logic bank0_clk;
  logic bank1_clk;

  assign bank0_access = active_bank_q ? spectrum_request : bank_enable;
  assign bank1_access = active_bank_q ? bank_enable : spectrum_request;

  clock_gate u_bank0_clock_gate (
    .clk         (clk),
    .enable      (reset || bank0_access),
    .test_enable (scan_en),
    .clk_gated   (bank0_clk)
  );

  clock_gate u_bank1_clock_gate (
    .clk         (clk),
    .enable      (reset || bank1_access),
    .test_enable (scan_en),
    .clk_gated   (bank1_clk)
  );

  sram_256x64 u_acc_bank0 (
    .clk        (bank0_clk),
    .enable     (bank0_access),
    .write      (!active_bank_q && bank_write),
    .address    (active_bank_q ? spectrum_address[7:0] : bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_acc_bank1 (
    .clk        (bank1_clk),
    .enable     (bank1_access),
    .write      (active_bank_q && bank_write),
    .address    (active_bank_q ? bank_address : spectrum_address[7:0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (bank_enable && !bank_write)
      bank_read_select_q <= active_bank_q;
  end

  // Read the idle bank for the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      spectrum_pending_q <= 1'b0;
      spectrum_done_q <= 1'b0;
    end else begin
      spectrum_pending_q <= spectrum_request;
      spectrum_done_q <= spectrum_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_request) begin
      spectrum_bank_q <= !active_bank_q;
      spectrum_high_q <= spectrum_address[8];
    end
  end

  logic spectrum_reply_clk;

  clock_gate u_spectrum_reply_clock_gate (
    .clk         (clk),
    .enable      (reset || spectrum_pending_q),
    .test_enable (scan_en),
    .clk_gated   (spectrum_reply_clk)
  );

  always_ff @(posedge spectrum_reply_clk) begin
    if (spectrum_high_q)
      spectrum_read_data_q <= bank_read_data[spectrum_bank_q][63:32];
    else
      spectrum_read_data_q <= bank_read_data[spectrum_bank_q][31:0];
  end

  assign spectrum_read_data = spectrum_read_data_q;
  assign spectrum_done = spectrum_done_q;

  // Swap the banks when the last word of an average is written
  logic        average_written;
  logic [15:0] avg_count_q;

  assign average_written = result_valid && result_last && result_word == 8'd255;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      active_bank_q <= 1'b0;
      avg_count_q <= '0;
    end else if (average_written && !hold) begin
      active_bank_q <= !active_bank_q;
      avg_count_q <= avg_count_q + 16'd1;
    end
  end

  assign active_bank = active_bank_q;
  assign avg_count = avg_count_q;

  // Pass the last segment's bins to the band sums one at a time
  // Words are written at most every other cycle, so bin k + 256 of a word
  // goes out in the cycle after bin k.
  logic        bin_valid_q;
  logic        bin_first_q;
  logic        bin_final_q;
  logic [8:0]  bin_number_q;
  logic [31:0] bin_value_q;
  logic        high_pending_q;
  logic        high_final_q;
  logic [7:0]  high_address_q;
  logic [31:0] high_value_q;
  logic        bins_done_q;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      bin_valid_q <= 1'b0;
      high_pending_q <= 1'b0;
      bins_done_q <= 1'b0;
    end else begin
      bin_valid_q <= (result_valid && result_last) || high_pending_q;
      high_pending_q <= result_valid && result_last;
      bins_done_q <= bin_valid_q && bin_final_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (high_pending_q) begin
      bin_first_q <= 1'b0;
      bin_final_q <= high_final_q;
      bin_number_q <= {1'b1, high_address_q};
      bin_value_q <= high_value_q;
    end else begin
      bin_first_q <= result_word == 8'd0;
      bin_final_q <= 1'b0;
      bin_number_q <= {1'b0, result_address};
      bin_value_q <= result_low;
    end
    high_final_q <= result_word == 8'd255;
    high_address_q <= result_address;
    high_value_q <= result_high;
  end

  // Signal the average once the band sums hold it
  assign avg_done = bins_done_q;

  // Gate the band sums on bins and on the final bin
  logic bin_clk;
  logic total_clk;

  clock_gate u_bin_clock_gate (
    .clk         (clk),
    .enable      (reset || (enable && bin_valid_q)),
    .test_enable (scan_en),
    .clk_gated   (bin_clk)
  );

  clock_gate u_total_clock_gate (
    .clk         (clk),
    .enable      (reset || (enable && bin_valid_q && bin_final_q)),
    .test_enable (scan_en),
    .clk_gated   (total_clk)
  );

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_band
    band_integrator u_chan (
      .bin_clk   (bin_clk),
      .total_clk (total_clk),
      .reset     (reset),
      .in_first  (bin_first_q),
      .in_bin    (bin_number_q),
      .in_value  (bin_value_q),
      .lo        (chan_lo[carrier]),
      .hi        (chan_hi[carrier]),
      .sum       (chan_sum[carrier])
    );

    band_integrator u_lower (
      .bin_clk   (bin_clk),
      .total_clk (total_clk),
      .reset     (reset),
      .in_first  (bin_first_q),
      .in_bin    (bin_number_q),
      .in_value  (bin_value_q),
      .lo        (lower_lo[carrier]),
      .hi        (lower_hi[carrier]),
      .sum       (lower_sum[carrier])
    );

    band_integrator u_upper (
      .bin_clk   (bin_clk),
      .total_clk (total_clk),
      .reset     (reset),
      .in_first  (bin_first_q),
      .in_bin    (bin_number_q),
      .in_value  (bin_value_q),
      .lo        (upper_lo[carrier]),
      .hi        (upper_hi[carrier]),
      .sum       (upper_sum[carrier])
    );
  end

endmodule

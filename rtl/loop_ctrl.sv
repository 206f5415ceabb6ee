// Loop controller

module loop_ctrl #(
  parameter int NUM_CARRIERS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        loop_enable,
  input  logic [NUM_CARRIERS-1:0] carrier_enable,
  input  logic        avg_done,
  input  logic        avg_last_sample,
  input  logic [NUM_CARRIERS-1:0][40:0]  chan_sum,
  input  logic [NUM_CARRIERS-1:0][40:0]  lower_sum,
  input  logic [NUM_CARRIERS-1:0][40:0]  upper_sum,
  input  logic [15:0] aclr_limit,
  input  logic [15:0] gain_step,
  input  logic [15:0] gain_min,
  input  logic [15:0] gain_max,
  input  logic [NUM_CARRIERS-1:0][1:0]   filter,
  input  logic [NUM_CARRIERS-1:0][15:0]  gain,
  input  logic [4:0]  sample_phase,
  output logic        update,
  output logic [NUM_CARRIERS-1:0][1:0]   new_filter,
  output logic [NUM_CARRIERS-1:0][15:0]  new_gain,
  output logic        settle_start,
  output logic [15:0] loop_latency,
  output logic [15:0] loop_status
);

  localparam int INDEX_BITS = NUM_CARRIERS > 1 ? $clog2(NUM_CARRIERS) : 1;
  localparam logic [INDEX_BITS-1:0] LAST_CARRIER = INDEX_BITS'(NUM_CARRIERS - 1);
  localparam int ENTRIES = 2 ** INDEX_BITS;

  // An average completes at least one FFT length after its last sample, and the last
  // samples of two averages are at least one hop (576 cycles) apart.
  localparam logic [15:0] MIN_AGE = 16'd512;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MULTIPLY,
    STATE_JUDGE
  } state_t;

  state_t                  state_q;
  logic [INDEX_BITS-1:0]   carrier_q;
  logic [2:0]              digit_count_q;
  logic [15:0]             limit_q;
  logic [40:0]             single_q;
  logic [42:0]             triple_q;
  logic [40:0]             high_q;

  logic [INDEX_BITS-1:0]   load_carrier;
  logic [40:0]             chan_selected;
  logic [42:0]             multiple;
  logic [42:0]             partial_sum;
  logic                    load;
  logic [32:0]             threshold;
  logic                    fails;
  logic                    judged_changed;

  logic [1:0]              down_filter_q;
  logic [15:0]             down_gain_q;
  logic [15:0]             up_gain_q;
  logic                    down_changed;
  logic                    up_changed;
  logic [1:0]              selected_filter_q;
  logic [15:0]             selected_gain_q;
  logic [16:0]             lowered_q;
  logic [16:0]             raised_q;
  logic                    any_changed_q;
  logic [NUM_CARRIERS-1:0] results_q;
  logic [7:0]              judged_count_q;
  logic                    pending_q;

  logic [15:0]             now_q;
  logic [15:0]             latest_stamp_q;
  logic [15:0]             previous_stamp_q;
  logic [15:0]             base_stamp_q;

  // Pad the carrier inputs to a power of two
  // The carrier index never passes the last carrier, but at three carriers
  // its two bits can name a fourth entry. The padded entries read zero, so
  // that no read of the index lies outside its array.
  logic [ENTRIES-1:0]       enable_entry;
  logic [ENTRIES-1:0][40:0] chan_entry;
  logic [ENTRIES-1:0][40:0] lower_entry;
  logic [ENTRIES-1:0][40:0] upper_entry;
  logic [ENTRIES-1:0][1:0]  filter_entry;
  logic [ENTRIES-1:0][15:0] gain_entry;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    if (entry < NUM_CARRIERS) begin : g_carrier
      assign enable_entry[entry] = carrier_enable[entry];
      assign chan_entry[entry]   = chan_sum[entry];
      assign lower_entry[entry]  = lower_sum[entry];
      assign upper_entry[entry]  = upper_sum[entry];
      assign filter_entry[entry] = filter[entry];
      assign gain_entry[entry]   = gain[entry];
    end else begin : g_unused
      assign enable_entry[entry] = 1'b0;
      assign chan_entry[entry]   = '0;
      assign lower_entry[entry]  = '0;
      assign upper_entry[entry]  = '0;
      assign filter_entry[entry] = '0;
      assign gain_entry[entry]   = '0;
    end
  end

  // Load a carrier's channel sum and its triple
  assign load = (state_q == STATE_IDLE && avg_done && loop_enable)
             || (state_q == STATE_JUDGE && carrier_q != LAST_CARRIER);
  assign load_carrier  = state_q == STATE_IDLE ? '0 : carrier_q + 1'b1;
  assign chan_selected = chan_entry[load_carrier];

  // Multiply by ACLR_LIMIT two bits a step, least significant first. Bits shifted out
  // below the kept 41 never carry into the bits that are compared, so they are dropped.
  always_comb
    case (limit_q[1:0])
      2'd0:    multiple = 43'd0;
      2'd1:    multiple = {2'd0, single_q};
      2'd2:    multiple = {1'b0, single_q, 1'b0};
      default: multiple = triple_q;
    endcase

  assign partial_sum = {2'd0, high_q} + multiple;

  // Gate the multiplier, which runs only for a load and the steps after it
  logic operand_clk;
  logic multiply_clk;
  logic prepare_clk;

  clock_gate u_operand_clock_gate (
    .clk        (clk),
    .enable     (reset || load),
    .test_enable(scan_en),
    .clk_gated  (operand_clk)
  );

  clock_gate u_multiply_clock_gate (
    .clk        (clk),
    .enable     (reset || load || state_q == STATE_MULTIPLY),
    .test_enable(scan_en),
    .clk_gated  (multiply_clk)
  );

  always_ff @(posedge operand_clk) begin
    single_q <= chan_selected;
    triple_q <= {2'd0, chan_selected} + {1'b0, chan_selected, 1'b0};
  end

  always_ff @(posedge multiply_clk) begin
    if (load) begin
      limit_q <= aclr_limit;
      high_q  <= 41'd0;
    end else begin
      limit_q <= {2'd0, limit_q[15:2]};
      high_q  <= partial_sum[42:2];
    end
  end

  // Prepare both outcomes of the carrier being multiplied
  // These stages are read only in the judge cycle, which always follows eight
  // multiply cycles of the same carrier, so they run only while it multiplies.
  clock_gate u_prepare_clock_gate (
    .clk        (clk),
    .enable     (reset || state_q == STATE_MULTIPLY),
    .test_enable(scan_en),
    .clk_gated  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    selected_filter_q <= filter_entry[carrier_q];
    selected_gain_q   <= gain_entry[carrier_q];
    lowered_q <= {1'b0, gain_entry[carrier_q]} - {1'b0, gain_step};
    raised_q  <= {1'b0, gain_entry[carrier_q]} + {1'b0, gain_step};
  end

  always_ff @(posedge prepare_clk) begin
    if (selected_filter_q != 2'd3)
      down_filter_q <= selected_filter_q + 2'd1;
    else
      down_filter_q <= selected_filter_q;

    if (selected_filter_q != 2'd3)
      down_gain_q <= selected_gain_q;
    else if (lowered_q[16] || lowered_q[15:0] < gain_min)
      down_gain_q <= selected_gain_q < gain_min ? selected_gain_q : gain_min;
    else
      down_gain_q <= lowered_q[15:0];

    if (raised_q > {1'b0, gain_max})
      up_gain_q <= selected_gain_q > gain_max ? selected_gain_q : gain_max;
    else
      up_gain_q <= raised_q[15:0];
  end

  assign down_changed = down_filter_q != selected_filter_q || down_gain_q != selected_gain_q;
  assign up_changed   = up_gain_q != selected_gain_q;

  // Judge the carrier against the product
  assign threshold = high_q[40:8];
  assign fails = lower_entry[carrier_q] > {8'd0, threshold} || upper_entry[carrier_q] > {8'd0, threshold};
  assign judged_changed = enable_entry[carrier_q] && (fails ? down_changed : up_changed);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= STATE_IDLE;
      carrier_q      <= '0;
      digit_count_q  <= 3'd0;
      any_changed_q  <= 1'b0;
      results_q      <= '0;
      judged_count_q <= 8'd0;
      update         <= 1'b0;
    end else begin
      update <= 1'b0;
      case (state_q)
        STATE_IDLE:
          if (load) begin
            state_q       <= STATE_MULTIPLY;
            any_changed_q <= 1'b0;
          end
        STATE_MULTIPLY: begin
          digit_count_q <= digit_count_q + 3'd1;
          if (digit_count_q == 3'd7)
            state_q <= STATE_JUDGE;
        end
        default: begin
          results_q[carrier_q] <= enable_entry[carrier_q] && fails;
          any_changed_q <= any_changed_q || judged_changed;
          if (carrier_q == LAST_CARRIER) begin
            state_q        <= STATE_IDLE;
            carrier_q      <= '0;
            judged_count_q <= judged_count_q + 8'd1;
            update         <= any_changed_q || judged_changed;
          end else begin
            state_q   <= STATE_MULTIPLY;
            carrier_q <= carrier_q + 1'b1;
          end
        end
      endcase
    end
  end

  // Hold the new settings, unchanged for a carrier that takes no step
  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_carrier
    logic judge_clk;

    clock_gate u_judge_clock_gate (
      .clk        (clk),
      .enable     (reset || (state_q == STATE_JUDGE && carrier_q == INDEX_BITS'(carrier))),
      .test_enable(scan_en),
      .clk_gated  (judge_clk)
    );

    always_ff @(posedge judge_clk)
      if (!carrier_enable[carrier]) begin
        new_filter[carrier] <= selected_filter_q;
        new_gain[carrier]   <= selected_gain_q;
      end else if (fails) begin
        new_filter[carrier] <= down_filter_q;
        new_gain[carrier]   <= down_gain_q;
      end else begin
        new_filter[carrier] <= selected_filter_q;
        new_gain[carrier]   <= up_gain_q;
      end
  end

  // Signal the sample instant at which the step takes effect
  always_ff @(posedge clk) begin
    if (reset)
      pending_q <= 1'b0;
    else if (update)
      pending_q <= 1'b1;
    else if (settle_start)
      pending_q <= 1'b0;
  end

  assign settle_start = pending_q && sample_phase == 5'd0;

  // Time the step from the last sample of its average
  // The stamps of the last samples stay on the core clock, because a gate
  // enable would pass the estimator's last-sample decision, which itself waits
  // for settle_start from here.
  always_ff @(posedge clk) begin
    if (reset) begin
      now_q            <= 16'd0;
      latest_stamp_q   <= 16'd0;
      previous_stamp_q <= 16'd0;
    end else begin
      now_q <= now_q + 16'd1;
      if (avg_last_sample) begin
        latest_stamp_q   <= now_q;
        previous_stamp_q <= latest_stamp_q;
      end
    end
  end

  // Gate the base stamp and the latency on their own events
  logic base_clk;
  logic latency_clk;

  clock_gate u_base_clock_gate (
    .clk        (clk),
    .enable     (reset || (state_q == STATE_IDLE && load)),
    .test_enable(scan_en),
    .clk_gated  (base_clk)
  );

  clock_gate u_latency_clock_gate (
    .clk        (clk),
    .enable     (reset || settle_start),
    .test_enable(scan_en),
    .clk_gated  (latency_clk)
  );

  // With one segment an average, the next average's last sample can arrive
  // before this average completes, and is then too young to be its own.
  always_ff @(posedge base_clk) begin
    if (reset)
      base_stamp_q <= 16'd0;
    else
      base_stamp_q <= now_q - latest_stamp_q < MIN_AGE ? previous_stamp_q : latest_stamp_q;
  end

  always_ff @(posedge latency_clk) begin
    if (reset)
      loop_latency <= 16'd0;
    else
      loop_latency <= now_q - base_stamp_q;
  end

  assign loop_status = {judged_count_q, 5'd0, 3'(results_q)};

endmodule

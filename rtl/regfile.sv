// Register file

module regfile #(
  parameter int NUM_CARRIERS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Requests and replies
  output logic        request_read_enable,
  input  logic [47:0] request_read_data,
  input  logic        request_empty,
  output logic        reply_write_enable,
  output logic [47:0] reply_write_data,

  // Control
  output logic        estimator_enable,
  output logic        loop_enable,
  output logic        hold,
  output logic        lane_resync,
  output logic [NUM_CARRIERS-1:0] carrier_enable,
  output logic [8:0]  avg_segments,
  output logic [15:0] settle_cycles,
  output logic [8:0]  release_delay,
  output logic [15:0] aclr_limit,
  output logic [15:0] gain_step,
  output logic [15:0] gain_min,
  output logic [15:0] gain_max,

  // Carrier settings
  output logic [NUM_CARRIERS-1:0][1:0]   filter,
  output logic [NUM_CARRIERS-1:0][15:0]  gain,
  output logic [NUM_CARRIERS-1:0][31:0]  frequency,
  output logic [NUM_CARRIERS-1:0][8:0]   chan_lo,
  output logic [NUM_CARRIERS-1:0][8:0]   chan_hi,
  output logic [NUM_CARRIERS-1:0][8:0]   lower_lo,
  output logic [NUM_CARRIERS-1:0][8:0]   lower_hi,
  output logic [NUM_CARRIERS-1:0][8:0]   upper_lo,
  output logic [NUM_CARRIERS-1:0][8:0]   upper_hi,

  // Status
  input  logic        released,
  input  logic [3:0]  lane_in_data,
  input  logic        active_bank,
  input  logic        settling,
  input  logic [15:0] avg_count,
  input  logic [15:0] loop_latency,
  input  logic [15:0] loop_status,
  input  logic [31:0] release_time,
  input  logic [31:0] release_sample,
  input  logic [NUM_CARRIERS-1:0][40:0]  chan_sum,
  input  logic [NUM_CARRIERS-1:0][40:0]  lower_sum,
  input  logic [NUM_CARRIERS-1:0][40:0]  upper_sum,

  // Events
  input  logic        underrun_pulse,
  input  logic        framing_pulse,
  input  logic        overflow_pulse,
  input  logic        release_break_pulse,
  input  logic        sysref_phase_pulse,
  input  logic [3:0]  lane_code_error_toggle,
  input  logic [3:0]  lane_align_error_toggle,
  input  logic [3:0]  lane_sync_loss_toggle,
  input  logic [3:0]  lane_drop_toggle,

  // Loop steps
  input  logic        loop_update,
  input  logic [NUM_CARRIERS-1:0][1:0]   loop_filter,
  input  logic [NUM_CARRIERS-1:0][15:0]  loop_gain,

  // Window and spectrum access
  output logic        window_request,
  output logic        window_write,
  output logic [7:0]  window_address,
  output logic [31:0] window_write_data,
  input  logic [31:0] window_read_data,
  input  logic        window_done,
  output logic        spectrum_request,
  output logic [8:0]  spectrum_address,
  input  logic [31:0] spectrum_read_data,
  input  logic        spectrum_done
);

  localparam logic [31:0] ID_VALUE = 32'h4244_5543;
  localparam logic [1:0]  KIND_REPLY = 2'd2;
  localparam logic [1:0]  KIND_ERROR = 2'd3;
  localparam logic [31:0] CODE_UNMAPPED = 32'd3;
  localparam logic [31:0] CODE_REFUSED = 32'd4;

  localparam logic [10:0] ADDRESS_ID             = 11'h000;
  localparam logic [10:0] ADDRESS_PARAMS         = 11'h001;
  localparam logic [10:0] ADDRESS_CONTROL        = 11'h002;
  localparam logic [10:0] ADDRESS_STATUS         = 11'h003;
  localparam logic [10:0] ADDRESS_FLAGS          = 11'h004;
  localparam logic [10:0] ADDRESS_AVG_COUNT      = 11'h005;
  localparam logic [10:0] ADDRESS_AVG_SEGMENTS   = 11'h006;
  localparam logic [10:0] ADDRESS_SETTLE_CYCLES  = 11'h007;
  localparam logic [10:0] ADDRESS_RELEASE_DELAY  = 11'h008;
  localparam logic [10:0] ADDRESS_ACLR_LIMIT     = 11'h009;
  localparam logic [10:0] ADDRESS_LOOP_LATENCY   = 11'h00A;
  localparam logic [10:0] ADDRESS_LOOP_STATUS    = 11'h00B;
  localparam logic [10:0] ADDRESS_GAIN_STEP      = 11'h00C;
  localparam logic [10:0] ADDRESS_GAIN_MIN       = 11'h00D;
  localparam logic [10:0] ADDRESS_GAIN_MAX       = 11'h00E;
  localparam logic [10:0] ADDRESS_RELEASE_TIME   = 11'h00F;
  localparam logic [10:0] ADDRESS_RELEASE_SAMPLE = 11'h100;

  localparam logic [3:0] OFFSET_FILTER          = 4'h0;
  localparam logic [3:0] OFFSET_GAIN            = 4'h1;
  localparam logic [3:0] OFFSET_FREQ            = 4'h2;
  localparam logic [3:0] OFFSET_CHAN_BAND       = 4'h3;
  localparam logic [3:0] OFFSET_LOWER_BAND      = 4'h4;
  localparam logic [3:0] OFFSET_UPPER_BAND      = 4'h5;
  localparam logic [3:0] OFFSET_CHAN_SUM        = 4'h6;
  localparam logic [3:0] OFFSET_CHAN_SUM_HIGH   = 4'h7;
  localparam logic [3:0] OFFSET_LOWER_SUM       = 4'h8;
  localparam logic [3:0] OFFSET_LOWER_SUM_HIGH  = 4'h9;
  localparam logic [3:0] OFFSET_UPPER_SUM       = 4'hA;
  localparam logic [3:0] OFFSET_UPPER_SUM_HIGH  = 4'hB;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_REPLY
  } state_t;

  state_t      state_q;
  logic [47:0] request_q;
  logic [47:0] reply_q;

  logic        is_write;
  logic [10:0] address;
  logic [31:0] write_data;
  logic        mapped;
  logic        writable;
  logic        refused;
  logic        bad_value;
  logic        is_window;
  logic        is_spectrum;
  logic [31:0] read_data;
  logic [31:0] error_code;
  logic        write_strobe;

  logic [4:0]  core_flags_q;
  logic [15:0] lane_flags_q;
  logic [4:0]  core_events;
  logic [15:0] lane_events;
  logic        flags_clear;
  logic [3:0]  code_error_seen_q;
  logic [3:0]  align_error_seen_q;
  logic [3:0]  sync_loss_seen_q;
  logic [3:0]  drop_seen_q;

  // Split the request
  assign is_write   = !request_q[46];
  assign address    = request_q[42:32];
  assign write_data = request_q[31:0];
  assign is_window   = address[10:8] == 3'b010;
  assign is_spectrum = address[10:9] == 2'b10;

  // Decode the address
  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b0;
    refused   = 1'b0;
    bad_value = 1'b0;
    read_data = 32'd0;
    case (address)
      ADDRESS_ID:             read_data = ID_VALUE;
      ADDRESS_PARAMS:         read_data = 32'(NUM_CARRIERS);
      ADDRESS_CONTROL: begin
        writable  = 1'b1;
        read_data = {25'd0, 3'(carrier_enable), lane_resync, hold, loop_enable, estimator_enable};
      end
      ADDRESS_STATUS:         read_data = {22'd0, settling, active_bank, 3'd0, lane_in_data, released};
      ADDRESS_FLAGS: begin
        writable  = 1'b1;
        read_data = {8'd0, lane_flags_q, 3'd0, core_flags_q};
      end
      ADDRESS_AVG_COUNT:      read_data = {16'd0, avg_count};
      ADDRESS_AVG_SEGMENTS: begin
        writable  = 1'b1;
        bad_value = write_data[8:0] == 9'd0 || write_data[8:0] > 9'd256;
        read_data = {23'd0, avg_segments};
      end
      ADDRESS_SETTLE_CYCLES: begin
        writable  = 1'b1;
        read_data = {16'd0, settle_cycles};
      end
      ADDRESS_RELEASE_DELAY: begin
        writable  = 1'b1;
        bad_value = write_data[8:0] > 9'd287;
        read_data = {23'd0, release_delay};
      end
      ADDRESS_ACLR_LIMIT: begin
        writable  = 1'b1;
        read_data = {16'd0, aclr_limit};
      end
      ADDRESS_LOOP_LATENCY:   read_data = {16'd0, loop_latency};
      ADDRESS_LOOP_STATUS:    read_data = {16'd0, loop_status};
      ADDRESS_GAIN_STEP: begin
        writable  = 1'b1;
        read_data = {16'd0, gain_step};
      end
      ADDRESS_GAIN_MIN: begin
        writable  = 1'b1;
        read_data = {16'd0, gain_min};
      end
      ADDRESS_GAIN_MAX: begin
        writable  = 1'b1;
        read_data = {16'd0, gain_max};
      end
      ADDRESS_RELEASE_TIME:   read_data = release_time;
      ADDRESS_RELEASE_SAMPLE: read_data = release_sample;
      default: begin
        mapped = is_window || is_spectrum;
        writable = is_window;
        refused = is_window && estimator_enable;
        for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
          if (address[10:4] == 7'(carrier + 1)) begin
            mapped = 1'b1;
            case (address[3:0])
              OFFSET_FILTER: begin
                writable  = 1'b1;
                refused   = loop_enable && is_write;
                read_data = {30'd0, filter[carrier]};
              end
              OFFSET_GAIN: begin
                writable  = 1'b1;
                refused   = loop_enable && is_write;
                read_data = {16'd0, gain[carrier]};
              end
              OFFSET_FREQ: begin
                writable  = 1'b1;
                read_data = frequency[carrier];
              end
              OFFSET_CHAN_BAND: begin
                writable  = 1'b1;
                read_data = {7'd0, chan_hi[carrier], 7'd0, chan_lo[carrier]};
              end
              OFFSET_LOWER_BAND: begin
                writable  = 1'b1;
                read_data = {7'd0, lower_hi[carrier], 7'd0, lower_lo[carrier]};
              end
              OFFSET_UPPER_BAND: begin
                writable  = 1'b1;
                read_data = {7'd0, upper_hi[carrier], 7'd0, upper_lo[carrier]};
              end
              OFFSET_CHAN_SUM:       read_data = chan_sum[carrier][31:0];
              OFFSET_CHAN_SUM_HIGH:  read_data = {23'd0, chan_sum[carrier][40:32]};
              OFFSET_LOWER_SUM:      read_data = lower_sum[carrier][31:0];
              OFFSET_LOWER_SUM_HIGH: read_data = {23'd0, lower_sum[carrier][40:32]};
              OFFSET_UPPER_SUM:      read_data = upper_sum[carrier][31:0];
              OFFSET_UPPER_SUM_HIGH: read_data = {23'd0, upper_sum[carrier][40:32]};
              default:               mapped = 1'b0;
            endcase
          end
        end
      end
    endcase
  end

  // Judge the access
  always_comb begin
    error_code = 32'd0;
    if (!mapped || (is_write && (!writable || bad_value)))
      error_code = CODE_UNMAPPED;
    else if (refused)
      error_code = CODE_REFUSED;
  end

  assign write_strobe = state_q == STATE_DECODE && is_write && error_code == 32'd0;

  // Sequence one request at a time
  // The crossing reads empty and full while either side is in reset, so a reply meets
  // a full crossing only then and is dropped. The ring node keeps at most four requests
  // in the core, so the crossing never fills otherwise.
  assign request_read_enable = state_q == STATE_IDLE && !request_empty;
  assign reply_write_enable  = state_q == STATE_REPLY;
  assign reply_write_data    = reply_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q          <= STATE_IDLE;
      window_request   <= 1'b0;
      spectrum_request <= 1'b0;
    end else begin
      window_request   <= 1'b0;
      spectrum_request <= 1'b0;
      case (state_q)
        STATE_IDLE:
          if (request_read_enable)
            state_q <= STATE_DECODE;
        STATE_DECODE: begin
          state_q <= STATE_REPLY;
          if (error_code == 32'd0 && (is_window || is_spectrum)) begin
            window_request   <= is_window;
            spectrum_request <= is_spectrum;
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT:
          if (window_done || spectrum_done)
            state_q <= STATE_REPLY;
        default:
          state_q <= STATE_IDLE;
      endcase
    end
  end

  // Load a reply when the decode answers at once or the memory access completes
  // A window or spectrum address is always mapped, and fails only as a spectrum
  // write or a window access with the estimator enabled, so the decode answers
  // at once unless the address is a memory that accepts the access.
  logic decode_reply;
  logic reply_load;
  logic reply_clk;

  assign decode_reply = !(is_window || is_spectrum)
                     || (is_write && is_spectrum)
                     || (is_window && estimator_enable);
  assign reply_load   = (state_q == STATE_DECODE && decode_reply)
                     || (state_q == STATE_WAIT && (window_done || spectrum_done));

  clock_gate u_reply_clock_gate (
    .clk        (clk),
    .enable     (reset || reply_load),
    .test_enable(scan_en),
    .clk_gated  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (state_q == STATE_WAIT && is_write)
      reply_q <= {KIND_REPLY, 3'd0, address, write_data};
    else if (state_q == STATE_WAIT)
      reply_q <= {KIND_REPLY, 3'd0, address, is_window ? window_read_data : spectrum_read_data};
    else if (error_code != 32'd0)
      reply_q <= {KIND_ERROR, 3'd0, address, error_code};
    else
      reply_q <= {KIND_REPLY, 3'd0, address, is_write ? write_data : read_data};
  end

  // Load the request as it is read from the crossing
  logic request_clk;

  clock_gate u_request_clock_gate (
    .clk        (clk),
    .enable     (reset || request_read_enable),
    .test_enable(scan_en),
    .clk_gated  (request_clk)
  );

  always_ff @(posedge request_clk)
    request_q <= request_read_data;

  assign window_write      = is_write;
  assign window_address    = address[7:0];
  assign window_write_data = write_data;
  assign spectrum_address  = address[8:0];

  // Control bits
  always_ff @(posedge clk) begin
    if (reset) begin
      estimator_enable <= 1'b0;
      loop_enable      <= 1'b0;
      hold             <= 1'b0;
      lane_resync      <= 1'b0;
      carrier_enable   <= '0;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      estimator_enable <= write_data[0];
      loop_enable      <= write_data[1];
      hold             <= write_data[2];
      lane_resync      <= write_data[3];
      carrier_enable   <= write_data[4 +: NUM_CARRIERS];
    end
  end

  // Gate each setting register on its own write
  // These addresses are always mapped and writable and never refused, so a
  // write to one fails only on a bad value.
  logic decode_write;
  logic avg_segments_clk;
  logic settle_cycles_clk;
  logic release_delay_clk;
  logic aclr_limit_clk;
  logic gain_step_clk;
  logic gain_min_clk;
  logic gain_max_clk;

  assign decode_write = state_q == STATE_DECODE && is_write;

  clock_gate u_avg_segments_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_AVG_SEGMENTS && !bad_value)),
    .test_enable(scan_en),
    .clk_gated  (avg_segments_clk)
  );

  clock_gate u_settle_cycles_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_SETTLE_CYCLES)),
    .test_enable(scan_en),
    .clk_gated  (settle_cycles_clk)
  );

  clock_gate u_release_delay_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_RELEASE_DELAY && !bad_value)),
    .test_enable(scan_en),
    .clk_gated  (release_delay_clk)
  );

  clock_gate u_aclr_limit_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_ACLR_LIMIT)),
    .test_enable(scan_en),
    .clk_gated  (aclr_limit_clk)
  );

  clock_gate u_gain_step_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_GAIN_STEP)),
    .test_enable(scan_en),
    .clk_gated  (gain_step_clk)
  );

  clock_gate u_gain_min_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_GAIN_MIN)),
    .test_enable(scan_en),
    .clk_gated  (gain_min_clk)
  );

  clock_gate u_gain_max_clock_gate (
    .clk        (clk),
    .enable     (reset || (decode_write && address == ADDRESS_GAIN_MAX)),
    .test_enable(scan_en),
    .clk_gated  (gain_max_clk)
  );

  always_ff @(posedge avg_segments_clk)
    avg_segments <= reset ? 9'd4 : write_data[8:0];

  always_ff @(posedge settle_cycles_clk)
    settle_cycles <= reset ? 16'd1024 : write_data[15:0];

  always_ff @(posedge release_delay_clk)
    release_delay <= reset ? 9'd32 : write_data[8:0];

  always_ff @(posedge aclr_limit_clk)
    aclr_limit <= reset ? 16'd530 : write_data[15:0];

  always_ff @(posedge gain_step_clk)
    gain_step <= reset ? 16'd1024 : write_data[15:0];

  always_ff @(posedge gain_min_clk)
    gain_min <= reset ? 16'd8192 : write_data[15:0];

  always_ff @(posedge gain_max_clk)
    gain_max <= reset ? 16'd32768 : write_data[15:0];

  // Carrier registers
  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_carrier
    logic       carrier_write;
    logic       carrier_decode;
    logic       loop_step;
    logic       gain_write;
    logic       gain_clk;
    logic       frequency_clk;
    logic       chan_clk;
    logic       lower_clk;
    logic       upper_clk;

    assign carrier_write  = write_strobe && address[10:4] == 7'(carrier + 1);
    assign carrier_decode = decode_write && address[10:4] == 7'(carrier + 1);
    assign loop_step      = loop_update && loop_enable;

    // Ring writes to FILTER and GAIN are refused while the loop is enabled, so
    // they never meet a loop step.
    assign gain_write = carrier_decode && address[3:0] == OFFSET_GAIN && !loop_enable;

    always_ff @(posedge clk) begin
      if (reset)
        filter[carrier] <= 2'd0;
      else if (carrier_write && address[3:0] == OFFSET_FILTER)
        filter[carrier] <= write_data[1:0];
      else if (loop_step)
        filter[carrier] <= loop_filter[carrier];
    end

    // Gate the wider registers on their own writes
    clock_gate u_gain_clock_gate (
      .clk        (clk),
      .enable     (reset || gain_write || loop_step),
      .test_enable(scan_en),
      .clk_gated  (gain_clk)
    );

    clock_gate u_frequency_clock_gate (
      .clk        (clk),
      .enable     (reset || (carrier_decode && address[3:0] == OFFSET_FREQ)),
      .test_enable(scan_en),
      .clk_gated  (frequency_clk)
    );

    clock_gate u_chan_clock_gate (
      .clk        (clk),
      .enable     (reset || (carrier_decode && address[3:0] == OFFSET_CHAN_BAND)),
      .test_enable(scan_en),
      .clk_gated  (chan_clk)
    );

    clock_gate u_lower_clock_gate (
      .clk        (clk),
      .enable     (reset || (carrier_decode && address[3:0] == OFFSET_LOWER_BAND)),
      .test_enable(scan_en),
      .clk_gated  (lower_clk)
    );

    clock_gate u_upper_clock_gate (
      .clk        (clk),
      .enable     (reset || (carrier_decode && address[3:0] == OFFSET_UPPER_BAND)),
      .test_enable(scan_en),
      .clk_gated  (upper_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (reset)
        gain[carrier] <= 16'd32768;
      else if (gain_write)
        gain[carrier] <= write_data[15:0];
      else
        gain[carrier] <= loop_gain[carrier];
    end

    always_ff @(posedge frequency_clk)
      frequency[carrier] <= reset ? 32'd0 : write_data;

    always_ff @(posedge chan_clk) begin
      chan_lo[carrier] <= reset ? 9'd1 : write_data[8:0];
      chan_hi[carrier] <= reset ? 9'd0 : write_data[24:16];
    end

    always_ff @(posedge lower_clk) begin
      lower_lo[carrier] <= reset ? 9'd1 : write_data[8:0];
      lower_hi[carrier] <= reset ? 9'd0 : write_data[24:16];
    end

    always_ff @(posedge upper_clk) begin
      upper_lo[carrier] <= reset ? 9'd1 : write_data[8:0];
      upper_hi[carrier] <= reset ? 9'd0 : write_data[24:16];
    end
  end

  // Sticky flags
  // A word refused while no release runs sets no dropped flag, since a
  // realignment refuses words on every lane that keeps running.
  assign lane_events = {(lane_drop_toggle ^ drop_seen_q) & {4{released}},
                        lane_sync_loss_toggle ^ sync_loss_seen_q,
                        lane_align_error_toggle ^ align_error_seen_q,
                        lane_code_error_toggle ^ code_error_seen_q};
  // Count a starved instant only when some path takes it
  assign core_events = {sysref_phase_pulse, release_break_pulse, overflow_pulse,
                        framing_pulse, underrun_pulse && carrier_enable != '0};
  assign flags_clear = write_strobe && address == ADDRESS_FLAGS;

  // Follow the lane toggles during reset too, so a toggle left from before the reset
  // sets no flag.
  always_ff @(posedge clk) begin
    code_error_seen_q  <= lane_code_error_toggle;
    align_error_seen_q <= lane_align_error_toggle;
    sync_loss_seen_q   <= lane_sync_loss_toggle;
    drop_seen_q        <= lane_drop_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_flags_q <= 5'd0;
      lane_flags_q <= 16'd0;
    end else if (flags_clear) begin
      core_flags_q <= (core_flags_q & ~write_data[4:0]) | core_events;
      lane_flags_q <= (lane_flags_q & ~write_data[23:8]) | lane_events;
    end else begin
      core_flags_q <= core_flags_q | core_events;
      lane_flags_q <= lane_flags_q | lane_events;
    end
  end

endmodule

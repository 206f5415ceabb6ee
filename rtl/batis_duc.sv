// Batis-DUC top level

module batis_duc #(
  parameter int NUM_CARRIERS = 1
) (
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Through bus
  input  logic [271:0] thru_in,
  output logic [271:0] thru_out,

  // Carrier input
  input  logic [63:0]  s_carrier_tdata,
  input  logic         s_carrier_tvalid,
  input  logic         s_carrier_tlast,
  output logic         s_carrier_tready,

  // DAC output
  output logic [31:0]  m_dac_tdata,
  output logic         m_dac_tvalid,
  input  logic         m_dac_tready,

  input  logic         sysref,

  // Observation lanes
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [39:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [39:0]  lane1_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [39:0]  lane2_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [39:0]  lane3_data,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [2:0]   ring_node_id,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core clock and reset
  logic core_clk_muxed;
  logic core_reset;

  clock_mux u_core_clock_mux (
    .clk_functional(core_clk),
    .clk_test      (test_clk),
    .select_test   (test_mode),
    .clk_out       (core_clk_muxed)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk_muxed),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  // Ring clock and reset
  logic ring_clk_muxed;
  logic ring_reset;

  clock_mux u_ring_clock_mux (
    .clk_functional(ring_clk),
    .clk_test      (test_clk),
    .select_test   (test_mode),
    .clk_out       (ring_clk_muxed)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk_muxed),
    .rst_n_async(ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // Through bus
  thru_pipe u_thru_pipe (
    .clk     (core_clk_muxed),
    .thru_in (thru_in),
    .thru_out(thru_out)
  );

  // Register file outputs
  logic                                 estimator_enable;
  logic                                 loop_enable;
  logic                                 hold;
  logic                                 lane_resync;
  logic [NUM_CARRIERS-1:0]              carrier_enable;
  logic [8:0]                           avg_segments;
  logic [15:0]                          settle_cycles;
  logic [8:0]                           release_delay;
  logic [15:0]                          aclr_limit;
  logic [15:0]                          gain_step;
  logic [15:0]                          gain_min;
  logic [15:0]                          gain_max;
  logic [NUM_CARRIERS-1:0][1:0]         filter;
  logic [NUM_CARRIERS-1:0][15:0]        gain;
  logic [NUM_CARRIERS-1:0][31:0]        frequency;
  logic [NUM_CARRIERS-1:0][8:0]         chan_lo;
  logic [NUM_CARRIERS-1:0][8:0]         chan_hi;
  logic [NUM_CARRIERS-1:0][8:0]         lower_lo;
  logic [NUM_CARRIERS-1:0][8:0]         lower_hi;
  logic [NUM_CARRIERS-1:0][8:0]         upper_lo;
  logic [NUM_CARRIERS-1:0][8:0]         upper_hi;

  // Carrier input
  logic [4:0]                           sample_phase;
  logic [NUM_CARRIERS-1:0][15:0]        sample_i;
  logic [NUM_CARRIERS-1:0][15:0]        sample_q;
  logic                                 underrun_pulse;
  logic                                 framing_pulse;

  carrier_ingress #(.NUM_CARRIERS(NUM_CARRIERS)) u_carrier_ingress (
    .clk             (core_clk_muxed),
    .reset           (core_reset),
    .s_carrier_tdata (s_carrier_tdata),
    .s_carrier_tvalid(s_carrier_tvalid),
    .s_carrier_tready(s_carrier_tready),
    .s_carrier_tlast (s_carrier_tlast),
    .sample_phase    (sample_phase),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .underrun_pulse  (underrun_pulse),
    .framing_pulse   (framing_pulse)
  );

  // Carrier paths, each on its own gated clock
  logic [NUM_CARRIERS-1:0][15:0]        path_i;
  logic [NUM_CARRIERS-1:0][15:0]        path_q;
  logic [NUM_CARRIERS-1:0]              path_valid;

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_carrier
    logic path_clk;
    logic path_active;

    // Keep the clock running until the last taken instant has left the path
    clock_gate u_carrier_clock_gate (
      .clk        (core_clk_muxed),
      .enable     (core_reset | carrier_enable[carrier] | path_active),
      .test_enable(scan_en),
      .clk_gated  (path_clk)
    );

    carrier_path u_carrier_path (
      .clk          (path_clk),
      .core_clk     (core_clk_muxed),
      .scan_en      (scan_en),
      .reset        (core_reset),
      .sample_phase (sample_phase),
      .enable       (carrier_enable[carrier]),
      .sample_i     (sample_i[carrier]),
      .sample_q     (sample_q[carrier]),
      .filter_select(filter[carrier]),
      .gain         (gain[carrier]),
      .frequency    (frequency[carrier]),
      .out_i        (path_i[carrier]),
      .out_q        (path_q[carrier]),
      .out_valid    (path_valid[carrier]),
      .active       (path_active)
    );
  end

  // Composite DAC stream
  logic overflow_pulse;

  combiner #(.NUM_CARRIERS(NUM_CARRIERS)) u_combiner (
    .clk           (core_clk_muxed),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .path_i        (path_i),
    .path_q        (path_q),
    .path_valid    (path_valid[0]),
    .m_dac_tdata   (m_dac_tdata),
    .m_dac_tvalid  (m_dac_tvalid),
    .m_dac_tready  (m_dac_tready),
    .overflow_pulse(overflow_pulse)
  );

  // Observation lanes
  logic [3:0]       lane_clk_port;
  logic [3:0]       lane_rst_n_port;
  logic [3:0][39:0] lane_data_port;

  assign lane_clk_port   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n_port = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data_port  = {lane3_data, lane2_data, lane1_data, lane0_data};

  logic [3:0]       lane_fifo_read_enable;
  logic [3:0][33:0] lane_fifo_read_data;
  logic [3:0]       lane_fifo_empty;
  logic [3:0][4:0]  lane_fifo_level;
  logic [3:0]       lane_fifo_ready;
  logic [3:0]       lane_in_data;
  logic [3:0]       lane_code_error_toggle;
  logic [3:0]       lane_align_error_toggle;
  logic [3:0]       lane_sync_loss_toggle;
  logic [3:0]       lane_drop_toggle;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic        lane_reset;
    logic        resync;
    logic        fifo_write_enable;
    logic [33:0] fifo_write_data;
    logic        fifo_write_ready;
    logic        fifo_write_full;
    logic        fifo_peer_reset;
    logic        in_data;
    logic        code_error_toggle;
    logic        align_error_toggle;
    logic        sync_loss_toggle;
    logic        drop_toggle;

    clock_mux u_lane_clock_mux (
      .clk_functional(lane_clk_port[lane]),
      .clk_test      (test_clk),
      .select_test   (test_mode),
      .clk_out       (lane_clk)
    );

    reset_sync u_lane_reset_sync (
      .clk        (lane_clk),
      .rst_n_async(lane_rst_n_port[lane]),
      .test_mode  (test_mode),
      .reset      (lane_reset)
    );

    sync_2ff u_resync_sync (
      .clk     (lane_clk),
      .reset   (1'b0),
      .in_async(lane_resync),
      .out_sync(resync)
    );

    lane_rx u_lane_rx (
      .clk               (lane_clk),
      .reset             (lane_reset),
      .lane_data         (lane_data_port[lane]),
      .resync            (resync),
      .fifo_write_enable (fifo_write_enable),
      .fifo_write_data   (fifo_write_data),
      .fifo_ready        (fifo_write_ready),
      .fifo_full         (fifo_write_full),
      .fifo_peer_reset   (fifo_peer_reset),
      .in_data           (in_data),
      .code_error_toggle (code_error_toggle),
      .align_error_toggle(align_error_toggle),
      .sync_loss_toggle  (sync_loss_toggle),
      .drop_toggle       (drop_toggle)
    );

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) u_lane_fifo (
      .write_clk       (lane_clk),
      .scan_en         (scan_en),
      .write_reset     (lane_reset),
      .write_enable    (fifo_write_enable),
      .write_data      (fifo_write_data),
      .write_full      (fifo_write_full),
      .write_ready     (fifo_write_ready),
      .write_peer_reset(fifo_peer_reset),
      .read_clk        (core_clk_muxed),
      .read_reset      (core_reset),
      .read_enable     (lane_fifo_read_enable[lane]),
      .read_data       (lane_fifo_read_data[lane]),
      .read_empty      (lane_fifo_empty[lane]),
      .read_level      (lane_fifo_level[lane]),
      .read_ready      (lane_fifo_ready[lane]),
      .read_peer_reset ()
    );

    // Lane status levels and event toggles into the core
    sync_2ff #(.WIDTH(5)) u_status_sync (
      .clk     (core_clk_muxed),
      .reset   (1'b0),
      .in_async({drop_toggle, sync_loss_toggle, align_error_toggle, code_error_toggle, in_data}),
      .out_sync({lane_drop_toggle[lane], lane_sync_loss_toggle[lane], lane_align_error_toggle[lane],
                 lane_code_error_toggle[lane], lane_in_data[lane]})
    );
  end

  // Release into the core
  logic        obs_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        obs_multiframe_start;
  logic        obs_break;
  logic        released;
  logic        release_break_pulse;
  logic        sysref_phase_pulse;
  logic [31:0] release_time;
  logic [31:0] release_sample;

  lane_align u_lane_align (
    .clk                 (core_clk_muxed),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .fifo_read_enable    (lane_fifo_read_enable),
    .fifo_read_data      (lane_fifo_read_data),
    .fifo_empty          (lane_fifo_empty),
    .fifo_level          (lane_fifo_level),
    .fifo_ready          (lane_fifo_ready),
    .lane_in_data        (lane_in_data),
    .sysref              (sysref),
    .release_delay       (release_delay),
    .obs_valid           (obs_valid),
    .obs_i               (obs_i),
    .obs_q               (obs_q),
    .obs_multiframe_start(obs_multiframe_start),
    .obs_break           (obs_break),
    .released            (released),
    .release_break_pulse (release_break_pulse),
    .sysref_phase_pulse  (sysref_phase_pulse),
    .release_time        (release_time),
    .release_sample      (release_sample)
  );

  // Welch estimator on its own gated clock
  logic                          welch_clk;
  logic                          settle_start;
  logic                          avg_done;
  logic                          avg_last_sample;
  logic [NUM_CARRIERS-1:0][40:0] chan_sum;
  logic [NUM_CARRIERS-1:0][40:0] lower_sum;
  logic [NUM_CARRIERS-1:0][40:0] upper_sum;
  logic                          active_bank;
  logic [15:0]                   avg_count;
  logic                          settling;
  logic                          window_request;
  logic                          window_write;
  logic [7:0]                    window_address;
  logic [31:0]                   window_write_data;
  logic [31:0]                   window_read_data;
  logic                          window_done;
  logic                          spectrum_request;
  logic [8:0]                    spectrum_address;
  logic [31:0]                   spectrum_read_data;
  logic                          spectrum_done;

  // Unpacked per-carrier arrays on the estimator's ports
  logic [8:0]  welch_chan_lo   [NUM_CARRIERS];
  logic [8:0]  welch_chan_hi   [NUM_CARRIERS];
  logic [8:0]  welch_lower_lo  [NUM_CARRIERS];
  logic [8:0]  welch_lower_hi  [NUM_CARRIERS];
  logic [8:0]  welch_upper_lo  [NUM_CARRIERS];
  logic [8:0]  welch_upper_hi  [NUM_CARRIERS];
  logic [40:0] welch_chan_sum  [NUM_CARRIERS];
  logic [40:0] welch_lower_sum [NUM_CARRIERS];
  logic [40:0] welch_upper_sum [NUM_CARRIERS];

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_band
    assign welch_chan_lo[carrier]  = chan_lo[carrier];
    assign welch_chan_hi[carrier]  = chan_hi[carrier];
    assign welch_lower_lo[carrier] = lower_lo[carrier];
    assign welch_lower_hi[carrier] = lower_hi[carrier];
    assign welch_upper_lo[carrier] = upper_lo[carrier];
    assign welch_upper_hi[carrier] = upper_hi[carrier];
    assign chan_sum[carrier]  = welch_chan_sum[carrier];
    assign lower_sum[carrier] = welch_lower_sum[carrier];
    assign upper_sum[carrier] = welch_upper_sum[carrier];
  end

  // The gate must follow the estimator's own enable with no register between, because
  // the FFT qualifies its SRAM accesses with the same signal.
  clock_gate u_welch_clock_gate (
    .clk        (core_clk_muxed),
    .enable     (core_reset | estimator_enable),
    .test_enable(scan_en),
    .clk_gated  (welch_clk)
  );

  welch #(.NUM_CARRIERS(NUM_CARRIERS)) u_welch (
    .clk                 (core_clk_muxed),
    .clk_gated           (welch_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .enable              (estimator_enable),
    .hold                (hold),
    .avg_segments        (avg_segments),
    .settle_cycles       (settle_cycles),
    .chan_lo             (welch_chan_lo),
    .chan_hi             (welch_chan_hi),
    .lower_lo            (welch_lower_lo),
    .lower_hi            (welch_lower_hi),
    .upper_lo            (welch_upper_lo),
    .upper_hi            (welch_upper_hi),
    .obs_valid           (obs_valid),
    .obs_i               (obs_i),
    .obs_q               (obs_q),
    .obs_multiframe_start(obs_multiframe_start),
    .obs_break           (obs_break),
    .settle_start        (settle_start),
    .avg_done            (avg_done),
    .avg_last_sample     (avg_last_sample),
    .chan_sum            (welch_chan_sum),
    .lower_sum           (welch_lower_sum),
    .upper_sum           (welch_upper_sum),
    .active_bank         (active_bank),
    .avg_count           (avg_count),
    .settling            (settling),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_address      (window_address),
    .window_write_data   (window_write_data),
    .window_read_data    (window_read_data),
    .window_done         (window_done),
    .spectrum_request    (spectrum_request),
    .spectrum_address    (spectrum_address),
    .spectrum_read_data  (spectrum_read_data),
    .spectrum_done       (spectrum_done)
  );

  // Loop controller
  logic                          loop_update;
  logic [NUM_CARRIERS-1:0][1:0]  loop_filter;
  logic [NUM_CARRIERS-1:0][15:0] loop_gain;
  logic [15:0]                   loop_latency;
  logic [15:0]                   loop_status;

  loop_ctrl #(.NUM_CARRIERS(NUM_CARRIERS)) u_loop_ctrl (
    .clk            (core_clk_muxed),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .loop_enable    (loop_enable),
    .carrier_enable (carrier_enable),
    .avg_done       (avg_done),
    .avg_last_sample(avg_last_sample),
    .chan_sum       (chan_sum),
    .lower_sum      (lower_sum),
    .upper_sum      (upper_sum),
    .aclr_limit     (aclr_limit),
    .gain_step      (gain_step),
    .gain_min       (gain_min),
    .gain_max       (gain_max),
    .filter         (filter),
    .gain           (gain),
    .sample_phase   (sample_phase),
    .update         (loop_update),
    .new_filter     (loop_filter),
    .new_gain       (loop_gain),
    .settle_start   (settle_start),
    .loop_latency   (loop_latency),
    .loop_status    (loop_status)
  );

  // Ring node and its crossings
  logic        request_write_enable;
  logic [47:0] request_write_data;
  logic        request_full;
  logic        request_write_ready;
  logic        request_write_peer_reset;
  logic        request_read_enable;
  logic [47:0] request_read_data;
  logic        request_empty;
  logic        reply_write_enable;
  logic [47:0] reply_write_data;
  logic        reply_read_enable;
  logic [47:0] reply_read_data;
  logic        reply_empty;
  logic        reply_read_ready;
  logic        reply_read_peer_reset;

  ring_node u_ring_node (
    .clk                 (ring_clk_muxed),
    .reset               (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .node_id             (ring_node_id),
    .request_write_enable(request_write_enable),
    .request_write_data  (request_write_data),
    .request_full        (request_full),
    .request_ready       (request_write_ready),
    .request_peer_reset  (request_write_peer_reset),
    .reply_read_enable   (reply_read_enable),
    .reply_read_data     (reply_read_data),
    .reply_empty         (reply_empty),
    .reply_ready         (reply_read_ready),
    .reply_peer_reset    (reply_read_peer_reset)
  );

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(2)) u_request_fifo (
    .write_clk       (ring_clk_muxed),
    .scan_en         (scan_en),
    .write_reset     (ring_reset),
    .write_enable    (request_write_enable),
    .write_data      (request_write_data),
    .write_full      (request_full),
    .write_ready     (request_write_ready),
    .write_peer_reset(request_write_peer_reset),
    .read_clk        (core_clk_muxed),
    .read_reset      (core_reset),
    .read_enable     (request_read_enable),
    .read_data       (request_read_data),
    .read_empty      (request_empty),
    .read_level      (),
    .read_ready      (),
    .read_peer_reset ()
  );

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(2)) u_reply_fifo (
    .write_clk       (core_clk_muxed),
    .scan_en         (scan_en),
    .write_reset     (core_reset),
    .write_enable    (reply_write_enable),
    .write_data      (reply_write_data),
    .write_full      (),
    .write_ready     (),
    .write_peer_reset(),
    .read_clk        (ring_clk_muxed),
    .read_reset      (ring_reset),
    .read_enable     (reply_read_enable),
    .read_data       (reply_read_data),
    .read_empty      (reply_empty),
    .read_level      (),
    .read_ready      (reply_read_ready),
    .read_peer_reset (reply_read_peer_reset)
  );

  // Registers
  regfile #(.NUM_CARRIERS(NUM_CARRIERS)) u_regfile (
    .clk                    (core_clk_muxed),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .request_read_enable    (request_read_enable),
    .request_read_data      (request_read_data),
    .request_empty          (request_empty),
    .reply_write_enable     (reply_write_enable),
    .reply_write_data       (reply_write_data),
    .estimator_enable       (estimator_enable),
    .loop_enable            (loop_enable),
    .hold                   (hold),
    .lane_resync            (lane_resync),
    .carrier_enable         (carrier_enable),
    .avg_segments           (avg_segments),
    .settle_cycles          (settle_cycles),
    .release_delay          (release_delay),
    .aclr_limit             (aclr_limit),
    .gain_step              (gain_step),
    .gain_min               (gain_min),
    .gain_max               (gain_max),
    .filter                 (filter),
    .gain                   (gain),
    .frequency              (frequency),
    .chan_lo                (chan_lo),
    .chan_hi                (chan_hi),
    .lower_lo               (lower_lo),
    .lower_hi               (lower_hi),
    .upper_lo               (upper_lo),
    .upper_hi               (upper_hi),
    .released               (released),
    .lane_in_data           (lane_in_data),
    .active_bank            (active_bank),
    .settling               (settling),
    .avg_count              (avg_count),
    .loop_latency           (loop_latency),
    .loop_status            (loop_status),
    .release_time           (release_time),
    .release_sample         (release_sample),
    .chan_sum               (chan_sum),
    .lower_sum              (lower_sum),
    .upper_sum              (upper_sum),
    .underrun_pulse         (underrun_pulse),
    .framing_pulse          (framing_pulse),
    .overflow_pulse         (overflow_pulse),
    .release_break_pulse    (release_break_pulse),
    .sysref_phase_pulse     (sysref_phase_pulse),
    .lane_code_error_toggle (lane_code_error_toggle),
    .lane_align_error_toggle(lane_align_error_toggle),
    .lane_sync_loss_toggle  (lane_sync_loss_toggle),
    .lane_drop_toggle       (lane_drop_toggle),
    .loop_update            (loop_update),
    .loop_filter            (loop_filter),
    .loop_gain              (loop_gain),
    .window_request         (window_request),
    .window_write           (window_write),
    .window_address         (window_address),
    .window_write_data      (window_write_data),
    .window_read_data       (window_read_data),
    .window_done            (window_done),
    .spectrum_request       (spectrum_request),
    .spectrum_address       (spectrum_address),
    .spectrum_read_data     (spectrum_read_data),
    .spectrum_done          (spectrum_done)
  );

endmodule

// Carrier combiner and DAC stream

module combiner #(
  parameter int NUM_CARRIERS = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [NUM_CARRIERS-1:0][15:0] path_i,
  input  logic [NUM_CARRIERS-1:0][15:0] path_q,
  input  logic                          path_valid,
  output logic [31:0]                   m_dac_tdata,
  output logic                          m_dac_tvalid,
  input  logic                          m_dac_tready,
  output logic                          overflow_pulse
);

  // The carrier paths show seven output slots after a reset before the first
  // sample of the first instant. Skipping them makes the first DAC word
  // composite sample 0.
  localparam int LEAD_SLOTS = 7;
  localparam int DEPTH = 4;

  logic [2:0]              lead_count_q;
  logic                    live;
  logic signed [17:0]      sum_i;
  logic signed [17:0]      sum_q;
  logic [15:0]             composite_i;
  logic [15:0]             composite_q;
  logic [31:0]             composite_word_q;
  logic [2:0]              push_delay_q;
  logic                    push;
  logic                    pop;
  logic                    full;
  logic [DEPTH-1:0]        entry_valid_q;
  logic [31:0]             entry_data_q [DEPTH];
  logic [DEPTH-1:0]        shifted_valid;
  logic [31:0]             shifted_data [DEPTH];
  logic [DEPTH-1:0]        write_here;

  // Count the lead slots after reset
  always_ff @(posedge clk) begin
    if (reset)
      lead_count_q <= '0;
    else if (path_valid && !live)
      lead_count_q <= lead_count_q + 3'd1;
  end

  assign live = (32'(lead_count_q) == LEAD_SLOTS);

  // Add the carriers
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      sum_i = sum_i + 18'($signed(path_i[carrier]));
      sum_q = sum_q + 18'($signed(path_q[carrier]));
    end
  end

  // Saturate to 16 bits
  always_comb begin
    if (sum_i > 18'sd32767)
      composite_i = 16'h7fff;
    else if (sum_i < -18'sd32768)
      composite_i = 16'h8000;
    else
      composite_i = sum_i[15:0];

    if (sum_q > 18'sd32767)
      composite_q = 16'h7fff;
    else if (sum_q < -18'sd32768)
      composite_q = 16'h8000;
    else
      composite_q = sum_q[15:0];
  end

  // Register the composite of each output slot
  logic word_clk;

  clock_gate u_word_clock_gate (
    .clk        (clk),
    .enable     (reset || path_valid),
    .test_enable(scan_en),
    .clk_gated  (word_clk)
  );

  always_ff @(posedge word_clk)
    composite_word_q <= {composite_q, composite_i};

  // Push at phases 0, 6 and 12, three cycles after the paths' outputs
  always_ff @(posedge clk) begin
    if (reset)
      push_delay_q <= '0;
    else
      push_delay_q <= {push_delay_q[1:0], path_valid && live};
  end

  assign push = push_delay_q[2];

  // Queue up to four words for the DAC
  // A word that finds the queue full is dropped even if the head leaves in the
  // same cycle. Entries above the last valid one hold zero, so the data is zero
  // while the stream is idle.
  assign full = entry_valid_q[DEPTH-1];
  assign pop = m_dac_tvalid && m_dac_tready;
  assign overflow_pulse = push && full && !reset;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!pop) begin
        shifted_valid[entry] = entry_valid_q[entry];
        shifted_data[entry] = entry_data_q[entry];
      end else if (entry == DEPTH - 1) begin
        shifted_valid[entry] = 1'b0;
        shifted_data[entry] = '0;
      end else begin
        shifted_valid[entry] = entry_valid_q[entry + 1];
        shifted_data[entry] = entry_data_q[entry + 1];
      end
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry == 0)
        write_here[entry] = push && !full && !shifted_valid[entry];
      else
        write_here[entry] = push && !full && !shifted_valid[entry] && shifted_valid[entry - 1];
    end
  end

  // Clock the queue only while a word arrives or one waits at the head
  // Without a push or a word at the head there is no pop, so every entry keeps
  // its value. The gate takes no term from m_dac_tready, which arrives late.
  logic queue_clk;

  clock_gate u_queue_clock_gate (
    .clk        (clk),
    .enable     (reset || push || entry_valid_q[0]),
    .test_enable(scan_en),
    .clk_gated  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      for (int entry = 0; entry < DEPTH; entry++)
        entry_data_q[entry] <= '0;
    end else begin
      entry_valid_q <= shifted_valid | write_here;
      for (int entry = 0; entry < DEPTH; entry++)
        entry_data_q[entry] <= write_here[entry] ? composite_word_q : shifted_data[entry];
    end
  end

  // Offer nothing while the reset is asserted
  assign m_dac_tdata = reset ? '0 : entry_data_q[0];
  assign m_dac_tvalid = entry_valid_q[0] && !reset;

endmodule

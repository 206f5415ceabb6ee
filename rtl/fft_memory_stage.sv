// FFT stage with its delay in an SRAM

module fft_memory_stage #(
  parameter int DELAY         = 256,
  parameter bit ROTATE        = 1'b0,
  parameter int ADDRESS_BITS  = $clog2(DELAY) - 1
) (
  input  logic                    clk,
  input  logic                    memory_clk,
  input  logic                    clock_enable,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic signed [15:0]      in_i,
  input  logic signed [15:0]      in_q,
  output logic                    out_valid,
  output logic signed [15:0]      out_i,
  output logic signed [15:0]      out_q,
  output logic                    memory_read,
  output logic [ADDRESS_BITS-1:0] memory_read_address,
  input  logic [63:0]             memory_read_data,
  output logic                    memory_write,
  output logic [ADDRESS_BITS-1:0] memory_write_address,
  output logic [63:0]             memory_write_data
);

  localparam int SPAN_BITS = $clog2(DELAY);
  localparam int COUNT_BITS = SPAN_BITS + (ROTATE ? 2 : 1);
  localparam logic [COUNT_BITS-1:0] POSITION_START = ROTATE ? COUNT_BITS'(2 * DELAY) : '0;

  logic [COUNT_BITS-1:0]   position_q;
  logic                    combine;
  logic                    rotate;
  logic                    odd;
  logic [ADDRESS_BITS-1:0] word;
  logic                    read_pending_q;
  logic [63:0]             read_word_q;
  logic [31:0]             head_high_q;
  logic [31:0]             head;
  logic signed [15:0]      result_i;
  logic signed [15:0]      result_q;
  logic signed [15:0]      push_i;
  logic signed [15:0]      push_q;
  logic [31:0]             push_low_q;
  logic [63:0]             write_word_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic                    write_ready_q;
  logic                    out_valid_q;
  logic signed [15:0]      out_i_q;
  logic signed [15:0]      out_q_q;
  logic                    read_clk;
  logic                    even_clk;
  logic                    odd_clk;

  // Count positions within the block
  always_ff @(posedge clk) begin
    if (reset)
      position_q <= POSITION_START;
    else if (in_valid)
      position_q <= position_q + 1'b1;
  end

  assign combine = position_q[SPAN_BITS];
  assign rotate = ROTATE && combine && position_q[COUNT_BITS-1];
  assign odd = position_q[0];
  assign word = position_q[SPAN_BITS-1:1];

  // Fetch the next pair of delayed samples on each even sample
  // The word for samples 2p+2 and 2p+3 is read at sample 2p, so it is in a
  // register before either is needed, even with no gap between samples.
  // The SRAM runs on the ungated clock, so each access is also qualified by
  // the gate's enable and happens only on an edge that this stage sees.
  assign memory_read = in_valid && !odd && clock_enable;
  assign memory_read_address = word + 1'b1;

  // Capture read data on the edge after each read
  always_ff @(posedge memory_clk) begin
    if (reset)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= memory_read;
  end

  clock_gate u_read_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || read_pending_q),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_word_q <= memory_read_data;

  // Gate the even and odd sample banks
  // Both gates sit beside the estimator's and take its enable, so each bank
  // sees exactly the edges on which it loaded before.
  clock_gate u_even_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || (clock_enable && in_valid && !odd)),
    .test_enable (scan_en),
    .clk_gated   (even_clk)
  );

  clock_gate u_odd_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || (clock_enable && in_valid && odd)),
    .test_enable (scan_en),
    .clk_gated   (odd_clk)
  );

  // Keep the odd sample of the pair while the next word is fetched
  always_ff @(posedge even_clk)
    head_high_q <= read_word_q[63:32];

  assign head = odd ? head_high_q : read_word_q[31:0];

  fft_butterfly u_butterfly (
    .combine (combine),
    .rotate  (rotate),
    .head_i  (signed'(head[15:0])),
    .head_q  (signed'(head[31:16])),
    .in_i    (in_i),
    .in_q    (in_q),
    .out_i   (result_i),
    .out_q   (result_q),
    .push_i  (push_i),
    .push_q  (push_q)
  );

  // Assemble pushed pairs and write each on the next odd sample
  // Reads fall on even samples and writes on odd ones, so the single port
  // never sees both in one cycle.
  always_ff @(posedge even_clk)
    push_low_q <= {push_q, push_i};

  always_ff @(posedge odd_clk) begin
    write_word_q <= {push_q, push_i, push_low_q};
    write_address_q <= word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_ready_q <= 1'b0;
    else if (in_valid && odd)
      write_ready_q <= 1'b1;
  end

  assign memory_write = in_valid && odd && write_ready_q && clock_enable;
  assign memory_write_address = write_address_q;
  assign memory_write_data = write_word_q;

  // Register the result
  always_ff @(posedge clk) begin
    if (reset)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_i_q <= result_i;
    out_q_q <= result_q;
  end

  assign out_valid = out_valid_q;
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule

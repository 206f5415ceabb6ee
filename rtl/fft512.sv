// 512-point streaming FFT

module fft512 (
  input  logic               clk,
  input  logic               clk_gated,
  input  logic               clock_enable,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic [8:0]         out_index
);

  // Stream between units: 0 input, 1 to 9 after each stage, 10 to 13 after
  // each twiddle multiplier
  logic               valid [14];
  logic signed [15:0] data_i [14];
  logic signed [15:0] data_q [14];

  logic               delay1_read;
  logic [6:0]         delay1_read_address;
  logic               delay1_write;
  logic [6:0]         delay1_write_address;
  logic [63:0]        delay1_write_data;
  logic [63:0]        delay1_read_data;
  logic               delay2_read;
  logic [5:0]         delay2_read_address;
  logic               delay2_write;
  logic [5:0]         delay2_write_address;
  logic [63:0]        delay2_write_data;
  logic [63:0]        delay2_read_data;
  logic [8:0]         out_index_q;

  // Register the input
  always_ff @(posedge clk_gated) begin
    if (reset)
      valid[0] <= 1'b0;
    else
      valid[0] <= in_valid;
  end

  always_ff @(posedge clk_gated) begin
    data_i[0] <= in_i;
    data_q[0] <= in_q;
  end

  // Stage 1, span 256
  fft_memory_stage #(
    .DELAY  (256),
    .ROTATE (1'b0)
  ) u_stage1 (
    .clk                  (clk_gated),
    .memory_clk           (clk),
    .clock_enable         (clock_enable),
    .reset                (reset),
    .scan_en              (scan_en),
    .in_valid             (valid[0]),
    .in_i                 (data_i[0]),
    .in_q                 (data_q[0]),
    .out_valid            (valid[1]),
    .out_i                (data_i[1]),
    .out_q                (data_q[1]),
    .memory_read          (delay1_read),
    .memory_read_address  (delay1_read_address),
    .memory_read_data     (delay1_read_data),
    .memory_write         (delay1_write),
    .memory_write_address (delay1_write_address),
    .memory_write_data    (delay1_write_data)
  );

  // Clock each macro on its accesses only
  logic delay1_clk;
  logic delay2_clk;

  clock_gate u_delay1_clock_gate (
    .clk         (clk),
    .enable      (reset || delay1_read || delay1_write),
    .test_enable (scan_en),
    .clk_gated   (delay1_clk)
  );

  sram_128x64 u_fft_delay1_ram (
    .clk        (delay1_clk),
    .enable     (delay1_read || delay1_write),
    .write      (delay1_write),
    .address    (delay1_write ? delay1_write_address : delay1_read_address),
    .write_data (delay1_write_data),
    .read_data  (delay1_read_data)
  );

  // Stage 2, span 128, -j on the last quarter
  fft_memory_stage #(
    .DELAY  (128),
    .ROTATE (1'b1)
  ) u_stage2 (
    .clk                  (clk_gated),
    .memory_clk           (clk),
    .clock_enable         (clock_enable),
    .reset                (reset),
    .scan_en              (scan_en),
    .in_valid             (valid[1]),
    .in_i                 (data_i[1]),
    .in_q                 (data_q[1]),
    .out_valid            (valid[2]),
    .out_i                (data_i[2]),
    .out_q                (data_q[2]),
    .memory_read          (delay2_read),
    .memory_read_address  (delay2_read_address),
    .memory_read_data     (delay2_read_data),
    .memory_write         (delay2_write),
    .memory_write_address (delay2_write_address),
    .memory_write_data    (delay2_write_data)
  );

  clock_gate u_delay2_clock_gate (
    .clk         (clk),
    .enable      (reset || delay2_read || delay2_write),
    .test_enable (scan_en),
    .clk_gated   (delay2_clk)
  );

  sram_64x64_2p u_fft_delay2_ram (
    .clk           (delay2_clk),
    .read_enable   (delay2_read),
    .read_address  (delay2_read_address),
    .read_data     (delay2_read_data),
    .write_enable  (delay2_write),
    .write_address (delay2_write_address),
    .write_data    (delay2_write_data)
  );

  // Twiddles of the 512 block
  fft_twiddle #(
    .SPAN (512)
  ) u_twiddle1 (
    .clk       (clk_gated),
    .reset     (reset),
    .in_valid  (valid[2]),
    .in_i      (data_i[2]),
    .in_q      (data_q[2]),
    .out_valid (valid[10]),
    .out_i     (data_i[10]),
    .out_q     (data_q[10])
  );

  // Stages 3 and 4, spans 64 and 32
  fft_delay_stage #(
    .DELAY  (64),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[10]),
    .in_i         (data_i[10]),
    .in_q         (data_q[10]),
    .out_valid    (valid[3]),
    .out_i        (data_i[3]),
    .out_q        (data_q[3])
  );

  fft_delay_stage #(
    .DELAY  (32),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[3]),
    .in_i         (data_i[3]),
    .in_q         (data_q[3]),
    .out_valid    (valid[4]),
    .out_i        (data_i[4]),
    .out_q        (data_q[4])
  );

  fft_twiddle #(
    .SPAN (128)
  ) u_twiddle2 (
    .clk       (clk_gated),
    .reset     (reset),
    .in_valid  (valid[4]),
    .in_i      (data_i[4]),
    .in_q      (data_q[4]),
    .out_valid (valid[11]),
    .out_i     (data_i[11]),
    .out_q     (data_q[11])
  );

  // Stages 5 and 6, spans 16 and 8
  fft_delay_stage #(
    .DELAY  (16),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[11]),
    .in_i         (data_i[11]),
    .in_q         (data_q[11]),
    .out_valid    (valid[5]),
    .out_i        (data_i[5]),
    .out_q        (data_q[5])
  );

  fft_delay_stage #(
    .DELAY  (8),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[5]),
    .in_i         (data_i[5]),
    .in_q         (data_q[5]),
    .out_valid    (valid[6]),
    .out_i        (data_i[6]),
    .out_q        (data_q[6])
  );

  fft_twiddle #(
    .SPAN (32)
  ) u_twiddle3 (
    .clk       (clk_gated),
    .reset     (reset),
    .in_valid  (valid[6]),
    .in_i      (data_i[6]),
    .in_q      (data_q[6]),
    .out_valid (valid[12]),
    .out_i     (data_i[12]),
    .out_q     (data_q[12])
  );

  // Stages 7 and 8, spans 4 and 2
  fft_delay_stage #(
    .DELAY  (4),
    .ROTATE (1'b0)
  ) u_stage7 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[12]),
    .in_i         (data_i[12]),
    .in_q         (data_q[12]),
    .out_valid    (valid[7]),
    .out_i        (data_i[7]),
    .out_q        (data_q[7])
  );

  fft_delay_stage #(
    .DELAY  (2),
    .ROTATE (1'b1)
  ) u_stage8 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[7]),
    .in_i         (data_i[7]),
    .in_q         (data_q[7]),
    .out_valid    (valid[8]),
    .out_i        (data_i[8]),
    .out_q        (data_q[8])
  );

  fft_eighth_twiddle u_twiddle4 (
    .clk       (clk_gated),
    .reset     (reset),
    .in_valid  (valid[8]),
    .in_i      (data_i[8]),
    .in_q      (data_q[8]),
    .out_valid (valid[13]),
    .out_i     (data_i[13]),
    .out_q     (data_q[13])
  );

  // Stage 9, span 1
  fft_delay_stage #(
    .DELAY  (1),
    .ROTATE (1'b0)
  ) u_stage9 (
    .clk          (clk_gated),
    .ungated_clk  (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_valid     (valid[13]),
    .in_i         (data_i[13]),
    .in_q         (data_q[13]),
    .out_valid    (valid[9]),
    .out_i        (data_i[9]),
    .out_q        (data_q[9])
  );

  // Number the outputs
  // The n-th sample out of stage 9 is position n - 511 of a segment, so the
  // index runs one ahead of a plain count from reset.
  always_ff @(posedge clk_gated) begin
    if (reset)
      out_index_q <= '0;
    else if (valid[13])
      out_index_q <= out_index_q + 1'b1;
  end

  assign out_valid = valid[9];
  assign out_i = data_i[9];
  assign out_q = data_q[9];
  assign out_index = out_index_q;

endmodule

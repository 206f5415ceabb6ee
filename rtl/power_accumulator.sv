// Bin power accumulator

module power_accumulator (
  input  logic               clk,
  input  logic               memory_clk,
  input  logic               clock_enable,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [8:0]         in_index,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               bank_enable,
  output logic               bank_write,
  output logic [7:0]         bank_address,
  output logic [63:0]        bank_write_data,
  input  logic [63:0]        bank_read_data,
  output logic               result_valid,
  output logic               result_last,
  output logic [7:0]         result_word,
  output logic [7:0]         result_address,
  output logic [31:0]        result_low,
  output logic [31:0]        result_high
);

  logic               square_valid_q;
  logic               square_first_q;
  logic               square_last_q;
  logic [8:0]         square_index_q;
  logic signed [31:0] square_i_q;
  logic signed [31:0] square_q_q;
  logic               power_valid_q;
  logic               power_first_q;
  logic               power_last_q;
  logic [8:0]         power_index_q;
  logic [31:0]        power_q;
  logic [31:0]        low_power_q;
  logic               pending_q;
  logic               pending_first_q;
  logic               pending_last_q;
  logic [7:0]         pending_word_q;
  logic [63:0]        pending_power_q;
  logic               word_complete;
  logic               slot_q;
  logic               issue;
  logic               read_valid_q;
  logic               read_first_q;
  logic               read_last_q;
  logic [7:0]         read_word_q;
  logic [63:0]        read_power_q;
  logic               add_valid_q;
  logic               add_first_q;
  logic               add_last_q;
  logic [7:0]         add_word_q;
  logic [63:0]        add_power_q;
  logic               memory_pending_q;
  logic [63:0]        memory_word_q;
  logic [32:0]        sum_low;
  logic [32:0]        sum_high;
  logic               write_valid_q;
  logic               write_last_q;
  logic [7:0]         write_word_q;
  logic [31:0]        write_low_q;
  logic [31:0]        write_high_q;
  logic               low_clk;
  logic               pending_clk;
  logic               memory_word_clk;

  // Square both parts
  always_ff @(posedge clk) begin
    if (reset || clear)
      square_valid_q <= 1'b0;
    else
      square_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    square_first_q <= in_first;
    square_last_q <= in_last;
    square_index_q <= in_index;
    square_i_q <= in_i * in_i;
    square_q_q <= in_q * in_q;
  end

  // Add the squares
  always_ff @(posedge clk) begin
    if (reset || clear)
      power_valid_q <= 1'b0;
    else
      power_valid_q <= square_valid_q;
  end

  always_ff @(posedge clk) begin
    power_first_q <= square_first_q;
    power_last_q <= square_last_q;
    power_index_q <= square_index_q;
    power_q <= square_i_q + square_q_q;
  end

  // Pair outputs 2m and 2m + 1 into one bank word
  assign word_complete = power_valid_q && power_index_q[0];

  // Gate the banks beside the estimator's gate
  clock_gate u_low_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || (clock_enable && power_valid_q && !power_index_q[0])),
    .test_enable (scan_en),
    .clk_gated   (low_clk)
  );

  always_ff @(posedge low_clk)
    low_power_q <= power_q;

  // Hold the word for the next read slot
  // Reads fall on even slots and writes three edges later on odd ones, and
  // words come at least two cycles apart, so one word of waiting room is enough.
  always_ff @(posedge clk) begin
    if (reset || clear)
      slot_q <= 1'b0;
    else
      slot_q <= !slot_q;
  end

  assign issue = pending_q && !slot_q;

  always_ff @(posedge clk) begin
    if (reset || clear)
      pending_q <= 1'b0;
    else if (word_complete)
      pending_q <= 1'b1;
    else if (issue)
      pending_q <= 1'b0;
  end

  clock_gate u_pending_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || (clock_enable && word_complete)),
    .test_enable (scan_en),
    .clk_gated   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_first_q <= power_first_q;
    pending_last_q <= power_last_q;
    pending_word_q <= power_index_q[8:1];
    pending_power_q <= {power_q, low_power_q};
  end

  // Read the old sum, unless this is the first segment
  always_ff @(posedge clk) begin
    if (reset || clear)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    read_first_q <= pending_first_q;
    read_last_q <= pending_last_q;
    read_word_q <= pending_word_q;
    read_power_q <= pending_power_q;
  end

  always_ff @(posedge memory_clk) begin
    if (reset)
      memory_pending_q <= 1'b0;
    else
      memory_pending_q <= bank_enable && !bank_write;
  end

  clock_gate u_memory_word_clock_gate (
    .clk         (memory_clk),
    .enable      (reset || memory_pending_q),
    .test_enable (scan_en),
    .clk_gated   (memory_word_clk)
  );

  always_ff @(posedge memory_word_clk)
    memory_word_q <= bank_read_data;

  always_ff @(posedge clk) begin
    if (reset || clear)
      add_valid_q <= 1'b0;
    else
      add_valid_q <= read_valid_q;
  end

  always_ff @(posedge clk) begin
    add_first_q <= read_first_q;
    add_last_q <= read_last_q;
    add_word_q <= read_word_q;
    add_power_q <= read_power_q;
  end

  // Add with saturation at 2**32 - 1
  assign sum_low = {1'b0, memory_word_q[31:0]} + {1'b0, add_power_q[31:0]};
  assign sum_high = {1'b0, memory_word_q[63:32]} + {1'b0, add_power_q[63:32]};

  always_ff @(posedge clk) begin
    if (reset || clear)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= add_valid_q;
  end

  always_ff @(posedge clk) begin
    write_last_q <= add_last_q;
    write_word_q <= add_word_q;
    if (add_first_q) begin
      write_low_q <= add_power_q[31:0];
      write_high_q <= add_power_q[63:32];
    end else begin
      write_low_q <= sum_low[32] ? 32'hFFFF_FFFF : sum_low[31:0];
      write_high_q <= sum_high[32] ? 32'hFFFF_FFFF : sum_high[31:0];
    end
  end

  // Drive the bank on gated edges only
  assign bank_enable = clock_enable && (write_valid_q || (issue && !pending_first_q));
  assign bank_write = write_valid_q;
  assign bank_address = write_valid_q ? bit_reverse(write_word_q) : bit_reverse(pending_word_q);
  assign bank_write_data = {write_high_q, write_low_q};

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      bit_reverse[bit_index] = value[7 - bit_index];
  endfunction

  assign result_valid = write_valid_q;
  assign result_last = write_last_q;
  assign result_word = write_word_q;
  assign result_address = bit_reverse(write_word_q);
  assign result_low = write_low_q;
  assign result_high = write_high_q;

endmodule

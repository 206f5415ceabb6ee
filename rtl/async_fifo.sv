// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  scan_en,
  input  logic                  write_reset,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic                  write_ready,
  output logic                  write_peer_reset,

  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic [DEPTH_LOG2:0]   read_level,
  output logic                  read_ready,
  output logic                  read_peer_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;

  logic [DEPTH_LOG2:0]   write_binary_q;
  logic [DEPTH_LOG2:0]   write_gray_q;
  logic [DEPTH_LOG2:0]   read_binary_q;
  logic [DEPTH_LOG2:0]   read_gray_q;
  logic [DEPTH_LOG2:0]   write_gray_synced;
  logic [DEPTH_LOG2:0]   read_gray_synced;

  logic                  write_flag_q;
  logic                  write_acknowledge_q;
  logic                  write_reset_q;
  logic                  write_running;
  logic                  read_flag_q;
  logic                  read_acknowledge_q;
  logic                  read_reset_q;
  logic                  read_running;
  logic [1:0]            write_status_synced;
  logic [1:0]            read_status_synced;
  logic                  write_reset_synced;
  logic                  read_reset_synced;

  // Reset handshake, write side
  fifo_handshake u_write_handshake (
    .clk                     (write_clk),
    .reset                   (write_reset),
    .peer_flag_synced        (read_status_synced[0]),
    .peer_acknowledge_synced (read_status_synced[1]),
    .peer_reset_synced       (read_reset_synced),
    .flag_q                  (write_flag_q),
    .acknowledge_q           (write_acknowledge_q),
    .reset_q                 (write_reset_q),
    .running                 (write_running)
  );

  sync_2ff #(.WIDTH(2), .STAGES(2)) u_read_status_sync (
    .clk      (write_clk),
    .reset    (1'b0),
    .in_async ({read_acknowledge_q, read_flag_q}),
    .out_sync (read_status_synced)
  );

  // Reset handshake, read side
  fifo_handshake u_read_handshake (
    .clk                     (read_clk),
    .reset                   (read_reset),
    .peer_flag_synced        (write_status_synced[0]),
    .peer_acknowledge_synced (write_status_synced[1]),
    .peer_reset_synced       (write_reset_synced),
    .flag_q                  (read_flag_q),
    .acknowledge_q           (read_acknowledge_q),
    .reset_q                 (read_reset_q),
    .running                 (read_running)
  );

  sync_2ff #(.WIDTH(2), .STAGES(2)) u_write_status_sync (
    .clk      (read_clk),
    .reset    (1'b0),
    .in_async ({write_acknowledge_q, write_flag_q}),
    .out_sync (write_status_synced)
  );

  // Each side's reset, registered, into the other side's clock
  sync_2ff #(.WIDTH(1), .STAGES(2)) u_read_reset_state_sync (
    .clk      (write_clk),
    .reset    (1'b0),
    .in_async (read_reset_q),
    .out_sync (read_reset_synced)
  );

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_write_reset_state_sync (
    .clk      (read_clk),
    .reset    (1'b0),
    .in_async (write_reset_q),
    .out_sync (write_reset_synced)
  );

  // Pointers cross in three stages, one more than the handshake, so that a
  // running side is idle by the time it could see the peer's cleared pointer.
  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(3)) u_write_gray_sync (
    .clk      (read_clk),
    .reset    (1'b0),
    .in_async (write_gray_q),
    .out_sync (write_gray_synced)
  );

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(3)) u_read_gray_sync (
    .clk      (write_clk),
    .reset    (1'b0),
    .in_async (read_gray_q),
    .out_sync (read_gray_synced)
  );

  // Write side
  logic                  write_accept;
  logic [DEPTH_LOG2:0]   write_binary_next;

  assign write_full = !write_running
                   || (write_gray_q == {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1],
                                        read_gray_synced[DEPTH_LOG2-2:0]});
  assign write_accept      = write_enable && !write_full;
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_running) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (write_accept) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Write each word on its own gated clock
  // A word gate takes no reset term: storage has no reset, and a gate opened
  // by reset would load every word while the other side may still read.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clk;

    clock_gate u_word_clock_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_binary_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word)),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage_q[word] <= write_data;
    end
  end

  assign write_ready      = write_running;
  assign write_peer_reset = read_status_synced[0];

  // Read side
  logic                  read_accept;
  logic [DEPTH_LOG2:0]   read_binary_next;
  logic [DEPTH_LOG2:0]   write_binary_synced;

  assign read_empty       = !read_running || (read_gray_q == write_gray_synced);
  assign read_accept      = read_enable && !read_empty;
  assign read_binary_next = read_binary_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_running) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (read_accept) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Convert the synchronized write pointer for the level
  always_comb begin
    write_binary_synced[DEPTH_LOG2] = write_gray_synced[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      write_binary_synced[bit_index] = write_binary_synced[bit_index+1] ^ write_gray_synced[bit_index];
    end
  end

  assign read_level      = read_running ? write_binary_synced - read_binary_q : '0;
  assign read_data       = storage_q[read_binary_q[DEPTH_LOG2-1:0]];
  assign read_ready      = read_running;
  assign read_peer_reset = write_status_synced[0];

endmodule

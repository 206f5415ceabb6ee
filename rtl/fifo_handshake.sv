// Crossing FIFO reset handshake, one side

module fifo_handshake (
  input  logic clk,
  input  logic reset,
  input  logic peer_flag_synced,
  input  logic peer_acknowledge_synced,
  input  logic peer_reset_synced,
  output logic flag_q,
  output logic acknowledge_q,
  output logic reset_q,
  output logic running
);

  logic wait_q;
  logic pending_q;

  // Register the reset for the peer's synchronizer
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // flag_q announces a reset of this side and holds until the peer has
  // acknowledged it. wait_q then holds this side until the acknowledge falls,
  // so the next flag can only be answered by a fresh acknowledge. A reset
  // during the wait is kept in pending_q and flagged after it.
  // While the peer is seen in reset too, the flag rises at once and the wait
  // is dropped. The peer is idle at that edge and stays idle through its own
  // flag and wait, so no reset is missed, and every register takes a known
  // value while the resets are asserted together.
  always_ff @(posedge clk) begin
    if (reset && peer_reset_synced) begin
      flag_q    <= 1'b1;
      wait_q    <= 1'b0;
      pending_q <= 1'b0;
    end else if (flag_q) begin
      if (!reset && peer_acknowledge_synced) begin
        flag_q    <= 1'b0;
        wait_q    <= 1'b1;
        pending_q <= 1'b0;
      end
    end else if (wait_q) begin
      if (!peer_acknowledge_synced) begin
        wait_q    <= 1'b0;
        flag_q    <= reset || pending_q;
      end else if (reset) begin
        pending_q <= 1'b1;
      end
    end else if (reset) begin
      flag_q <= 1'b1;
    end
  end

  // Acknowledge the peer's flag in the cycle the pointers are cleared
  always_ff @(posedge clk) begin
    acknowledge_q <= peer_flag_synced;
  end

  assign running = !reset && !flag_q && !wait_q && !peer_flag_synced;

endmodule

// Crossing FIFO reset handshake testbench

`timescale 1ps/1ps

module handshake_tb;

  localparam int WIDTH = 34;

  int unsigned write_period   = 8138;
  int unsigned read_period    = 904;
  int unsigned seed           = 1;
  int unsigned rounds         = 20;
  int unsigned powerup_cycles = 12;
  int unsigned slow_period;
  int unsigned fast_period;

  logic write_clk   = 1'b0;
  logic read_clk    = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n  = 1'b0;
  logic write_reset;
  logic read_reset;

  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data;
  logic             write_full;
  logic             write_ready;
  logic             write_peer_reset;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_empty;
  logic [4:0]       read_level;
  logic             read_ready;
  logic             read_peer_reset;
  logic             scan_en = 1'b0;

  reset_sync u_write_reset_sync (
    .clk (write_clk), .rst_n_async (write_rst_n), .test_mode (1'b0), .reset (write_reset)
  );

  reset_sync u_read_reset_sync (
    .clk (read_clk), .rst_n_async (read_rst_n), .test_mode (1'b0), .reset (read_reset)
  );

`ifdef GATE_LEVEL
  async_fifo dut (.*);
`else
  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (.*);
`endif

  int errors;

  task automatic fail(input string message);
    $display("[%0t ps] handshake_tb: ERROR %s", $time, message);
    errors++;
  endtask

  // Clocks with a random start phase
  initial begin
    #1;
    #($urandom_range(write_period));
    forever #(write_period / 2) write_clk = ~write_clk;
  end

  initial begin
    #1;
    #($urandom_range(read_period));
    forever #(read_period / 2) read_clk = ~read_clk;
  end

  // Writer of a running count, so that every word is unique
  longint unsigned written = 0;

  always @(posedge write_clk) begin
    if (write_enable && write_ready && !write_full) begin
      written <= written + 1;
    end
  end

  assign write_data = WIDTH'(written);

  always @(negedge write_clk) begin
    write_enable = ($urandom_range(99) < 70);
  end

  always @(negedge read_clk) begin
    read_enable = ($urandom_range(99) < 60);
  end

  // Reader: words arrive in order, never twice
  logic            read_any = 1'b0;
  longint unsigned last_read;
  longint unsigned read_count = 0;

  always @(posedge read_clk) begin
    if (read_enable && read_ready && !read_empty) begin
      if ($isunknown(read_data)) begin
        fail("read an unknown word");
      end else if (read_any && read_data <= WIDTH'(last_read)) begin
        fail($sformatf("word %0d read after %0d", read_data, last_read));
      end
      last_read = read_data;
      read_any  = 1'b1;
      read_count++;
    end
  end

  // No side is ready while it is in reset
  always @(posedge write_clk) begin
    if (write_reset && write_ready) fail("write side ready in reset");
  end

  always @(posedge read_clk) begin
    if (read_reset && read_ready) fail("read side ready in reset");
  end

  // Track every reset until the other side has been idle with it
  // A reset counts as seen once both sides are idle at one edge of the other
  // side, with both pointers cleared, after the reset began.
  logic write_reset_unseen = 1'b0;
  logic read_reset_unseen  = 1'b0;
  int   write_resets_seen  = 0;
  int   read_resets_seen   = 0;
  time  write_reset_time;
  time  read_reset_time;

`ifdef GATE_LEVEL
  wire pointers_clear = 1'b1;
`else
  wire pointers_clear = dut.write_binary_q == '0 && dut.read_binary_q == '0;
`endif

  always @(posedge write_reset) begin
    write_reset_unseen = 1'b1;
    write_reset_time   = $time;
  end

  always @(posedge read_reset) begin
    read_reset_unseen = 1'b1;
    read_reset_time   = $time;
  end

  always @(posedge read_clk) begin
    if (write_reset_unseen && !read_ready && !write_ready && pointers_clear) begin
      write_reset_unseen = 1'b0;
      write_resets_seen++;
    end
  end

  always @(posedge write_clk) begin
    if (read_reset_unseen && !write_ready && !read_ready && pointers_clear) begin
      read_reset_unseen = 1'b0;
      read_resets_seen++;
    end
  end

  // A side may run again only after the other side has seen its reset
  always @(posedge write_ready) begin
    if (write_reset_unseen) begin
      fail($sformatf("write side runs again, but the read side was never idle after the write reset at %0t ps",
                     write_reset_time));
      write_reset_unseen = 1'b0;
    end
  end

  always @(posedge read_ready) begin
    if (read_reset_unseen) begin
      fail($sformatf("read side runs again, but the write side was never idle after the read reset at %0t ps",
                     read_reset_time));
      read_reset_unseen = 1'b0;
    end
  end

`ifndef GATE_LEVEL
  // Count edges where a side in its wait is reset while it sees the other side in reset
  int joint_waits = 0;

  always @(posedge write_clk) begin
    if (write_reset && dut.read_reset_synced && dut.u_write_handshake.wait_q) joint_waits++;
  end

  always @(posedge read_clk) begin
    if (read_reset && dut.write_reset_synced && dut.u_read_handshake.wait_q) joint_waits++;
  end
`endif

  // Nothing is unknown once both sides run
  function automatic bit anything_unknown();
`ifdef GATE_LEVEL
    return $isunknown({write_full, write_ready, write_peer_reset, read_empty, read_level,
                       read_ready, read_peer_reset});
`else
    return $isunknown({write_full, write_ready, write_peer_reset, read_empty, read_level,
                       read_ready, read_peer_reset,
                       dut.u_write_handshake.flag_q, dut.u_write_handshake.wait_q,
                       dut.u_write_handshake.pending_q, dut.u_write_handshake.acknowledge_q,
                       dut.u_write_handshake.reset_q,
                       dut.u_read_handshake.flag_q, dut.u_read_handshake.wait_q,
                       dut.u_read_handshake.pending_q, dut.u_read_handshake.acknowledge_q,
                       dut.u_read_handshake.reset_q,
                       dut.write_binary_q, dut.read_binary_q, dut.write_gray_synced, dut.read_gray_synced});
`endif
  endfunction

  // Reset pulses, each held four cycles of its own clock or a little more
  task automatic pulse_write_reset();
    write_rst_n = 1'b0;
    #(4 * write_period + $urandom_range(write_period / 4));
    write_rst_n = 1'b1;
  endtask

  task automatic pulse_read_reset();
    read_rst_n = 1'b0;
    #(4 * read_period + $urandom_range(read_period / 4));
    read_rst_n = 1'b1;
  endtask

  task automatic pulse_side(input bit write_side);
    if (write_side) pulse_write_reset();
    else pulse_read_reset();
  endtask

  task automatic pulse_both();
    fork
      pulse_write_reset();
      pulse_read_reset();
    join
  endtask

  // Wait until both sides run; give up after the timeout
  task automatic wait_running(input string what);
    time limit;
    limit = $time + 400 * slow_period;
    while (!(write_ready === 1'b1 && read_ready === 1'b1) && $time < limit) begin
      #(fast_period);
    end
    if (!(write_ready === 1'b1 && read_ready === 1'b1)) begin
      fail($sformatf("%s: write ready %b, read ready %b after %0d slow cycles", what, write_ready, read_ready, 400));
    end
  endtask

  // Wait for the other side to see this side's flag fall, which this side's
  // wait follows
  task automatic wait_for_wait(input bit write_side);
    time limit;
    limit = $time + 100 * slow_period;
    if (write_side) begin
      while (read_peer_reset !== 1'b1 && $time < limit) #(fast_period / 4);
      while (read_peer_reset !== 1'b0 && $time < limit) #(fast_period / 4);
    end else begin
      while (write_peer_reset !== 1'b1 && $time < limit) #(fast_period / 4);
      while (write_peer_reset !== 1'b0 && $time < limit) #(fast_period / 4);
    end
  endtask

  // One round of the cases of one side: the side is reset and, during its
  // wait, reset again, or the other side is, or both are
  task automatic run_round(input bit write_side, input int unsigned offset);
    string side;
    side = write_side ? "write" : "read";

    // Second reset of the side during its own wait
    fork
      pulse_side(write_side);
      begin
        wait_for_wait(write_side);
        #(offset);
        pulse_side(write_side);
      end
    join
    wait_running($sformatf("second %s reset during its wait, offset %0d ps", side, offset));

    // Reset of the other side during this side's wait
    fork
      pulse_side(write_side);
      begin
        wait_for_wait(write_side);
        #(offset);
        pulse_side(!write_side);
      end
    join
    wait_running($sformatf("%s reset during the %s wait, offset %0d ps", write_side ? "read" : "write", side, offset));

    // Both sides reset during this side's wait
    fork
      pulse_side(write_side);
      begin
        wait_for_wait(write_side);
        #(offset);
        pulse_both();
      end
    join
    wait_running($sformatf("both reset during the %s wait, offset %0d ps", side, offset));

    // Both sides reset at the same instant
    #(offset);
    pulse_both();
    wait_running($sformatf("both reset together, offset %0d ps", offset));
    #(20 * slow_period);
  endtask

  longint unsigned count_before;

  initial begin
    errors = 0;
    void'($value$plusargs("write_ps=%d", write_period));
    void'($value$plusargs("read_ps=%d", read_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("powerup_cycles=%d", powerup_cycles));
    void'($urandom(seed));
    slow_period = (write_period > read_period) ? write_period : read_period;
    fast_period = (write_period > read_period) ? read_period : write_period;
    $display("handshake_tb: write %0d ps, read %0d ps, seed %0d, %0d rounds", write_period, read_period, seed, rounds);

    // Power-up with both resets asserted together
    #(powerup_cycles * slow_period);
`ifndef GATE_LEVEL
    if (dut.u_write_handshake.flag_q !== 1'b1 || dut.u_write_handshake.wait_q !== 1'b0
        || dut.u_write_handshake.pending_q !== 1'b0 || dut.u_write_handshake.acknowledge_q !== 1'b1
        || dut.u_read_handshake.flag_q !== 1'b1 || dut.u_read_handshake.wait_q !== 1'b0
        || dut.u_read_handshake.pending_q !== 1'b0 || dut.u_read_handshake.acknowledge_q !== 1'b1) begin
      fail("handshake registers short of flag 1, wait 0, pending 0 and acknowledge 1 with both resets asserted");
    end
`endif
    if ($urandom_range(1)) begin
      write_rst_n = 1'b1;
      #($urandom_range(slow_period));
      read_rst_n = 1'b1;
    end else begin
      read_rst_n = 1'b1;
      #($urandom_range(slow_period));
      write_rst_n = 1'b1;
    end
    wait_running("power-up");
    #(4 * slow_period);
    if (anything_unknown()) fail("unknown values after power-up");
    $display("[%0t ps] handshake_tb: both sides run after power-up", $time);

    // Rounds on each side, the offset stepping through the slower period
    for (int round = 0; round < rounds; round++) begin
      int unsigned offset;
      offset = (round * slow_period) / rounds + $urandom_range(fast_period / 2);
      count_before = read_count;
      run_round(1'b1, offset);
      run_round(1'b0, offset);
      if (anything_unknown()) fail($sformatf("unknown values after round %0d", round));
      if (read_count == count_before) fail($sformatf("no word read in round %0d", round));
      $display("[%0t ps] handshake_tb: round %0d, offset %0d ps, %0d write and %0d read resets seen, %0d words read",
               $time, round, offset, write_resets_seen, read_resets_seen, read_count);
      if (errors > 20) break;
    end

    // Traffic resumes after the last reset
    count_before = read_count;
    #(100 * slow_period);
    if (read_count == count_before) fail("no traffic after the last reset");
    if (anything_unknown()) fail("unknown values at the end");
    $display("handshake_tb: %0d words read, %0d write and %0d read resets seen", read_count, write_resets_seen,
             read_resets_seen);
`ifndef GATE_LEVEL
    $display("handshake_tb: %0d edges of a wait met a reset of both sides", joint_waits);
`endif
    if (errors == 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL: %0d errors", errors);
      $error("handshake_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2000000000);
    $display("HANDSHAKE FAIL: watchdog");
    $error("handshake_tb timed out");
    $finish;
  end

endmodule

// Configuration ring node

module ring_node (
  input  logic        clk,
  input  logic        reset,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [2:0]  node_id,

  output logic        request_write_enable,
  output logic [47:0] request_write_data,
  input  logic        request_full,
  input  logic        request_ready,
  input  logic        request_peer_reset,

  output logic        reply_read_enable,
  input  logic [47:0] reply_read_data,
  input  logic        reply_empty,
  input  logic        reply_ready,
  input  logic        reply_peer_reset
);

  localparam logic [1:0]  KIND_ERROR = 2'd3;
  localparam logic [31:0] CODE_LIST_FULL = 32'd1;
  localparam logic [31:0] CODE_CORE_RESET = 32'd2;

  typedef enum logic [1:0] {
    ENTRY_WAITING,
    ENTRY_SENT,
    ENTRY_FAILED
  } entry_state_t;

  // Request list, oldest at the head
  entry_state_t entry_state_q   [4];
  logic         entry_read_q    [4];
  logic [10:0]  entry_address_q [4];
  logic [31:0]  entry_data_q    [4];
  logic [1:0]   head_q;
  logic [1:0]   tail_q;
  logic [2:0]   count_q;
  logic [2:0]   waiting_q;

  // Slots of the last two edges, kept through reset
  logic [1:0]  held_for_node_q;
  logic [43:0] held_request_q [2];
  logic        reset_q;

  logic        core_down;
  logic        for_node;
  logic        starting;
  logic        take;
  logic [2:0]  arrival_valid;
  logic [43:0] arrival_request [3];
  logic [1:0]  arrival_index [3];
  logic [1:0]  arrival_count;
  logic        refuse;
  logic        head_failed;
  logic        head_replied;
  logic        answer;
  logic [1:0]  send_index;
  logic        out_valid;
  logic [47:0] out_data;

  // Classify the incoming slot
  assign core_down = request_peer_reset | reply_peer_reset;
  assign for_node  = ring_in_valid && !ring_in_data[47] && ring_in_data[45:43] == node_id;
  assign take      = for_node && !count_q[2];
  assign refuse    = for_node && count_q[2];

  // The reset synchronizer holds the node in reset for two edges after ring_rst_n rises.
  // Requests that arrive on those edges are listed in the first cycle out of reset, so
  // the first request after the rise is answered.
  always_ff @(posedge clk) begin
    reset_q           <= reset;
    held_for_node_q   <= {held_for_node_q[0], for_node};
    held_request_q[1] <= held_request_q[0];
    held_request_q[0] <= {ring_in_data[46], ring_in_data[42:0]};
  end

  assign starting = reset_q && !reset;

  // List up to three requests a cycle, oldest first
  assign arrival_valid      = {take, starting && held_for_node_q[0], starting && held_for_node_q[1]};
  assign arrival_request[0] = held_request_q[1];
  assign arrival_request[1] = held_request_q[0];
  assign arrival_request[2] = {ring_in_data[46], ring_in_data[42:0]};

  always_comb begin
    arrival_count = 2'd0;
    for (int arrival = 0; arrival < 3; arrival++) begin
      arrival_index[arrival] = tail_q + arrival_count;
      arrival_count = arrival_count + {1'b0, arrival_valid[arrival]};
    end
  end

  // Answer the head entry when its reply is known
  assign head_failed  = count_q != 3'd0 && entry_state_q[head_q] == ENTRY_FAILED;
  assign head_replied = count_q != 3'd0 && entry_state_q[head_q] == ENTRY_SENT
                        && !reply_empty && reply_ready;
  assign answer = (head_failed || head_replied) && (!ring_in_valid || take);
  assign reply_read_enable = answer && head_replied;

  // Pass the oldest waiting entry to the core
  assign send_index = tail_q - waiting_q[1:0];
  assign request_write_enable = waiting_q != 3'd0 && request_ready && !request_full && !core_down;
  assign request_write_data = {1'b0, entry_read_q[send_index], node_id,
                               entry_address_q[send_index], entry_data_q[send_index]};

  // Choose the outgoing slot
  always_comb begin
    out_valid = 1'b1;
    out_data  = ring_in_data;
    if (refuse)
      out_data = {KIND_ERROR, node_id, ring_in_data[42:32], CODE_LIST_FULL};
    else if (answer && head_failed)
      out_data = {KIND_ERROR, node_id, entry_address_q[head_q], CODE_CORE_RESET};
    else if (answer)
      out_data = {reply_read_data[47:46], node_id, reply_read_data[42:0]};
    else if (!ring_in_valid || take) begin
      out_valid = 1'b0;
      out_data  = 48'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 48'd0;
    end else begin
      ring_out_valid <= out_valid;
      ring_out_data  <= out_data;
    end
  end

  // Update the list
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q    <= 2'd0;
      tail_q    <= 2'd0;
      count_q   <= 3'd0;
      waiting_q <= 3'd0;
    end else begin
      if (request_write_enable)
        entry_state_q[send_index] <= ENTRY_SENT;

      // A core reset loses every request in the crossing, so each listed one fails.
      if (core_down)
        for (int index = 0; index < 4; index++)
          entry_state_q[index] <= ENTRY_FAILED;

      for (int arrival = 0; arrival < 3; arrival++)
        if (arrival_valid[arrival]) begin
          entry_state_q[arrival_index[arrival]]   <= core_down ? ENTRY_FAILED : ENTRY_WAITING;
          entry_read_q[arrival_index[arrival]]    <= arrival_request[arrival][43];
          entry_address_q[arrival_index[arrival]] <= arrival_request[arrival][42:32];
          entry_data_q[arrival_index[arrival]]    <= arrival_request[arrival][31:0];
        end
      tail_q <= tail_q + arrival_count;

      if (answer)
        head_q <= head_q + 2'd1;

      count_q <= count_q + {1'b0, arrival_count} - {2'd0, answer};

      if (core_down)
        waiting_q <= 3'd0;
      else
        waiting_q <= waiting_q + {1'b0, arrival_count} - {2'd0, request_write_enable};
    end
  end

endmodule

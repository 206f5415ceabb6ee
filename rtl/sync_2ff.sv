// Synchronizer chain

module sync_2ff #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  // Keep one array entry a stage, so the first stage is stage_q[0][*]
  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_q[stage] <= '0;
      end
    end else begin
      stage_q[0] <= in_async;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  assign out_sync = stage_q[STAGES-1];

endmodule

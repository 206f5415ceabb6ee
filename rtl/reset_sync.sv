// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic reset
);

  logic first_qn;
  logic second_qn;

  // First stage is cleared (QN low) and second preset (QN high) by the raw
  // reset, so reset asserts at once and falls on the second clock edge.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // Bypass the synchronizer in test mode
  assign reset = test_mode ? !rst_n_async : second_qn;

endmodule

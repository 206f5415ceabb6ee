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
  // The bypass is built from kit cells so that synthesis cannot merge it with
  // other logic. Case analysis on test_mode then stops the raw reset here in
  // functional mode, and only the two flops see it.
  logic test_mode_n;
  logic reset_async;

  INVx1_ASAP7_75t_L u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_L u_reset_invert (
    .A (rst_n_async),
    .Y (reset_async)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (reset_async),
    .A2 (test_mode),
    .B1 (second_qn),
    .B2 (test_mode_n),
    .Y  (reset)
  );

endmodule

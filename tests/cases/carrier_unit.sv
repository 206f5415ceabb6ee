// Carrier path unit for equivalence runs

module carrier_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] s_carrier_tdata,
  input  logic        s_carrier_tvalid,
  input  logic        s_carrier_tlast,
  output logic        s_carrier_tready,
  input  logic        enable,
  input  logic [1:0]  filter_select,
  input  logic [15:0] gain,
  input  logic [31:0] frequency,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic        underrun_pulse,
  output logic        framing_pulse
);

  logic [4:0]       sample_phase;
  logic [0:0][15:0] sample_i;
  logic [0:0][15:0] sample_q;
  logic             path_clk;
  logic             path_active;

  // Sample phase and carrier samples, as the block makes them
  carrier_ingress #(.NUM_CARRIERS(1)) u_carrier_ingress (
    .clk             (clk),
    .reset           (reset),
    .s_carrier_tdata (s_carrier_tdata),
    .s_carrier_tvalid(s_carrier_tvalid),
    .s_carrier_tready(s_carrier_tready),
    .s_carrier_tlast (s_carrier_tlast),
    .sample_phase    (sample_phase),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .underrun_pulse  (underrun_pulse),
    .framing_pulse   (framing_pulse)
  );

  // One carrier path on its gated clock, wired as in the block
  clock_gate u_carrier_clock_gate (
    .clk        (clk),
    .enable     (reset | enable | path_active),
    .test_enable(scan_en),
    .clk_gated  (path_clk)
  );

  carrier_path u_carrier_path (
    .clk          (path_clk),
    .core_clk     (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .sample_phase (sample_phase),
    .enable       (enable),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0]),
    .filter_select(filter_select),
    .gain         (gain),
    .frequency    (frequency),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .active       (path_active)
  );

endmodule

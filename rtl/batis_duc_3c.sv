// Batis-DUC at three carriers

module batis_duc_3c (
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Through bus
  input  logic [271:0] thru_in,
  output logic [271:0] thru_out,

  // Carrier input
  input  logic [63:0]  s_carrier_tdata,
  input  logic         s_carrier_tvalid,
  input  logic         s_carrier_tlast,
  output logic         s_carrier_tready,

  // DAC output
  output logic [31:0]  m_dac_tdata,
  output logic         m_dac_tvalid,
  input  logic         m_dac_tready,

  input  logic         sysref,

  // Observation lanes
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [39:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [39:0]  lane1_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [39:0]  lane2_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [39:0]  lane3_data,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [2:0]   ring_node_id,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  batis_duc #(
    .NUM_CARRIERS(3)
  ) u_duc (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .thru_in         (thru_in),
    .thru_out        (thru_out),
    .s_carrier_tdata (s_carrier_tdata),
    .s_carrier_tvalid(s_carrier_tvalid),
    .s_carrier_tlast (s_carrier_tlast),
    .s_carrier_tready(s_carrier_tready),
    .m_dac_tdata     (m_dac_tdata),
    .m_dac_tvalid    (m_dac_tvalid),
    .m_dac_tready    (m_dac_tready),
    .sysref          (sysref),
    .lane0_clk       (lane0_clk),
    .lane0_rst_n     (lane0_rst_n),
    .lane0_data      (lane0_data),
    .lane1_clk       (lane1_clk),
    .lane1_rst_n     (lane1_rst_n),
    .lane1_data      (lane1_data),
    .lane2_clk       (lane2_clk),
    .lane2_rst_n     (lane2_rst_n),
    .lane2_data      (lane2_data),
    .lane3_clk       (lane3_clk),
    .lane3_rst_n     (lane3_rst_n),
    .lane3_data      (lane3_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (ring_node_id),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule

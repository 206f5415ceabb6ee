// Through bus pipeline

module thru_pipe (
  input  logic         clk,
  input  logic [271:0] thru_in,
  output logic [271:0] thru_out
);

  // The bus belongs to the neighbouring paths, so neither stage is reset.
  logic [271:0] input_stage_q;
  logic [271:0] output_stage_q;

  always_ff @(posedge clk) begin
    input_stage_q <= thru_in;
    output_stage_q <= input_stage_q;
  end

  assign thru_out = output_stage_q;

endmodule

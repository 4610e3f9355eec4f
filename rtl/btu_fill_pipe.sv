// Two clk_mesh register stages on the L2 fill bus

module btu_fill_pipe (
  input  logic         clk_mesh,
  input  logic [287:0] fill_in,
  output logic [287:0] fill_out
);

  logic [287:0] west_stage;
  logic [287:0] east_stage;

  always_ff @(posedge clk_mesh) begin
    west_stage <= fill_in;
    east_stage <= west_stage;
  end

  assign fill_out = east_stage;

endmodule

// Valid bits of the LBR

bind btu_lbr gate_open_proof #(.WIDTH(LBR_DEPTH)) u_lbr_valid_gate_open (
  .enable (valid_load),
  .held   (valid),
  .next   (valid_next)
);

// The proof reads the RTL files alone, without the kit's cell models, so the
// clock gate cell stands here as an empty box. The proof ties every register
// to one clock whatever drives its clock pin, so the gated clocks can stay
// undriven.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

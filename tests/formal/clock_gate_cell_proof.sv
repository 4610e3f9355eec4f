// The kit's clock gate cell as the proofs see it
//
// The proofs read no cell library and take one clock for every register, so
// the gate is a plain wire here and each bank's own load decides whether it
// changes.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  input  logic SE,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

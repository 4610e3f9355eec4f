// Clock gate at a macro clock pin
// It stands where the pin's leaf buffer would, so it must drive the pin's
// 25 fF with a leaf buffer's slew and delay, which the kit's smallest gate
// cannot.

module btu_macro_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK(clock),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule

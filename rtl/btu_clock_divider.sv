// Divide-by-2 of clk_core by clock gating, giving clk_cfg and its phase
//
// The gate is enabled every other core cycle, so clk_cfg rises with clk_core
// and both trees can be balanced together. The enable register is held low in
// core reset, which stops clk_cfg, and cfg_phase carries the enable out so
// that the AXI4-Lite master can follow the same edges.

module btu_clock_divider (
  input  logic clk_core,
  input  logic core_reset,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic enable,
  output logic cfg_phase
);

  logic enable_q;
  logic phase_n_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
    end
  end

  // Gate held open in test mode
  btu_clock_gate u_gate (
    .clock(clk_core),
    .enable(enable_q),
    .test_enable(scan_mode),
    .gated_clock(clk_cfg)
  );

  assign enable = enable_q;

  // Port copy of the enable
  // At the 1.2 GHz grade cfg_phase leaves the block 285 ps after the clock,
  // so the port has a register of its own, placed at its pin. It holds the
  // phase inverted, because the kit's scan flops have only an inverted output.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase_n_q <= 1'b1;
    end else begin
      phase_n_q <= enable_q;
    end
  end

  assign cfg_phase = ~phase_n_q;

endmodule

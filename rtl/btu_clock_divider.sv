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
  output logic cfg_phase
);

  logic enable_q;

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

  assign cfg_phase = enable_q;

endmodule

// Clock gate of each return stack's RAM

bind btu_stack_ram macro_gate_open_proof u_clk_gate_open (
  .enable      (enable),
  .gate_enable (gate_enable),
  .test_enable (scan_en)
);

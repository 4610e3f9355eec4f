// Write clock gate of each ring macro

bind btu_ring_ram macro_gate_open_proof u_wclk_gate_open (
  .enable      (write_enable),
  .gate_enable (write_gate_enable),
  .test_enable (scan_en)
);

// Read clock gate of each ring macro

bind btu_ring_ram macro_gate_open_proof u_rclk_gate_open (
  .enable      (read_enable),
  .gate_enable (read_gate_enable),
  .test_enable (scan_en)
);

// AXI4-Lite write data and strobes

bind btu_csr gate_open_proof #(.WIDTH(36)) u_csr_write_data_gate_open (
  .enable (write_data_load),
  .held   ({write_data, write_strobe}),
  .next   ({write_data_next, write_strobe_next})
);

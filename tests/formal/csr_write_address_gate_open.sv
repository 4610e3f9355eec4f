// AXI4-Lite write address

bind btu_csr gate_open_proof #(.WIDTH(10)) u_csr_write_address_gate_open (
  .enable (write_address_load),
  .held   (write_address),
  .next   (write_address_next)
);

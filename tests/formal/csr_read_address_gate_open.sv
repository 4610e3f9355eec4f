// AXI4-Lite read address

bind btu_csr gate_open_proof #(.WIDTH(10)) u_csr_read_address_gate_open (
  .enable (read_address_load),
  .held   (read_address),
  .next   (read_address_next)
);

// AXI4-Lite read data

bind btu_csr gate_open_proof #(.WIDTH(32)) u_csr_rdata_gate_open (
  .enable (rdata_load),
  .held   (rdata_q),
  .next   (rdata_next)
);

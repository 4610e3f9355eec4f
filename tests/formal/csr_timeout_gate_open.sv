// Timeout register

bind btu_csr gate_open_proof #(.WIDTH(16)) u_csr_timeout_gate_open (
  .enable (timeout_load),
  .held   (timeout_q),
  .next   (timeout_next)
);

// Memory-ring base, low half

bind btu_csr gate_open_proof #(.WIDTH(20)) u_csr_mem_base_low_gate_open (
  .enable (mem_base_low_load),
  .held   (mem_base_low_q),
  .next   (mem_base_low_next)
);

// Memory-ring base, high half

bind btu_csr gate_open_proof #(.WIDTH(16)) u_csr_mem_base_high_gate_open (
  .enable (mem_base_high_load),
  .held   (mem_base_high_q),
  .next   (mem_base_high_next)
);

// Committed write offset

bind btu_csr gate_open_proof #(.WIDTH(32)) u_csr_mem_write_offset_gate_open (
  .enable (mem_write_offset_load),
  .held   (mem_write_offset_q),
  .next   (mem_write_offset_next)
);

// Software read offset

bind btu_csr gate_open_proof #(.WIDTH(27)) u_csr_mem_read_offset_gate_open (
  .enable (mem_read_offset_load),
  .held   (mem_read_offset_q),
  .next   (mem_read_offset_next)
);

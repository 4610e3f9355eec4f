// Memory-ring write offset

bind btu_spill gate_open_proof #(.WIDTH(25)) u_spill_write_offset_gate_open (
  .enable (write_offset_load),
  .held   (write_offset_q),
  .next   (write_offset_next)
);

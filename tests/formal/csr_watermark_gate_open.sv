// Watermark register

bind btu_csr gate_open_proof #(.WIDTH(9)) u_csr_watermark_gate_open (
  .enable (watermark_load),
  .held   (watermark_q),
  .next   (watermark_next)
);

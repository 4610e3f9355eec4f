// AW burst length

bind btu_spill gate_open_proof #(.WIDTH(8)) u_spill_awlen_gate_open (
  .enable (awlen_load),
  .held   (awlen_q),
  .next   (awlen_next)
);

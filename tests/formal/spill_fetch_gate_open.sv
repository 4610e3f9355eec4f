// Ring fetch pointer

bind btu_spill gate_open_proof #(.WIDTH(10)) u_spill_fetch_gate_open (
  .enable (fetch_load),
  .held   (fetch_q),
  .next   (fetch_next)
);

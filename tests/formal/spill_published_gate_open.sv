// Published release pointer

bind btu_spill gate_open_proof #(.WIDTH(10)) u_spill_published_gate_open (
  .enable (published_load),
  .held   (published_q),
  .next   (published_next)
);

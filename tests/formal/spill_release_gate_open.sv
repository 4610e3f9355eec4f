// Ring release pointer

bind btu_spill gate_open_proof #(.WIDTH(10)) u_spill_release_gate_open (
  .enable (release_load),
  .held   (release_q),
  .next   (release_next)
);

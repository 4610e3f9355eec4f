// LBR entries, one gate each

bind btu_lbr gate_open_proof #(.WIDTH(128)) u_lbr_entry_gate_open [LBR_DEPTH-1:0] (
  .enable (entry_load),
  .held   (entry),
  .next   (entry_next)
);

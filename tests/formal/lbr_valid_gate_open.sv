// Valid bits of the LBR

bind btu_lbr gate_open_proof #(.WIDTH(LBR_DEPTH)) u_lbr_valid_gate_open (
  .enable (valid_load),
  .held   (valid),
  .next   (valid_next)
);

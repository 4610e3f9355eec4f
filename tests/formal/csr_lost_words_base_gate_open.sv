// Base of the lost-word count

bind btu_csr gate_open_proof #(.WIDTH(32)) u_csr_lost_words_base_gate_open (
  .enable (lost_words_base_load),
  .held   (lost_words_base),
  .next   (lost_words_base_next)
);

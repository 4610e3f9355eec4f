// Ring word of the next burst

bind btu_spill gate_open_proof #(.WIDTH(10)) u_spill_issue_word_gate_open (
  .enable (issue_word_load),
  .held   (issue_word_q),
  .next   (issue_word_next)
);

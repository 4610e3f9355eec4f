// Memory-ring issue offset

bind btu_spill gate_open_proof #(.WIDTH(25)) u_spill_issue_offset_gate_open (
  .enable (issue_offset_load),
  .held   (issue_offset_q),
  .next   (issue_offset_next)
);

// AW address and burst queue

bind btu_spill gate_open_proof #(.WIDTH(80)) u_spill_burst_gate_open (
  .enable (burst_load),
  .held   ({awaddr_q, burst_last_q}),
  .next   ({awaddr_next, burst_last_next})
);

// Idle count of the flush timeout

bind btu_ring_ctrl gate_open_proof #(.WIDTH(16)) u_idle_gate_open (
  .enable (idle_load),
  .held   (idle_q),
  .next   (idle_next)
);

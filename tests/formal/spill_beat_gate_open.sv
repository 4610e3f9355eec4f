// Beat and burst of the ring fetch

bind btu_spill gate_open_proof #(.WIDTH(9)) u_spill_beat_gate_open (
  .enable (beat_load),
  .held   ({beat_q, fetch_burst_q, read_last_q}),
  .next   ({beat_next, fetch_burst_next, read_last_next})
);

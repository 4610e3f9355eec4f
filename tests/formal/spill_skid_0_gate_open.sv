// Skid buffer, entry 0

bind btu_spill gate_open_proof #(.WIDTH(257)) u_spill_skid_0_gate_open (
  .enable (skid_load[0]),
  .held   ({skid_data_q[0], skid_last_q[0]}),
  .next   ({skid_data_next[0], skid_last_next[0]})
);

// Skid buffer, entry 1

bind btu_spill gate_open_proof #(.WIDTH(257)) u_spill_skid_1_gate_open (
  .enable (skid_load[1]),
  .held   ({skid_data_q[1], skid_last_q[1]}),
  .next   ({skid_data_next[1], skid_last_next[1]})
);

// W data register

bind btu_spill gate_open_proof #(.WIDTH(256)) u_spill_wdata_gate_open (
  .enable (wdata_load),
  .held   (wdata_q),
  .next   (wdata_next)
);

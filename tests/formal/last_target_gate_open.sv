// Last target of each thread, one gate each

bind btu_compressor gate_open_proof #(.WIDTH(46)) u_last_target_gate_open [1:0] (
  .enable (last_target_load),
  .held   (last_target),
  .next   (last_target_next)
);

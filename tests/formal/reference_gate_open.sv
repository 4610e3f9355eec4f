// Reference cycle and pending discontinuity of the compressor

bind btu_compressor gate_open_proof #(.WIDTH(17)) u_reference_gate_open (
  .enable (reference_load),
  .held   ({reference, discontinuity_pending}),
  .next   ({reference_next, discontinuity_pending_next})
);

// Offset and response of the last error

bind btu_spill gate_open_proof #(.WIDTH(27)) u_spill_error_offset_gate_open (
  .enable (error_offset_load),
  .held   ({error_offset_q, error_resp_q}),
  .next   ({error_offset_next, error_resp_next})
);

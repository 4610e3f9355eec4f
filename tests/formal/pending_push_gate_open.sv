// Pending push of each thread's return stack

bind btu_return_stack gate_open_proof #(.WIDTH(51)) u_pending_push_gate_open (
  .enable (pending_load),
  .held   ({pending_address, pending_index}),
  .next   ({pending_address_next, pending_index_next})
);

// Return-stack pointer and depth of each thread

bind btu_return_stack gate_open_proof #(.WIDTH(11)) u_stack_pointer_gate_open (
  .enable (pointer_load),
  .held   ({pointer, depth}),
  .next   ({pointer_next, depth_next})
);

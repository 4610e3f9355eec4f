// Published write pointer and its Gray code

bind btu_ring_ctrl gate_open_proof #(.WIDTH(20)) u_write_published_gate_open (
  .enable (write_published_load),
  .held   ({published_q, write_gray_q}),
  .next   ({published_next, write_gray_next})
);

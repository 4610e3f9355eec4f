// Published write pointer of the core side

bind btu_ring_ctrl gray_step_proof u_write_gray_single_step (
  .clock (clk_core),
  .reset (core_reset),
  .clear (publish_clear),
  .gray  (write_gray_q)
);

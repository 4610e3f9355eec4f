// Status holding register, clk_mesh side

bind btu_cfg_bridge gate_open_proof #(.WIDTH(54)) u_bridge_hold_status_gate_open (
  .enable (hold_status_load),
  .held   ({hold_status_offset_q, hold_status_error_q, hold_status_error_offset_q, hold_status_resp_q, hold_status_ready_q}),
  .next   ({hold_status_offset_next, hold_status_error_next, hold_status_error_offset_next, hold_status_resp_next, hold_status_ready_next})
);

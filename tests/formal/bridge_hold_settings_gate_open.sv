// Settings holding register, clk_cfg side

bind btu_cfg_bridge gate_open_proof #(.WIDTH(92)) u_bridge_hold_settings_gate_open (
  .enable (hold_settings_load),
  .held   ({hold_base_q, hold_size_log2_q, hold_read_offset_q, hold_write_offset_q, hold_clear_q}),
  .next   ({hold_base_next, hold_size_log2_next, hold_read_offset_next, hold_write_offset_next, hold_clear_next})
);

// Settings copy, clk_mesh side

bind btu_cfg_bridge gate_open_proof #(.WIDTH(91)) u_bridge_mesh_settings_gate_open (
  .enable (mesh_settings_load),
  .held   ({base_q, size_log2_q, read_offset_q, write_offset_q}),
  .next   ({base_next, size_log2_next, read_offset_next, write_offset_next})
);

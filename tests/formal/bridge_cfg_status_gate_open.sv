// Status copy, clk_cfg side

bind btu_cfg_bridge gate_open_proof #(.WIDTH(54)) u_bridge_cfg_status_gate_open (
  .enable (cfg_status_load),
  .held   ({write_offset_cfg_q, error_cfg_q, error_offset_cfg_q, error_resp_cfg_q, mesh_ready_cfg_q}),
  .next   ({write_offset_cfg_next, error_cfg_next, error_offset_cfg_next, error_resp_cfg_next, mesh_ready_cfg_next})
);

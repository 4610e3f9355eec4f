// Published release pointer of the mesh side

bind btu_spill gray_step_proof u_release_gray_single_step (
  .clock (clk_mesh),
  .reset (mesh_reset),
  .clear (publish_clear),
  .gray  (release_gray_q)
);

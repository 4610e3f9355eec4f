// Words lost to a core-side reset

bind btu_spill gate_open_proof #(.WIDTH(10)) u_spill_mesh_lost_gate_open (
  .enable (mesh_lost_load),
  .held   (mesh_lost_q),
  .next   (mesh_lost_next)
);

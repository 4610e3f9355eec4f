// Words lost to a core-side reset, as the core side takes them

bind btu_spill count_steady_proof #(.WIDTH(10)) u_mesh_lost_steady (
  .clock       (clk_mesh),
  .reset       (mesh_reset),
  .acknowledge (mesh_ack_q),
  .count       (mesh_lost_q)
);

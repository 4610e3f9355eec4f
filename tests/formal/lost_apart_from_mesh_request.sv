// Nothing is added to LOST_WORDS while a mesh request is seen outside a live cycle

bind btu_ring_ctrl never_proof u_lost_apart_from_mesh_request (
  .fault (mesh_req_sync && !live && (lost_add != 10'd0))
);

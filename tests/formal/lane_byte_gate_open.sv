// Lane bytes of the packer, one gate each

bind btu_packer gate_open_proof #(.WIDTH(8)) u_lane_byte_gate_open [35:0] (
  .enable (lane_byte_load),
  .held   (lane_bytes),
  .next   (lane_bytes_next)
);

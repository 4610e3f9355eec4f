// Window bytes of the packer, one gate each

bind btu_packer gate_open_proof #(.WIDTH(8)) u_window_byte_gate_open [63:0] (
  .enable (window_load),
  .held   (window_q),
  .next   (window_next)
);

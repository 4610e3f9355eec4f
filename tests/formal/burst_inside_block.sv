// Every burst stays inside its 512-byte block

module burst_block_proof (
  input logic       clock,
  input logic       reset,
  input logic       awvalid,
  input logic [3:0] word,
  input logic [3:0] length
);

  logic [1:0] age = 2'd0;

  always_ff @(posedge clock) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (reset);
    end
    if (age == 2'd2 && !reset && awvalid) begin
      assert ({1'b0, word} + {1'b0, length} <= 5'd15);
    end
  end

endmodule

bind btu_spill burst_block_proof u_burst_inside_block (
  .clock   (clk_mesh),
  .reset   (mesh_reset),
  .awvalid (awvalid_q),
  .word    (awaddr_q[8:5]),
  .length  (awlen_q[3:0])
);

// A ring macro gets byte enables only in a cycle in which it writes

module byte_enable_write_proof (
  input logic             clock,
  input logic             reset,
  input logic [3:0][3:0]  write,
  input logic [3:0][31:0] byte_enable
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
    if (age == 2'd2 && !reset) begin
      for (int b = 0; b < 4; b++) begin
        for (int m = 0; m < 4; m++) begin
          if (byte_enable[b][8 * m +: 8] != 8'd0) begin
            assert (write[b][m]);
          end
        end
      end
    end
  end

endmodule

bind btu_packer byte_enable_write_proof u_byte_enable_with_write (
  .clock       (clk_core),
  .reset       (core_reset),
  .write       (macro_write_q),
  .byte_enable (bank_byte_enable_q)
);

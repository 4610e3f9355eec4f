// One 128x64 ring macro, byte enables spread over its bit mask

module btu_ring_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [6:0]  write_entry,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_entry,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_mask[8*k +: 8] = {8{byte_enable[k]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_entry),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_entry),
    .rdata_out (read_data)
  );

endmodule

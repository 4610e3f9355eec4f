// One 128x64 ring macro, byte enables spread over its bit mask
// Each clock pin of the macro has a gate of its own, opened by the same
// enable that the macro reads, so an idle macro takes no clock edge.

module btu_ring_ram (
  input  logic        scan_en,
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
  logic        write_gate_enable;
  logic        read_gate_enable;
  logic        gated_write_clock;
  logic        gated_read_clock;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_mask[8*k +: 8] = {8{byte_enable[k]}};
    end
  end

  // Clock gates
  assign write_gate_enable = write_enable;
  assign read_gate_enable = read_enable;

  btu_macro_clock_gate u_wclk_gate (
    .clock       (write_clock),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_write_clock)
  );

  btu_macro_clock_gate u_rclk_gate (
    .clock       (read_clock),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_entry),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (gated_read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_entry),
    .rdata_out (read_data)
  );

  property wclk_gate_open;
    @(posedge write_clock) write_enable |-> (write_gate_enable | scan_en);
  endproperty

  assert property (wclk_gate_open);

  property rclk_gate_open;
    @(posedge read_clock) read_enable |-> (read_gate_enable | scan_en);
  endproperty

  assert property (rclk_gate_open);

endmodule

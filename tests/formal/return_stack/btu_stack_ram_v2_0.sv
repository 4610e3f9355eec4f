// Release 2.0's RTL (commit a516a30) renamed for the return-stack proof and the stack unit bench
// Return-stack RAM wrapper, one 32x46 single-port macro
// The macro's clock is gated by its own enable. The gate samples the enable
// at the stack's late edge, which the clock tree sets (see the skew schedule).

module btu_stack_ram_v2_0 (
  input  logic        scan_en,
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic gate_enable;
  logic gated_clock;

  assign gate_enable = enable;

  btu_macro_clock_gate u_clk_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  fakeram_32x46 u_ram (
    .clk     (gated_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  property clk_gate_open;
    @(posedge clock) enable |-> (gate_enable | scan_en);
  endproperty

  assert property (clk_gate_open);

endmodule

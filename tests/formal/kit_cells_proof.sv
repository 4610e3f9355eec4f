// The kit's clock gate cell and the stack RAM as the proofs see them
//
// The proofs read no cell library and take one clock for every register, so
// the gate is a plain wire and each bank's own load decides whether it
// changes. The stack RAM is an empty box.

/* verilator lint_off UNUSEDSIGNAL */
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */

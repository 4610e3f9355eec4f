// A macro's clock gate is open, or held open for scan, whenever the macro
// is enabled

module macro_gate_open_proof (
  input logic enable,
  input logic gate_enable,
  input logic test_enable
);

  always_comb begin
    if (enable) begin
      assert (gate_enable | test_enable);
    end
  end

endmodule

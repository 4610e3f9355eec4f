// A gated bank's clock gate is open in every cycle in which its next value
// differs from the value it holds

module gate_open_proof #(
  parameter int WIDTH = 8
) (
  input logic             enable,
  input logic [WIDTH-1:0] held,
  input logic [WIDTH-1:0] next
);

  always_comb begin
    if (next != held) begin
      assert (enable);
    end
  end

endmodule

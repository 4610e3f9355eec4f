// A condition that must never hold

module never_proof (
  input logic fault
);

  always_comb begin
    assert (!fault);
  end

endmodule

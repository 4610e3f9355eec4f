// A count read by the other clock domain changes only on the edge that
// raises the acknowledge

module count_steady_proof #(
  parameter int WIDTH = 10
) (
  input logic             clock,
  input logic             reset,
  input logic             acknowledge,
  input logic [WIDTH-1:0] count
);

  logic [1:0]       age = 2'd0;
  logic [WIDTH-1:0] last_count;
  logic             last_acknowledge;

  always_ff @(posedge clock) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
    last_count <= count;
    last_acknowledge <= acknowledge;
  end

  // The count has no reset, so the proof starts in a reset cycle
  always_comb begin
    if (age == 2'd0) begin
      assume (reset);
    end
    if (age == 2'd2 && count != last_count) begin
      assert (acknowledge && !last_acknowledge);
    end
  end

endmodule

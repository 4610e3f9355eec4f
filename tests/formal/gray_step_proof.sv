// A published Gray pointer moves one bit at most, apart from a handshake clear

module gray_step_proof (
  input logic       clock,
  input logic       reset,
  input logic       clear,
  input logic [9:0] gray
);

  logic [1:0] age = 2'd0;
  logic [9:0] last_gray;
  logic       last_clear;
  logic [9:0] change;

  always_ff @(posedge clock) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
    last_gray <= gray;
    last_clear <= clear;
  end

  assign change = gray ^ last_gray;

  // The pointer has no reset, so the proof starts in a reset cycle
  always_comb begin
    if (age == 2'd0) begin
      assume (reset);
    end
    if (age == 2'd2 && !reset && !last_clear) begin
      assert ((change & (change - 10'd1)) == 10'd0);
    end
  end

endmodule

// Reset synchronizer with a synchronous domain reset and an asynchronous one
//
// The domain reset samples the pin on two plain flops, so it rises and falls
// on one clock edge for every flop that uses it. The asynchronous chain sets
// as soon as the pin falls and releases on the same edge as the domain reset.
// It clears only the few port registers that must go low before the next edge.

module btu_reset_sync (
  input  logic clock,
  // The pin is both sampled and used as an asynchronous set
  /* verilator lint_off SYNCASYNCNET */
  input  logic reset_n_in,
  /* verilator lint_on SYNCASYNCNET */
  output logic reset_out,
  output logic reset_async_out
);

  // Domain reset
  logic sample_first_stage;
  logic sample_second_stage;

  always_ff @(posedge clock) begin
    sample_first_stage <= ~reset_n_in;
    sample_second_stage <= sample_first_stage;
  end

  assign reset_out = sample_second_stage;

  // Asynchronous chain
  logic first_stage;
  /* verilator lint_off SYNCASYNCNET */
  logic second_stage;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset_async_out = second_stage;

endmodule

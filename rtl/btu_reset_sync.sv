// Reset synchronizer, asserts asynchronously and releases on the second edge

module btu_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;
  // The output also clears the AXI4-Lite handshake registers asynchronously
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

  assign reset_out = second_stage;

endmodule

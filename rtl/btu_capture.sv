// Retire bus input registers, trace enable and core cycle count

module btu_capture (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             trace_enable,
  input  logic [3:0]       retire_valid,
  input  logic [183:0]     retire_source,
  input  logic [183:0]     retire_target,
  input  logic [11:0]      retire_type,
  input  logic [3:0]       retire_thread,
  output logic [3:0]       rec_valid,
  output logic [3:0][45:0] rec_source,
  output logic [3:0][45:0] rec_target,
  output logic [3:0][2:0]  rec_type,
  output logic [3:0]       rec_thread,
  output logic [31:0]      rec_cycle
);

  logic [31:0] cycle_count;
  logic        low_carry_q;

  // free-running cycle counter
  // The carry out of the low byte is registered one edge early and is high
  // exactly while the low byte reads 0xFF. The upper 24 bits then step on the
  // edge where the low byte wraps, and neither add waits for the other.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cycle_count <= '0;
      low_carry_q <= 1'b0;
    end else begin
      cycle_count[7:0] <= cycle_count[7:0] + 8'd1;
      cycle_count[31:8] <= cycle_count[31:8] + {23'd0, low_carry_q};
      low_carry_q <= (cycle_count[7:0] == 8'hfe);
    end
  end

  // record valid, gated by trace enable
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= retire_valid & {4{trace_enable}};
    end
  end

  // record fields and cycle stamp
  always_ff @(posedge clk_core) begin
    rec_source <= retire_source;
    rec_target <= retire_target;
    rec_type <= retire_type;
    rec_thread <= retire_thread;
    rec_cycle <= cycle_count;
  end

endmodule

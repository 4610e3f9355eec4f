// Release 2.0's capture (commit a516a30) renamed for the cycle counter proof
// Retire bus input registers, trace enable and core cycle count

module btu_capture_v2_0 (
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

  // free-running cycle counter
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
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

// Capture's records and cycle stamps are release 2.0's in every cycle

module cycle_counter_equal (
  input logic           clk_core,
  input logic           core_reset,
  input logic           trace_enable,
  input logic [3:0]     retire_valid,
  input logic [183:0]   retire_source,
  input logic [183:0]   retire_target,
  input logic [11:0]    retire_type,
  input logic [3:0]     retire_thread
);

  logic [3:0]       new_valid;
  logic [3:0][45:0] new_source;
  logic [3:0][45:0] new_target;
  logic [3:0][2:0]  new_type;
  logic [3:0]       new_thread;
  logic [31:0]      new_cycle;
  logic [3:0]       old_valid;
  logic [3:0][45:0] old_source;
  logic [3:0][45:0] old_target;
  logic [3:0][2:0]  old_type;
  logic [3:0]       old_thread;
  logic [31:0]      old_cycle;

  btu_capture u_new (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .trace_enable   (trace_enable),
    .retire_valid   (retire_valid),
    .retire_source  (retire_source),
    .retire_target  (retire_target),
    .retire_type    (retire_type),
    .retire_thread  (retire_thread),
    .rec_valid      (new_valid),
    .rec_source     (new_source),
    .rec_target     (new_target),
    .rec_type       (new_type),
    .rec_thread     (new_thread),
    .rec_cycle      (new_cycle)
  );

  btu_capture_v2_0 u_old (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .trace_enable   (trace_enable),
    .retire_valid   (retire_valid),
    .retire_source  (retire_source),
    .retire_target  (retire_target),
    .retire_type    (retire_type),
    .retire_thread  (retire_thread),
    .rec_valid      (old_valid),
    .rec_source     (old_source),
    .rec_target     (old_target),
    .rec_type       (old_type),
    .rec_thread     (old_thread),
    .rec_cycle      (old_cycle)
  );

  // edges since the start, up to 2
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk_core) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  // The run starts in core reset. The stamp leaves the counter one edge
  // after the reset clears it, so it is compared from the second edge on.
  always_comb begin
    if (age == 2'd0) begin
      assume (core_reset);
    end
    if (age != 2'd0) begin
      record_equal: assert ({new_valid, new_source, new_target, new_type, new_thread}
                            == {old_valid, old_source, old_target, old_type, old_thread});
    end
    if (age == 2'd2) begin
      rec_cycle_equal: assert (new_cycle == old_cycle);
    end
  end

endmodule

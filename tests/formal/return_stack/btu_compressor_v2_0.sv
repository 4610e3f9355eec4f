// Release 2.0's RTL (commit a516a30) renamed for the return-stack proof and the stack unit bench
// Four-lane branch compressor with the return stacks of both threads.
// At the first edge we chain each thread's last target through the lanes in
// order, pick the first call or return of each thread for its stack, and stamp
// the first packet of the cycle with the cycle delta. A discontinuity resets
// the trace state at the edge that samples it, and records that reached the
// lanes before that edge still finish with the old state.

module btu_compressor_v2_0 (
  input  logic        scan_en,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             discontinuity,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][45:0] rec_source,
  input  logic [3:0][45:0] rec_target,
  input  logic [3:0][2:0]  rec_type,
  input  logic [3:0]       rec_thread,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      rec_cycle,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]       pkt_valid,
  output logic [3:0][3:0]  pkt_length,
  output logic [3:0][71:0] pkt_bytes
);

  localparam logic [1:0] CLASS_CALL = 2'd1;
  localparam logic [1:0] CLASS_RETURN = 2'd2;

  logic [3:0][1:0]  record_class;
  logic [3:0]       call_return;
  logic [3:0]       earlier_thread_record;
  logic [3:0]       earlier_call_return;
  logic [3:0][45:0] previous_target;
  logic [3:0]       full_target;
  logic [3:0]       stack_use;
  logic [1:0]       thread_seen;

  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0][45:0] push_source;
  logic [1:0][45:0] return_address;
  logic [1:0]       stack_read_valid;
  logic [1:0][45:0] stack_read_data;

  logic             any_valid;
  logic [15:0]      delta;
  logic [1:0]       cycle_delta_mode;
  logic             earlier_valid;
  logic [3:0][1:0]  delta_mode;

  // verilator lint_off MULTIDRIVEN
  logic [1:0][45:0] last_target;
  // verilator lint_on MULTIDRIVEN
  logic [1:0][45:0] last_target_next;
  logic [1:0]       last_target_load;
  logic [1:0]       last_target_clock;
  logic [1:0]       full_target_pending;
  logic             discontinuity_pending;
  logic             discontinuity_pending_next;
  logic [15:0]      reference;
  logic [15:0]      reference_next;
  logic             reference_load;
  logic             reference_clock;
  logic [15:0]      cycle_delta;

  // lane order within the cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      call_return[i] = rec_valid[i] & ((record_class[i] == CLASS_CALL) || (record_class[i] == CLASS_RETURN));
    end

    for (int i = 0; i < 4; i++) begin
      earlier_thread_record[i] = 1'b0;
      earlier_call_return[i] = 1'b0;
      previous_target[i] = last_target[rec_thread[i]];
      for (int j = 0; j < i; j++) begin
        if (rec_valid[j] && (rec_thread[j] == rec_thread[i])) begin
          earlier_thread_record[i] = 1'b1;
          previous_target[i] = rec_target[j];
        end
        if (call_return[j] && (rec_thread[j] == rec_thread[i])) begin
          earlier_call_return[i] = 1'b1;
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      full_target[i] = rec_valid[i] & ~earlier_thread_record[i] & full_target_pending[rec_thread[i]];
      stack_use[i] = call_return[i] & ~earlier_call_return[i] & ~full_target[i];
    end
  end

  // latest target of each thread
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      thread_seen[t] = 1'b0;
      last_target_next[t] = last_target[t];
      for (int i = 0; i < 4; i++) begin
        if (rec_valid[i] && (rec_thread[i] == t[0])) begin
          thread_seen[t] = 1'b1;
          last_target_next[t] = rec_target[i];
        end
      end
    end
  end

  // stack operations, at most one per thread
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      push[t] = 1'b0;
      pop[t] = 1'b0;
      push_source[t] = '0;
      for (int i = 0; i < 4; i++) begin
        if (stack_use[i] && (rec_thread[i] == t[0])) begin
          push[t] = push[t] | (record_class[i] == CLASS_CALL);
          pop[t] = pop[t] | (record_class[i] == CLASS_RETURN);
          push_source[t] = push_source[t] | rec_source[i];
        end
      end
      return_address[t] = push_source[t] + 46'd4;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_stack
    btu_return_stack_v2_0 u_return_stack (
      .scan_en        (scan_en),
      .clk_core       (clk_core),
      .core_reset     (core_reset),
      .clear          (discontinuity),
      .push           (push[t]),
      .pop            (pop[t]),
      .return_address (return_address[t]),
      .read_valid     (stack_read_valid[t]),
      .read_data      (stack_read_data[t])
    );
  end

  // cycle delta
  assign any_valid = |rec_valid;
  assign delta = rec_cycle[15:0] - reference;

  always_comb begin
    if (discontinuity_pending) begin
      cycle_delta_mode = 2'd3;
    end else if ((delta[15:8] == 8'd0) && (delta[7:0] != 8'd0)) begin
      cycle_delta_mode = 2'd1;
    end else begin
      cycle_delta_mode = 2'd2;
    end

    earlier_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      delta_mode[i] = (rec_valid[i] && !earlier_valid) ? cycle_delta_mode : 2'd0;
      earlier_valid = earlier_valid | rec_valid[i];
    end
  end

  // trace state
  assign reference_load = core_reset | discontinuity | any_valid;

  always_comb begin
    reference_next = reference;
    discontinuity_pending_next = discontinuity_pending;
    if (core_reset || discontinuity) begin
      reference_next = '0;
      discontinuity_pending_next = 1'b1;
    end else if (any_valid) begin
      reference_next = rec_cycle[15:0];
      discontinuity_pending_next = 1'b0;
    end
  end

  btu_clock_gate u_reference_gate (
    .clock       (clk_core),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gated_clock (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    if (reference_load) begin
      reference <= reference_next;
      discontinuity_pending <= discontinuity_pending_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || discontinuity) begin
      full_target_pending <= 2'b11;
    end else begin
      full_target_pending <= full_target_pending & ~thread_seen;
    end
  end

  // Last targets are neither reset nor cleared, because the first record of
  // each thread after a discontinuity carries its full target.
  assign last_target_load = thread_seen;

  for (genvar t = 0; t < 2; t++) begin : g_last_target
    btu_clock_gate u_last_target_gate (
      .clock       (clk_core),
      .enable      (last_target_load[t]),
      .test_enable (scan_en),
      .gated_clock (last_target_clock[t])
    );

    always_ff @(posedge last_target_clock[t]) begin
      if (last_target_load[t]) begin
        last_target[t] <= last_target_next[t];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    cycle_delta <= delta;
  end

  // lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    btu_compress_lane_v2_0 u_lane (
      .clk_core         (clk_core),
      .core_reset       (core_reset),
      .record_valid     (rec_valid[i]),
      .record_target    (rec_target[i]),
      .record_type      (rec_type[i]),
      .record_thread    (rec_thread[i]),
      .previous_target  (previous_target[i]),
      .full_target      (full_target[i]),
      .stack_use        (stack_use[i]),
      .delta_mode       (delta_mode[i]),
      .record_class     (record_class[i]),
      .cycle_delta      (cycle_delta),
      .stack_read_valid (stack_read_valid),
      .stack_read_data  (stack_read_data),
      .packet_valid     (pkt_valid[i]),
      .packet_length    (pkt_length[i]),
      .packet_bytes     (pkt_bytes[i])
    );
  end

  // Reference cycle and pending discontinuity
  property reference_gate_open;
    @(posedge clk_core) ({reference_next, discontinuity_pending_next} != {reference, discontinuity_pending}) |-> reference_load;
  endproperty

  assert property (reference_gate_open);

  // A thread whose gate is closed keeps its target. The targets have no
  // reset, so they are compared with === and an unknown one counts as kept.
  property last_target_gate_open;
    @(posedge clk_core) (last_target_next != last_target) |->
      (last_target_load[0] || (last_target_next[0] === last_target[0])) && (last_target_load[1] || (last_target_next[1] === last_target[1]));
  endproperty

  assert property (last_target_gate_open);

endmodule

// Return stack of one hardware thread, 32 entries in a single-port RAM.
// A push waits one cycle in the pending registers and is written at the next
// edge, so every RAM input but the enable starts at a flop. A pop reads the
// entry below the pointer at the edge that moves the pointer, or takes the
// pending address when its thread pushed in the cycle before. The depth
// saturates at 32 and a pop at depth 0 reads nothing, so an entry that was
// never written is never compared.

module btu_return_stack (
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [45:0] return_address,
  output logic [45:0] pending_address,
  output logic        read_valid,
  output logic        read_bypass,
  output logic [45:0] read_data
);

  logic [4:0]  pointer;
  logic [5:0]  depth;
  logic [4:0]  pointer_next;
  logic [5:0]  depth_next;
  logic        pointer_load;
  logic        pointer_clock;
  logic        empty;
  logic        full;
  logic        read;
  logic        ram_enable;
  logic [4:0]  ram_address;

  logic        pending_valid;
  logic [4:0]  pending_index;
  logic [45:0] pending_address_next;
  logic [4:0]  pending_index_next;
  logic        pending_load;
  logic        pending_clock;

  // RAM access
  assign empty = (depth == 6'd0);
  assign full = depth[5];
  assign read = pop & ~empty;
  assign ram_enable = pending_valid | read;
  assign ram_address = pending_valid ? pending_index : pointer - 5'd1;

  btu_stack_ram u_stack_ram (
    .scan_en    (scan_en),
    .clock      (clk_core),
    .enable     (ram_enable),
    .write      (pending_valid),
    .address    (ram_address),
    .write_data (pending_address),
    .read_data  (read_data)
  );

  // pointer and depth
  assign pointer_load = core_reset | clear | push | read;

  always_comb begin
    pointer_next = pointer;
    depth_next = depth;
    if (core_reset || clear) begin
      pointer_next = '0;
      depth_next = '0;
    end else if (push) begin
      pointer_next = pointer + 5'd1;
      depth_next = full ? depth : depth + 6'd1;
    end else if (read) begin
      pointer_next = pointer - 5'd1;
      depth_next = depth - 6'd1;
    end
  end

  btu_clock_gate u_pointer_gate (
    .clock       (clk_core),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (pointer_load) begin
      pointer <= pointer_next;
      depth <= depth_next;
    end
  end

  // pending push
  // A push at a discontinuity or a core reset is dropped rather than
  // written, because the depth is cleared at that edge and the entry could
  // never be popped.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= push & ~clear;
    end
  end

  assign pending_load = push;
  assign pending_address_next = push ? return_address : pending_address;
  assign pending_index_next = push ? pointer : pending_index;

  btu_clock_gate u_pending_gate (
    .clock       (clk_core),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (pending_load) begin
      pending_address <= pending_address_next;
      pending_index <= pending_index_next;
    end
  end

  // popped entry
  // A pop while a push is pending wants exactly the pending entry, one below
  // the pointer, while the RAM writes that entry. The lanes have compared
  // their targets with the pending address in the pop's own cycle, and the
  // bypass flag tells them to take that result instead of the read data. A
  // discontinuity leaves both flags alone, because a read issued at that
  // edge belongs to a record encoded before it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_bypass <= 1'b0;
    end else begin
      read_valid <= read;
      read_bypass <= read & pending_valid;
    end
  end

  // Pointer and depth change only through their gate. The compressor's
  // proofs read this file unstripped, and the formal front end takes no
  // concurrent assertion but defines SYNTHESIS, so the macro hides it there.
  property stack_pointer_gate_open;
    @(posedge clk_core) ({pointer_next, depth_next} != {pointer, depth}) |-> pointer_load;
  endproperty

  assert property (stack_pointer_gate_open);

  property pending_push_gate_open;
    @(posedge clk_core) ({pending_address_next, pending_index_next} != {pending_address, pending_index}) |-> pending_load;
  endproperty

  assert property (pending_push_gate_open);

endmodule

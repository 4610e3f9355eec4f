// Release 2.0's RTL (commit a516a30) renamed for the return-stack proof and the stack unit bench
// Return stack of one hardware thread, 32 entries in a single-port RAM.
// A push writes the entry at the pointer and a pop reads the entry below it,
// both issued at the edge that also moves the pointer, so the pointer never
// waits for the compare and back-to-back returns read consecutive entries.
// The depth count saturates at 32, and a pop at depth 0 reads nothing, so an
// entry that was never written is never compared.

module btu_return_stack_v2_0 (
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [45:0] return_address,
  output logic        read_valid,
  output logic [45:0] read_data
);

  logic [4:0] pointer;
  logic [5:0] depth;
  logic [4:0] pointer_next;
  logic [5:0] depth_next;
  logic       pointer_load;
  logic       pointer_clock;
  logic       empty;
  logic       full;
  logic       read;
  logic       ram_enable;
  logic [4:0] ram_address;

  // RAM access
  assign empty = (depth == 6'd0);
  assign full = depth[5];
  assign read = pop & ~empty;
  assign ram_enable = push | read;
  assign ram_address = push ? pointer : pointer - 5'd1;

  btu_stack_ram_v2_0 u_stack_ram (
    .scan_en    (scan_en),
    .clock      (clk_core),
    .enable     (ram_enable),
    .write      (push),
    .address    (ram_address),
    .write_data (return_address),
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

  // A discontinuity leaves the read flag alone, because a read issued at that
  // edge belongs to a record encoded before it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  // Pointer and depth change only through their gate. The compressor's
  // proofs read this file unstripped, and the formal front end takes no
  // concurrent assertion but defines SYNTHESIS, so the macro hides it there.
  property stack_pointer_gate_open;
    @(posedge clk_core) ({pointer_next, depth_next} != {pointer, depth}) |-> pointer_load;
  endproperty

  assert property (stack_pointer_gate_open);

endmodule

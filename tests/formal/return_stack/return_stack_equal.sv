// The compressor gives release 2.0's packets for every sequence of records

module return_stack_equal (
  input logic             clk_core,
  input logic             core_reset,
  input logic             discontinuity,
  input logic [3:0]       rec_valid,
  input logic [3:0][45:0] rec_source,
  input logic [3:0][45:0] rec_target,
  input logic [3:0][2:0]  rec_type,
  input logic [3:0]       rec_thread,
  input logic [31:0]      rec_cycle
);

  logic [3:0]       new_valid;
  logic [3:0][3:0]  new_length;
  logic [3:0][71:0] new_bytes;
  logic [3:0]       old_valid;
  logic [3:0][3:0]  old_length;
  logic [3:0][71:0] old_bytes;

  btu_compressor u_new (
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .discontinuity (discontinuity),
    .rec_valid     (rec_valid),
    .rec_source    (rec_source),
    .rec_target    (rec_target),
    .rec_type      (rec_type),
    .rec_thread    (rec_thread),
    .rec_cycle     (rec_cycle),
    .pkt_valid     (new_valid),
    .pkt_length    (new_length),
    .pkt_bytes     (new_bytes)
  );

  btu_compressor_v2_0 u_old (
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .discontinuity (discontinuity),
    .rec_valid     (rec_valid),
    .rec_source    (rec_source),
    .rec_target    (rec_target),
    .rec_type      (rec_type),
    .rec_thread    (rec_thread),
    .rec_cycle     (rec_cycle),
    .pkt_valid     (old_valid),
    .pkt_length    (old_length),
    .pkt_bytes     (old_bytes)
  );

  // edges since the start, up to 3
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk_core) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Start from two cycles of core reset
  // The second cycle fills the lanes from reset state. The last targets have
  // no reset, and an idle lane still encodes its byte count against them, so
  // both copies start with the same last targets.
  always_comb begin
    if (age == 2'd0) begin
      assume (u_new.last_target == u_old.last_target);
    end
    if (age < 2'd2) begin
      assume (core_reset);
    end
  end

  // Packets
  // The packet task compares them, taking the stacks' facts as proved. The
  // stack task of each thread proves those facts alone, since a stack sees
  // only the records and the pending full targets, never a packet.
`ifndef CHECK_ALONE
  always_comb begin
    if (age != 2'd0) begin
      packet_valid_equal: assert (new_valid == old_valid);
      packet_length_equal: assert (new_length == old_length);
    end
    if (age == 2'd3) begin
      packet_bytes_equal: assert (new_bytes == old_bytes);
    end
  end
`endif

`ifndef NO_INVARIANTS
`ifdef CHECK_STACK
`define STACK_FACT assert
`else
`define STACK_FACT assume
`endif

  // Trace state outside the stacks
  always_comb begin
    if (age >= 2'd2) begin
      full_target_pending_equal: `STACK_FACT (u_new.full_target_pending == u_old.full_target_pending);
    end
  end

`ifndef CHECK_STACK
  always_comb begin
    if (age >= 2'd2) begin
      last_target_equal: assert (u_new.last_target == u_old.last_target);
      reference_equal: assert (u_new.reference == u_old.reference);
      discontinuity_pending_equal: assert (u_new.discontinuity_pending == u_old.discontinuity_pending);
      cycle_delta_equal: assert (u_new.cycle_delta == u_old.cycle_delta);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_comb begin
      if (age >= 2'd2) begin
        lane_valid_equal: assert (u_new.g_lane[i].u_lane.valid_q == u_old.g_lane[i].u_lane.valid_q);
        lane_target_equal: assert (u_new.g_lane[i].u_lane.target_q == u_old.g_lane[i].u_lane.target_q);
        lane_thread_equal: assert (u_new.g_lane[i].u_lane.thread_q == u_old.g_lane[i].u_lane.thread_q);
        lane_class_equal: assert (u_new.g_lane[i].u_lane.class_q == u_old.g_lane[i].u_lane.class_q);
        lane_delta_mode_equal: assert (u_new.g_lane[i].u_lane.delta_mode_q == u_old.g_lane[i].u_lane.delta_mode_q);
        lane_count_equal: assert (u_new.g_lane[i].u_lane.target_count_q == u_old.g_lane[i].u_lane.target_count_q);
        lane_compressed_equal: assert (u_new.g_lane[i].u_lane.compressed_q == u_old.g_lane[i].u_lane.compressed_q);
        lane_return_equal: assert (u_new.g_lane[i].u_lane.stack_return_q == u_old.g_lane[i].u_lane.stack_return_q);
      end
    end
  end
`endif

  // Stack contents
  // Address a of a stack lies (pointer - 1 - a) mod 32 below the top. Every
  // address within the depth must hold release 2.0's return address, in the
  // RAM or, while a push is pending for it, in the pending registers. A pop
  // that takes the bypass reads nothing, and the pending address, which no
  // push can change in the pop's own cycle, stands for release 2.0's read
  // data. Constant addresses
  // keep the induction step on plain bit vectors.
  //
  // One bit of one entry at a time
  // Each stack task follows one bit of the addresses stored at one RAM
  // address, both chosen freely at the start and then held, since a stored
  // address moves through both stacks whole and an entry changes only when it
  // is written. A read is compared when it reads the followed
  // entry. Over all choices every bit of every read is compared, so the
  // packet task takes the facts for whole addresses and every entry.
  logic [5:0] data_bit;
  logic [4:0] followed;

  always_ff @(posedge clk_core) begin
    data_bit <= data_bit;
    followed <= followed;
  end

  always_comb begin
    data_bit_range: assume (data_bit < 6'd46);
  end

`ifdef CHECK_STACK
`define SAME_ADDRESS(x, y) ((((x) ^ (y)) & (46'd1 << data_bit)) == 46'd0)
`define FOLLOWED(index) ((index) == followed)
`else
`define SAME_ADDRESS(x, y) ((x) == (y))
`define FOLLOWED(index) 1'b1
`endif

  for (genvar t = 0; t < 2; t++) begin : g_thread
`ifdef CHECK_STACK
    if (t == `CHECK_STACK) begin : g_checked
`else
    if (1) begin : g_checked
`endif
      logic [4:0]  new_pointer;
      logic [5:0]  new_depth;
      logic        new_read_valid;
      logic        new_read_bypass;
      logic [45:0] new_read_data;
      logic        new_pending_valid;
      logic [4:0]  new_pending_index;
      logic [45:0] new_pending_address;
      logic [4:0]  old_pointer;
      logic [5:0]  old_depth;
      logic        old_read_valid;
      logic [45:0] old_read_data;
      logic [4:0]  old_read_index;

      always_ff @(posedge clk_core) begin
        old_read_index <= old_pointer - 5'd1;
      end

      assign new_pointer = u_new.g_stack[t].u_return_stack.pointer;
      assign new_depth = u_new.g_stack[t].u_return_stack.depth;
      assign new_read_valid = u_new.stack_read_valid[t];
      assign new_read_bypass = u_new.stack_read_bypass[t];
      assign new_read_data = u_new.stack_read_data[t];
      assign new_pending_valid = u_new.g_stack[t].u_return_stack.pending_valid;
      assign new_pending_index = u_new.g_stack[t].u_return_stack.pending_index;
      assign new_pending_address = u_new.g_stack[t].u_return_stack.pending_address;
      assign old_pointer = u_old.g_stack[t].u_return_stack.pointer;
      assign old_depth = u_old.g_stack[t].u_return_stack.depth;
      assign old_read_valid = u_old.stack_read_valid[t];
      assign old_read_data = u_old.stack_read_data[t];

      always_comb begin
        if (age >= 2'd2) begin
          pointer_equal: `STACK_FACT (new_pointer == old_pointer);
          depth_equal: `STACK_FACT (new_depth == old_depth);
          depth_range: `STACK_FACT (old_depth <= 6'd32);
          read_valid_equal: `STACK_FACT (new_read_valid == old_read_valid);
          bypass_reads: `STACK_FACT (!new_read_bypass || new_read_valid);
          if (old_read_valid && !new_read_bypass && `FOLLOWED(old_read_index)) begin
            read_data_equal: `STACK_FACT (`SAME_ADDRESS(new_read_data, old_read_data));
          end
          if (old_read_valid && new_read_bypass && `FOLLOWED(old_read_index)) begin
            bypass_data_equal: `STACK_FACT (`SAME_ADDRESS(new_pending_address, old_read_data));
          end
          if (new_pending_valid) begin
            pending_on_top: `STACK_FACT (old_depth != 6'd0 && new_pending_index == old_pointer - 5'd1);
          end
        end
      end

      for (genvar a = 0; a < 32; a++) begin : g_entry
        logic [4:0]  below;
        logic        checked;
        logic [45:0] new_entry;
        logic [45:0] old_entry;

        assign below = old_pointer - 5'(a + 1);
        assign checked = `FOLLOWED(5'(a));
        assign new_entry = (new_pending_valid && new_pending_index == 5'(a)) ? new_pending_address
                           : u_new.g_stack[t].u_return_stack.u_stack_ram.u_ram.mem[a];
        assign old_entry = u_old.g_stack[t].u_return_stack.u_stack_ram.u_ram.mem[a];

        always_comb begin
          if (age >= 2'd2 && checked && 6'(below) < old_depth) begin
            entry_equal: `STACK_FACT (`SAME_ADDRESS(new_entry, old_entry));
          end
        end
      end

`ifndef CHECK_STACK
      // A lane of the popping thread compared its target with the pending
      // address at the pop's edge.
      for (genvar i = 0; i < 4; i++) begin : g_bypass
        always_comb begin
          if (age >= 2'd2 && new_read_bypass && u_new.g_lane[i].u_lane.thread_q == t[0]) begin
            bypass_compare: assert (u_new.g_lane[i].u_lane.pending_match_q
                                    == (u_new.g_lane[i].u_lane.target_q == new_pending_address));
          end
        end
      end
`endif
    end
  end
`endif

endmodule

// Packet packer for the on-block ring.
// At edge 3 we add the four packet lengths to the 15-bit byte pointer and
// register each lane's start in the 64-byte window as a one-hot select. Only
// the pointer's low six bits take the lengths, and their carry picks the upper
// bits or their precomputed increment. At edge 4 every window byte picks its
// packet byte and loads with the enable registered for it, next to the bank
// writes, entries and byte enables of the up to three words touched.

module btu_packer (
  input  logic        scan_en,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic [3:0]       pkt_valid,
  input  logic [3:0][3:0]  pkt_length,
  input  logic [3:0][71:0] pkt_bytes,
  input  logic             flush_request,
  input  logic             write_block,
  input  logic             marker_start,
  input  logic             marker_write,
  output logic [511:0]     ring_window,
  output logic [3:0][3:0]  ring_macro_write,
  output logic [3:0][6:0]  ring_write_entry,
  output logic [3:0][31:0] ring_byte_enable,
  output logic [14:0]      write_pointer,
  output logic             partial_word,
  output logic             flush_done
);

  localparam logic [7:0] PAD_BYTE = 8'hFF;

  function automatic logic [7:0] rotate_one_hot(logic [7:0] value, logic [2:0] amount);
    logic [7:0] rotated;
    rotated = value;
    for (int b = 0; b < 3; b++) begin
      if (amount[b]) begin
        rotated = (rotated << (1 << b)) | (rotated >> (8 - (1 << b)));
      end
    end
    return rotated;
  endfunction

  // Edge 3 inputs
  logic [3:0][3:0] length;
  logic [3:0][5:0] prefix;
  logic [5:0]      total;
  logic            packets;
  logic            flush_wanted;
  logic            flush_apply;
  logic [5:0]      pad_length;
  logic [6:0]      pointer_low;
  logic [8:0]      pointer_upper_next;
  logic [14:0]     pointer_sum;
  logic [14:0]     pointer_rounded;
  logic [3:0][3:0] start_low_sum;
  logic [3:0][7:0] start_low;
  logic [3:0][7:0] start_high;
  logic [3:0][63:0] lane_start_next;
  logic [63:0]      packet_enable_next;

  // Edge 3 registers
  logic [14:0]      byte_pointer;
  logic             flush_pending;
  logic [3:0][8:0]  length_mask;
  logic [3:0][63:0] lane_start_select;
  logic [63:0]      packet_enable;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][71:0] lane_bytes;
  // verilator lint_on MULTIDRIVEN
  logic [3:0][71:0] lane_bytes_next;
  logic [3:0][8:0]  lane_byte_load;
  logic [3:0][8:0]  lane_byte_clock;
  logic [3:0][71:0] lane_hold_mask;
  logic [13:0]      span_base;
  logic [5:0]       span_length;
  logic             span_flush;
  logic             marker_fill;

  // Edge 4 placement
  logic [63:0]      pad_enable;
  logic [63:0]      window_enable;
  logic [63:0][7:0] window_data;
  logic [63:0]      upper_bank;
  logic [1:0]       span_extra_words;
  logic [3:0][1:0]  bank_distance;

  // Edge 4 registers
  // verilator lint_off MULTIDRIVEN
  logic [63:0][7:0] window_q;
  // verilator lint_on MULTIDRIVEN
  logic [63:0][7:0] window_next;
  logic [63:0]      window_load;
  logic [63:0]      window_clock;
  logic [63:0][7:0] window_hold_mask;
  logic [3:0]       bank_write;
  logic [3:0][31:0] bank_byte_enable;
  logic [1:0][3:0]  pad_macro;
  logic [3:0][3:0]  macro_write;
  logic [3:0][3:0]  macro_write_q;
  logic [3:0][3:0]  byte_enable_seen;
  logic [3:0][6:0]  bank_entry_q;
  logic [3:0][31:0] bank_byte_enable_q;
  logic [14:0]      write_pointer_q;
  logic             partial_word_q;
  logic             flush_done_q;

  // Lane lengths and prefix sums
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      length[l] = pkt_valid[l] ? pkt_length[l] : 4'd0;
    end
  end

  assign prefix[0] = 6'd0;
  assign prefix[1] = {2'b00, length[0]};
  assign prefix[2] = {2'b00, length[0]} + {2'b00, length[1]};
  assign prefix[3] = prefix[2] + {2'b00, length[2]};
  assign total = prefix[2] + ({2'b00, length[2]} + {2'b00, length[3]});
  assign packets = |pkt_valid;

  // A flush waits for a cycle without packets, because padding next to a full
  // cycle of packets could span more than the 64-byte window.
  assign flush_wanted = flush_request | flush_pending;
  assign flush_apply = flush_wanted & ~packets & ~write_block;
  assign pad_length = (6'd32 - {1'b0, byte_pointer[4:0]}) & {6{|byte_pointer[4:0]}};

  // Byte pointer loop
  // The lengths go into the low six bits alone, which keeps the loop's carry
  // chain at seven bits. The sum stays below 128, so the carry out of bit 5
  // chooses between the upper bits and their increment.
  assign pointer_low = {1'b0, byte_pointer[5:0]} + {3'b000, length[0]} + {3'b000, length[1]}
                       + {3'b000, length[2]} + {3'b000, length[3]};
  assign pointer_upper_next = byte_pointer[14:6] + 9'd1;
  assign pointer_sum = {pointer_low[6] ? pointer_upper_next : byte_pointer[14:6], pointer_low[5:0]};
  assign pointer_rounded = {byte_pointer[14:5] + {9'd0, |byte_pointer[4:0]}, 5'd0};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      byte_pointer <= '0;
    end else if (write_block) begin
      byte_pointer <= {8'd0, marker_start, 6'd0};
    end else if (flush_apply) begin
      byte_pointer <= pointer_rounded;
    end else begin
      byte_pointer <= pointer_sum;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_wanted & ~flush_apply & ~write_block;
    end
  end

  // Packet bytes of the window
  // A cycle's packets fill the stream bytes from the pointer on, so a window
  // byte takes a packet byte when its distance from the pointer is below the
  // total. We register this at edge 3, which keeps the window gates, the byte
  // enables and the macro writes off the placement network at edge 4.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      packet_enable_next[i] = (6'(i) - byte_pointer[5:0]) < total;
    end
  end

  // Edge 3 lane registers, with each lane's length kept as a mask
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      length_mask <= '0;
      packet_enable <= '0;
      span_length <= '0;
      span_flush <= 1'b0;
      span_base <= '0;
      marker_fill <= 1'b0;
    end else if (write_block) begin
      length_mask <= '0;
      packet_enable <= '0;
      span_length <= marker_write ? 6'd63 : 6'd0;
      span_flush <= 1'b0;
      span_base <= '0;
      marker_fill <= marker_write;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 9; j++) begin
          length_mask[l][j] <= (4'(j) < length[l]);
        end
      end
      packet_enable <= packet_enable_next;
      span_length <= flush_apply ? pad_length : total;
      span_flush <= flush_apply;
      span_base <= byte_pointer[13:0];
      marker_fill <= 1'b0;
    end
  end

  // One-hot lane starts
  // Each start is the product of two 8-bit one-hots, for bits 5:3 and 2:0 of
  // the pointer, each rotated by its part of the prefix sum. The carry out of
  // the low part rotates the high one-hot by one more place. It comes from the
  // prefix's early bits, so that rotation goes first.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      start_low_sum[l] = {1'b0, byte_pointer[2:0]} + {1'b0, prefix[l][2:0]};
      start_low[l] = rotate_one_hot(8'd1 << byte_pointer[2:0], prefix[l][2:0]);
      start_high[l] = rotate_one_hot(8'd1 << byte_pointer[5:3], {2'b00, start_low_sum[l][3]});
      start_high[l] = rotate_one_hot(start_high[l], prefix[l][5:3]);
      for (int h = 0; h < 8; h++) begin
        for (int k = 0; k < 8; k++) begin
          lane_start_next[l][8 * h + k] = start_high[l][h] & start_low[l][k];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    lane_start_select <= lane_start_next;
  end

  // Lane bytes, one gate per byte
  // A byte beyond its packet's length is masked off at edge 4, so it keeps
  // its old value instead of loading, and the placement network's inputs for
  // it stay still.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 9; j++) begin
        lane_byte_load[l][j] = (4'(j) < length[l]);
        lane_bytes_next[l][8*j +: 8] = (4'(j) < length[l]) ? pkt_bytes[l][8*j +: 8] : lane_bytes[l][8*j +: 8];
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar j = 0; j < 9; j++) begin : g_byte
      btu_clock_gate u_lane_byte_gate (
        .clock       (clk_core),
        .enable      (lane_byte_load[l][j]),
        .test_enable (scan_en),
        .gated_clock (lane_byte_clock[l][j])
      );

      always_ff @(posedge lane_byte_clock[l][j]) begin
        if (lane_byte_load[l][j]) begin
          lane_bytes[l][8*j +: 8] <= lane_bytes_next[l][8*j +: 8];
        end
      end
    end
  end

  // Pad bytes run from the pointer to the end of its word. The marker after
  // a mesh reset pads the whole window, words 0 and 1 of the ring, with the
  // span at byte 0. Its length of 63 reaches the second word (64 does not
  // fit the span length).
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pad_enable[i] = (span_flush & (|span_base[4:0]) & (1'(i >> 5) == span_base[5]) & (5'(i) >= span_base[4:0])) | marker_fill;
    end
  end

  // Window byte i takes byte j of lane l when the lane starts at i - j
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_enable[i] = pad_enable[i] | packet_enable[i];
      window_data[i] = pad_enable[i] ? PAD_BYTE : 8'd0;
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 9; j++) begin
          window_data[i] = window_data[i] | ({8{lane_start_select[l][(i - j) & 63] & length_mask[l][j]}} & lane_bytes[l][8*j +: 8]);
        end
      end
    end
  end

  // One gate per window byte
  assign window_load = window_enable;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_next[i] = window_enable[i] ? window_data[i] : window_q[i];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_window
    btu_clock_gate u_window_gate (
      .clock       (clk_core),
      .enable      (window_load[i]),
      .test_enable (scan_en),
      .gated_clock (window_clock[i])
    );

    always_ff @(posedge window_clock[i]) begin
      if (window_load[i]) begin
        window_q[i] <= window_next[i];
      end
    end
  end

  // A window byte below the span's start belongs to the next 64-byte block,
  // so its word sits in the other bank of its half.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      upper_bank[i] = span_base[6] ^ (6'(i) < span_base[5:0]);
    end
  end

  // Words touched: the first, plus up to two more
  assign span_extra_words = 2'(({2'b00, span_base[4:0]} + {1'b0, span_length} - 7'd1) >> 5);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_distance[b] = 2'(b) - span_base[6:5];
    end
  end

  // Bank writes and byte enables of the words touched
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = (span_length != 6'd0) & (bank_distance[b] <= span_extra_words);
      for (int k = 0; k < 32; k++) begin
        bank_byte_enable[b][k] = window_enable[32 * (b % 2) + k] & (upper_bank[32 * (b % 2) + k] == b[1]);
      end
    end
  end

  // Macro writes
  // We take a macro's write from the packet enables and from the pad's reach
  // in its word, not from the window enables, to keep the pad compare off
  // this path. Pad bytes lie at or above the span's base in its own block, so
  // they belong to the bank of span_base[6].
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 4; m++) begin
        pad_macro[h][m] = (span_flush & (span_base[4:0] != 5'd0) & (span_base[5] == 1'(h)) & (2'(m) >= span_base[4:3])) | marker_fill;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 4; m++) begin
        macro_write[b][m] = bank_write[b] & ((|(packet_enable[32 * (b % 2) + 8 * m +: 8]
                                                & (upper_bank[32 * (b % 2) + 8 * m +: 8] ~^ {8{b[1]}})))
                                             | (pad_macro[b % 2][m] & (span_base[6] == b[1])));
      end
    end
  end

  // One write enable for each macro, which drives both its clock gate and
  // its write enable pin
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      macro_write_q <= '0;
      bank_entry_q <= '0;
      bank_byte_enable_q <= '0;
      write_pointer_q <= '0;
      partial_word_q <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_entry_q[b] <= span_base[13:7] + {6'd0, 2'(b) < span_base[6:5]};
        for (int m = 0; m < 4; m++) begin
          macro_write_q[b][m] <= macro_write[b][m];
        end
      end
      bank_byte_enable_q <= bank_byte_enable;
      write_pointer_q <= byte_pointer;
      partial_word_q <= |byte_pointer[4:0];
      flush_done_q <= span_flush;
    end
  end

  assign ring_window = window_q;
  assign ring_macro_write = macro_write_q;
  assign ring_write_entry = bank_entry_q;
  assign ring_byte_enable = bank_byte_enable_q;
  assign write_pointer = write_pointer_q;
  assign partial_word = partial_word_q;
  assign flush_done = flush_done_q;

  // The window bytes have no reset. The closed bytes are compared with ===,
  // so that a byte still unknown in a four-state run counts as held.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_hold_mask[i] = {8{~window_load[i]}};
    end
  end

  // The lane bytes have no reset either, and are compared the same way
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 9; j++) begin
        lane_hold_mask[l][8*j +: 8] = {8{~lane_byte_load[l][j]}};
      end
    end
  end

  property lane_byte_gate_open;
    @(posedge clk_core) (lane_bytes_next & lane_hold_mask) === (lane_bytes & lane_hold_mask);
  endproperty

  assert property (lane_byte_gate_open);

  property window_byte_gate_open;
    @(posedge clk_core) (window_next != window_q) |-> ((window_next & window_hold_mask) === (window_q & window_hold_mask));
  endproperty

  assert property (window_byte_gate_open);

  // A macro gets byte enables only in a cycle in which it writes. The check
  // waits out the reset, before which both registers are unknown, and so is
  // the reset itself for its first two edges.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 4; m++) begin
        byte_enable_seen[b][m] = |bank_byte_enable_q[b][8 * m +: 8];
      end
    end
  end

  property byte_enable_with_write;
    @(posedge clk_core) disable iff (core_reset !== 1'b0) (byte_enable_seen & ~macro_write_q) == 16'd0;
  endproperty

  assert property (byte_enable_with_write);

endmodule

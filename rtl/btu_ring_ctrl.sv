// Core side of the ring: the published write pointer, occupancy and stall,
// flush requests, and the clear handshakes with the mesh side.
// The published pointer follows the count of complete words one word per
// clk_core edge, so its Gray code crosses one bit at a time. Occupancy counts
// complete and partial words against the synchronized release pointer. A reset
// of either domain alone runs a request and acknowledge handshake that clears
// both published pointers, in which the core side blocks the packer, holds the
// stall and counts the words that never reached memory.

module btu_ring_ctrl (
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        reset_armed,

  // settings and status
  input  logic        ctrl_enable,
  input  logic        flush_pulse,
  input  logic [8:0]  watermark,
  input  logic [15:0] timeout,
  output logic        trace_enable,
  output logic        discontinuity,
  output logic        retire_stall,
  output logic        core_stall,
  output logic [31:0] lost_words,
  output logic        core_settled,

  // packer
  input  logic [14:0] write_pointer,
  input  logic        partial_word,
  input  logic        flush_done,
  output logic        flush_request,
  output logic        write_block,
  output logic        marker_start,
  output logic        marker_write,

  // toward the mesh side
  output logic [9:0]  write_gray,
  output logic        core_clear_req,
  output logic        core_clear_ack,
  output logic        flush_indication,

  // from the mesh side
  input  logic [9:0]  release_gray,
  input  logic        mesh_clear_req,
  input  logic        mesh_clear_ack,
  input  logic [9:0]  mesh_lost_words
);

  // Records can still be in the capture, compressor and packer stages when
  // tracing stops, so the flush that follows a disable waits this many cycles.
  localparam int DISABLE_FLUSH_DELAY = 8;

  // A mesh reset whose pin falls before our handshake ends shows up as a mesh
  // request within 9 core edges (four clk_mesh edges to the request, three
  // core edges through the synchronizer, 6.9 ns). The count from the mesh
  // side waits 12 core edges (10 ns) after the handshake before it is added.
  localparam logic [3:0] LOST_WINDOW = 4'd12;

  typedef enum logic [1:0] {
    CLEAR_WAIT,
    CLEAR_REQUEST,
    CLEAR_ACK_LOW,
    CLEAR_IDLE
  } clear_state_t;

  function automatic logic [9:0] binary_to_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int k = 8; k >= 0; k--) begin
      binary[k] = binary[k + 1] ^ gray[k];
    end
    return binary;
  endfunction

  // Synchronized mesh signals
  logic [9:0]   release_gray_sync;
  logic         mesh_req_sync;
  logic         mesh_ack_sync;
  logic [9:0]   mesh_lost_sync;

  // Handshakes
  clear_state_t clear_state;
  logic         core_req_q;
  logic         core_ack_q;
  logic [1:0]   settle_q;
  logic         busy;
  logic         live;
  logic         quiet;
  logic         request_acked;
  logic         request_done;
  logic         mesh_request_seen;
  logic         publish_clear;
  logic         core_reset_q;
  logic         request_in_reset;
  logic         settled_q;
  logic         marker_begin;
  logic         marker_q;
  logic [1:0]   marker_delay_q;

  // Pointers and occupancy
  logic [9:0]   release_words_q;
  logic [9:0]   published_q;
  logic [9:0]   published_next;
  logic [9:0]   write_gray_q;
  logic [9:0]   write_gray_next;
  logic         write_published_load;
  logic         write_published_clock;
  logic         publish_step;
  logic [9:0]   occupancy;
  logic [9:0]   occupancy_words;
  logic [9:0]   occupancy_q;
  logic         partial_q;
  logic [8:0]   watermark_q;
  logic [8:0]   watermark_low_q;
  logic [8:0]   watermark_clamped;
  logic         over_watermark;
  logic         stall_next;
  logic         retire_stall_q;
  logic         retire_stall_n_q;
  logic [31:0]  lost_words_q;
  logic [9:0]   lost_add;
  logic [9:0]   lost_add_q;
  logic         count_take_q;
  logic [9:0]   lost_pending_q;
  logic         lost_drop_q;
  logic [3:0]   lost_window_q;
  logic         pending_add;

  // Trace enable, flush and timeout
  logic         trace_enable_q;
  logic         trace_enable_next;
  logic         discontinuity_q;
  logic         settled_now;
  logic [DISABLE_FLUSH_DELAY-1:0] disable_delay_q;
  logic         flush_request_q;
  logic         flush_flag_q;
  logic [14:0]  last_pointer_q;
  logic         moved;
  logic         waiting;
  logic         count_enable;
  logic [15:0]  idle_q;
  logic [15:0]  idle_next;
  logic         idle_load;
  logic         idle_clock;
  logic [15:0]  timeout_last_q;
  logic         timeout_fire;

  // Crossings in
  btu_sync #(.WIDTH(10)) u_release_sync (
    .clock    (clk_core),
    .data_in  (release_gray),
    .data_out (release_gray_sync)
  );

  btu_sync #(.WIDTH(2)) u_handshake_sync (
    .clock    (clk_core),
    .data_in  ({mesh_clear_req, mesh_clear_ack}),
    .data_out ({mesh_req_sync, mesh_ack_sync})
  );

  // Loaded by the mesh side only with its acknowledge, and taken one edge after the acknowledge
  btu_sync #(.WIDTH(10)) u_lost_sync (
    .clock    (clk_core),
    .data_in  (mesh_lost_words),
    .data_out (mesh_lost_sync)
  );

  // Clear handshakes
  // The handshake of a core reset lasts until its lost words are counted
  assign busy = (clear_state != CLEAR_IDLE) | mesh_req_sync | core_ack_q | (lost_window_q != 4'd0);
  assign live = (clear_state == CLEAR_IDLE) & ~core_ack_q & (settle_q == 2'd0);
  assign quiet = ~busy & (settle_q == 2'd0);
  assign request_acked = (clear_state == CLEAR_REQUEST) & mesh_ack_sync & ~core_reset;
  assign request_done = (clear_state == CLEAR_ACK_LOW) & ~mesh_ack_sync;
  assign mesh_request_seen = mesh_req_sync & ~core_ack_q;
  assign publish_clear = request_acked | mesh_request_seen;

  // A new request waits for the mesh side's acknowledge to be low, so that a
  // stale acknowledge cannot end it at once. The request rises already in
  // the reset, so that the mesh side stops bursts early. On the first edge of
  // a reset it follows the acknowledge alone, which drops a request left from
  // before, and later in the reset a raised request stays up.
  assign request_in_reset = ~mesh_ack_sync | (core_req_q & core_reset_q);

  always_ff @(posedge clk_core) begin
    core_reset_q <= core_reset;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clear_state <= request_in_reset ? CLEAR_REQUEST : CLEAR_WAIT;
      core_req_q <= request_in_reset;
    end else if ((clear_state == CLEAR_WAIT) && !mesh_ack_sync) begin
      clear_state <= CLEAR_REQUEST;
      core_req_q <= 1'b1;
    end else if (request_acked) begin
      clear_state <= CLEAR_ACK_LOW;
      core_req_q <= 1'b0;
    end else if (request_done) begin
      clear_state <= CLEAR_IDLE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_ack_q <= 1'b0;
    end else if (mesh_request_seen) begin
      core_ack_q <= 1'b1;
    end else if (!mesh_req_sync) begin
      core_ack_q <= 1'b0;
    end
  end

  // Three quiet cycles before the synchronized release pointer is used again
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      settle_q <= 2'd3;
    end else if (busy) begin
      settle_q <= 2'd3;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  assign write_block = ~quiet;

  // Pad marker after a mesh reset
  // Once we acknowledge a mesh request, the packer writes ring words 0 and 1
  // as pad and holds its pointer at byte 64 until the handshake and settle
  // are over. The write comes two edges after the acknowledge, behind the
  // last packer write in flight. A mesh request that meets our own handshake,
  // its lost-word window or its settle writes no marker, since the stream
  // then restarts at memory offset 0.
  assign marker_begin = mesh_request_seen & live & (lost_window_q == 4'd0);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      marker_q <= 1'b0;
      marker_delay_q <= '0;
    end else begin
      if (marker_begin) begin
        marker_q <= 1'b1;
      end else if (quiet) begin
        marker_q <= 1'b0;
      end
      marker_delay_q <= {marker_delay_q[0], marker_begin};
    end
  end

  assign marker_start = marker_q;
  assign marker_write = marker_delay_q[1];

  // No handshake of either side and the settle done, read by the status
  // registers on clk_cfg
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      settled_q <= 1'b0;
    end else begin
      settled_q <= quiet;
    end
  end

  // Release pointer from the mesh side
  always_ff @(posedge clk_core) begin
    release_words_q <= gray_to_binary(release_gray_sync);
  end

  // Published write pointer, cleared only inside a handshake. It stops on
  // the first edge of a core reset, to publish nothing written after the pin
  // fell.
  assign publish_step = quiet & ~core_reset & (published_q != write_pointer[14:5]);

  assign write_published_load = publish_clear | publish_step;

  always_comb begin
    published_next = published_q;
    write_gray_next = write_gray_q;
    if (publish_clear) begin
      published_next = '0;
      write_gray_next = '0;
    end else if (publish_step) begin
      published_next = published_q + 10'd1;
      write_gray_next = binary_to_gray(published_q + 10'd1);
    end
  end

  btu_clock_gate u_write_published_gate (
    .clock       (clk_core),
    .enable      (write_published_load),
    .test_enable (scan_en),
    .gated_clock (write_published_clock)
  );

  always_ff @(posedge write_published_clock) begin
    if (write_published_load) begin
      published_q <= published_next;
      write_gray_q <= write_gray_next;
    end
  end

  // Occupancy, stall and lost words
  assign occupancy = write_pointer[14:5] - release_words_q;
  assign occupancy_words = occupancy + {9'd0, partial_word};

  always_comb begin
    if (watermark < 9'd32) begin
      watermark_clamped = 9'd32;
    end else if (watermark > 9'd480) begin
      watermark_clamped = 9'd480;
    end else begin
      watermark_clamped = watermark;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      watermark_q <= 9'd384;
      watermark_low_q <= 9'd383;
    end else begin
      watermark_q <= watermark_clamped;
      watermark_low_q <= watermark_clamped - 9'd1;
    end
  end

  // Occupancy is registered before the compare, and a partial word counts as a whole one
  always_ff @(posedge clk_core) begin
    occupancy_q <= occupancy;
    partial_q <= partial_word;
  end

  assign over_watermark = occupancy_q >= {1'b0, partial_q ? watermark_low_q : watermark_q};

  // Two stall registers
  // The port has a register of its own that holds the stall inverted. The
  // kit's scan flops have only an inverted output, so that output is the
  // stall itself and drives the port buffer with no inverter between. The
  // status bit and the spill engine read the second register.
  assign stall_next = ~quiet | over_watermark;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      retire_stall_q <= 1'b1;
      retire_stall_n_q <= 1'b0;
    end else begin
      retire_stall_q <= stall_next;
      retire_stall_n_q <= ~stall_next;
    end
  end

  // Count from the mesh side
  // It is taken one edge after the acknowledge is first seen high, when every
  // bit has crossed, and held as pending. It is added once the handshake has
  // ended and the window has run out, and dropped if a mesh request (a mesh
  // reset) has reached us since the core reset. A core reset that began with
  // the settings key not armed is the first since power-up, so its count can
  // only come from a mesh side that was never reset, and is dropped too.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count_take_q <= 1'b0;
      lost_pending_q <= '0;
      lost_drop_q <= 1'b0;
      lost_window_q <= '0;
    end else begin
      count_take_q <= request_acked;
      if (count_take_q) begin
        lost_pending_q <= mesh_lost_sync;
      end
      if (mesh_req_sync) begin
        lost_drop_q <= 1'b1;
      end
      if (request_done) begin
        lost_window_q <= LOST_WINDOW;
      end else if (lost_window_q != 4'd0) begin
        lost_window_q <= lost_window_q - 4'd1;
      end
    end
  end

  assign pending_add = (lost_window_q == 4'd1) & ~lost_drop_q & ~mesh_req_sync & reset_armed;

  // Our own occupancy is counted only once the window is over, so that
  // resets that meet count nothing. An occupancy above the ring's 512 words
  // and a partial one comes only from a release pointer that a mesh side
  // never reset has published, and is not counted.
  always_comb begin
    if (mesh_request_seen && live && (lost_window_q == 4'd0) && (occupancy_words <= 10'd513)) begin
      lost_add = occupancy_words;
    end else if (pending_add) begin
      lost_add = lost_pending_q;
    end else begin
      lost_add = '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lost_add_q <= '0;
      lost_words_q <= '0;
    end else begin
      lost_add_q <= lost_add;
      lost_words_q <= lost_words_q + {22'd0, lost_add_q};
    end
  end

  // Trace enable and discontinuity
  assign trace_enable_next = ctrl_enable & quiet;
  assign settled_now = ~busy & (settle_q == 2'd1);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      trace_enable_q <= 1'b0;
      discontinuity_q <= 1'b0;
    end else begin
      trace_enable_q <= trace_enable_next;
      discontinuity_q <= settled_now | (trace_enable_next & ~trace_enable_q);
    end
  end

  // Flush requests: control write, trace disable, idle timeout. The timeout
  // also runs while complete words wait for a 512-byte boundary, since the
  // spill would otherwise hold them until more trace arrives. The count is
  // idle_q + 1, so the request comes in the first counting cycle in which
  // the count is at or above TIMEOUT, also after TIMEOUT is lowered below a
  // running count. The request sends idle_q to all ones, which counting
  // never reaches, and it holds there, so no second request comes until
  // the count restarts.
  assign moved = write_pointer != last_pointer_q;
  assign waiting = quiet & ~flush_flag_q & (partial_word | (occupancy != 10'd0));
  assign count_enable = waiting & ~moved & (timeout != 16'd0);
  assign timeout_fire = count_enable & (idle_q >= timeout_last_q) & (idle_q != 16'hffff);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      last_pointer_q <= '0;
      timeout_last_q <= 16'd4095;
      disable_delay_q <= '0;
      flush_request_q <= 1'b0;
    end else begin
      last_pointer_q <= write_pointer;
      timeout_last_q <= timeout - 16'd1;
      disable_delay_q <= {disable_delay_q[DISABLE_FLUSH_DELAY-2:0], trace_enable_q & ~trace_enable_next};
      flush_request_q <= flush_pulse | disable_delay_q[DISABLE_FLUSH_DELAY-1] | timeout_fire;
    end
  end

  // Idle count, held at TIMEOUT or all ones while counting
  assign idle_load = core_reset | ~count_enable | timeout_fire | ((idle_q != timeout) & (idle_q != 16'hffff));

  always_comb begin
    idle_next = idle_q;
    if (core_reset || !count_enable) begin
      idle_next = '0;
    end else if (timeout_fire) begin
      idle_next = 16'hffff;
    end else if ((idle_q != timeout) && (idle_q != 16'hffff)) begin
      idle_next = idle_q + 16'd1;
    end
  end

  btu_clock_gate u_idle_gate (
    .clock       (clk_core),
    .enable      (idle_load),
    .test_enable (scan_en),
    .gated_clock (idle_clock)
  );

  always_ff @(posedge idle_clock) begin
    if (idle_load) begin
      idle_q <= idle_next;
    end
  end

  // Flush indication, held until the packer writes again
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      flush_flag_q <= 1'b0;
    end else if (!quiet) begin
      flush_flag_q <= 1'b0;
    end else if (flush_done) begin
      flush_flag_q <= 1'b1;
    end else if (moved) begin
      flush_flag_q <= 1'b0;
    end
  end

  assign trace_enable = trace_enable_q;
  assign discontinuity = discontinuity_q;
  assign retire_stall = ~retire_stall_n_q;
  assign core_stall = retire_stall_q;
  assign lost_words = lost_words_q;
  assign core_settled = settled_q;
  assign flush_request = flush_request_q;
  assign write_gray = write_gray_q;
  assign core_clear_req = core_req_q;
  assign core_clear_ack = core_ack_q;
  assign flush_indication = flush_flag_q;

  // Published pointer moves one Gray bit at most, apart from a handshake clear
  property write_gray_single_step;
    @(posedge clk_core) disable iff (core_reset) !$isunknown($past(write_gray_q)) && !$past(publish_clear) |-> $onehot0(write_gray_q ^ $past(write_gray_q));
  endproperty

  assert property (write_gray_single_step);

  // Nothing is added to the lost words while a mesh request is seen outside a live cycle
  property lost_apart_from_mesh_request;
    @(posedge clk_core) (mesh_req_sync && !live) |-> (lost_add == 10'd0);
  endproperty

  assert property (lost_apart_from_mesh_request);

  // Published write pointer and its Gray code
  property write_published_gate_open;
    @(posedge clk_core) ({published_next, write_gray_next} != {published_q, write_gray_q}) |-> write_published_load;
  endproperty

  assert property (write_published_gate_open);

  // Idle count
  property idle_gate_open;
    @(posedge clk_core) (idle_next != idle_q) |-> idle_load;
  endproperty

  assert property (idle_gate_open);

endmodule

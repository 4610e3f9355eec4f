// Spill engine: sends complete ring words into the memory ring over AXI4.
// A burst ends at the next 512-byte boundary of the issue offset, fits the
// words ready and the free memory-ring space, and starts once the words up to
// that boundary are there, or earlier on a flush or a stall. AW runs ahead of W
// with up to eight bursts outstanding, and ring words are released toward the
// core side only on OKAY. An error stops new bursts, collects the outstanding
// responses and rewinds to the failing burst, which is sent again once software
// clears the error.

module btu_spill (
  input  logic        scan_en,
  input  logic          clk_mesh,
  input  logic          mesh_reset,
  input  logic          mesh_reset_async,

  // from the core side
  input  logic [9:0]    write_gray,
  input  logic          core_clear_req,
  input  logic          core_clear_ack,
  input  logic          flush_indication,
  input  logic          retire_stall,

  // toward the core side
  output logic [9:0]    release_gray,
  output logic          mesh_clear_req,
  output logic          mesh_clear_ack,
  output logic [9:0]    mesh_lost_words,

  // ring read side
  output logic          ring_read,
  output logic [8:0]    ring_read_word,
  input  logic [255:0]  ring_read_data,

  // settings from the configuration crossing
  input  logic          settings_load,
  input  logic [47:12]  settings_base,
  input  logic [4:0]    settings_size_log2,
  input  logic [29:5]   settings_read_offset,
  input  logic [29:5]   settings_write_offset,
  input  logic          settings_error_clear,

  // status toward the configuration crossing
  output logic [29:5]   status_write_offset,
  output logic          status_error,
  output logic [29:5]   status_error_offset,
  output logic [1:0]    status_error_resp,
  output logic          status_ready,

  // AXI4 write master
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [47:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [255:0]  m_axi_wdata,
  output logic          m_axi_wlast,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [1:0]    m_axi_bresp
);

  localparam int BURSTS = 8;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_DRAIN,
    SERVE_ACKED
  } serve_state_t;

  typedef enum logic [1:0] {
    OWN_WAIT,
    OWN_REQUEST,
    OWN_ACK_LOW,
    OWN_IDLE
  } own_state_t;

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

  // Ring size in words, less one
  function automatic logic [24:0] size_mask(input logic [4:0] size_log2);
    logic [24:0] mask;
    for (int k = 0; k < 25; k++) begin
      mask[k] = (5'(k + 5) < size_log2);
    end
    return mask;
  endfunction

  function automatic logic [4:0] clip_to_burst(input logic [9:0] words);
    return (words >= 10'd16) ? 5'd16 : words[4:0];
  endfunction

  // Synchronized core signals
  logic [9:0]   write_gray_sync;
  logic         core_req_sync;
  logic         core_ack_sync;
  logic         flush_sync;
  logic         stall_sync;

  // Handshakes
  serve_state_t serve_state;
  own_state_t   own_state;
  logic         mesh_req_q;
  logic         mesh_ack_q;
  logic         serve_counted_q;
  logic [9:0]   mesh_lost_q;
  logic [1:0]   pointer_settle_q;
  logic         busy;
  logic         pointer_live;
  logic         serve_clear;
  logic         own_acked;
  logic         own_request_in_reset;
  logic         mesh_reset_q;
  logic         publish_clear;

  // Ring pointers, in words with a wrap bit
  logic [9:0]   write_words_q;
  logic [9:0]   issue_word_q;
  logic [9:0]   fetch_q;
  logic [9:0]   release_q;
  logic [9:0]   published_q;
  logic [9:0]   release_gray_q;
  logic         publish_step;

  // Memory-ring offsets, in words
  logic [24:0]  size_mask_q;
  logic [24:0]  read_word_q;
  logic [24:0]  issue_offset_q;
  logic [24:0]  write_offset_q;
  logic [12:4]  issue_low_next_q;
  logic [24:13] issue_high_next_q;
  logic         issue_low_full_q;
  logic [12:4]  write_low_next_q;
  logic [24:13] write_high_next_q;
  logic         write_low_full_q;
  logic [24:4]  issue_block_next;
  logic [24:4]  write_block_next;
  logic [4:0]   issue_word_sum;
  logic [4:0]   write_word_sum;
  logic [24:0]  restore_offset;

  // Settings and errors
  logic [1:0]   load_count_q;
  logic         configured_q;
  logic         reload;
  logic         error_q;
  logic         rewind_q;
  logic [24:0]  error_offset_q;
  logic [1:0]   error_resp_q;

  // Burst sizing
  logic [13:0]  used_low_q;
  logic [11:0]  used_high_q;
  logic [24:0]  used;
  logic [24:0]  free_words;
  logic [9:0]   ready_q;
  logic [4:0]   boundary_q;
  logic [4:0]   free_clip_q;
  logic [4:0]   ready_clip_q;
  logic [4:0]   boundary_clip_q;
  logic [4:0]   shorter;
  logic [4:0]   length_next;
  logic         full_next;
  logic [4:0]   length_q;
  logic         burst_ok_q;
  logic [1:0]   issue_hold_q;
  logic         issue_allowed;
  logic         start_burst;

  // Burst queue: AW pushes, W fetch walks it, B pops it
  logic [BURSTS-1:0][3:0] burst_last_q;
  logic [3:0]   push_q;
  logic [3:0]   fetch_burst_q;
  logic [3:0]   pop_q;
  logic         queue_full;
  logic         outstanding_zero;

  // AW channel
  logic         awvalid_q;
  logic         awvalid_next;
  logic         awvalid_port_q;
  logic [47:0]  awaddr_q;
  logic [7:0]   awlen_q;

  // Ring reads and W channel
  logic         fetch_pending;
  logic [2:0]   buffered;
  logic         fetch_last;
  logic [3:0]   beat_q;
  logic         read_inflight_q;
  logic         read_last_q;
  logic         wvalid_q;
  logic         wvalid_next;
  logic         wlast_next;
  logic         wvalid_port_q;
  logic [255:0] wdata_q;
  logic         wlast_q;
  logic         output_free;
  logic         skid_push;
  logic         skid_pop;
  // Each skid entry is written on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][255:0] skid_data_q;
  logic [1:0]   skid_last_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   skid_count_q;
  logic         skid_head_q;
  logic         skid_tail_q;

  // B channel
  logic         bready_q;
  logic         bready_next;
  logic         bready_port_q;
  logic         response;
  logic         response_q;
  logic [1:0]   response_resp_q;
  logic [3:0]   response_last_q;
  logic [4:0]   response_words;
  logic         release_now;
  logic         error_now;
  logic         rewind_done;

  // Next values, load enables and gated clocks of the gated banks
  logic [9:0]   mesh_lost_next;
  logic         mesh_lost_load;
  logic         mesh_lost_clock;
  logic [9:0]   published_next;
  logic         published_load;
  logic         published_clock;
  logic [7:0]   awlen_next;
  logic         awlen_load;
  logic         awlen_clock;
  logic [47:0]  awaddr_next;
  logic [BURSTS-1:0][3:0] burst_last_next;
  logic         burst_load;
  logic         burst_clock;
  logic [3:0]   beat_next;
  logic [3:0]   fetch_burst_next;
  logic         read_last_next;
  logic         beat_load;
  logic         beat_clock;
  logic [255:0] wdata_next;
  logic         wdata_load;
  logic         wdata_clock;
  logic [1:0][255:0] skid_data_next;
  logic [1:0]   skid_last_next;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clock;
  logic         state_clear;
  logic [9:0]   issue_word_next;
  logic         issue_word_load;
  logic         issue_word_clock;
  logic [9:0]   fetch_next;
  logic         fetch_load;
  logic         fetch_clock;
  logic [9:0]   release_next;
  logic         release_load;
  logic         release_clock;
  logic [24:0]  issue_offset_next;
  logic         issue_offset_load;
  logic         issue_offset_clock;
  logic [24:0]  write_offset_next;
  logic         write_offset_load;
  logic         write_offset_clock;
  logic [24:0]  error_offset_next;
  logic [1:0]   error_resp_next;
  logic         error_offset_load;
  logic         error_offset_clock;

  // Crossings in
  btu_sync #(.WIDTH(10)) u_write_sync (
    .clock    (clk_mesh),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  btu_sync #(.WIDTH(4)) u_control_sync (
    .clock    (clk_mesh),
    .data_in  ({core_clear_req, core_clear_ack, flush_indication, retire_stall}),
    .data_out ({core_req_sync, core_ack_sync, flush_sync, stall_sync})
  );

  // Clear handshakes
  assign busy = (serve_state != SERVE_IDLE) | core_req_sync | (own_state != OWN_IDLE);
  assign pointer_live = ~busy & (pointer_settle_q == 2'd0);
  assign outstanding_zero = (push_q == pop_q) & ~response_q;
  assign serve_clear = (serve_state == SERVE_DRAIN) & outstanding_zero;
  assign own_acked = (own_state == OWN_REQUEST) & core_ack_sync & ~mesh_reset;
  assign publish_clear = serve_clear | own_acked;

  // A core-side reset: finish every started burst, then clear and acknowledge
  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      serve_state <= SERVE_IDLE;
      serve_counted_q <= 1'b0;
      mesh_ack_q <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (core_req_sync) begin
            serve_state <= SERVE_DRAIN;
            serve_counted_q <= (own_state == OWN_IDLE) & (pointer_settle_q == 2'd0) & configured_q;
          end
        end
        SERVE_DRAIN: begin
          if (outstanding_zero) begin
            serve_state <= SERVE_ACKED;
            mesh_ack_q <= 1'b1;
          end
        end
        SERVE_ACKED: begin
          if (!core_req_sync) begin
            serve_state <= SERVE_IDLE;
            mesh_ack_q <= 1'b0;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  // Words lost to a core-side reset, counted when the drain ends. The count
  // has no reset and loads only with the acknowledge, so it never changes
  // while the core side can take it.
  assign mesh_lost_load = serve_clear & ~mesh_reset;

  always_comb begin
    mesh_lost_next = mesh_lost_q;
    if (mesh_lost_load) begin
      mesh_lost_next = serve_counted_q ? write_words_q - release_q : 10'd0;
    end
  end

  btu_clock_gate u_mesh_lost_gate (
    .clock       (clk_mesh),
    .enable      (mesh_lost_load),
    .test_enable (scan_en),
    .gated_clock (mesh_lost_clock)
  );

  always_ff @(posedge mesh_lost_clock) begin
    if (mesh_lost_load) begin
      mesh_lost_q <= mesh_lost_next;
    end
  end

  // A mesh-side reset: ask the core side to clear, then clear our own
  // published pointer. The request rises already in the reset, so that the
  // core side learns of it early, but only once the core side's acknowledge
  // is low. On the first edge of a reset it follows the acknowledge alone,
  // which drops a request left from before, and later in the reset a raised
  // request stays up.
  assign own_request_in_reset = ~core_ack_sync | (mesh_req_q & mesh_reset_q);

  always_ff @(posedge clk_mesh) begin
    mesh_reset_q <= mesh_reset;
  end

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      own_state <= own_request_in_reset ? OWN_REQUEST : OWN_WAIT;
      mesh_req_q <= own_request_in_reset;
    end else if ((own_state == OWN_WAIT) && !core_ack_sync) begin
      own_state <= OWN_REQUEST;
      mesh_req_q <= 1'b1;
    end else if (own_acked) begin
      own_state <= OWN_ACK_LOW;
      mesh_req_q <= 1'b0;
    end else if ((own_state == OWN_ACK_LOW) && !core_ack_sync) begin
      own_state <= OWN_IDLE;
    end
  end

  // Three quiet cycles before the synchronized write pointer is used again
  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      pointer_settle_q <= 2'd3;
    end else if (busy) begin
      pointer_settle_q <= 2'd3;
    end else if (pointer_settle_q != 2'd0) begin
      pointer_settle_q <= pointer_settle_q - 2'd1;
    end
  end

  // Write pointer from the core side
  always_ff @(posedge clk_mesh) begin
    write_words_q <= gray_to_binary(write_gray_sync);
  end

  // Published release pointer, cleared only inside a handshake
  assign publish_step = pointer_live & (published_q != release_q);

  always_comb begin
    published_next = published_q;
    if (publish_clear) begin
      published_next = '0;
    end else if (publish_step) begin
      published_next = published_q + 10'd1;
    end
  end

  assign published_load = publish_clear | publish_step;

  btu_clock_gate u_published_gate (
    .clock       (clk_mesh),
    .enable      (published_load),
    .test_enable (scan_en),
    .gated_clock (published_clock)
  );

  // The Gray copy loads with the binary pointer
  always_ff @(posedge published_clock) begin
    if (published_load) begin
      published_q <= published_next;
      if (publish_clear) begin
        release_gray_q <= '0;
      end else begin
        release_gray_q <= binary_to_gray(published_q + 10'd1);
      end
    end
  end

  // Settings, reloaded from the second transfer after a mesh reset, since the
  // first one can have been sent before the last committed offset arrived.
  // A core-side clear restarts the count, because a transfer sent before the
  // core reset still carries the old offset and can arrive after the clear.
  assign restore_offset = settings_write_offset & size_mask(settings_size_log2);
  assign reload = (load_count_q == 2'd2) & ~configured_q;

  always_ff @(posedge clk_mesh) begin
    size_mask_q <= size_mask(settings_size_log2);
    read_word_q <= settings_read_offset;
  end

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      load_count_q <= 2'd0;
      configured_q <= 1'b0;
    end else begin
      if (serve_clear) begin
        load_count_q <= 2'd0;
      end else if (settings_load && (load_count_q != 2'd2)) begin
        load_count_q <= load_count_q + 2'd1;
      end
      if (reload) begin
        configured_q <= 1'b1;
      end
    end
  end

  // Burst sizing, three register stages after each change of the issue offset.
  // The used space is split over the first two stages, and since it never
  // exceeds the mask, the free space needs no borrow.
  assign used = {used_high_q - {11'd0, used_low_q[13]}, used_low_q[12:0]} & size_mask_q;
  assign free_words = size_mask_q & ~used;

  always_ff @(posedge clk_mesh) begin
    used_low_q <= {1'b0, issue_offset_q[12:0]} - {1'b0, read_word_q[12:0]};
    used_high_q <= issue_offset_q[24:13] - read_word_q[24:13];
    ready_q <= write_words_q - issue_word_q;
    boundary_q <= 5'd16 - {1'b0, issue_offset_q[3:0]};
    free_clip_q <= (|free_words[24:4]) ? 5'd16 : {1'b0, free_words[3:0]};
    ready_clip_q <= clip_to_burst(ready_q);
    boundary_clip_q <= boundary_q;
    length_q <= length_next;
    burst_ok_q <= (length_next != 5'd0) & (full_next | flush_sync | stall_sync);
  end

  assign shorter = (ready_clip_q < free_clip_q) ? ready_clip_q : free_clip_q;
  assign length_next = (shorter < boundary_clip_q) ? shorter : boundary_clip_q;
  assign full_next = (ready_clip_q >= boundary_clip_q) & (free_clip_q >= boundary_clip_q);

  assign queue_full = (push_q ^ pop_q) == 4'b1000;
  assign issue_allowed = configured_q & pointer_live & ~error_q & ~rewind_q & (issue_hold_q == 2'd0) & ~awvalid_q & ~queue_full;
  assign start_burst = issue_allowed & burst_ok_q;

  // The length takes three stages from the synchronized write pointer, and
  // the pointer's bits can settle an edge apart from the handshake's level.
  // The hold therefore also runs for three cycles once the pointer is live,
  // so that the first burst after a handshake is sized from the cleared
  // pointer and never sends ring words of the old stream.
  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      issue_hold_q <= 2'd3;
    end else if (start_burst || rewind_done || serve_clear || reload || !pointer_live) begin
      issue_hold_q <= 2'd3;
    end else if (issue_hold_q != 2'd0) begin
      issue_hold_q <= issue_hold_q - 2'd1;
    end
  end

  // AW channel
  always_comb begin
    awvalid_next = awvalid_q;
    if (mesh_reset) begin
      awvalid_next = 1'b0;
    end else if (start_burst) begin
      awvalid_next = 1'b1;
    end else if (m_axi_awready) begin
      awvalid_next = 1'b0;
    end
  end

  always_ff @(posedge clk_mesh) begin
    awvalid_q <= awvalid_next;
  end

  always_comb begin
    awlen_next = awlen_q;
    if (mesh_reset) begin
      awlen_next = '0;
    end else if (start_burst) begin
      awlen_next = {3'd0, length_q - 5'd1};
    end
  end

  assign awlen_load = mesh_reset | start_burst;

  btu_clock_gate u_awlen_gate (
    .clock       (clk_mesh),
    .enable      (awlen_load),
    .test_enable (scan_en),
    .gated_clock (awlen_clock)
  );

  always_ff @(posedge awlen_clock) begin
    if (awlen_load) begin
      awlen_q <= awlen_next;
    end
  end

  // The address and the burst queue load together on each new burst
  always_comb begin
    awaddr_next = awaddr_q;
    burst_last_next = burst_last_q;
    if (start_burst) begin
      awaddr_next = {settings_base[47:30], ({settings_base[29:12], 7'd0} & ~size_mask_q) | issue_offset_q, 5'd0};
      burst_last_next[push_q[2:0]] = 4'(length_q - 5'd1);
    end
  end

  assign burst_load = start_burst;

  btu_clock_gate u_burst_gate (
    .clock       (clk_mesh),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clock (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (burst_load) begin
      awaddr_q <= awaddr_next;
      burst_last_q <= burst_last_next;
    end
  end

  // Ring reads, with room for the word in flight and two behind the W register
  assign fetch_pending = issue_word_q != fetch_q;
  assign buffered = {2'd0, wvalid_q} + {1'b0, skid_count_q} + {2'd0, read_inflight_q};
  assign ring_read = fetch_pending & (buffered <= 3'd2);
  assign ring_read_word = fetch_q[8:0];
  assign fetch_last = beat_q == burst_last_q[fetch_burst_q[2:0]];

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      read_inflight_q <= 1'b0;
    end else begin
      read_inflight_q <= ring_read;
    end
  end

  always_comb begin
    beat_next = beat_q;
    fetch_burst_next = fetch_burst_q;
    read_last_next = read_last_q;
    if (mesh_reset) begin
      beat_next = '0;
      fetch_burst_next = '0;
      read_last_next = 1'b0;
    end else if (ring_read) begin
      read_last_next = fetch_last;
      beat_next = fetch_last ? 4'd0 : beat_q + 4'd1;
      fetch_burst_next = fetch_burst_q + {3'd0, fetch_last};
    end
  end

  assign beat_load = mesh_reset | ring_read;

  btu_clock_gate u_beat_gate (
    .clock       (clk_mesh),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (beat_load) begin
      beat_q <= beat_next;
      fetch_burst_q <= fetch_burst_next;
      read_last_q <= read_last_next;
    end
  end

  // W register and skid buffer
  assign output_free = ~wvalid_q | m_axi_wready;
  assign skid_pop = output_free & (skid_count_q != 2'd0);
  assign skid_push = read_inflight_q & ~(output_free & (skid_count_q == 2'd0));

  always_comb begin
    wvalid_next = wvalid_q;
    wlast_next = wlast_q;
    if (mesh_reset) begin
      wvalid_next = 1'b0;
      wlast_next = 1'b0;
    end else if (output_free) begin
      if (skid_count_q != 2'd0) begin
        wvalid_next = 1'b1;
        wlast_next = skid_last_q[skid_head_q];
      end else begin
        wvalid_next = read_inflight_q;
        wlast_next = read_last_q;
      end
    end
  end

  always_ff @(posedge clk_mesh) begin
    wvalid_q <= wvalid_next;
    wlast_q <= wlast_next;
  end

  always_comb begin
    wdata_next = wdata_q;
    if (output_free) begin
      wdata_next = (skid_count_q != 2'd0) ? skid_data_q[skid_head_q] : ring_read_data;
    end
  end

  assign wdata_load = output_free;

  btu_clock_gate u_wdata_gate (
    .clock       (clk_mesh),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clock (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (wdata_load) begin
      wdata_q <= wdata_next;
    end
  end

  // Skid buffer entries
  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_comb begin
      skid_data_next[e] = skid_data_q[e];
      skid_last_next[e] = skid_last_q[e];
      if (skid_push && (skid_tail_q == 1'(e))) begin
        skid_data_next[e] = ring_read_data;
        skid_last_next[e] = read_last_q;
      end
    end

    assign skid_load[e] = skid_push & (skid_tail_q == 1'(e));

    btu_clock_gate u_skid_gate (
      .clock       (clk_mesh),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clock (skid_clock[e])
    );

    always_ff @(posedge skid_clock[e]) begin
      if (skid_load[e]) begin
        skid_data_q[e] <= skid_data_next[e];
        skid_last_q[e] <= skid_last_next[e];
      end
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      skid_count_q <= '0;
      skid_head_q <= 1'b0;
      skid_tail_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_head_q <= skid_head_q ^ skid_pop;
      skid_tail_q <= skid_tail_q ^ skid_push;
    end
  end

  // B channel, responses in order. A response is registered before it moves
  // the offsets, and bready drops for the cycle after each one, so that the
  // next block of the write offset is always ready in its register.
  assign response = m_axi_bvalid & bready_q;
  assign bready_next = ~mesh_reset & ~response;

  always_ff @(posedge clk_mesh) begin
    bready_q <= bready_next;
  end

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      response_q <= 1'b0;
      push_q <= '0;
      pop_q <= '0;
    end else begin
      response_q <= response;
      push_q <= push_q + {3'd0, start_burst};
      pop_q <= pop_q + {3'd0, response};
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (response) begin
      response_resp_q <= m_axi_bresp;
      response_last_q <= burst_last_q[pop_q[2:0]];
    end
  end

  assign response_words = {1'b0, response_last_q} + 5'd1;
  assign release_now = response_q & ~response_resp_q[1] & ~rewind_q;
  assign error_now = response_q & response_resp_q[1] & ~rewind_q;
  assign rewind_done = rewind_q & outstanding_zero;

  // Pointers and offsets. A burst never runs past its 512-byte block, so an
  // offset either stays in its block or moves to the start of the next one.
  assign issue_word_sum = {1'b0, issue_offset_q[3:0]} + length_q;
  assign write_word_sum = {1'b0, write_offset_q[3:0]} + response_words;

  // The next block is formed in two halves, one cycle ahead of its use
  always_ff @(posedge clk_mesh) begin
    issue_low_next_q <= issue_offset_q[12:4] + 9'd1;
    issue_high_next_q <= issue_offset_q[24:13] + 12'd1;
    issue_low_full_q <= &issue_offset_q[12:4];
    write_low_next_q <= write_offset_q[12:4] + 9'd1;
    write_high_next_q <= write_offset_q[24:13] + 12'd1;
    write_low_full_q <= &write_offset_q[12:4];
  end

  assign issue_block_next = (issue_low_full_q ? {issue_high_next_q, 9'd0} : {issue_offset_q[24:13], issue_low_next_q}) & size_mask_q[24:4];
  assign write_block_next = (write_low_full_q ? {write_high_next_q, 9'd0} : {write_offset_q[24:13], write_low_next_q}) & size_mask_q[24:4];

  assign state_clear = mesh_reset | serve_clear;

  always_comb begin
    issue_word_next = issue_word_q;
    fetch_next = fetch_q;
    release_next = release_q;
    issue_offset_next = issue_offset_q;
    write_offset_next = write_offset_q;
    if (state_clear) begin
      issue_word_next = '0;
      fetch_next = '0;
      release_next = '0;
      issue_offset_next = '0;
      write_offset_next = '0;
    end else if (reload) begin
      issue_offset_next = restore_offset;
      write_offset_next = restore_offset;
    end else if (rewind_done) begin
      issue_word_next = release_q;
      fetch_next = release_q;
      issue_offset_next = write_offset_q;
    end else begin
      if (start_burst) begin
        issue_word_next = issue_word_q + {5'd0, length_q};
        issue_offset_next = issue_word_sum[4] ? {issue_block_next, 4'd0} : {issue_offset_q[24:4], issue_word_sum[3:0]};
      end
      if (ring_read) begin
        fetch_next = fetch_q + 10'd1;
      end
      if (release_now) begin
        release_next = release_q + {5'd0, response_words};
        write_offset_next = write_word_sum[4] ? {write_block_next, 4'd0} : {write_offset_q[24:4], write_word_sum[3:0]};
      end
    end
    // Our own handshake clears the ring pointers once more. They are already
    // 0 after a reset, and only a state never reset can hold other values.
    if (own_acked) begin
      issue_word_next = '0;
      fetch_next = '0;
      release_next = '0;
    end
  end

  // An error rewind moves the issue word, the fetch pointer and the issue
  // offset back without a burst or a ring read, and their gates must open
  // for rewind_done as well.
  assign issue_word_load = state_clear | own_acked | (~reload & (rewind_done | start_burst));
  assign fetch_load = state_clear | own_acked | (~reload & (rewind_done | ring_read));
  assign release_load = state_clear | own_acked | (~reload & ~rewind_done & release_now);
  assign issue_offset_load = state_clear | reload | rewind_done | start_burst;
  assign write_offset_load = state_clear | reload | (~rewind_done & release_now);

  btu_clock_gate u_issue_word_gate (
    .clock       (clk_mesh),
    .enable      (issue_word_load),
    .test_enable (scan_en),
    .gated_clock (issue_word_clock)
  );

  always_ff @(posedge issue_word_clock) begin
    if (issue_word_load) begin
      issue_word_q <= issue_word_next;
    end
  end

  btu_clock_gate u_fetch_gate (
    .clock       (clk_mesh),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (fetch_load) begin
      fetch_q <= fetch_next;
    end
  end

  btu_clock_gate u_release_gate (
    .clock       (clk_mesh),
    .enable      (release_load),
    .test_enable (scan_en),
    .gated_clock (release_clock)
  );

  always_ff @(posedge release_clock) begin
    if (release_load) begin
      release_q <= release_next;
    end
  end

  btu_clock_gate u_issue_offset_gate (
    .clock       (clk_mesh),
    .enable      (issue_offset_load),
    .test_enable (scan_en),
    .gated_clock (issue_offset_clock)
  );

  always_ff @(posedge issue_offset_clock) begin
    if (issue_offset_load) begin
      issue_offset_q <= issue_offset_next;
    end
  end

  btu_clock_gate u_write_offset_gate (
    .clock       (clk_mesh),
    .enable      (write_offset_load),
    .test_enable (scan_en),
    .gated_clock (write_offset_clock)
  );

  always_ff @(posedge write_offset_clock) begin
    if (write_offset_load) begin
      write_offset_q <= write_offset_next;
    end
  end

  // Error state
  always_ff @(posedge clk_mesh) begin
    if (state_clear) begin
      error_q <= 1'b0;
      rewind_q <= 1'b0;
    end else begin
      if (error_now) begin
        error_q <= 1'b1;
        rewind_q <= 1'b1;
      end else begin
        if (settings_error_clear) begin
          error_q <= 1'b0;
        end
        if (rewind_done) begin
          rewind_q <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    error_offset_next = error_offset_q;
    error_resp_next = error_resp_q;
    if (state_clear) begin
      error_offset_next = '0;
      error_resp_next = '0;
    end else if (error_now) begin
      error_offset_next = write_offset_q;
      error_resp_next = response_resp_q;
    end
  end

  assign error_offset_load = state_clear | error_now;

  btu_clock_gate u_error_offset_gate (
    .clock       (clk_mesh),
    .enable      (error_offset_load),
    .test_enable (scan_en),
    .gated_clock (error_offset_clock)
  );

  always_ff @(posedge error_offset_clock) begin
    if (error_offset_load) begin
      error_offset_q <= error_offset_next;
      error_resp_q <= error_resp_next;
    end
  end

  // Outputs
  assign release_gray = release_gray_q;
  assign mesh_clear_req = mesh_req_q;
  assign mesh_clear_ack = mesh_ack_q;
  assign mesh_lost_words = mesh_lost_q;

  assign status_write_offset = write_offset_q;
  assign status_error = error_q;
  assign status_error_offset = error_offset_q;
  assign status_error_resp = error_resp_q;
  assign status_ready = configured_q & (own_state == OWN_IDLE) & (serve_state == SERVE_IDLE) & ~core_req_sync;

  // AXI4 port copies
  // The three handshake outputs must fall as soon as rst_mesh_n falls, so
  // they have port registers of their own, cleared by the asynchronous chain,
  // that load the same values as the internal ones. They drive only the
  // ports, because no clocked logic may read a signal that changes between
  // edges, and like the other asynchronously cleared flops they stay off the
  // scan chains.
  always_ff @(posedge clk_mesh or posedge mesh_reset_async) begin
    if (mesh_reset_async) begin
      awvalid_port_q <= 1'b0;
      wvalid_port_q <= 1'b0;
      bready_port_q <= 1'b0;
    end else begin
      awvalid_port_q <= awvalid_next;
      wvalid_port_q <= wvalid_next;
      bready_port_q <= bready_next;
    end
  end

  assign m_axi_awvalid = awvalid_port_q;
  assign m_axi_awaddr = awaddr_q;
  assign m_axi_awlen = awlen_q;
  assign m_axi_wvalid = wvalid_port_q;
  assign m_axi_wdata = wdata_q;
  assign m_axi_wlast = wlast_q;
  assign m_axi_bready = bready_port_q;

  // Published pointer moves one Gray bit at most, apart from a handshake clear
  property release_gray_single_step;
    @(posedge clk_mesh) disable iff (mesh_reset) !$isunknown($past(release_gray_q)) && !$past(publish_clear) |-> $onehot0(release_gray_q ^ $past(release_gray_q));
  endproperty

  assert property (release_gray_single_step);

  // Every burst stays inside its 512-byte block
  property burst_inside_block;
    @(posedge clk_mesh) disable iff (mesh_reset) awvalid_q |-> ({1'b0, awaddr_q[8:5]} + {1'b0, awlen_q[3:0]} <= 5'd15);
  endproperty

  assert property (burst_inside_block);

  // The count changes only on the edge that raises the acknowledge
  property mesh_lost_steady;
    @(posedge clk_mesh) disable iff (mesh_reset) (mesh_lost_q != $past(mesh_lost_q)) |-> mesh_ack_q && !$past(mesh_ack_q);
  endproperty

  assert property (mesh_lost_steady);

  // Each gate is open whenever its bank would change
  property spill_mesh_lost_gate_open;
    @(posedge clk_mesh) (mesh_lost_next != mesh_lost_q) |-> mesh_lost_load;
  endproperty

  assert property (spill_mesh_lost_gate_open);

  property spill_published_gate_open;
    @(posedge clk_mesh) (published_next != published_q) |-> published_load;
  endproperty

  assert property (spill_published_gate_open);

  property spill_awlen_gate_open;
    @(posedge clk_mesh) (awlen_next != awlen_q) |-> awlen_load;
  endproperty

  assert property (spill_awlen_gate_open);

  property spill_burst_gate_open;
    @(posedge clk_mesh) ({awaddr_next, burst_last_next} != {awaddr_q, burst_last_q}) |-> burst_load;
  endproperty

  assert property (spill_burst_gate_open);

  property spill_beat_gate_open;
    @(posedge clk_mesh)
      ({beat_next, fetch_burst_next, read_last_next}
       != {beat_q, fetch_burst_q, read_last_q}) |-> beat_load;
  endproperty

  assert property (spill_beat_gate_open);

  property spill_wdata_gate_open;
    @(posedge clk_mesh) (wdata_next != wdata_q) |-> wdata_load;
  endproperty

  assert property (spill_wdata_gate_open);

  property spill_skid_0_gate_open;
    @(posedge clk_mesh) ({skid_data_next[0], skid_last_next[0]} != {skid_data_q[0], skid_last_q[0]}) |-> skid_load[0];
  endproperty

  assert property (spill_skid_0_gate_open);

  property spill_skid_1_gate_open;
    @(posedge clk_mesh) ({skid_data_next[1], skid_last_next[1]} != {skid_data_q[1], skid_last_q[1]}) |-> skid_load[1];
  endproperty

  assert property (spill_skid_1_gate_open);

  property spill_issue_word_gate_open;
    @(posedge clk_mesh) (issue_word_next != issue_word_q) |-> issue_word_load;
  endproperty

  assert property (spill_issue_word_gate_open);

  property spill_fetch_gate_open;
    @(posedge clk_mesh) (fetch_next != fetch_q) |-> fetch_load;
  endproperty

  assert property (spill_fetch_gate_open);

  property spill_release_gate_open;
    @(posedge clk_mesh) (release_next != release_q) |-> release_load;
  endproperty

  assert property (spill_release_gate_open);

  property spill_issue_offset_gate_open;
    @(posedge clk_mesh) (issue_offset_next != issue_offset_q) |-> issue_offset_load;
  endproperty

  assert property (spill_issue_offset_gate_open);

  property spill_write_offset_gate_open;
    @(posedge clk_mesh) (write_offset_next != write_offset_q) |-> write_offset_load;
  endproperty

  assert property (spill_write_offset_gate_open);

  property spill_error_offset_gate_open;
    @(posedge clk_mesh) ({error_offset_next, error_resp_next} != {error_offset_q, error_resp_q}) |-> error_offset_load;
  endproperty

  assert property (spill_error_offset_gate_open);

endmodule

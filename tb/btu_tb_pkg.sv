// Testbench state shared by the drivers, the memory model and the test sequence

package btu_tb_pkg;

  import btu_model_pkg::*;
  import btu_check_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_WATERMARK = 12'h00c;
  localparam bit [11:0] REG_TIMEOUT = 12'h010;
  localparam bit [11:0] REG_BASE_LO = 12'h014;
  localparam bit [11:0] REG_BASE_HI = 12'h018;
  localparam bit [11:0] REG_SIZE = 12'h01c;
  localparam bit [11:0] REG_WRITE_OFFSET = 12'h020;
  localparam bit [11:0] REG_READ_OFFSET = 12'h024;
  localparam bit [11:0] REG_ERROR_OFFSET = 12'h028;
  localparam bit [11:0] REG_ERROR_RESP = 12'h02c;
  localparam bit [11:0] REG_LOST_WORDS = 12'h030;
  localparam bit [11:0] REG_LBR_INFO = 12'h034;
  localparam bit [11:0] REG_LBR = 12'h100;

  // Time line: edge counters, advanced by the clock generators just before each rising edge
  longint core_edge = 0;
  longint mesh_edge = 0;

  // Shared random source for the stimulus
  class btu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h243f6a8885a308d3);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int value);
      return below(100) < value;
    endfunction
  endclass

  // Record stream: walks the program image per hardware thread
  class btu_traffic;
    btu_program image;
    btu_random  random;
    bit [45:0]  pc [2];
    bit [45:0]  last [2];
    bit [45:0]  shadow [2][$];
    int         region [2];

    // profile
    int         lanes_low;
    int         lanes_high;
    int         busy_percent;
    int         far_percent;
    int         hit_percent;
    int         thread_mode;
    bit         spread_lanes;

    // sized cycles: target byte counts of the next busy cycle (-1: any)
    int         sized [$];
    int         sized_gap;

    // when 0..31, single records that bring the live stream to this word offset
    int            target_offset;
    btu_stream     stream;
    btu_compressor shadow_compressor;

    function new(btu_program program_image, btu_random source);
      image = program_image;
      random = source;
      for (int t = 0; t < 2; t++) begin
        region[t] = 0;
        pc[t] = {2'd0, 44'(random.next64())} & ~46'd3;
        last[t] = pc[t];
      end
      lanes_low = 4;
      lanes_high = 4;
      busy_percent = 100;
      far_percent = 65;
      hit_percent = 90;
      thread_mode = 0;
      spread_lanes = 1'b1;
      sized_gap = 0;
      target_offset = -1;
    endfunction

    // Far targets go to this region from now on; the walk gets there on the next one
    function void set_region(int value);
      region[0] = value;
      region[1] = value;
    endfunction

    function bit [45:0] far_target(bit t);
      bit [45:0] value;
      for (int attempt = 0; attempt < 16; attempt++) begin
        value = {2'(region[t]), 44'(random.next64())} & ~46'd3;
        if (value[45:40] != last[t][45:40]) begin
          break;
        end
      end
      return value;
    endfunction

    // A target whose top differing byte against the last target is byte count-1
    function bit [45:0] sized_target(bit t, int count);
      bit [47:0] value;
      bit [47:0] previous;
      bit [63:0] bits;
      previous = {2'b00, last[t]};
      value = previous;
      if (count == 0) begin
        return last[t];
      end
      bits = random.next64();
      for (int k = 0; k < count - 1; k++) begin
        value[8*k +: 8] = bits[8*k +: 8];
      end
      for (int attempt = 0; attempt < 64; attempt++) begin
        bit [7:0] top;
        top = 8'(random.next64());
        if (count == 6) begin
          top[7:4] = {2'b00, 2'(region[t])};
        end
        if (count == 1) begin
          top[1:0] = 2'b00;
        end
        if (top != previous[8*(count - 1) +: 8]) begin
          value[8*(count - 1) +: 8] = top;
          break;
        end
      end
      value[1:0] = 2'b00;
      return value[45:0];
    endfunction

    function bit [45:0] pick_target(bit t, int count);
      bit [45:0] value;
      int bytes;
      if (count >= 0) begin
        return sized_target(t, count);
      end
      if (random.percent(far_percent)) begin
        return far_target(t);
      end
      bytes = random.range(1, 5);
      value = last[t];
      value = value ^ (46'(random.next64()) & ((46'd1 << (8 * bytes)) - 46'd1));
      value[1:0] = 2'b00;
      return value;
    endfunction

    function void push(bit t, bit [45:0] value);
      shadow[t].push_back(value);
      if (shadow[t].size() > 64) begin
        void'(shadow[t].pop_front());
      end
    endfunction

    // Next taken branch of thread t
    function btu_record_t step(bit t, int count);
      btu_record_t r;
      r.thread = t;
      r.source = image.next_branch(pc[t]);
      r.kind = image.kind_at(r.source);
      case (r.kind)
        3'd0: r.target = image.direct_target(r.source);
        3'd1: begin
          r.target = image.direct_target(r.source);
          push(t, r.source + 46'd4);
        end
        3'd3: begin
          r.target = pick_target(t, count);
          push(t, r.source + 46'd4);
        end
        3'd4: begin
          if (shadow[t].size() > 0 && random.percent(hit_percent) && count < 0) begin
            r.target = shadow[t].pop_back();
          end else begin
            if (shadow[t].size() > 0) begin
              void'(shadow[t].pop_back());
            end
            r.target = pick_target(t, count);
          end
        end
        default: r.target = pick_target(t, count);
      endcase
      pc[t] = r.target;
      last[t] = r.target;
      return r;
    endfunction

    function bit pick_thread();
      case (thread_mode)
        1: return 1'b0;
        2: return 1'b1;
        default: return random.below(2) == 1;
      endcase
    endfunction

    // One slot of the stream; an empty queue is an idle cycle
    function void next_cycle(longint at, longint last_busy_edge, output btu_record_t lanes [$]);
      int count;
      int sizes [$];
      bit [3:0] mask;
      lanes.delete();
      if (target_offset >= 0 && sized.size() == 0) begin
        int needed;
        int delta_bytes;
        longint delta;
        if (stream.offset() == target_offset) begin
          return;
        end
        // one packet of 1 + delta + T bytes; leave at least two bytes for the next one
        needed = (target_offset - stream.offset() + 32) % 32;
        delta = at - last_busy_edge;
        delta_bytes = (shadow_compressor.pending || delta < 1 || delta > 255) ? 2 : 1;
        if (needed < 1 + delta_bytes) begin
          needed += 32;
        end
        if (needed > 7 + delta_bytes) begin
          needed = (needed - 2 < 7 + delta_bytes) ? needed - 2 : 7 + delta_bytes;
        end
        sizes.push_back(needed - 1 - delta_bytes);
        count = 1;
      end else if (sized.size() > 0) begin
        if (at - last_busy_edge < longint'(sized_gap)) begin
          return;
        end
        sizes = sized;
        sized.delete();
        count = sizes.size();
      end else begin
        if (!random.percent(busy_percent)) begin
          return;
        end
        count = random.range(lanes_low, lanes_high);
      end
      if (count == 0) begin
        return;
      end
      mask = '0;
      if (spread_lanes && count < 4) begin
        while ($countones(mask) < count) begin
          mask[random.below(4)] = 1'b1;
        end
      end else begin
        for (int i = 0; i < count; i++) begin
          mask[i] = 1'b1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (mask[lane]) begin
          btu_record_t r;
          int want;
          want = sizes.size() > 0 ? sizes.pop_front() : -1;
          r = step(pick_thread(), want);
          r.lane = lane;
          r.cycle = at;
          lanes.push_back(r);
        end
      end
    endfunction
  endclass

  // One AXI4 write burst as the memory model sees it
  class btu_burst;
    longint     offset;
    bit [47:0]  address;
    int         beats;
    int         tag;
    int         number;
    longint     due;
    bit [1:0]   resp;
    bit [255:0] data [$];
  endclass

  // Stimulus and checking objects
  btu_program    image;
  btu_random     random;
  btu_traffic    traffic;
  btu_checker    scoreboard;
  btu_checker    reader;

  // Retirement
  int            accept_mode = MUST_NOT;
  int            lbr_mode = MUST_NOT;
  int            generation = 0;
  int            stall_cycles = 3;
  bit            traffic_on = 1'b0;
  longint        traffic_slots = 0;
  bit            reset_event = 1'b0;
  bit            handshake_pending = 1'b0;
  longint        records_driven = 0;
  longint        last_busy_edge = -100000;
  longint        busy_cycles = 0;
  int            stall_windows_full = 0;
  int            stall_run_longest = 0;

  // Live stream (every driven record, for latency and byte offsets)
  btu_compressor live_compressor;
  btu_stream     live_stream;
  bit            latency_on = 1'b0;
  longint        latency_base = 0;
  longint        latency_ends [$];
  longint        latency_edges [$];
  longint        latency_max = 0;
  longint        latency_count = 0;

  // AXI4-Lite requests to the master
  bit            lite_lock = 1'b0;
  bit            lite_request = 1'b0;
  bit            lite_done = 1'b0;
  bit            lite_aborted = 1'b0;
  int            lite_kind = 0;
  int            lite_order = 0;
  bit [11:0]     lite_address = '0;
  bit [11:0]     lite_read_address = '0;
  bit [31:0]     lite_wdata = '0;
  bit [3:0]      lite_wstrb = '0;
  bit [31:0]     lite_rdata = '0;
  bit [1:0]      lite_bresp = '0;
  bit [1:0]      lite_rresp = '0;
  longint        lite_write_edge = 0;
  int            lite_ready_delay = 0;
  longint        lite_transactions = 0;

  // Memory ring as software programmed it
  bit [47:0]     ring_base = '0;
  longint        ring_size = 4096;
  longint        read_offset_latest = 0;

  // AXI4 slave settings
  localparam int SLAVE_NORMAL = 0;
  localparam int SLAVE_OFF = 1;
  localparam int SLAVE_SINK = 2;
  int            slave_mode = SLAVE_NORMAL;
  bit            b_hold = 1'b0;
  int            b_pass = 0;
  bit [1:0]      b_force [$];
  int            aw_ready_percent = 100;
  int            w_ready_percent = 100;
  int            b_delay_low = 2;
  int            b_delay_high = 2;
  int            w_stall_every = 0;
  bit [1:0]      inject_resp [$];
  longint        inject_after [$];

  // AXI4 slave state seen by the test
  longint        commit_total = 0;
  longint        epoch_commit_base = 0;
  longint        commit_next = 0;
  longint        issue_next = 0;
  bit            issue_known = 1'b1;
  int            bursts = 0;
  int            outstanding = 0;
  int            error_count_axi = 0;
  int            restart_count = 0;
  realtime       restart_time = 0;
  longint        error_offset = 0;
  bit [1:0]      error_resp = '0;
  longint        beats_total = 0;
  longint        memory_writes = 0;
  bit [255:0]    memory [longint];

  int            burst_lengths [17];
  int            beats_in_burst = 0;
  longint        last_aw_edge = 0;

  // Domains whose power-up state no reset has cleared yet
  bit            core_unknown = 1'b0;
  bit            mesh_unknown = 1'b0;

  // Drain measurement window (mesh edges)
  bit            drain_on = 1'b0;
  longint        drain_beats = 0;
  longint        drain_first = 0;
  longint        drain_last = 0;

endpackage

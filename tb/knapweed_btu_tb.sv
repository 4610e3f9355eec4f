// Self-checking top-level testbench of knapweed-btu

module knapweed_btu_tb;

  import btu_model_pkg::*;
  import btu_check_pkg::*;
  import btu_tb_pkg::*;

  logic         clk_core;
  logic         clk_mesh;
  logic         rst_core_n;
  logic         rst_mesh_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic [3:0]   retire_valid;
  logic [183:0] retire_source;
  logic [183:0] retire_target;
  logic [11:0]  retire_type;
  logic [3:0]   retire_thread;
  logic         retire_stall;
  logic         cfg_phase;

  logic [287:0] fill_in;
  logic [287:0] fill_out;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  knapweed_btu dut (
    .clk_core       (clk_core),
    .clk_mesh       (clk_mesh),
    .rst_core_n     (rst_core_n),
    .rst_mesh_n     (rst_mesh_n),
    .retire_valid   (retire_valid),
    .retire_source  (retire_source),
    .retire_target  (retire_target),
    .retire_type    (retire_type),
    .retire_thread  (retire_thread),
    .retire_stall   (retire_stall),
    .cfg_phase      (cfg_phase),
    .fill_in        (fill_in),
    .fill_out       (fill_out),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  btu_retire_driver u_retire (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .retire_stall  (retire_stall),
    .retire_valid  (retire_valid),
    .retire_source (retire_source),
    .retire_target (retire_target),
    .retire_type   (retire_type),
    .retire_thread (retire_thread)
  );

  btu_axi_slave u_memory (
    .clk_mesh   (clk_mesh),
    .rst_mesh_n (rst_mesh_n),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wlast      (m_axi_wlast),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .bresp      (m_axi_bresp)
  );

  btu_axil_master u_control (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cfg_phase  (cfg_phase),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  // Run settings
  string   test_name;
  string   then_name;
  string   then_parts [$];
  string   powerup_order;
  bit      powered_up = 1'b0;
  bit      second_part = 1'b0;
  longint  seed;
  real     period_ns;
  realtime core_high;
  realtime core_low;
  real     mesh_period_ns;
  realtime mesh_high;
  realtime mesh_low;
  realtime mesh_start;
  real     watchdog_ns;

  // Trace and ring settings in force
  bit [31:0] ctrl_value = '0;
  int        lbr_depth = 0;
  int        watermark_in_use = 384;
  bit        stall_check_on = 1'b0;
  bit        stall_check_high = 1'b0;
  longint    stall_seen_edges = 0;
  longint    epoch_probe_base = 0;

  // Settings the run programs again after a core reset
  bit [47:0] setting_base = '0;
  int        setting_size_log2 = 12;
  int        setting_watermark = 384;
  int        setting_timeout = 4096;

  // Software model
  bit        sw_on = 1'b0;
  bit        sw_busy = 1'b0;
  int        sw_interval = 6;
  longint    sw_read = 0;
  longint    sw_consumed = 0;
  longint    sw_polls = 0;

  // Ring writes by core edge, and the idle-timeout case they belong to
  bit        ring_log_on = 1'b0;
  longint    ring_log_edges [$];
  longint    ring_log_bytes [$];
  string     idle_case = "";
  longint    idle_case_start = 0;
  bit [15:0] idle_case_timeout = '0;
  longint    idle_placed = 0;
  longint    idle_write_edges [$];
  bit [15:0] idle_write_values [$];
  int        idle_write_next = 0;
  int        idle_record_next = 0;
  bit        idle_placed_at [longint];
  bit        idle_packer_at [longint];
  btu_idle_timeout idle_model;

  // Reset and handshake moments
  realtime   mesh_fell_at = 0;
  realtime   stall_fell_at = 0;

  // Register reads issued back to back during resets
  bit        watch_on = 1'b0;
  bit        watch_busy = 1'b0;
  bit [11:0] watch_addresses [$];
  bit [11:0] watch_address [$];
  bit [31:0] watch_value [$];
  realtime   watch_issued [$];
  realtime   watch_done [$];

  // Ring reads against the beats of the bursts presented on AW
  longint    ring_words_read = 0;
  longint    ring_words_due = 0;
  longint    ring_words_dropped = 0;

  localparam bit [31:0] ID_VALUE = 32'h4b420001;

  function automatic longint probe();
    return longint'(btu_probe_pkg::ring_bytes_written);
  endfunction

  function automatic longint words_up(longint bytes);
    return (bytes + 31) / 32;
  endfunction

  // ------------------------------------------------------------------
  // Clocks, fill bus, monitors

  task automatic core_clock();
    clk_core = 1'b0;
    forever begin
      #(core_low);
      core_edge++;
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  endtask

  task automatic mesh_clock();
    clk_mesh = 1'b0;
    #(mesh_start);
    forever begin
      mesh_edge++;
      clk_mesh = 1'b1;
      #(mesh_high);
      clk_mesh = 1'b0;
      #(mesh_low);
    end
  endtask

  // fill_out must be fill_in of two clk_mesh cycles earlier
  task automatic fill_bus();
    bit [287:0] history [2];
    bit [287:0] value;
    int settled;
    settled = 0;
    history[0] = '0;
    history[1] = '0;
    forever begin
      @(posedge clk_mesh);
      #50ps;
      if (!rst_mesh_n || scan_mode) begin
        settled = 0;
      end else begin
        settled++;
      end
      if (settled >= 4 && fill_out != history[1]) begin
        report_error("fill_out is not fill_in delayed by two clk_mesh cycles");
      end
      for (int k = 0; k < 5; k++) begin
        value[64*k +: 64] = random.next64();
      end
      history[1] = history[0];
      history[0] = value;
      fill_in = value;
    end
  endtask

  // retire_stall against the ring occupancy that the probe and the memory show
  task automatic stall_monitor();
    longint probe_history [3];
    longint commit_history [3];
    int filled;
    filled = 0;
    forever begin
      @(posedge clk_core);
      #50ps;
      probe_history[2] = probe_history[1];
      probe_history[1] = probe_history[0];
      probe_history[0] = probe() - epoch_probe_base;
      commit_history[2] = commit_history[1];
      commit_history[1] = commit_history[0];
      commit_history[0] = commit_total;
      if (retire_stall) begin
        stall_seen_edges++;
      end
      if (!stall_check_on) begin
        filled = 0;
        continue;
      end
      filled++;
      if (filled < 4) begin
        continue;
      end
      begin
        longint occupancy;
        occupancy = words_up(probe_history[1]) - commit_history[2] / 32;
        if (!retire_stall && occupancy >= longint'(watermark_in_use)) begin
          report_error($sformatf("retire_stall low with %0d words in the ring, watermark %0d", occupancy, watermark_in_use));
        end
        if (retire_stall && stall_check_high && occupancy < longint'(watermark_in_use) - 96) begin
          report_error($sformatf("retire_stall high with %0d words in the ring, watermark %0d", occupancy, watermark_in_use));
        end
        occupancy = words_up(probe_history[0]) - commit_history[0] / 32;
        if (occupancy > 512) begin
          report_error($sformatf("%0d words written and not yet released: more than the ring holds", occupancy));
        end
      end
    end
  endtask

  // The spill engine reads a ring word only for a beat of a burst it has
  // presented on AW, one bank at a time. Its fetch pointer moves at the edge
  // that raises AWVALID, so a beat counts from the first edge after that. We
  // sample 20 ps after the edge, before the slave changes AWREADY, and start
  // the count again while the mesh side is in reset, which drops its bursts.
  task automatic ring_read_monitor();
    longint macro_reads;
    longint reads;
    bit aw_open;
    macro_reads = 0;
    aw_open = 1'b0;
    forever begin
      @(posedge clk_mesh);
      #20ps;
      reads = longint'(btu_probe_pkg::ring_macro_reads) - macro_reads;
      macro_reads = longint'(btu_probe_pkg::ring_macro_reads);
      if (!rst_mesh_n || mesh_unknown) begin
        aw_open = 1'b0;
        ring_words_dropped += ring_words_due - ring_words_read;
        ring_words_due = ring_words_read;
        continue;
      end
      if (reads != 0 && reads != 4) begin
        report_error($sformatf("%0d ring macros read at one clk_mesh edge, not the four of one bank", reads));
      end
      if (reads != 0) begin
        ring_words_read++;
        if (ring_words_read > ring_words_due) begin
          report_error($sformatf("ring read with no beat due: %0d words read, %0d beats presented on AW",
                                 ring_words_read, ring_words_due));
          ring_words_due = ring_words_read;
        end
      end
      if (aw_open && m_axi_awready) begin
        aw_open = 1'b0;
      end
      if (m_axi_awvalid && !aw_open) begin
        aw_open = 1'b1;
        ring_words_due += longint'(m_axi_awlen) + 1;
      end
    end
  endtask

  // Bytes written into the ring macros at each core edge, while a case logs them
  task automatic ring_write_log();
    longint last;
    last = probe();
    forever begin
      @(posedge clk_core);
      #50ps;
      if (ring_log_on && probe() != last) begin
        ring_log_edges.push_back(core_edge);
        ring_log_bytes.push_back(probe() - last);
      end
      last = probe();
    end
  endtask

  // The idle model steps through each cycle of a case as it ends and gives its
  // flush requests to the checker, which needs them before the pads reach memory.
  // Packets are written five edges after the edge that samples them, and reach
  // the packer at the third. The cases keep a partial word in the ring.
  task automatic idle_follow();
    forever begin
      @(posedge clk_core);
      #60ps;
      if (ring_log_on) begin
        idle_step(core_edge);
      end
    end
  endtask

  function automatic void idle_step(longint at);
    bit requested;
    while (idle_record_next < scoreboard.records.size()) begin
      idle_placed_at[scoreboard.records[idle_record_next].record.cycle + 5] = 1'b1;
      idle_packer_at[scoreboard.records[idle_record_next].record.cycle + 3] = 1'b1;
      idle_record_next++;
    end
    while (idle_write_next < idle_write_edges.size() && idle_write_edges[idle_write_next] <= at) begin
      idle_model.write(idle_write_values[idle_write_next], idle_write_edges[idle_write_next]);
      idle_write_next++;
    end
    idle_model.step(at, idle_placed_at.exists(at), idle_packer_at.exists(at), 1'b1);
    requested = 1'b0;
    foreach (idle_model.schedules[i]) begin
      if (idle_model.schedules[i].request_edges.size() > 0 && idle_model.schedules[i].request_edges[$] == at) begin
        requested = 1'b1;
      end
    end
    if (requested) begin
      scoreboard.add_flush(at);
    end
  endfunction

  task automatic watchdog();
    #(watchdog_ns * 1ns);
    abort_run("watchdog: the run did not finish in time");
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic abort_run(string text);
    report_error(text);
    summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic mesh_cycles(int count);
    repeat (count) @(posedge clk_mesh);
  endtask

  task automatic lite(int kind, bit [11:0] address, bit [31:0] data, bit [3:0] strb, bit [11:0] read_address,
                      output bit [31:0] value, output bit ok);
    int guard;
    while (lite_lock) begin
      @(posedge clk_core);
    end
    lite_lock = 1'b1;
    lite_kind = kind;
    lite_address = address;
    lite_read_address = read_address;
    lite_wdata = data;
    lite_wstrb = strb;
    lite_order = (kind == 2) ? 0 : random.below(3);
    lite_done = 1'b0;
    lite_aborted = 1'b0;
    lite_request = 1'b1;
    guard = 0;
    while (!lite_done) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) begin
        abort_run($sformatf("AXI4-Lite access to %h did not finish", address));
      end
    end
    ok = !lite_aborted;
    value = lite_rdata;
    if (ok && kind != 0 && lite_bresp != 2'b00) begin
      report_error($sformatf("AXI4-Lite write to %h answered BRESP %0d", address, lite_bresp));
    end
    if (ok && kind != 1 && lite_rresp != 2'b00) begin
      report_error($sformatf("AXI4-Lite read of %h answered RRESP %0d", read_address, lite_rresp));
    end
    lite_lock = 1'b0;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit [3:0] strb = 4'hf);
    bit [31:0] unused;
    bit ok;
    lite(1, address, data, strb, 12'h000, unused, ok);
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] value);
    bit ok;
    lite(0, address, '0, '0, address, value, ok);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (want & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, want, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Software: follows MEM_WRITE_OFFSET, consumes the memory ring, frees it

  task automatic software_poll();
    bit [31:0] value;
    bit ok;
    longint advance;
    lite(0, REG_WRITE_OFFSET, '0, '0, REG_WRITE_OFFSET, value, ok);
    if (!ok || !sw_on) begin
      return;
    end
    sw_polls++;
    if (value[4:0] != 5'd0 || longint'(value) >= ring_size) begin
      report_error($sformatf("MEM_WRITE_OFFSET %h is not a word offset inside the ring", value));
      return;
    end
    advance = ((longint'(value) - sw_read) % ring_size + ring_size) % ring_size;
    if (sw_consumed + advance > commit_total) begin
      report_error($sformatf("MEM_WRITE_OFFSET %h is ahead of the data committed in memory (%0d bytes read, %0d committed)",
                             value, sw_consumed, commit_total));
      return;
    end
    for (longint k = 0; k < advance / 32; k++) begin
      longint word;
      word = longint'((ring_base + 48'((sw_read + 32 * k) % ring_size)) >> 5);
      if (!memory.exists(word) || memory[word] == {8{32'hdeadbeef}}) begin
        report_error($sformatf("memory word at offset %h is below MEM_WRITE_OFFSET but holds no committed data",
                               (sw_read + 32 * k) % ring_size));
        break;
      end
      if (reader != null) begin
        bit [7:0] bytes [$];
        for (int i = 0; i < 32; i++) begin
          bytes.push_back(memory[word][8*i +: 8]);
        end
        reader.push_bytes(bytes);
      end
    end
    sw_consumed += advance;
    sw_read = longint'(value);
    if (advance != 0) begin
      read_offset_latest = sw_read;
      write_reg(REG_READ_OFFSET, 32'(sw_read));
    end
  endtask

  task automatic software();
    forever begin
      @(posedge clk_core);
      if (sw_on) begin
        sw_busy = 1'b1;
        software_poll();
        sw_busy = 1'b0;
        cycles(sw_interval);
      end
    end
  endtask

  task automatic software_pause();
    sw_on = 1'b0;
    while (sw_busy) begin
      @(posedge clk_core);
    end
  endtask

  // ------------------------------------------------------------------
  // Trace control

  task automatic configure(bit [47:0] base, int size_log2, int watermark, int timeout);
    int in_use;
    in_use = size_log2 < 12 ? 12 : (size_log2 > 30 ? 30 : size_log2);
    ring_base = base;
    ring_size = longint'(1) << in_use;
    write_reg(REG_BASE_LO, base[31:0]);
    write_reg(REG_BASE_HI, {16'd0, base[47:32]});
    write_reg(REG_SIZE, 32'(size_log2));
    write_reg(REG_WATERMARK, 32'(watermark));
    write_reg(REG_TIMEOUT, 32'(timeout));
    watermark_in_use = watermark < 32 ? 32 : (watermark > 480 ? 480 : watermark);
    scoreboard.timeout = timeout;
  endtask

  task automatic wait_mesh_ready();
    bit [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_reg(REG_STATUS, value);
      if (value[4]) begin
        return;
      end
    end
    report_error("STATUS.mesh_ready did not rise");
  endtask

  task automatic trace_on();
    accept_mode = MAY;
    lbr_mode = MAY;
    live_compressor.discontinuity();
    ctrl_value[0] = 1'b1;
    write_reg(REG_CTRL, ctrl_value);
    cycles(4);
    accept_mode = MUST;
    lbr_mode = ctrl_value[2] ? MUST_NOT : MUST;
  endtask

  task automatic trace_off();
    accept_mode = MAY;
    lbr_mode = MAY;
    ctrl_value[0] = 1'b0;
    write_reg(REG_CTRL, ctrl_value);
    scoreboard.add_flush(lite_write_edge);
    if (reader != null) begin
      reader.add_flush(lite_write_edge);
    end
    void'(live_stream.flush());
    cycles(4);
    accept_mode = MUST_NOT;
    lbr_mode = MUST_NOT;
  endtask

  task automatic flush_now();
    write_reg(REG_CTRL, ctrl_value | 32'h2);
    scoreboard.add_flush(lite_write_edge);
    if (reader != null) begin
      reader.add_flush(lite_write_edge);
    end
    void'(live_stream.flush());
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    traffic_slots = 0;
    traffic.sized.delete();
    traffic.target_offset = -1;
  endtask

  // Retire for a number of cycle slots; stalls stretch it
  task automatic run_slots(longint count);
    longint guard;
    traffic_slots = count;
    traffic_on = 1'b1;
    guard = 0;
    while (traffic_slots > 0) begin
      @(posedge clk_core);
      guard++;
      if (guard > 40 * count + 40000) begin
        abort_run($sformatf("retirement held back for too long (%0d ring bytes written, %0d committed, software at %h after %0d bytes, last burst at mesh edge %0d of %0d, %0d outstanding)",
                            probe() - epoch_probe_base, commit_total, sw_read, sw_consumed, last_aw_edge, mesh_edge, outstanding));
      end
    end
    traffic_on = 1'b0;
  endtask

  // Single records until the stream ends at this byte of a word
  task automatic reach_offset(int offset);
    int guard;
    traffic.target_offset = offset;
    traffic_slots = 1000000;
    traffic_on = 1'b1;
    guard = 0;
    while (live_stream.offset() != offset) begin
      cycles(1);
      guard++;
      if (guard > 4000) begin
        abort_run($sformatf("stream offset %0d not reached", offset));
      end
    end
    traffic.target_offset = -1;
  endtask

  task automatic quiet(int count);
    traffic_stop();
    cycles(count);
  endtask

  task automatic wait_stall_low(string what);
    int guard;
    guard = 0;
    while (retire_stall) begin
      @(posedge clk_core);
      guard++;
      if (guard > 60000) begin
        abort_run($sformatf("retire_stall stays high after %s", what));
      end
    end
  endtask

  // Every stream byte, PAD bytes included, is written to the ring exactly once
  task automatic check_ring_bytes(string when);
    if (probe() - epoch_probe_base != live_stream.position) begin
      report_error($sformatf("%0d bytes written to the ring %s, the stream holds %0d", probe() - epoch_probe_base, when,
                             live_stream.position));
    end
  endtask

  // Live stream restarts with the design's, from a discontinuity at an aligned pointer
  task automatic live_restart();
    live_compressor.discontinuity();
    live_stream = new();
    traffic.stream = live_stream;
    traffic.shadow_compressor = live_compressor;
  endtask

  task automatic start_trace(bit [47:0] base, int size_log2, int watermark, int timeout);
    setting_base = base;
    setting_size_log2 = size_log2;
    setting_watermark = watermark;
    setting_timeout = timeout;
    configure(base, size_log2, watermark, timeout);
    wait_mesh_ready();
    live_restart();
    trace_on();
    sw_read = 0;
    sw_consumed = 0;
    sw_on = 1'b1;
  endtask

  // Both resets low from time zero for the minimum length, released in a seed-dependent order
  task automatic power_on(bit shift);
    int order;
    int core_offset;
    int mesh_offset;
    // a power-up phase has already brought the block up through both resets
    if (powered_up) begin
      return;
    end
    rst_core_n = 1'b0;
    rst_mesh_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    if (shift) begin
      cycles(2);
      scan_mode = 1'b1;
      scan_en = 1'b1;
      cycles(17 + random.below(4));
      scan_en = 1'b0;
      cycles(1);
      scan_mode = 1'b0;
    end
    order = random.below(3);
    core_offset = random.below(900);
    mesh_offset = random.below(1200);
    fork
      begin
        repeat (order == 1 ? 12 : 8) @(posedge clk_core);
        #(real'(core_offset) * 1ps);
        rst_core_n = 1'b1;
        scoreboard.core_reset_released(core_edge + 1);
      end
      begin
        repeat (order == 2 ? 11 : 8) @(posedge clk_mesh);
        #(real'(mesh_offset) * 1ps);
        rst_mesh_n = 1'b1;
      end
    join
    wait_stall_low("power-on reset");
    epoch_probe_base = probe();
    read_lbr_depth();
  endtask

  task automatic read_lbr_depth();
    bit [31:0] value;
    read_reg(REG_LBR_INFO, value);
    lbr_depth = int'(value[4:0]);
    if (lbr_depth < 8 || lbr_depth > 16 || value[31:5] != '0) begin
      report_error($sformatf("LBR_INFO reads %h, depth outside 8..16", value));
      lbr_depth = 8;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in mid-run

  // New memory epoch after a core reset: every old burst must have finished
  task automatic epoch_after_core_reset();
    if (outstanding != 0) begin
      report_error($sformatf("%0d bursts outstanding after the core reset handshake", outstanding));
    end
    scoreboard.end_epoch();
    commit_next = 0;
    issue_next = 0;
    issue_known = 1'b1;
    commit_total = 0;
    read_offset_latest = 0;
    sw_read = 0;
    sw_consumed = 0;
    epoch_probe_base = probe();
    epoch_commit_base = 0;
    ring_base = '0;
    ring_size = 4096;
    watermark_in_use = 384;
    scoreboard.timeout = 4096;
  endtask

  // Words written to the ring and never released; a partial word may or may not count, and the
  // packer's pointer runs up to a few cycles of packets ahead of the ring writes
  task automatic lost_words_bounds(longint lost, longint written_low, longint written_high, longint committed,
                                   longint slack, string what);
    longint low;
    longint high;
    low = written_low / 32 - committed / 32;
    high = words_up(written_high) - committed / 32 + 5 + slack;
    if (lost < low || lost > high) begin
      report_error($sformatf("LOST_WORDS counts %0d words after %s, expected %0d..%0d (%0d..%0d bytes written, %0d committed)",
                             lost, what, low, high, written_low, written_high, committed));
    end
  endtask

  task automatic lost_words_check(longint written, longint committed, string what);
    bit [31:0] value;
    read_reg(REG_LOST_WORDS, value);
    lost_words_bounds(longint'(value), written, written, committed, 0, what);
    write_reg(REG_LOST_WORDS, 32'h0);
    expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, "LOST_WORDS after a clearing write");
  endtask

  // Reset pieces: assertion and release at a moment inside the cycle
  task automatic core_assert();
    software_pause();
    accept_mode = MAY;
    lbr_mode = MAY;
    @(posedge clk_core);
    #(real'(random.below(900)) * 1ps);
    generation++;
    reset_event = 1'b1;
    rst_core_n = 1'b0;
    cycles(2);
    accept_mode = MUST_NOT;
    lbr_mode = MUST_NOT;
    ctrl_value = '0;
  endtask

  task automatic core_release(int remaining, int release_ps);
    cycles(remaining);
    #(real'(release_ps) * 1ps);
    rst_core_n = 1'b1;
    scoreboard.core_reset_released(core_edge + 1);
  endtask

  task automatic mesh_assert();
    @(posedge clk_mesh);
    #(real'(100 + random.below(1000)) * 1ps);
    mesh_fall();
    mesh_epoch_end();
  endtask

  task automatic mesh_fall();
    generation++;
    reset_event = 1'b1;
    rst_mesh_n = 1'b0;
    mesh_fell_at = $realtime;
  endtask

  task automatic mesh_epoch_end();
    // the memory slave drops what was not committed at its next edge
    @(posedge clk_mesh);
    #100ps;
    scoreboard.end_epoch();
    // the spill restarts at the last committed offset that the registers received
    issue_known = 1'b0;
  endtask

  task automatic mesh_release(int remaining, int release_ps);
    mesh_cycles(remaining);
    #(real'(release_ps) * 1ps);
    rst_mesh_n = 1'b1;
    // a register access right as the mesh side leaves reset
    fork
      begin
        bit [31:0] value;
        read_reg(REG_STATUS, value);
      end
    join_none
  endtask

  // Every handshake of the resets so far has ended
  task automatic wait_handshake(string what);
    int guard;
    guard = 0;
    cycles(2);
    while (reset_event || handshake_pending || retire_stall) begin
      @(posedge clk_core);
      guard++;
      if (guard > 60000) begin
        abort_run($sformatf("the reset handshake after %s does not end", what));
      end
    end
  endtask

  // Core reset alone for length cycles; enable either first (during the handshake) or after programming
  task automatic core_reset(int length, int release_ps, bit reprogram, bit check_lost);
    longint written;
    longint committed;
    core_assert();
    written = probe() - epoch_probe_base;
    core_release(length - 2, release_ps);
    if (!reprogram) begin
      fork
        trace_on();
      join_none
    end
    wait_handshake("a core reset");
    committed = commit_total - epoch_commit_base;
    epoch_after_core_reset();
    while (lite_lock) begin
      @(posedge clk_core);
    end
    if (reprogram) begin
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
    end
    if (check_lost) begin
      lost_words_check(written, committed, "a core reset");
    end
    if (reprogram) begin
      trace_on();
    end
    sw_on = 1'b1;
  endtask

  // Mesh reset alone, with the memory slave's reset, for length clk_mesh cycles
  task automatic mesh_reset(int length, int release_ps, bit check_lost);
    longint written_low;
    longint written_high;
    longint committed;
    bit [31:0] lost_before;
    bit [31:0] lost;
    if (check_lost) begin
      read_reg(REG_LOST_WORDS, lost_before);
    end
    mesh_assert();
    written_low = probe() - epoch_probe_base;
    committed = commit_total - epoch_commit_base;
    mesh_release(length - 1, release_ps);
    wait_handshake("a mesh reset");
    written_high = probe() - epoch_probe_base;
    epoch_probe_base = probe();
    epoch_commit_base = commit_total;
    if (check_lost) begin
      read_reg(REG_LOST_WORDS, lost);
      lost = lost - lost_before;
      // the core side sees releases late, so words of the last bursts may count although they reached memory
      lost_words_bounds(longint'(lost), written_low, written_high, committed, 32, "a mesh reset");
    end
  endtask

  // Both resets together, from a state in mid-run. Tracing starts again unless restart_trace is 0.
  task automatic both_reset(int core_length, int mesh_length, bit reprogram, bit restart_trace = 1'b1);
    software_pause();
    accept_mode = MAY;
    lbr_mode = MAY;
    @(posedge clk_mesh);
    #(real'(100 + random.below(1000)) * 1ps);
    generation++;
    reset_event = 1'b1;
    rst_core_n = 1'b0;
    rst_mesh_n = 1'b0;
    @(posedge clk_mesh);
    #100ps;
    accept_mode = MUST_NOT;
    lbr_mode = MUST_NOT;
    ctrl_value = '0;
    scoreboard.end_epoch();
    fork
      core_release(core_length, random.below(900));
      mesh_release(mesh_length, random.below(1200));
    join
    if (restart_trace && !reprogram) begin
      fork
        trace_on();
      join_none
    end
    wait_handshake("both resets");
    epoch_after_core_reset();
    while (lite_lock) begin
      @(posedge clk_core);
    end
    expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, "LOST_WORDS after both resets");
    if (reprogram) begin
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
    end
    if (restart_trace && reprogram) begin
      trace_on();
    end
    sw_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // LBR window

  task automatic check_lbr(string when);
    btu_record_t entries [$];
    bit sure;
    bit [31:0] value;
    bit [31:0] want [8];
    lbr_mode = MAY;
    ctrl_value[2] = 1'b1;
    write_reg(REG_CTRL, ctrl_value);
    cycles(4);
    lbr_mode = MUST_NOT;
    sure = scoreboard.lbr_expected(lbr_depth, entries);
    if (!sure) begin
      report_error($sformatf("LBR contents not known %s: records near a mode change", when));
    end else begin
      for (int e = 0; e < 16; e++) begin
        for (int k = 0; k < 8; k++) begin
          if (e >= lbr_depth && k > 0) begin
            break;
          end
          if (k >= 5 && e > 0) begin
            break;
          end
          want[k] = '0;
          if (e < entries.size()) begin
            btu_record_t r;
            r = entries[e];
            case (k)
              0: want[k] = r.source[31:0];
              1: want[k] = {r.thread, r.kind, 14'd0, r.source[45:32]};
              2: want[k] = r.target[31:0];
              3: want[k] = {18'd0, r.target[45:32]};
              default: want[k] = '0;
            endcase
          end
          read_reg(REG_LBR + 12'(32 * e + 4 * k), value);
          if (k == 4 && e < entries.size()) begin
            string expectation;
            expectation = scoreboard.lbr_cycle(entries[e].cycle, value);
            if (expectation != "") begin
              report_error($sformatf("LBR entry %0d word %0d reads %h, expected %s (%s)", e, k, value, expectation, when));
            end
          end else if (value != want[k]) begin
            report_error($sformatf("LBR entry %0d word %0d reads %h, expected %h (%s)", e, k, value, want[k], when));
          end
        end
      end
    end
    lbr_mode = MAY;
    ctrl_value[2] = 1'b0;
    write_reg(REG_CTRL, ctrl_value);
    cycles(4);
    lbr_mode = (accept_mode == MUST) ? MUST : MUST_NOT;
  endtask

  // ------------------------------------------------------------------
  // End of run

  task automatic summary();
    $display("summary [%s]: %0d records retired in %0d busy cycles, %0d packets checked, %0d discontinuities, %0d records dropped at resets, %0d other starts tried",
             run_name, records_driven, busy_cycles, scoreboard.packets_checked, scoreboard.discontinuities, scoreboard.records_skipped,
             scoreboard.alignments_forked);
    $display("summary [%s]: %0d bursts, %0d beats, %0d bytes committed in this epoch, %0d PAD bytes, %0d error responses, %0d AXI4-Lite transfers",
             run_name, bursts, beats_total, commit_total, scoreboard.pads_seen, error_count_axi, lite_transactions);
    $display("summary [%s]: %0d ring words read, %0d beats presented on AW, %0d beats dropped at mesh resets",
             run_name, ring_words_read, ring_words_due + ring_words_dropped, ring_words_dropped);
    $display("summary [%s]: stall seen on %0d core edges, longest %0d, %0d stall windows with records in all %0d allowed cycles, %0d software polls",
             run_name, stall_seen_edges, stall_run_longest, stall_windows_full, stall_cycles, sw_polls);
  endtask

  // Everything retired so far reaches memory, the checker and software
  task automatic drain_run();
    int guard;
    quiet(30);
    flush_now();
    guard = 0;
    while (!scoreboard.halted && scoreboard.missing() > 0) begin
      cycles(64);
      guard += 64;
      if (guard > 40000) begin
        break;
      end
    end
    guard = 0;
    while (sw_on && sw_consumed < commit_total && guard < 20000) begin
      cycles(16);
      guard += 16;
    end
    if (sw_on && sw_consumed != commit_total) begin
      report_error($sformatf("software read %0d bytes of %0d committed", sw_consumed, commit_total));
    end
    software_pause();
    if (ring_words_read != ring_words_due) begin
      report_error($sformatf("%0d ring words read for %0d beats presented on AW and not dropped at a mesh reset",
                             ring_words_read, ring_words_due));
    end
  endtask

  task automatic finish_run();
    drain_run();
    scoreboard.final_check();
    summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Bench settings that the runs change, back at their initial values
  task automatic bench_defaults();
    slave_settings(100, 100, 2, 2);
    w_stall_every = 0;
    lite_ready_delay = 0;
    stall_cycles = 3;
    sw_interval = 6;
    stall_check_on = 1'b0;
    stall_check_high = 1'b0;
    traffic_stop();
    profile(0, 4, 4, 100);
    traffic.far_percent = 65;
    traffic.hit_percent = 90;
    traffic.thread_mode = 0;
    traffic.sized_gap = 0;
  endtask

  // Start of a second part in the same run. The first part is drained and
  // checked to its end before both resets, so a second part that changes the
  // checker's settings (its idle-timeout allowance) never judges an older
  // record. The resets open a new epoch of the checker and leave tracing off.
  task automatic clean_start();
    drain_run();
    scoreboard.final_check();
    summary();
    bench_defaults();
    both_reset(8, 8, 1'b0, 1'b0);
    software_pause();
    memory.delete();
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic slave_settings(int aw_percent, int w_percent, int delay_low, int delay_high);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    b_delay_low = delay_low;
    b_delay_high = delay_high;
  endtask

  task automatic profile(int region, int lanes_low, int lanes_high, int busy);
    traffic.set_region(region);
    traffic.lanes_low = lanes_low;
    traffic.lanes_high = lanes_high;
    traffic.busy_percent = busy;
  endtask

  // Four branches every core cycle near 22 bytes a cycle; the slave is always ready
  task automatic test_workload();
    longint first_edge;
    longint first_stalls;
    longint first_records;
    longint first_bytes;
    longint cycles_in_window;
    slave_settings(100, 100, 4, 8);
    power_on(1'b0);
    start_trace(48'h0123_4560_0000, 20, 384, 4096);
    stall_check_on = 1'b1;
    profile(0, 4, 4, 100);
    latency_base = probe();
    latency_on = 1'b1;
    first_edge = core_edge + 1;
    first_stalls = stall_seen_edges;
    first_records = records_driven;
    first_bytes = live_stream.position;
    run_slots(24000);
    cycles_in_window = last_busy_edge - first_edge + 1;
    quiet(40);
    check_ring_bytes("after the workload");
    latency_on = 1'b0;
    if (latency_ends.size() != 0) begin
      report_error($sformatf("%0d cycles of records never reached the ring", latency_ends.size()));
    end
    $display("FIGURE retire_to_ring_cycles %0d", latency_max);
    $display("FIGURE branches_per_cycle %0.3f", real'(records_driven - first_records) / real'(cycles_in_window));
    $display("note [%s]: %0.2f bytes a core cycle over %0d cycles, %0d cycles measured for latency",
             run_name, real'(live_stream.position - first_bytes) / real'(cycles_in_window), cycles_in_window, latency_count);
    if (stall_seen_edges != first_stalls) begin
      $display("note [%s]: retire_stall was high on %0d core edges of the window", run_name, stall_seen_edges - first_stalls);
    end
    check_lbr("after the workload");
  endtask

  // More than 24 bytes a core cycle: the stall holds retirement, the spill drains at full rate
  task automatic test_overload();
    int guard;
    slave_settings(100, 100, 4, 8);
    power_on(1'b0);
    start_trace(48'h0000_7650_0000, 20, 384, 4096);
    stall_check_on = 1'b1;
    stall_check_high = 1'b1;
    profile(1, 4, 4, 100);
    traffic.far_percent = 100;
    traffic_slots = 1000000;
    traffic_on = 1'b1;
    guard = 0;
    while (!retire_stall) begin
      cycles(1);
      guard++;
      if (guard > 4000) begin
        abort_run("retire_stall never rose under overload");
      end
    end
    cycles(200);
    drain_beats = 0;
    drain_on = 1'b1;
    cycles(16000);
    drain_on = 1'b0;
    quiet(30);
    $display("FIGURE drain_bytes_per_mesh_cycle %0.3f", 32.0 * real'(drain_beats) / real'(drain_last - drain_first + 1));
    if (stall_windows_full == 0) begin
      report_error("retirement never used all three cycles after a stall");
    end
    stall_check_high = 1'b0;
    wait_stall_low("overload");
    check_ring_bytes("after the overload");
    check_lbr("after the overload");
  endtask

  // DR-1: maximum-size cycles at every byte offset of a word
  task automatic test_dr1();
    int covered;
    slave_settings(80, 90, 0, 10);
    power_on(1'b0);
    start_trace(48'h0000_0004_0000, 18, 384, 4096);
    stall_check_on = 1'b1;
    profile(1, 4, 4, 100);
    traffic.far_percent = 100;
    run_slots(2000);
    traffic.busy_percent = 0;
    covered = 0;
    for (int offset = 0; offset < 32; offset++) begin
      longint start_position;
      reach_offset(offset);
      cycles(2);
      start_position = live_stream.position;
      if (start_position % 32 != offset) begin
        continue;
      end
      traffic.sized_gap = 300;
      traffic.sized = '{6, 6, 6, 6};
      while (traffic.sized.size() > 0) begin
        cycles(1);
      end
      cycles(2);
      if (live_stream.position - start_position == 30) begin
        covered++;
      end
    end
    traffic_stop();
    $display("note [%s]: 30-byte cycles started at %0d of 32 word offsets", run_name, covered);
    if (covered < 28) begin
      report_error($sformatf("only %0d word offsets covered with 30-byte cycles", covered));
    end
    profile(0, 1, 4, 80);
    traffic.far_percent = 65;
    run_slots(6000);
    quiet(30);
    check_ring_bytes("after maximum-size cycles");
    check_lbr("after maximum-size cycles");
  endtask

  // DR-2: flushes of every length into a 4 KB ring
  task automatic test_dr2();
    int lengths;
    slave_settings(100, 100, 1, 6);
    sw_interval = 2;
    power_on(1'b0);
    start_trace(48'h0000_2345_6000, 5, 384, 200);
    stall_check_on = 1'b1;
    profile(0, 1, 4, 100);
    for (int i = 0; i < 124; i++) begin
      longint start;
      int words;
      int partial;
      start = live_stream.position;
      words = i % 17;
      partial = 1 + (i * 7) % 31;
      traffic.busy_percent = 100;
      while (live_stream.position < start + 32 * words + partial - 40) begin
        run_slots(4);
      end
      reach_offset(partial);
      quiet(30);
      if (i % 2 == 0) begin
        flush_now();
        cycles(30);
      end else begin
        cycles(320);
        void'(live_stream.flush());
        check_ring_bytes("after an idle timeout");
        // a second flush finds the pointer aligned and writes nothing
        flush_now();
        cycles(30);
      end
      check_ring_bytes("after a flush");
    end
    profile(0, 4, 4, 100);
    run_slots(2000);
    quiet(30);

    // TIMEOUT 0 turns the idle flush off
    write_reg(REG_TIMEOUT, 32'h0);
    scoreboard.timeout = 0;
    reach_offset(17);
    quiet(5000);
    check_ring_bytes("after a long idle time with the timeout off");
    lengths = 0;
    for (int k = 1; k <= 16; k++) begin
      if (burst_lengths[k] > 0) begin
        lengths++;
      end
    end
    $display("note [%s]: %0d of 16 burst lengths seen", run_name, lengths);
  endtask

  // Register map, reset values and the AXI4-Lite port
  task automatic register_checks();
    bit [31:0] value;
    bit ok;
    bit [31:0] pattern;
    expect_reg(REG_ID, ID_VALUE, 32'hffffffff, "ID");
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL reset value");
    // the end of the reset marks a discontinuity, so STATUS.discontinuity may already be set
    expect_reg(REG_STATUS, 32'h0, 32'h00000005, "STATUS reset value");
    expect_reg(REG_WATERMARK, 32'd384, 32'hffffffff, "WATERMARK reset value");
    expect_reg(REG_TIMEOUT, 32'd4096, 32'hffffffff, "TIMEOUT reset value");
    expect_reg(REG_BASE_LO, 32'h0, 32'hffffffff, "MEM_BASE_LO reset value");
    expect_reg(REG_BASE_HI, 32'h0, 32'hffffffff, "MEM_BASE_HI reset value");
    expect_reg(REG_SIZE, 32'd12, 32'hffffffff, "MEM_SIZE reset value");
    expect_reg(REG_WRITE_OFFSET, 32'h0, 32'hffffffff, "MEM_WRITE_OFFSET reset value");
    expect_reg(REG_READ_OFFSET, 32'h0, 32'hffffffff, "MEM_READ_OFFSET reset value");
    expect_reg(REG_ERROR_OFFSET, 32'h0, 32'hffffffff, "ERROR_OFFSET reset value");
    expect_reg(REG_ERROR_RESP, 32'h0, 32'hffffffff, "ERROR_RESP reset value");
    expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, "LOST_WORDS reset value");
    for (int e = 0; e < 16; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (k == 0 || (e < lbr_depth && k < 5) || e == 0) begin
          expect_reg(REG_LBR + 12'(32 * e + 4 * k), 32'h0, 32'hffffffff, "LBR after reset");
        end
      end
    end
    expect_reg(12'h038, 32'h0, 32'hffffffff, "unmapped");
    expect_reg(12'h0fc, 32'h0, 32'hffffffff, "unmapped");
    expect_reg(12'h300, 32'h0, 32'hffffffff, "unmapped");
    expect_reg(12'h804, 32'h0, 32'hffffffff, "unmapped");
    expect_reg(12'hffc, 32'h0, 32'hffffffff, "unmapped");

    // read and write fields
    pattern = 32'(random.next64());
    write_reg(REG_WATERMARK, pattern);
    expect_reg(REG_WATERMARK, pattern & 32'h1ff, 32'hffffffff, "WATERMARK read back");
    write_reg(REG_TIMEOUT, pattern);
    expect_reg(REG_TIMEOUT, pattern & 32'hffff, 32'hffffffff, "TIMEOUT read back");
    write_reg(REG_BASE_LO, pattern);
    expect_reg(REG_BASE_LO, pattern & 32'hfffff000, 32'hffffffff, "MEM_BASE_LO read back");
    write_reg(REG_BASE_HI, pattern);
    expect_reg(REG_BASE_HI, pattern & 32'hffff, 32'hffffffff, "MEM_BASE_HI read back");
    write_reg(REG_SIZE, 32'd17);
    expect_reg(REG_SIZE, 32'd17, 32'hffffffff, "MEM_SIZE read back");
    write_reg(REG_READ_OFFSET, 32'h0000_0fe0);
    expect_reg(REG_READ_OFFSET, 32'h0000_0fe0, 32'hffffffff, "MEM_READ_OFFSET read back");

    // byte strobes
    write_reg(REG_TIMEOUT, 32'h0000_1234);
    write_reg(REG_TIMEOUT, 32'hffff_ffff, 4'b0010);
    expect_reg(REG_TIMEOUT, 32'h0000_ff34, 32'hffffffff, "TIMEOUT after a one-byte write");
    write_reg(REG_WATERMARK, 32'h0000_01ff, 4'b0001);
    expect_reg(REG_WATERMARK, 32'h0000_01ff & ((pattern & 32'h100) | 32'hff), 32'hffffffff, "WATERMARK after a one-byte write");

    // read-only and unmapped writes change nothing
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hffffffff, "ID after a write");
    write_reg(REG_WRITE_OFFSET, 32'h40);
    expect_reg(REG_WRITE_OFFSET, 32'h0, 32'hffffffff, "MEM_WRITE_OFFSET after a write");
    write_reg(REG_ERROR_OFFSET, 32'h40);
    expect_reg(REG_ERROR_OFFSET, 32'h0, 32'hffffffff, "ERROR_OFFSET after a write");
    write_reg(12'h038, 32'hffff_ffff);
    expect_reg(12'h038, 32'h0, 32'hffffffff, "unmapped after a write");
    write_reg(REG_LBR, 32'hffff_ffff);
    expect_reg(REG_LBR, 32'h0, 32'hffffffff, "LBR after a write");

    // flush reads 0; freeze holds
    write_reg(REG_CTRL, 32'h6);
    expect_reg(REG_CTRL, 32'h4, 32'hffffffff, "CTRL with flush and freeze");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL cleared");

    // a write and a read together: the write goes first
    for (int k = 0; k < 4; k++) begin
      pattern = 32'(random.range(1, 511));
      lite(2, REG_WATERMARK, pattern, 4'hf, REG_WATERMARK, value, ok);
      if (value != pattern) begin
        report_error($sformatf("read together with a write returns %h, not the written %h", value, pattern));
      end
    end
    write_reg(REG_LOST_WORDS, 32'h1);
    expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, "LOST_WORDS after a write");

    // back to reset values
    write_reg(REG_WATERMARK, 32'd384);
    write_reg(REG_TIMEOUT, 32'd4096);
    write_reg(REG_BASE_LO, 32'h0);
    write_reg(REG_BASE_HI, 32'h0);
    write_reg(REG_SIZE, 32'd12);
    write_reg(REG_READ_OFFSET, 32'h0);
  endtask

  // DR-3: reset release at every cfg phase and after scan shift, AXI4-Lite master following cfg_phase
  task automatic test_dr3();
    bit [31:0] value;
    slave_settings(90, 90, 0, 6);
    lite_ready_delay = 2;
    power_on(1'b1);
    register_checks();
    start_trace(48'h0000_0abc_4000, 14, 384, 4096);
    profile(0, 1, 4, 70);
    run_slots(400);
    for (int k = 0; k < 32; k++) begin
      int release_ps;
      quiet(20);
      release_ps = (k * 173) % 940;
      if (k % 8 == 7) begin
        // scan shift while both resets are low
        both_reset_with_shift(release_ps);
      end else begin
        core_assert();
        cycles(4 + (k % 2));
        fork
          begin
            // queued during reset: the master starts it on the first clk_cfg edge
            read_reg(REG_ID, value);
            if (value != ID_VALUE) begin
              report_error($sformatf("first read after a core reset returns %h", value));
            end
          end
        join_none
        core_release(2, release_ps);
        wait_handshake("a core reset");
        epoch_after_core_reset();
        while (lite_lock) begin
          @(posedge clk_core);
        end
      end
      expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL after a reset");
      expect_reg(REG_STATUS, 32'h8, 32'h0000000d, "STATUS.discontinuity after a reset");
      write_reg(REG_STATUS, 32'h8);
      expect_reg(REG_STATUS, 32'h0, 32'h0000000d, "STATUS.discontinuity cleared after a reset");
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
      write_reg(REG_TIMEOUT, 32'h0000_0abc);
      expect_reg(REG_TIMEOUT, 32'h0000_0abc, 32'hffffffff, "TIMEOUT after a reset");
      write_reg(REG_TIMEOUT, 32'd4096);
      trace_on();
      sw_on = 1'b1;
      profile(k % 4, 1, 4, 70);
      run_slots(300);
    end
    quiet(30);
    check_lbr("after the reset loop");
  endtask

  task automatic both_reset_with_shift(int release_ps);
    software_pause();
    accept_mode = MAY;
    lbr_mode = MAY;
    @(posedge clk_core);
    #300ps;
    generation++;
    reset_event = 1'b1;
    rst_core_n = 1'b0;
    rst_mesh_n = 1'b0;
    @(posedge clk_mesh);
    #100ps;
    accept_mode = MUST_NOT;
    lbr_mode = MUST_NOT;
    ctrl_value = '0;
    scoreboard.end_epoch();
    cycles(2);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cycles(13 + random.below(4));
    scan_en = 1'b0;
    cycles(1);
    scan_mode = 1'b0;
    mesh_cycles(8);
    #(real'(release_ps) * 1ps);
    rst_core_n = 1'b1;
    scoreboard.core_reset_released(core_edge + 1);
    #(real'(random.below(600)) * 1ps);
    rst_mesh_n = 1'b1;
    wait_handshake("scan shift and both resets");
    epoch_after_core_reset();
    expect_reg(REG_ID, ID_VALUE, 32'hffffffff, "ID after scan shift");
  endtask

  // Software side of an error: checks the error registers, lets the ring fill, restarts
  task automatic error_service(int hold);
    bit [31:0] value;
    // the error comes from the mesh side, a few cycles after the response
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_STATUS, value);
      if (value[2]) begin
        break;
      end
    end
    if (!value[2]) begin
      report_error("STATUS.error not set after an error response");
      restart_count = error_count_axi;
      return;
    end
    expect_reg(REG_ERROR_OFFSET, 32'(error_offset), 32'hffffffff, "ERROR_OFFSET");
    expect_reg(REG_ERROR_RESP, 32'(error_resp), 32'h3, "ERROR_RESP");
    cycles(hold);
    restart_count = error_count_axi;
    write_reg(REG_STATUS, 32'h4);
    // the error bit comes back from the mesh side, a few cycles later
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_STATUS, value);
      if (!value[2]) begin
        return;
      end
    end
    report_error("STATUS.error still set long after a clearing write");
  endtask

  // DR-4: SLVERR and DECERR under full load, restart, trace compared
  task automatic test_dr4();
    longint stall_before;
    slave_settings(100, 100, 2, 12);
    inject_after = '{30, 0, 140, 220, 300, 0, 420, 520};
    inject_resp = '{2'b10, 2'b11, 2'b11, 2'b10, 2'b11, 2'b10, 2'b10, 2'b11};
    power_on(1'b0);
    start_trace(48'h0000_00ab_0000, 16, 384, 4096);
    stall_check_on = 1'b1;
    profile(1, 4, 4, 100);
    traffic_slots = 1000000;
    traffic_on = 1'b1;
    for (int step = 0; step < 1200 && restart_count < 8; step++) begin
      cycles(40);
      if (error_count_axi > restart_count) begin
        stall_before = stall_seen_edges;
        error_service(restart_count % 2 == 0 ? 1500 : 900);
        if (stall_seen_edges == stall_before) begin
          report_error($sformatf("retirement was not stalled while the spill was in error (%0d records, %0d bytes in the ring, %0d committed)",
                                 records_driven, probe() - epoch_probe_base, commit_total));
        end
      end
      if (step % 8 == 0) begin
        profile(step % 16 == 0 ? 1 : 0, 2, 4, 100);
      end
      if (step % 24 == 23) begin
        // a flush sends a short burst
        quiet(30);
        flush_now();
        cycles(30);
        traffic_slots = 1000000;
        traffic_on = 1'b1;
      end
    end
    if (inject_after.size() > 0) begin
      report_error($sformatf("%0d error responses not injected", inject_after.size()));
    end
    run_slots(3000);
    quiet(30);
    check_ring_bytes("after the error runs");
    if (error_count_axi != 8) begin
      report_error($sformatf("%0d error responses seen, 8 injected", error_count_axi));
    end
  endtask

  // DR-5: core reset alone in mid-traffic at the minimum length
  task automatic test_dr5();
    slave_settings(90, 95, 2, 20);
    power_on(1'b0);
    start_trace(48'h0000_0123_8000, 15, 384, 4096);
    profile(0, 2, 4, 90);
    run_slots(1500);
    for (int k = 0; k < 32; k++) begin
      longint aw;
      int guard;
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      aw = last_aw_edge;
      guard = 0;
      while (last_aw_edge == aw && guard < 20000) begin
        cycles(1);
        guard++;
      end
      cycles(k % 16);
      core_reset(8, (k * 211) % 940, k % 2 == 1, 1'b1);
      profile(k % 3, 1, 4, 90);
      run_slots(900);
    end
    run_slots(500);
  endtask

  // DR-6: mesh reset with the memory slave's reset in mid-burst
  task automatic test_dr6();
    slave_settings(85, 80, 2, 20);
    power_on(1'b0);
    start_trace(48'h0000_0456_0000, 16, 384, 4096);
    profile(0, 2, 4, 90);
    run_slots(1500);
    for (int k = 0; k < 32; k++) begin
      int guard;
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      guard = 0;
      while (!(beats_in_burst > 0 && beats_in_burst < 8) && guard < 20000) begin
        @(posedge clk_mesh);
        #100ps;
        guard++;
      end
      mesh_cycles(k % 4);
      mesh_reset(8, (k * 307) % 1240, 1'b1);
      profile(k % 3, 1, 4, 90);
      run_slots(900);
    end
    run_slots(500);
  endtask

  // DR-8 and DR-10: watermarks 0, 31, 480 and 511
  task automatic test_dr8();
    int settings [4];
    slave_settings(100, 100, 3, 10);
    settings = '{0, 31, 480, 511};
    power_on(1'b0);
    start_trace(48'h0000_0300_0000, 20, 384, 4096);
    for (int i = 0; i < 4; i++) begin
      stall_check_on = 1'b0;
      write_reg(REG_WATERMARK, 32'(settings[i]));
      expect_reg(REG_WATERMARK, 32'(settings[i]), 32'hffffffff, "WATERMARK read back");
      watermark_in_use = settings[i] < 32 ? 32 : (settings[i] > 480 ? 480 : settings[i]);
      cycles(20);
      stall_check_on = 1'b1;
      stall_check_high = 1'b1;
      profile(0, 1, 3, 60);
      run_slots(1500);
      profile(1, 4, 4, 100);
      run_slots(i >= 2 ? 5000 : 1500);
      stall_check_high = 1'b0;
      quiet(40);
      wait_stall_low("watermark overload");
      check_ring_bytes("after a watermark run");
    end
    if (stall_windows_full == 0) begin
      report_error("retirement never used all three cycles after a stall");
    end
  endtask

  // DR-9: returns before any call, LBR window, trace enable and its status
  task automatic test_dr9();
    bit [31:0] value;
    slave_settings(95, 95, 1, 8);
    power_on(1'b0);
    start_trace(48'h0000_0000_8000, 15, 384, 4096);
    traffic.hit_percent = 100;
    for (int i = 0; i < 16; i++) begin
      profile(2, 1, 4, 85);
      traffic.thread_mode = i % 3;
      run_slots(700);
      quiet(30);
      expect_reg(REG_STATUS, 32'h9, 32'h0000000d, "STATUS while tracing");
      write_reg(REG_STATUS, 32'h8);
      expect_reg(REG_STATUS, 32'h1, 32'h00000009, "STATUS.discontinuity after a clearing write");
      if (i % 2 == 0) begin
        check_lbr("with tracing on");
      end
      if (i == 3) begin
        // records while the LBR is frozen stay out of it
        lbr_mode = MAY;
        ctrl_value[2] = 1'b1;
        write_reg(REG_CTRL, ctrl_value);
        cycles(4);
        lbr_mode = MUST_NOT;
        run_slots(200);
        quiet(30);
        check_lbr("after records while frozen");
      end
      trace_off();
      expect_reg(REG_STATUS, 32'h0, 32'h00000001, "STATUS.tracing after disable");
      profile(2, 1, 4, 85);
      run_slots(150);
      quiet(30);
      check_ring_bytes("with tracing off");
      check_lbr("with tracing off");
      expect_reg(REG_STATUS, 32'h0, 32'h00000008, "STATUS.discontinuity with tracing off");
      trace_on();
      expect_reg(REG_STATUS, 32'h1, 32'h00000001, "STATUS.tracing after enable");
    end
    profile(2, 1, 4, 85);
    run_slots(600);
  endtask

  // Each reset alone and both together at the minimum length, the moment moving over a settings handshake
  task automatic test_resets();
    slave_settings(90, 90, 1, 10);
    power_on(1'b0);
    start_trace(48'h0, 12, 384, 4096);
    profile(0, 1, 4, 80);
    run_slots(800);
    for (int i = 0; i < 144; i++) begin
      int kind;
      int moment;
      // each kind over 16 cycles after a settings write, then overlapping resets over the rest of a reset handshake
      if (i < 80) begin
        kind = i % 5;
        moment = i / 5;
      end else begin
        kind = 3 + i % 2;
        moment = 16 + (i - 80) / 2;
      end
      $display("note [%s]: reset %0d of kind %0d, %0d cycles after the handshake start, at %0.3f ns, committed offset %h",
               run_name, i, kind, moment, $realtime, commit_next);
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      // settings handshake: a read-offset write crosses to the mesh side
      software_pause();
      read_offset_latest = sw_read;
      write_reg(REG_READ_OFFSET, 32'(sw_read));
      cycles(moment);
      case (kind)
        0: core_reset(8, random.below(940), 1'b0, 1'b1);
        1: begin
          sw_on = 1'b1;
          mesh_reset(8, random.below(1240), 1'b1);
        end
        2: both_reset(8, 8, 1'b0);
        3: begin
          // a mesh reset during the core reset handshake
          core_assert();
          core_release(6, random.below(940));
          cycles(moment);
          mesh_assert();
          mesh_release(7, random.below(1240));
          wait_handshake("overlapping resets");
          epoch_after_core_reset();
          trace_on();
          sw_on = 1'b1;
        end
        default: begin
          // a core reset during the mesh reset handshake
          mesh_assert();
          mesh_release(7, random.below(1240));
          cycles(moment);
          core_assert();
          core_release(6, random.below(940));
          wait_handshake("overlapping resets");
          epoch_after_core_reset();
          trace_on();
          sw_on = 1'b1;
        end
      endcase
      run_slots(500);
    end
    run_slots(500);
  endtask

  // Everything at once: random ready patterns, slow software, small ring, short timeout
  task automatic test_random();
    slave_settings(60, 70, 0, 30);
    w_stall_every = 7;
    sw_interval = 150;
    lite_ready_delay = 3;
    stall_cycles = 1 + random.below(3);
    power_on(1'b0);
    start_trace(48'h0000_0000_6000, 13, 200, 300);
    stall_check_on = 1'b1;
    for (int i = 0; i < 36; i++) begin
      if (i % 6 == 0) begin
        slave_settings(random.range(30, 100), random.range(30, 100), random.range(0, 4), random.range(4, 40));
        w_stall_every = random.below(2) == 1 ? 0 : random.range(3, 9);
      end
      profile(random.below(4), random.range(0, 2), 4, random.range(30, 100));
      traffic.thread_mode = random.below(3);
      traffic.far_percent = random.range(10, 100);
      run_slots(1500);
      if (i % 4 == 3) begin
        quiet(40);
        flush_now();
        cycles(400);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Idle timeout

  task automatic until_edge(longint at);
    while (core_edge < at) begin
      @(posedge clk_core);
    end
  endtask

  // A case starts after a flush, with TIMEOUT steady and records in every cycle
  task automatic idle_case_begin(string name, bit [15:0] timeout);
    sw_on = 1'b1;
    write_reg(REG_TIMEOUT, 32'(timeout));
    cycles(8);
    idle_case = name;
    idle_case_timeout = timeout;
    idle_case_start = core_edge + 1;
    idle_model = new(timeout);
    idle_record_next = scoreboard.records.size();
    idle_placed_at.delete();
    idle_packer_at.delete();
    idle_write_edges.delete();
    idle_write_values.delete();
    idle_write_next = 0;
    ring_log_edges.delete();
    ring_log_bytes.delete();
    ring_log_on = 1'b1;
    profile(0, 1, 4, 100);
    run_slots(200);
  endtask

  // Single records bring the stream to this byte of a word, then retirement stops.
  // Returns after the edge that writes the last packet into the ring (idle_placed).
  task automatic idle_begin(int offset);
    traffic.busy_percent = 0;
    reach_offset(offset);
    traffic_stop();
    void'(live_stream.flush());
    software_pause();
    idle_placed = last_busy_edge + 5;
    until_edge(idle_placed + 1);
  endtask

  // The write goes out with a read, so AW, W and AR are taken together. Issued
  // 100 ps after edge e while cfg_phase shows that e+1 is a clk_cfg edge, the
  // master starts at e+1 and the port takes the write at e+3.
  task automatic timeout_write_edge(longint earliest, output longint at);
    do begin
      @(posedge clk_core);
      #100ps;
    end while (!(cfg_phase && core_edge + 3 >= earliest));
    at = core_edge + 3;
  endtask

  // Called right after timeout_write_edge. The model takes the planned edge, so
  // a write taken at another edge fails the case.
  task automatic timeout_write(bit [15:0] value, longint at);
    bit [31:0] readback;
    bit ok;
    idle_write_edges.push_back(at);
    idle_write_values.push_back(value);
    lite(2, REG_TIMEOUT, 32'(value), 4'hf, REG_TIMEOUT, readback, ok);
    if (!ok || lite_write_edge != at) begin
      report_error($sformatf("%s: TIMEOUT %0d taken at edge %0d, planned for edge %0d", idle_case, value,
                             lite_write_edge, at));
    end
    if (readback != 32'(value)) begin
      report_error($sformatf("%s: TIMEOUT reads %h together with the write of %h", idle_case, readback, value));
    end
  endtask

  // Compares the pad writes of the ring with the schedules that the interface allows
  task automatic idle_case_end(longint origin, string origin_name);
    bit written [longint];
    longint pads [$];
    longint stop;
    int index;
    string text;
    until_edge(core_edge + 1);
    #100ps;
    ring_log_on = 1'b0;
    stop = core_edge;

    foreach (ring_log_edges[i]) begin
      if (idle_placed_at.exists(ring_log_edges[i])) begin
        written[ring_log_edges[i]] = 1'b1;
      end else begin
        pads.push_back(ring_log_edges[i]);
      end
    end
    foreach (idle_placed_at[e]) begin
      if (e <= stop && !written.exists(e)) begin
        report_error($sformatf("%s: no ring write at edge %0d for the records sampled at edge %0d", idle_case, e, e - 5));
        break;
      end
    end

    text = "";
    foreach (pads[i]) begin
      int k;
      for (k = 0; k < ring_log_edges.size() && ring_log_edges[k] != pads[i]; k++) begin
      end
      text = {text, $sformatf(" %0d bytes at edge %0d (%s%0d),", ring_log_bytes[k], pads[i], pads[i] >= origin ? "+" : "",
                              pads[i] - origin)};
    end
    if (pads.size() == 0) begin
      text = " none,";
    end
    $display("note [%s]: %s: last packets written at edge %0d, TIMEOUT %0d then%s; pad writes%s edges from %s %0d",
             run_name, idle_case, idle_placed, idle_case_timeout, write_text(), text, origin_name, origin);

    index = idle_model.match(pads);
    if (index < 0) begin
      report_error($sformatf("%s: pad writes%s expected at %s edges from %s %0d", idle_case, text,
                             idle_model.allowed(origin), origin_name, origin));
    end
    check_ring_bytes(idle_case);
  endtask

  function automatic string write_text();
    string text;
    text = "";
    foreach (idle_write_edges[i]) begin
      text = {text, $sformatf(" %0d at edge %0d (count %0d)", idle_write_values[i], idle_write_edges[i],
                              idle_write_edges[i] - idle_placed)};
    end
    if (text == "") begin
      text = " steady";
    end
    return text;
  endfunction

  // TIMEOUT steady, lowered below a running count, set to it and just above it,
  // raised above it, set to 0 in mid-count and back, and at 1 with a record
  // that reaches the packer right after the flush
  task automatic test_timeout_lower();
    longint at;
    slave_settings(100, 100, 1, 6);
    // a second part starts from the resets of clean_start
    if (!second_part) begin
      power_on(1'b0);
    end
    start_trace(48'h0000_0051_0000, 16, 384, 1000);
    // Every pad in this run must follow a flush that the idle model predicts,
    // so the checker's idle-timeout allowance is off.
    scoreboard.timeout = 0;
    profile(0, 1, 4, 100);
    run_slots(400);
    quiet(30);
    flush_now();
    cycles(30);

    idle_case_begin("steady TIMEOUT 150", 150);
    idle_begin(5);
    until_edge(idle_placed + 190);
    idle_case_end(idle_placed, "the last packet write");

    idle_case_begin("TIMEOUT lowered below the count", 1000);
    idle_begin(19);
    timeout_write_edge(idle_placed + 200, at);
    timeout_write(16'd60, at);
    until_edge(at + 40);
    idle_case_end(at, "the write");

    // equal to the count reached at the write and in each cycle it may take effect
    for (int k = 0; k <= 3; k++) begin
      idle_case_begin($sformatf("TIMEOUT set to the count at the write plus %0d", k), 1000);
      idle_begin(1 + 9 * k);
      timeout_write_edge(idle_placed + 120 + 7 * k, at);
      timeout_write(16'(at - idle_placed + k), at);
      until_edge(at + 40);
      idle_case_end(at, "the write");
    end

    // reached one cycle after the latest compare
    idle_case_begin("TIMEOUT set just above the count", 1000);
    idle_begin(31);
    timeout_write_edge(idle_placed + 90, at);
    timeout_write(16'(at - idle_placed + 7), at);
    until_edge(at + 40);
    idle_case_end(at, "the write");

    idle_case_begin("TIMEOUT raised above the count", 300);
    idle_begin(12);
    timeout_write_edge(idle_placed + 100, at);
    timeout_write(16'd900, at);
    until_edge(idle_placed + 940);
    idle_case_end(idle_placed, "the last packet write");

    idle_case_begin("TIMEOUT 0 in mid-count, then 250", 400);
    idle_begin(27);
    timeout_write_edge(idle_placed + 100, at);
    timeout_write(16'd0, at);
    timeout_write_edge(idle_placed + 700, at);
    timeout_write(16'd250, at);
    until_edge(at + 300);
    idle_case_end(at, "the second write");

    // The flush of the first record pads its word before the second record
    // reaches the packer, and that record starts a new idle period.
    idle_case_begin("TIMEOUT 1, a record right after the flush", 1);
    traffic.busy_percent = 0;
    reach_offset(8);
    traffic_stop();
    void'(live_stream.flush());
    idle_placed = last_busy_edge + 5;
    traffic.sized_gap = 6;
    traffic.sized = '{2};
    traffic_slots = 40;
    traffic_on = 1'b1;
    while (traffic.sized.size() > 0) begin
      cycles(1);
    end
    traffic_stop();
    void'(live_stream.flush());
    if (last_busy_edge != idle_placed + 1) begin
      report_error($sformatf("%s: second record sampled at edge %0d, planned for edge %0d", idle_case, last_busy_edge,
                             idle_placed + 1));
    end
    until_edge(idle_placed + 60);
    idle_case_end(idle_placed, "the first record's packet write");

    sw_on = 1'b1;
    write_reg(REG_TIMEOUT, 32'd1000);
    profile(0, 1, 4, 100);
    run_slots(200);
  endtask

  // ------------------------------------------------------------------
  // Reset tests

  task automatic stall_edges();
    forever begin
      @(negedge retire_stall);
      stall_fell_at = $realtime;
    end
  endtask

  // Reads the watched registers in turn, back to back, while watch_on is set
  task automatic register_watch();
    int k;
    watch_busy = 1'b1;
    k = 0;
    while (watch_on) begin
      bit [31:0] value;
      bit ok;
      realtime issued;
      while (lite_lock) begin
        @(posedge clk_core);
      end
      issued = $realtime;
      lite(0, watch_addresses[k], '0, '0, watch_addresses[k], value, ok);
      if (ok) begin
        watch_address.push_back(watch_addresses[k]);
        watch_value.push_back(value);
        watch_issued.push_back(issued);
        watch_done.push_back($realtime);
      end
      k = (k + 1) % watch_addresses.size();
    end
    watch_busy = 1'b0;
  endtask

  task automatic watch_start(bit [11:0] addresses [$]);
    watch_addresses = addresses;
    watch_address.delete();
    watch_value.delete();
    watch_issued.delete();
    watch_done.delete();
    watch_on = 1'b1;
    fork
      register_watch();
    join_none
    #1ps;
  endtask

  task automatic watch_stop();
    watch_on = 1'b0;
    while (watch_busy) begin
      @(posedge clk_core);
    end
  endtask

  // STATUS.mesh_ready over the reads issued from issued_from and done after
  // done_from: 0 in every read done before quiet_until, never 1 together with
  // the stall of a handshake, and never back to 0 once it has read 1
  function automatic int mesh_ready_check(string what, realtime issued_from, realtime done_from, realtime quiet_until);
    bit seen_ready;
    int judged;
    seen_ready = 1'b0;
    judged = 0;
    foreach (watch_value[i]) begin
      bit ready;
      bit stall;
      string when;
      if (watch_issued[i] < issued_from || watch_done[i] <= done_from) begin
        continue;
      end
      judged++;
      ready = watch_value[i][4];
      stall = watch_value[i][1];
      when = $sformatf("read issued at %0.3f ns, done at %0.3f ns", watch_issued[i] / 1ns, watch_done[i] / 1ns);
      if (ready && watch_done[i] <= quiet_until) begin
        report_error($sformatf("%s: STATUS reads %h (%s), mesh_ready 1 before the handshake ended at %0.3f ns",
                               what, watch_value[i], when, quiet_until / 1ns));
      end else if (ready && stall) begin
        report_error($sformatf("%s: STATUS reads %h (%s), mesh_ready 1 together with the stall", what,
                               watch_value[i], when));
      end else if (seen_ready && !ready) begin
        report_error($sformatf("%s: STATUS reads %h (%s), mesh_ready back to 0 after it read 1", what,
                               watch_value[i], when));
      end
      seen_ready |= ready;
    end
    return judged;
  endfunction

  task automatic core_pulse(int length);
    @(posedge clk_core);
    #(real'(random.below(800)) * 1ps);
    generation++;
    reset_event = 1'b1;
    rst_core_n = 1'b0;
    core_unknown = 1'b0;
    cycles(length);
    #(real'(random.below(800)) * 1ps);
    rst_core_n = 1'b1;
    scoreboard.core_reset_released(core_edge + 1);
  endtask

  task automatic mesh_pulse(int length);
    @(posedge clk_mesh);
    #(real'(100 + random.below(900)) * 1ps);
    rst_mesh_n = 1'b0;
    mesh_fell_at = $realtime;
    mesh_unknown = 1'b0;
    mesh_cycles(length);
    #(real'(random.below(1000)) * 1ps);
    rst_mesh_n = 1'b1;
  endtask

  // AWVALID from the first clk_mesh edge after the mesh reset until rst_core_n falls
  task automatic no_burst_before_core_reset();
    @(posedge clk_mesh);
    while (rst_core_n) begin
      #100ps;
      if (m_axi_awvalid) begin
        report_error($sformatf("power-up, mesh reset first: m_axi_awvalid high (AWADDR %h, AWLEN %0d) after the mesh reset and before rst_core_n was asserted",
                               m_axi_awaddr, m_axi_awlen));
        break;
      end
      @(posedge clk_mesh);
    end
  endtask

  // Both reset pins high from time zero with the block's flops and macros in
  // any state, then a reset of each domain in the given order. No output is
  // judged before the reset of its domain has acted.
  task automatic power_up(string order);
    string what;
    what = {"power-up, ", order == "mesh_first" ? "mesh" : "core", " reset first"};
    if (order == "core_first_configured") begin
      what = {what, ", mesh side configured"};
    end
    core_unknown = 1'b1;
    mesh_unknown = 1'b1;
    slave_mode = SLAVE_OFF;
    rst_core_n = 1'b1;
    rst_mesh_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    cycles(random.range(4, 40));
    if (order == "core_first_configured" && !btu_probe_pkg::configured_state_set) begin
      abort_run("+powerup=core_first_configured needs the bench built with its power-up state module");
    end
    if (order != "mesh_first") begin
      core_pulse(9);
      cycles(random.range(20, 200));
      mesh_pulse(9);
      slave_mode = SLAVE_NORMAL;
    end else begin
      fork
        begin
          wait (!rst_mesh_n);
          slave_mode = SLAVE_SINK;
          no_burst_before_core_reset();
        end
      join_none
      mesh_pulse(9);
      mesh_cycles(random.range(200, 2000));
      core_pulse(9);
    end
    cycles(4);
    wait_stall_low(what);
    wait_mesh_ready();
    wait_stall_low(what);
    reset_event = 1'b0;
    handshake_pending = 1'b0;
    slave_mode = SLAVE_NORMAL;
    expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, {"LOST_WORDS after ", what});
    expect_reg(REG_WRITE_OFFSET, 32'h0, 32'hffffffff, {"MEM_WRITE_OFFSET after ", what});
    epoch_probe_base = probe();
    read_lbr_depth();

    // the first burst must go to offset 0 and every burst inside the ring
    start_trace(48'h0000_5a71_0000, 16, 384, 4096);
    profile(0, 1, 4, 90);
    run_slots(800);
    quiet(30);
  endtask

  // Software reads the memory ring in order and decodes it across mesh resets,
  // restarting at the marker words alone
  task automatic test_mesh_decode();
    int resets;
    slave_settings(90, 95, 2, 12);
    sw_interval = 20;
    if (!second_part) begin
      power_on(1'b0);
    end
    reader = new(image);
    reader.label = "software decode: ";
    reader.offset_low = scoreboard.offset_low;
    reader.offset_high = scoreboard.offset_high;
    reader.timeout = 0;
    start_trace(48'h0000_0071_0000, 16, 384, 0);
    profile(0, 1, 4, 90);
    traffic_slots = 1000000;
    traffic_on = 1'b1;
    resets = 12;
    for (int k = 0; k < resets; k++) begin
      cycles(random.range(800, 2000));
      mesh_reset(8, random.below(1240), 1'b0);
    end
    cycles(800);
    drain_run();
    reader.final_check();
    $display("note [%s]: %0d packets decoded in software order, %0d marker pairs for %0d mesh resets, %0d records dropped",
             run_name, reader.packets_checked, reader.markers, resets, reader.records_skipped);
    if (reader.markers != resets) begin
      report_error($sformatf("software decode: %0d marker pairs in the memory ring after %0d mesh resets", reader.markers,
                             resets));
    end
    reader = null;
  endtask

  // rst_mesh_n falls 1 to 500 ps after AWVALID or WVALID rose; the port's
  // valids and BREADY must be low 1 ps after the fall
  task automatic test_reset_outputs();
    slave_settings(85, 80, 2, 12);
    if (!second_part) begin
      power_on(1'b0);
    end
    start_trace(48'h0000_0093_0000, 16, 384, 4096);
    profile(0, 2, 4, 90);
    run_slots(800);
    for (int k = 0; k < 16; k++) begin
      realtime rose;
      longint edge_at;
      int delay;
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      cycles(random.range(100, 400));
      @(posedge m_axi_awvalid or posedge m_axi_wvalid);
      rose = $realtime;
      edge_at = mesh_edge;
      delay = 1 + random.below(500);
      #(real'(delay) * 1ps);
      if (mesh_edge != edge_at) begin
        report_error("internal: a clk_mesh edge between the valid and the reset");
      end
      mesh_fall();
      #1ps;
      if (m_axi_awvalid || m_axi_wvalid || m_axi_bready) begin
        report_error($sformatf("m_axi_awvalid %b m_axi_wvalid %b m_axi_bready %b 1 ps after rst_mesh_n fell, %0d ps after a valid rose at %0.3f ns",
                               m_axi_awvalid, m_axi_wvalid, m_axi_bready, delay, rose / 1ns));
      end
      mesh_epoch_end();
      mesh_release(7, random.below(1240));
      wait_handshake("a mesh reset after a valid rose");
      epoch_probe_base = probe();
      epoch_commit_base = commit_total;
      run_slots(200);
    end
    run_slots(300);
  endtask

  // Stream that ends a few complete words past a 512-byte boundary, which the
  // spill holds back with the timeout off
  task automatic words_below_boundary(int words);
    longint target;
    target = (live_stream.position / 512 + 1) * 512 + 32 * words;
    traffic.busy_percent = 100;
    while (live_stream.position < target - 40) begin
      run_slots(4);
    end
    reach_offset(1 + random.below(30));
    quiet(300);
  endtask

  // A mesh reset asserted 0 to 9 core edges after a core reset's release,
  // inside that reset's handshake: LOST_WORDS reads 0
  task automatic test_lost_overlap();
    slave_settings(100, 100, 2, 8);
    if (!second_part) begin
      power_on(1'b0);
    end
    start_trace(48'h0000_00c4_0000, 14, 384, 0);
    profile(0, 1, 4, 100);
    run_slots(300);
    for (int k = 0; k < 30; k++) begin
      int after;
      int words;
      bit [31:0] value;
      after = k % 10;
      words = 2 + random.below(10);
      words_below_boundary(words);
      core_assert();
      core_release(6, random.below(900));
      if (after == 0) begin
        #(real'(1 + random.below(200)) * 1ps);
      end else begin
        cycles(after);
        #(real'(random.below(800)) * 1ps);
      end
      mesh_fall();
      mesh_epoch_end();
      mesh_release(7, random.below(1240));
      wait_handshake("a mesh reset in a core reset's handshake");
      epoch_after_core_reset();
      read_reg(REG_LOST_WORDS, value);
      if (value != 0) begin
        report_error($sformatf("LOST_WORDS reads %0d after a mesh reset asserted %0d core edges after the core reset's release (%0d complete words held in the ring), expected 0",
                               value, after, words));
        write_reg(REG_LOST_WORDS, 32'h0);
      end
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
      trace_on();
      sw_on = 1'b1;
      profile(k % 3, 1, 4, 100);
      run_slots(100);
    end
  endtask

  // A mesh reset falling 0 to 9 core edges after a core reset's release,
  // early or late in the core cycle. The stream restarts at offset 0 with no
  // pad words, and LOST_WORDS reads 0. Nothing is traced before the flush,
  // which lets the spill send any complete words, so pad words left in the
  // ring reach memory and move MEM_WRITE_OFFSET.
  task automatic test_overlap_pads();
    int high_ps;
    int period_ps;
    int padded;
    slave_settings(100, 100, 2, 8);
    if (!second_part) begin
      power_on(1'b0);
    end
    high_ps = $rtoi(core_high / 1ps);
    period_ps = $rtoi((core_high + core_low) / 1ps);
    start_trace(48'h0000_00d8_0000, 16, 384, 0);
    profile(0, 1, 4, 100);
    run_slots(300);
    padded = 0;
    for (int k = 0; k < 20; k++) begin
      int after;
      bit late;
      int release_ps;
      int fall_ps;
      string phase;
      string when;
      bit [31:0] value;
      longint word;
      int guard;
      after = k / 2;
      late = k % 2 == 1;
      phase = "early";
      if (late) begin
        phase = "late";
      end
      when = $sformatf("mesh reset falling %0d core edges after the core reset's release, %s in the cycle", after, phase);
      quiet(40);

      // rst_mesh_n falls while clk_core is high (early) or low (late)
      core_assert();
      release_ps = 10 + random.below(high_ps / 2);
      core_release(6, release_ps);
      if (late) begin
        fall_ps = high_ps + 10 + random.below(period_ps - high_ps - 20);
      end else if (after == 0) begin
        fall_ps = release_ps + 1 + random.below(high_ps - release_ps - 11);
      end else begin
        fall_ps = 10 + random.below(high_ps - 20);
      end
      if (after == 0) begin
        #(real'(fall_ps - release_ps) * 1ps);
      end else begin
        cycles(after);
        #(real'(fall_ps) * 1ps);
      end
      mesh_fall();
      mesh_epoch_end();
      mesh_release(7, random.below(1240));
      wait_handshake("a mesh reset in a core reset's handshake");
      epoch_after_core_reset();
      memory.delete();

      read_reg(REG_LOST_WORDS, value);
      if (value != 0) begin
        report_error($sformatf("LOST_WORDS reads %0d, %s, expected 0", value, when));
        write_reg(REG_LOST_WORDS, 32'h0);
      end

      // nothing traced, then a flush at a word boundary
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
      wait_mesh_ready();
      live_restart();
      trace_on();
      flush_now();
      cycles(150);
      read_reg(REG_WRITE_OFFSET, value);
      if (value != 0) begin
        report_error($sformatf("MEM_WRITE_OFFSET reads %h after a flush with nothing traced, %s, expected 0", value,
                               when));
      end

      // the first word in memory opens the new stream with a discontinuity packet
      sw_on = 1'b1;
      profile(k % 3, 1, 4, 100);
      run_slots(150);
      quiet(30);
      flush_now();
      guard = 0;
      while (commit_total < 64 && guard < 4000) begin
        cycles(1);
        guard++;
      end
      word = longint'(ring_base >> 5);
      if (!memory.exists(word) || !memory.exists(word + 1)) begin
        report_error($sformatf("no trace at memory-ring offset 0 after the restart, %s", when));
      end else if (memory[word] == {256{1'b1}} && memory[word + 1] == {256{1'b1}}) begin
        report_error($sformatf("the memory ring begins with two words of pad bytes, %s, expected the new stream at offset 0",
                               when));
        padded++;
      end else if (memory[word][7:6] != 2'd3) begin
        report_error($sformatf("the memory ring begins with byte %h, %s, expected a discontinuity packet", memory[word][7:0],
                               when));
      end
    end
    $display("note [%s]: pad words at offset 0 after %0d of 20 mesh resets in a core reset's handshake", run_name, padded);
  endtask

  // STATUS.mesh_ready read back to back through core resets with a burst
  // response held, and through mesh resets of 8 to 11 and 30 to 40 cycles
  task automatic test_mesh_ready();
    int judged;
    slave_settings(100, 100, 2, 8);
    if (!second_part) begin
      power_on(1'b0);
    end
    start_trace(48'h0000_0e00_0000, 20, 384, 4096);
    profile(0, 1, 4, 90);
    run_slots(500);

    // The stall and mesh_ready disagree in a window of about one read, so
    // the core resets are many.
    judged = 0;
    for (int k = 0; k < 144; k++) begin
      int guard;
      realtime released;
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      cycles(random.range(20, 80));
      b_hold = 1'b1;
      b_pass = 0;
      guard = 0;
      while (outstanding == 0 && guard < 4000) begin
        cycles(1);
        guard++;
      end
      cycles(random.below(8));
      watch_start('{REG_STATUS});
      core_assert();
      core_release(6, random.below(900));
      released = $realtime;
      mesh_cycles(k % 24);
      b_hold = 1'b0;
      wait_handshake("a core reset with a response held");
      cycles(40);
      watch_stop();
      judged += mesh_ready_check($sformatf("core reset %0d, response held %0d clk_mesh cycles", k, k % 24), 0,
                                 released, stall_fell_at);
      epoch_after_core_reset();
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
      trace_on();
      sw_on = 1'b1;
      run_slots(40);
    end

    for (int k = 0; k < 16; k++) begin
      int length;
      realtime fell;
      realtime released;
      length = (k % 2 == 0) ? random.range(8, 11) : random.range(30, 40);
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      cycles(random.range(100, 400));
      watch_start('{REG_STATUS});
      mesh_assert();
      fell = mesh_fell_at;
      mesh_release(length - 1, random.below(1240));
      released = $realtime;
      wait_handshake("a mesh reset");
      cycles(40);
      watch_stop();
      judged += mesh_ready_check($sformatf("mesh reset %0d of %0d clk_mesh cycles, released at %0.3f ns", k, length,
                                           released / 1ns), fell + 10ns, 0, stall_fell_at);
      epoch_probe_base = probe();
      epoch_commit_base = commit_total;
      run_slots(200);
    end
    $display("note [%s]: %0d STATUS reads judged", run_name, judged);
  endtask

  // An error response, later responses held, a core reset; the error
  // registers read 0 through the handshake, also when the error response to a
  // burst of before the reset arrives during it
  task automatic test_error_reset();
    int judged;
    slave_settings(100, 100, 2, 8);
    if (!second_part) begin
      power_on(1'b0);
    end
    start_trace(48'h0000_0f20_0000, 16, 384, 4096);
    profile(1, 2, 4, 100);
    run_slots(500);
    judged = 0;
    for (int k = 0; k < 34; k++) begin
      int guard;
      int late;
      bit during;
      bit [1:0] resp;
      realtime released;
      late = k;
      during = (k % 2 == 1);
      resp = random.below(2) == 1 ? 2'b11 : 2'b10;
      traffic_slots = 1000000;
      traffic_on = 1'b1;
      cycles(random.range(40, 160));
      b_hold = 1'b1;
      b_pass = 0;
      guard = 0;
      while (outstanding < 3 && guard < 4000) begin
        cycles(1);
        guard++;
      end
      if (!during) begin
        int errors_before;
        errors_before = error_count_axi;
        b_force.push_back(resp);
        b_pass = 1;
        guard = 0;
        while (error_count_axi == errors_before && guard < 4000) begin
          cycles(1);
          guard++;
        end
        cycles(random.below(20));
      end
      watch_start('{REG_STATUS, REG_ERROR_OFFSET, REG_ERROR_RESP});
      core_assert();
      core_release(6, random.below(900));
      released = $realtime;
      mesh_cycles(late);
      if (during) begin
        b_force.push_back(resp);
      end
      b_hold = 1'b0;
      wait_handshake("a core reset with responses held");
      cycles(30);
      watch_stop();
      foreach (watch_value[i]) begin
        bit bad;
        if (watch_done[i] <= released) begin
          continue;
        end
        judged++;
        bad = (watch_address[i] == REG_STATUS) ? watch_value[i][2] : (watch_value[i] != 0);
        if (bad) begin
          report_error($sformatf("register %h reads %h at %0.3f ns, %0.3f ns after the core reset's release (error %s the reset, responses held %0d clk_mesh cycles after the release), expected no error",
                                 watch_address[i], watch_value[i], watch_done[i] / 1ns, (watch_done[i] - released) / 1ns,
                                 during ? "during" : "before", late));
        end
      end
      restart_count = error_count_axi;
      b_force.delete();
      epoch_after_core_reset();
      configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
      trace_on();
      sw_on = 1'b1;
      run_slots(100);
    end
    $display("note [%s]: %0d error register reads judged, %0d error responses", run_name, judged, error_count_axi);
  endtask

  // ------------------------------------------------------------------

  task automatic run_test(string name);
    if (name == "workload") begin
      test_workload();
    end else if (name == "overload") begin
      test_overload();
    end else if (name == "dr1") begin
      test_dr1();
    end else if (name == "dr2") begin
      test_dr2();
    end else if (name == "dr3") begin
      test_dr3();
    end else if (name == "dr4") begin
      test_dr4();
    end else if (name == "dr5") begin
      test_dr5();
    end else if (name == "dr6") begin
      test_dr6();
    end else if (name == "dr8") begin
      test_dr8();
    end else if (name == "dr9") begin
      test_dr9();
    end else if (name == "resets") begin
      test_resets();
    end else if (name == "random") begin
      test_random();
    end else if (name == "timeout_lower") begin
      test_timeout_lower();
    end else if (name == "mesh_decode") begin
      test_mesh_decode();
    end else if (name == "reset_outputs") begin
      test_reset_outputs();
    end else if (name == "lost_overlap") begin
      test_lost_overlap();
    end else if (name == "overlap_pads") begin
      test_overlap_pads();
    end else if (name == "mesh_ready") begin
      test_mesh_ready();
    end else if (name == "error_reset") begin
      test_error_reset();
    end else begin
      abort_run($sformatf("unknown test %s", name));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    begin
      string part;
      part = "";
      foreach (then_name[i]) begin
        if (then_name[i] == ",") begin
          then_parts.push_back(part);
          part = "";
        end else begin
          part = {part, string'(then_name[i])};
        end
      end
      if (part != "") begin
        then_parts.push_back(part);
      end
    end
    if (!$value$plusargs("powerup=%s", powerup_order)) begin
      powerup_order = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) begin
        seed = seed * 31 + longint'(test_name[i]);
      end
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) * 1ps;
    core_low = real'($rtoi(period_ns * 1000.0 + 0.5)) * 1ps - core_high;
    if (!$value$plusargs("mesh_period_ns=%f", mesh_period_ns)) begin
      mesh_period_ns = 1.25;
    end
    mesh_high = real'($rtoi(mesh_period_ns * 500.0 + 0.5)) * 1ps;
    mesh_low = real'($rtoi(mesh_period_ns * 1000.0 + 0.5)) * 1ps - mesh_high;
    watchdog_ns = 400000.0;
    run_name = test_name;

    image = new(64'(seed) * 64'h9e3779b97f4a7c15);
    random = new(64'(seed));
    traffic = new(image, random);
    scoreboard = new(image);
    live_compressor = new();
    live_stream = new();
    traffic.stream = live_stream;
    traffic.shadow_compressor = live_compressor;
    if (mesh_period_ns < 0.1 || mesh_period_ns > 100.0) begin
      abort_run($sformatf("+mesh_period_ns=%0f is outside 0.1 to 100 ns", mesh_period_ns));
    end
    mesh_start = real'(random.below($rtoi(mesh_period_ns * 1000.0 + 0.5))) * 1ps;
    // a power-up state set at time 0 must come ahead of every clock edge
    if (powerup_order == "core_first_configured" && mesh_start == 0) begin
      mesh_start = 1ps;
    end

    // a power-up phase starts with both reset pins high
    rst_core_n = powerup_order != "";
    rst_mesh_n = powerup_order != "";
    core_unknown = powerup_order != "";
    mesh_unknown = powerup_order != "";
    if (powerup_order != "") begin
      slave_mode = SLAVE_OFF;
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fill_in = '0;
    $display("run %s%s%s, seed %0d, clk_core %0.3f ns, clk_mesh %0.3f ns starting at %0.3f ns",
             test_name, then_name == "" ? "" : {" then ", then_name},
             powerup_order == "" ? "" : {" after power-up ", powerup_order}, seed, (core_high + core_low) / 1ns,
             (mesh_high + mesh_low) / 1ns, mesh_start / 1ns);
    // only a run that starts from clean_start's resets can be a second part
    foreach (then_parts[i]) begin
      if (!(then_parts[i] inside {"timeout_lower", "mesh_decode", "reset_outputs", "lost_overlap", "overlap_pads",
                                  "mesh_ready", "error_reset"})) begin
        abort_run($sformatf("test %s cannot run as a second part", then_parts[i]));
      end
    end
    if (!(powerup_order inside {"", "core_first", "mesh_first", "core_first_configured"})) begin
      abort_run($sformatf("+powerup=%s is not core_first, mesh_first or core_first_configured", powerup_order));
    end

    fork
      core_clock();
      mesh_clock();
      fill_bus();
      stall_monitor();
      ring_read_monitor();
      ring_write_log();
      idle_follow();
      software();
      stall_edges();
      watchdog();
    join_none

    // the power-up phase comes first, and a run of test powerup has no other
    if (powerup_order != "") begin
      run_name = {"powerup ", powerup_order};
      power_up(powerup_order);
      if (test_name != "powerup") begin
        clean_start();
        powered_up = 1'b1;
      end
      run_name = test_name;
    end
    if (test_name != "powerup") begin
      run_test(test_name);
    end
    foreach (then_parts[i]) begin
      clean_start();
      run_name = then_parts[i];
      second_part = 1'b1;
      run_test(then_parts[i]);
    end
    finish_run();
  end

endmodule

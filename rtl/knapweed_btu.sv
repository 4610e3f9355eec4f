// Branch-trace unit, top level

module knapweed_btu #(
  parameter int LBR_DEPTH = 16
) (
  input  logic           clk_core,
  input  logic           clk_mesh,
  input  logic           rst_core_n,
  input  logic           rst_mesh_n,

  input  logic [3:0]     retire_valid,
  input  logic [183:0]   retire_source,
  input  logic [183:0]   retire_target,
  input  logic [11:0]    retire_type,
  input  logic [3:0]     retire_thread,
  output logic           retire_stall,
  output logic           cfg_phase,

  input  logic [287:0]   fill_in,
  output logic [287:0]   fill_out,

  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [47:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  output logic [255:0]   m_axi_wdata,
  output logic           m_axi_wlast,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  input  logic [1:0]     m_axi_bresp,

  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  output logic [1:0]     s_axil_bresp,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  input  logic [11:0]    s_axil_araddr,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     scan_out
);

  // Resets and clk_cfg
  logic core_reset;
  logic core_reset_async;
  logic mesh_reset;
  logic mesh_reset_async;
  logic cfg_reset;
  logic [2:0] cfg_reset_delay;
  logic clk_cfg;

  btu_reset_sync u_core_reset_sync (
    .clock(clk_core),
    .reset_n_in(rst_core_n),
    .reset_out(core_reset),
    .reset_async_out(core_reset_async)
  );

  btu_reset_sync u_mesh_reset_sync (
    .clock(clk_mesh),
    .reset_n_in(rst_mesh_n),
    .reset_out(mesh_reset),
    .reset_async_out(mesh_reset_async)
  );

  // cfg_reset trails core_reset by three clk_core cycles, so that the cfg
  // flops still see it on their first edge after the divider restarts.
  always_ff @(posedge clk_core) begin
    cfg_reset_delay <= {cfg_reset_delay[1:0], core_reset};
  end

  assign cfg_reset = cfg_reset_delay[2];

  // Settings reach the mesh side only after a core reset, so that a mesh
  // side never loads registers that have not been reset. The reset writes an
  // opening value into the key, and the first edge after four more reset
  // edges with that value turns it into the key. A random power-up state
  // drives the domain reset for two edges at most, so it arms only if it
  // already holds the key or the opening value, about once in 60,000.
  localparam logic [15:0] SETTINGS_OPENING = 16'h5AC3;
  localparam logic [15:0] SETTINGS_KEY = 16'hA53C;

  logic [3:0]  reset_run_q;
  logic [15:0] settings_key_q;
  logic        settings_armed_q;

  always_ff @(posedge clk_core) begin
    reset_run_q <= {reset_run_q[2:0], core_reset && (settings_key_q == SETTINGS_OPENING)};
    if (core_reset) begin
      settings_key_q <= SETTINGS_OPENING;
    end else if ((&reset_run_q) && (settings_key_q == SETTINGS_OPENING)) begin
      settings_key_q <= SETTINGS_KEY;
    end
    settings_armed_q <= (settings_key_q == SETTINGS_KEY);
  end

  // Whether the core reset began with the key armed, held through the reset
  // while the key holds the opening value
  logic reset_armed_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_armed_q <= (settings_key_q == SETTINGS_KEY) | (reset_armed_q & (settings_key_q == SETTINGS_OPENING));
    end
  end

  logic cfg_enable;

  btu_clock_divider u_clock_divider (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .scan_mode(scan_mode),
    .clk_cfg(clk_cfg),
    .enable(cfg_enable),
    .cfg_phase(cfg_phase)
  );

  // Registers
  logic        ctrl_enable;
  logic        flush_pulse;
  logic        lbr_freeze;
  logic [8:0]  watermark;
  logic [15:0] timeout;
  logic        trace_enable;
  logic        discontinuity;
  logic        core_stall;
  logic [31:0] lost_words;
  logic        core_settled;
  logic [3:0]  lbr_read_entry;
  logic [2:0]  lbr_read_word;
  logic [31:0] lbr_read_data;
  logic [47:12] mem_base;
  logic [4:0]  mem_size_log2;
  logic [31:0] mem_read_offset;
  logic [31:0] mem_write_offset_saved;
  logic        error_clear;
  logic [31:0] mem_write_offset;
  logic        spill_error;
  logic [31:0] error_offset;
  logic [1:0]  error_resp;
  logic        mesh_ready;

  btu_csr #(
    .LBR_DEPTH(LBR_DEPTH)
  ) u_csr (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .core_reset_async(core_reset_async),
    .clk_cfg(clk_cfg),
    .cfg_reset(cfg_reset),
    .cfg_phase(cfg_enable),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .ctrl_enable(ctrl_enable),
    .flush_pulse(flush_pulse),
    .lbr_freeze(lbr_freeze),
    .watermark(watermark),
    .timeout(timeout),
    .status_tracing(trace_enable),
    .status_stall(core_stall),
    .status_discontinuity(discontinuity),
    .lost_words(lost_words),
    .lbr_read_entry(lbr_read_entry),
    .lbr_read_word(lbr_read_word),
    .lbr_read_data(lbr_read_data),
    .mem_base(mem_base),
    .mem_size_log2(mem_size_log2),
    .mem_read_offset(mem_read_offset),
    .mem_write_offset_saved(mem_write_offset_saved),
    .error_clear(error_clear),
    .mem_write_offset(mem_write_offset),
    .spill_error(spill_error),
    .error_offset(error_offset),
    .error_resp(error_resp),
    .mesh_ready(mesh_ready)
  );

  // Capture
  logic [3:0]       rec_valid;
  logic [3:0][45:0] rec_source;
  logic [3:0][45:0] rec_target;
  logic [3:0][2:0]  rec_type;
  logic [3:0]       rec_thread;
  logic [31:0]      rec_cycle;

  btu_capture u_capture (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .trace_enable(trace_enable),
    .retire_valid(retire_valid),
    .retire_source(retire_source),
    .retire_target(retire_target),
    .retire_type(retire_type),
    .retire_thread(retire_thread),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_target(rec_target),
    .rec_type(rec_type),
    .rec_thread(rec_thread),
    .rec_cycle(rec_cycle)
  );

  // Compressor
  logic [3:0]       pkt_valid;
  logic [3:0][3:0]  pkt_length;
  logic [3:0][71:0] pkt_bytes;

  btu_compressor u_compressor (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .discontinuity(discontinuity),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_target(rec_target),
    .rec_type(rec_type),
    .rec_thread(rec_thread),
    .rec_cycle(rec_cycle),
    .pkt_valid(pkt_valid),
    .pkt_length(pkt_length),
    .pkt_bytes(pkt_bytes)
  );

  // Last-branch record
  btu_lbr #(
    .LBR_DEPTH(LBR_DEPTH)
  ) u_lbr (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .lbr_freeze(lbr_freeze),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_target(rec_target),
    .rec_type(rec_type),
    .rec_thread(rec_thread),
    .rec_cycle(rec_cycle),
    .lbr_read_entry(lbr_read_entry),
    .lbr_read_word(lbr_read_word),
    .lbr_read_data(lbr_read_data)
  );

  // Packer
  logic              flush_request;
  logic              write_block;
  logic              marker_start;
  logic              marker_write;
  logic [511:0]      ring_window;
  logic [3:0][3:0]   ring_macro_write;
  logic [3:0][6:0]   ring_write_entry;
  logic [3:0][31:0]  ring_byte_enable;
  logic [14:0]       write_pointer;
  logic              partial_word;
  logic              flush_done;

  btu_packer u_packer (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .pkt_valid(pkt_valid),
    .pkt_length(pkt_length),
    .pkt_bytes(pkt_bytes),
    .flush_request(flush_request),
    .write_block(write_block),
    .marker_start(marker_start),
    .marker_write(marker_write),
    .ring_window(ring_window),
    .ring_macro_write(ring_macro_write),
    .ring_write_entry(ring_write_entry),
    .ring_byte_enable(ring_byte_enable),
    .write_pointer(write_pointer),
    .partial_word(partial_word),
    .flush_done(flush_done)
  );

  // Ring
  logic          ring_read;
  logic [8:0]    ring_read_word;
  logic [255:0]  ring_read_data;

  btu_ring u_ring (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .clk_mesh(clk_mesh),
    .ring_window(ring_window),
    .ring_macro_write(ring_macro_write),
    .ring_write_entry(ring_write_entry),
    .ring_byte_enable(ring_byte_enable),
    .ring_read(ring_read),
    .ring_read_word(ring_read_word),
    .ring_read_data(ring_read_data)
  );

  // Ring control and spill engine
  logic [9:0]  write_gray;
  logic        core_clear_req;
  logic        core_clear_ack;
  logic        flush_indication;
  logic [9:0]  release_gray;
  logic        mesh_clear_req;
  logic        mesh_clear_ack;
  logic [9:0]  mesh_lost_words;

  btu_ring_ctrl u_ring_ctrl (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .reset_armed(reset_armed_q),
    .ctrl_enable(ctrl_enable),
    .flush_pulse(flush_pulse),
    .watermark(watermark),
    .timeout(timeout),
    .trace_enable(trace_enable),
    .discontinuity(discontinuity),
    .retire_stall(retire_stall),
    .core_stall(core_stall),
    .lost_words(lost_words),
    .core_settled(core_settled),
    .write_pointer(write_pointer),
    .partial_word(partial_word),
    .flush_done(flush_done),
    .flush_request(flush_request),
    .write_block(write_block),
    .marker_start(marker_start),
    .marker_write(marker_write),
    .write_gray(write_gray),
    .core_clear_req(core_clear_req),
    .core_clear_ack(core_clear_ack),
    .flush_indication(flush_indication),
    .release_gray(release_gray),
    .mesh_clear_req(mesh_clear_req),
    .mesh_clear_ack(mesh_clear_ack),
    .mesh_lost_words(mesh_lost_words)
  );

  logic          settings_load;
  logic [47:12]  settings_base;
  logic [4:0]    settings_size_log2;
  logic [29:5]   settings_read_offset;
  logic [29:5]   settings_write_offset;
  logic          settings_error_clear;
  logic [29:5]   status_write_offset;
  logic          status_error;
  logic [29:5]   status_error_offset;
  logic [1:0]    status_error_resp;
  logic          status_ready;

  btu_spill u_spill (
    .scan_en(scan_en),
    .clk_mesh(clk_mesh),
    .mesh_reset(mesh_reset),
    .mesh_reset_async(mesh_reset_async),
    .write_gray(write_gray),
    .core_clear_req(core_clear_req),
    .core_clear_ack(core_clear_ack),
    .flush_indication(flush_indication),
    .retire_stall(core_stall),
    .release_gray(release_gray),
    .mesh_clear_req(mesh_clear_req),
    .mesh_clear_ack(mesh_clear_ack),
    .mesh_lost_words(mesh_lost_words),
    .ring_read(ring_read),
    .ring_read_word(ring_read_word),
    .ring_read_data(ring_read_data),
    .settings_load(settings_load),
    .settings_base(settings_base),
    .settings_size_log2(settings_size_log2),
    .settings_read_offset(settings_read_offset),
    .settings_write_offset(settings_write_offset),
    .settings_error_clear(settings_error_clear),
    .status_write_offset(status_write_offset),
    .status_error(status_error),
    .status_error_offset(status_error_offset),
    .status_error_resp(status_error_resp),
    .status_ready(status_ready),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp)
  );

  // Configuration crossing
  btu_cfg_bridge u_cfg_bridge (
    .scan_en(scan_en),
    .clk_cfg(clk_cfg),
    .cfg_reset(cfg_reset),
    .clk_mesh(clk_mesh),
    .mesh_reset(mesh_reset),
    .core_settled(core_settled),
    .settings_armed(settings_armed_q),
    .mem_base(mem_base),
    .mem_size_log2(mem_size_log2),
    .mem_read_offset(mem_read_offset),
    .mem_write_offset_saved(mem_write_offset_saved),
    .error_clear(error_clear),
    .mem_write_offset(mem_write_offset),
    .spill_error(spill_error),
    .error_offset(error_offset),
    .error_resp(error_resp),
    .mesh_ready(mesh_ready),
    .settings_load(settings_load),
    .settings_base(settings_base),
    .settings_size_log2(settings_size_log2),
    .settings_read_offset(settings_read_offset),
    .settings_write_offset(settings_write_offset),
    .settings_error_clear(settings_error_clear),
    .status_write_offset(status_write_offset),
    .status_error(status_error),
    .status_error_offset(status_error_offset),
    .status_error_resp(status_error_resp),
    .status_ready(status_ready)
  );

  // Fill pipeline
  btu_fill_pipe u_fill_pipe (
    .clk_mesh(clk_mesh),
    .fill_in(fill_in),
    .fill_out(fill_out)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule

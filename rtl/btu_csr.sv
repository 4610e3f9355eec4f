// Control and status registers behind the AXI4-Lite slave port
//
// The slave latches AW, W and AR independently and then runs one transaction
// at a time, a complete write ahead of a read. Every output of the port comes
// from a register. The handshake registers also clear asynchronously with
// the core reset's asynchronous chain, because clk_cfg is stopped while the
// core side is in reset.
// Settings reach the core side as plain wires, since
// clk_cfg is a gated copy of clk_core, and reach the mesh side through the
// configuration crossing.

module btu_csr #(
  parameter int LBR_DEPTH = 12
) (
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_reset_async,
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        cfg_phase,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        ctrl_enable,
  output logic        flush_pulse,
  output logic        lbr_freeze,
  output logic [8:0]  watermark,
  output logic [15:0] timeout,

  input  logic        status_tracing,
  input  logic        status_stall,
  input  logic        status_discontinuity,
  input  logic [31:0] lost_words,

  output logic [3:0]  lbr_read_entry,
  output logic [2:0]  lbr_read_word,
  input  logic [31:0] lbr_read_data,

  output logic [47:12] mem_base,
  output logic [4:0]  mem_size_log2,
  output logic [31:0] mem_read_offset,
  output logic [31:0] mem_write_offset_saved,
  output logic        error_clear,
  input  logic [31:0] mem_write_offset,
  input  logic        spill_error,
  input  logic [31:0] error_offset,
  input  logic [1:0]  error_resp,
  input  logic        mesh_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4B42_0001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_WATERMARK = 10'h003;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_MEM_BASE_LO = 10'h005;
  localparam logic [9:0] ADDR_MEM_BASE_HI = 10'h006;
  localparam logic [9:0] ADDR_MEM_SIZE = 10'h007;
  localparam logic [9:0] ADDR_MEM_WRITE_OFFSET = 10'h008;
  localparam logic [9:0] ADDR_MEM_READ_OFFSET = 10'h009;
  localparam logic [9:0] ADDR_ERROR_OFFSET = 10'h00A;
  localparam logic [9:0] ADDR_ERROR_RESP = 10'h00B;
  localparam logic [9:0] ADDR_LOST_WORDS = 10'h00C;
  localparam logic [9:0] ADDR_LBR_INFO = 10'h00D;

  localparam logic [11:5] LBR_WINDOW_BASE = 7'h08;

  typedef enum logic [1:0] {
    IDLE,
    WRITE_RESPONSE,
    READ_LOOKUP,
    READ_RESPONSE
  } port_state_t;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  // Port state
  port_state_t state;
  port_state_t state_next;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        awready_next;
  logic        wready_next;
  logic        arready_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_commit;

  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic [11:2] read_address;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  // Registers
  logic        ctrl_enable_q;
  logic        ctrl_freeze_q;
  logic        flush_request_q;
  logic        error_clear_q;
  logic        discontinuity_sticky;
  logic [8:0]  watermark_q;
  logic [15:0] timeout_q;
  logic [31:12] mem_base_low_q;
  logic [15:0] mem_base_high_q;
  logic [4:0]  mem_size_q;
  logic [31:5] mem_read_offset_q;
  logic [31:0] mem_write_offset_q;
  logic [31:0] lost_words_base;

  // Next values, load enables and gated clocks of the gated banks
  logic [11:2] write_address_next;
  logic        write_address_load;
  logic        write_address_clock;
  logic [31:0] write_data_next;
  logic [3:0]  write_strobe_next;
  logic        write_data_load;
  logic        write_data_clock;
  logic [11:2] read_address_next;
  logic        read_address_load;
  logic        read_address_clock;
  logic [8:0]  watermark_next;
  logic        watermark_load;
  logic        watermark_clock;
  logic [15:0] timeout_next;
  logic        timeout_load;
  logic        timeout_clock;
  logic [31:12] mem_base_low_next;
  logic        mem_base_low_load;
  logic        mem_base_low_clock;
  logic [15:0] mem_base_high_next;
  logic        mem_base_high_load;
  logic        mem_base_high_clock;
  logic [31:5] mem_read_offset_next;
  logic        mem_read_offset_load;
  logic        mem_read_offset_clock;
  logic [31:0] lost_words_base_next;
  logic        lost_words_base_load;
  logic        lost_words_base_clock;
  logic [31:0] mem_write_offset_next;
  logic        mem_write_offset_load;
  logic        mem_write_offset_clock;
  logic [31:0] rdata_next;
  logic        rdata_load;
  logic        rdata_clock;

  logic        write_ctrl;
  logic        write_status;
  logic        write_watermark;
  logic        write_timeout;
  logic        write_mem_base_low;
  logic        write_mem_base_high;
  logic        write_mem_size;
  logic        write_mem_read_offset;
  logic        write_lost_words;
  logic        discontinuity_held;
  logic        discontinuity_event;
  logic        discontinuity_clear;

  // LBR window decode
  logic [11:5] lbr_offset;
  logic        lbr_hit;

  // Outputs
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata_q;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // Transaction sequencing
  always_comb begin
    state_next = state;
    aw_held_next = aw_held | aw_take;
    w_held_next = w_held | w_take;
    ar_held_next = ar_held | ar_take;
    bvalid_next = bvalid_q;
    rvalid_next = rvalid_q;
    write_commit = 1'b0;

    case (state)
      IDLE: begin
        if (aw_held && w_held) begin
          write_commit = 1'b1;
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
          bvalid_next = 1'b1;
          state_next = WRITE_RESPONSE;
        end else if (ar_held) begin
          ar_held_next = 1'b0;
          state_next = READ_LOOKUP;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          bvalid_next = 1'b0;
          state_next = IDLE;
        end
      end
      READ_LOOKUP: begin
        rvalid_next = 1'b1;
        state_next = READ_RESPONSE;
      end
      READ_RESPONSE: begin
        if (s_axil_rready) begin
          rvalid_next = 1'b0;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // A held read blocks new writes, and a partial write blocks reads.
    awready_next = (state_next == IDLE) & ~aw_held_next & ~ar_held_next;
    wready_next = (state_next == IDLE) & ~w_held_next & ~ar_held_next;
    arready_next = (state_next == IDLE) & ~ar_held_next & ~aw_held_next & ~w_held_next;
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // Handshake outputs. These few registers stay off the scan chains, since
  // the kit has no scan flop with an asynchronous reset.
  always_ff @(posedge clk_cfg or posedge core_reset_async) begin
    if (core_reset_async) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (cfg_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= awready_next;
      wready_q <= wready_next;
      arready_q <= arready_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  // Address and data capture
  assign write_address_next = aw_take ? s_axil_awaddr[11:2] : write_address;
  assign write_address_load = aw_take;

  btu_clock_gate u_write_address_gate (
    .clock       (clk_cfg),
    .enable      (write_address_load),
    .test_enable (scan_en),
    .gated_clock (write_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    if (write_address_load) begin
      write_address <= write_address_next;
    end
  end

  assign write_data_next = w_take ? s_axil_wdata : write_data;
  assign write_strobe_next = w_take ? s_axil_wstrb : write_strobe;
  assign write_data_load = w_take;

  btu_clock_gate u_write_data_gate (
    .clock       (clk_cfg),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (write_data_load) begin
      write_data <= write_data_next;
      write_strobe <= write_strobe_next;
    end
  end

  assign read_address_next = ar_take ? s_axil_araddr[11:2] : read_address;
  assign read_address_load = ar_take;

  btu_clock_gate u_read_address_gate (
    .clock       (clk_cfg),
    .enable      (read_address_load),
    .test_enable (scan_en),
    .gated_clock (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    if (read_address_load) begin
      read_address <= read_address_next;
    end
  end

  // Register writes, merged bytewise with the current value
  always_comb begin
    write_current = '0;
    case (write_address)
      ADDR_WATERMARK: begin
        write_current = {23'd0, watermark_q};
      end
      ADDR_TIMEOUT: begin
        write_current = {16'd0, timeout_q};
      end
      ADDR_MEM_BASE_LO: begin
        write_current = {mem_base_low_q, 12'd0};
      end
      ADDR_MEM_BASE_HI: begin
        write_current = {16'd0, mem_base_high_q};
      end
      ADDR_MEM_SIZE: begin
        write_current = {27'd0, mem_size_q};
      end
      ADDR_MEM_READ_OFFSET: begin
        write_current = {mem_read_offset_q, 5'd0};
      end
      default: begin
        write_current = '0;
      end
    endcase
  end

  assign write_merged = merge_bytes(write_current, write_data, write_strobe);
  assign write_ctrl = write_commit & (write_address == ADDR_CTRL) & write_strobe[0];
  assign write_status = write_commit & (write_address == ADDR_STATUS) & write_strobe[0];
  assign write_watermark = write_commit & (write_address == ADDR_WATERMARK);
  assign write_timeout = write_commit & (write_address == ADDR_TIMEOUT);
  assign write_mem_base_low = write_commit & (write_address == ADDR_MEM_BASE_LO);
  assign write_mem_base_high = write_commit & (write_address == ADDR_MEM_BASE_HI);
  assign write_mem_size = write_commit & (write_address == ADDR_MEM_SIZE);
  assign write_mem_read_offset = write_commit & (write_address == ADDR_MEM_READ_OFFSET);
  assign write_lost_words = write_commit & (write_address == ADDR_LOST_WORDS) & (|write_strobe);

  // Single-bit and short registers
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      ctrl_enable_q <= 1'b0;
      ctrl_freeze_q <= 1'b0;
      flush_request_q <= 1'b0;
      error_clear_q <= 1'b0;
      mem_size_q <= 5'd12;
    end else begin
      flush_request_q <= write_ctrl & write_data[1];
      error_clear_q <= write_status & write_data[2];

      if (write_ctrl) begin
        ctrl_enable_q <= write_data[0];
        ctrl_freeze_q <= write_data[2];
      end

      if (write_mem_size) begin
        mem_size_q <= write_merged[4:0];
      end
    end
  end

  // Next values of the gated settings
  always_comb begin
    watermark_next = watermark_q;
    timeout_next = timeout_q;
    mem_base_low_next = mem_base_low_q;
    mem_base_high_next = mem_base_high_q;
    mem_read_offset_next = mem_read_offset_q;
    lost_words_base_next = lost_words_base;

    if (cfg_reset) begin
      watermark_next = 9'd384;
      timeout_next = 16'd4096;
      mem_base_low_next = '0;
      mem_base_high_next = '0;
      mem_read_offset_next = '0;
      lost_words_base_next = '0;
    end else if (write_commit) begin
      case (write_address)
        ADDR_WATERMARK: begin
          watermark_next = write_merged[8:0];
        end
        ADDR_TIMEOUT: begin
          timeout_next = write_merged[15:0];
        end
        ADDR_MEM_BASE_LO: begin
          mem_base_low_next = write_merged[31:12];
        end
        ADDR_MEM_BASE_HI: begin
          mem_base_high_next = write_merged[15:0];
        end
        ADDR_MEM_READ_OFFSET: begin
          mem_read_offset_next = write_merged[31:5];
        end
        ADDR_LOST_WORDS: begin
          if (|write_strobe) begin
            lost_words_base_next = lost_words;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // cfg_reset is seen on one clk_cfg edge only, and each gate must open for
  // it as well as for its register's write.
  assign watermark_load = cfg_reset | write_watermark;
  assign timeout_load = cfg_reset | write_timeout;
  assign mem_base_low_load = cfg_reset | write_mem_base_low;
  assign mem_base_high_load = cfg_reset | write_mem_base_high;
  assign mem_read_offset_load = cfg_reset | write_mem_read_offset;
  assign lost_words_base_load = cfg_reset | write_lost_words;

  btu_clock_gate u_watermark_gate (
    .clock       (clk_cfg),
    .enable      (watermark_load),
    .test_enable (scan_en),
    .gated_clock (watermark_clock)
  );

  always_ff @(posedge watermark_clock) begin
    if (watermark_load) begin
      watermark_q <= watermark_next;
    end
  end

  btu_clock_gate u_timeout_gate (
    .clock       (clk_cfg),
    .enable      (timeout_load),
    .test_enable (scan_en),
    .gated_clock (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (timeout_load) begin
      timeout_q <= timeout_next;
    end
  end

  btu_clock_gate u_mem_base_low_gate (
    .clock       (clk_cfg),
    .enable      (mem_base_low_load),
    .test_enable (scan_en),
    .gated_clock (mem_base_low_clock)
  );

  always_ff @(posedge mem_base_low_clock) begin
    if (mem_base_low_load) begin
      mem_base_low_q <= mem_base_low_next;
    end
  end

  btu_clock_gate u_mem_base_high_gate (
    .clock       (clk_cfg),
    .enable      (mem_base_high_load),
    .test_enable (scan_en),
    .gated_clock (mem_base_high_clock)
  );

  always_ff @(posedge mem_base_high_clock) begin
    if (mem_base_high_load) begin
      mem_base_high_q <= mem_base_high_next;
    end
  end

  btu_clock_gate u_mem_read_offset_gate (
    .clock       (clk_cfg),
    .enable      (mem_read_offset_load),
    .test_enable (scan_en),
    .gated_clock (mem_read_offset_clock)
  );

  always_ff @(posedge mem_read_offset_clock) begin
    if (mem_read_offset_load) begin
      mem_read_offset_q <= mem_read_offset_next;
    end
  end

  btu_clock_gate u_lost_words_base_gate (
    .clock       (clk_cfg),
    .enable      (lost_words_base_load),
    .test_enable (scan_en),
    .gated_clock (lost_words_base_clock)
  );

  always_ff @(posedge lost_words_base_clock) begin
    if (lost_words_base_load) begin
      lost_words_base <= lost_words_base_next;
    end
  end

  // Discontinuity events are single clk_core pulses, so they are held until
  // the next clk_cfg edge (the end of a cycle with cfg_phase high) takes them.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      discontinuity_held <= 1'b0;
    end else if (status_discontinuity) begin
      discontinuity_held <= 1'b1;
    end else if (cfg_phase && !cfg_reset) begin
      discontinuity_held <= 1'b0;
    end
  end

  assign discontinuity_event = discontinuity_held | status_discontinuity;
  assign discontinuity_clear = write_status & write_data[3];

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      discontinuity_sticky <= 1'b0;
    end else if (discontinuity_event) begin
      discontinuity_sticky <= 1'b1;
    end else if (discontinuity_clear) begin
      discontinuity_sticky <= 1'b0;
    end
  end

  // Committed write offset, kept across mesh resets
  always_comb begin
    mem_write_offset_next = mem_write_offset_q;
    if (cfg_reset) begin
      mem_write_offset_next = '0;
    end else if (mesh_ready) begin
      mem_write_offset_next = mem_write_offset;
    end
  end

  assign mem_write_offset_load = cfg_reset | mesh_ready;

  btu_clock_gate u_mem_write_offset_gate (
    .clock       (clk_cfg),
    .enable      (mem_write_offset_load),
    .test_enable (scan_en),
    .gated_clock (mem_write_offset_clock)
  );

  always_ff @(posedge mem_write_offset_clock) begin
    if (mem_write_offset_load) begin
      mem_write_offset_q <= mem_write_offset_next;
    end
  end

  // LBR window
  assign lbr_offset = read_address[11:5] - LBR_WINDOW_BASE;
  assign lbr_hit = (read_address[11:5] >= LBR_WINDOW_BASE) & (lbr_offset < 7'(LBR_DEPTH)) & (read_address[4:2] < 3'd5);
  assign lbr_read_entry = lbr_offset[8:5];
  assign lbr_read_word = read_address[4:2];

  // Read data
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {29'd0, ctrl_freeze_q, 1'b0, ctrl_enable_q};
      end
      ADDR_STATUS: begin
        read_value = {27'd0, mesh_ready, discontinuity_sticky, spill_error, status_stall, status_tracing};
      end
      ADDR_WATERMARK: begin
        read_value = {23'd0, watermark_q};
      end
      ADDR_TIMEOUT: begin
        read_value = {16'd0, timeout_q};
      end
      ADDR_MEM_BASE_LO: begin
        read_value = {mem_base_low_q, 12'd0};
      end
      ADDR_MEM_BASE_HI: begin
        read_value = {16'd0, mem_base_high_q};
      end
      ADDR_MEM_SIZE: begin
        read_value = {27'd0, mem_size_q};
      end
      ADDR_MEM_WRITE_OFFSET: begin
        read_value = mem_write_offset_q;
      end
      ADDR_MEM_READ_OFFSET: begin
        read_value = {mem_read_offset_q, 5'd0};
      end
      ADDR_ERROR_OFFSET: begin
        read_value = error_offset;
      end
      ADDR_ERROR_RESP: begin
        read_value = {30'd0, error_resp};
      end
      ADDR_LOST_WORDS: begin
        read_value = lost_words - lost_words_base;
      end
      ADDR_LBR_INFO: begin
        read_value = 32'(LBR_DEPTH);
      end
      default: begin
        if (lbr_hit) begin
          read_value = lbr_read_data;
        end
      end
    endcase
  end

  always_comb begin
    rdata_next = rdata_q;
    if (cfg_reset) begin
      rdata_next = '0;
    end else if (state == READ_LOOKUP) begin
      rdata_next = read_value;
    end
  end

  assign rdata_load = cfg_reset | (state == READ_LOOKUP);

  btu_clock_gate u_rdata_gate (
    .clock       (clk_cfg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (rdata_load) begin
      rdata_q <= rdata_next;
    end
  end

  // Settings toward the core side
  assign ctrl_enable = ctrl_enable_q;
  assign lbr_freeze = ctrl_freeze_q;
  assign timeout = timeout_q;

  // The flush request lasts one clk_cfg cycle, which is two clk_core cycles,
  // so it is cut to the second one to give the packer a single pulse.
  assign flush_pulse = flush_request_q & cfg_phase;

  always_comb begin
    if (watermark_q < 9'd32) begin
      watermark = 9'd32;
    end else if (watermark_q > 9'd480) begin
      watermark = 9'd480;
    end else begin
      watermark = watermark_q;
    end
  end

  // Settings toward the mesh side
  assign mem_base = {mem_base_high_q, mem_base_low_q};
  assign mem_read_offset = {mem_read_offset_q, 5'd0};
  assign mem_write_offset_saved = mem_write_offset_q;
  assign error_clear = error_clear_q;

  always_comb begin
    if (mem_size_q < 5'd12) begin
      mem_size_log2 = 5'd12;
    end else if (mem_size_q > 5'd30) begin
      mem_size_log2 = 5'd30;
    end else begin
      mem_size_log2 = mem_size_q;
    end
  end

  // Each gate is open whenever its bank would change
  property csr_write_address_gate_open;
    @(posedge clk_cfg) (write_address_next != write_address) |-> write_address_load;
  endproperty

  assert property (csr_write_address_gate_open);

  property csr_write_data_gate_open;
    @(posedge clk_cfg) ({write_data_next, write_strobe_next} != {write_data, write_strobe}) |-> write_data_load;
  endproperty

  assert property (csr_write_data_gate_open);

  property csr_read_address_gate_open;
    @(posedge clk_cfg) (read_address_next != read_address) |-> read_address_load;
  endproperty

  assert property (csr_read_address_gate_open);

  property csr_watermark_gate_open;
    @(posedge clk_cfg) (watermark_next != watermark_q) |-> watermark_load;
  endproperty

  assert property (csr_watermark_gate_open);

  property csr_timeout_gate_open;
    @(posedge clk_cfg) (timeout_next != timeout_q) |-> timeout_load;
  endproperty

  assert property (csr_timeout_gate_open);

  property csr_mem_base_low_gate_open;
    @(posedge clk_cfg) (mem_base_low_next != mem_base_low_q) |-> mem_base_low_load;
  endproperty

  assert property (csr_mem_base_low_gate_open);

  property csr_mem_base_high_gate_open;
    @(posedge clk_cfg) (mem_base_high_next != mem_base_high_q) |-> mem_base_high_load;
  endproperty

  assert property (csr_mem_base_high_gate_open);

  property csr_mem_read_offset_gate_open;
    @(posedge clk_cfg) (mem_read_offset_next != mem_read_offset_q) |-> mem_read_offset_load;
  endproperty

  assert property (csr_mem_read_offset_gate_open);

  property csr_lost_words_base_gate_open;
    @(posedge clk_cfg) (lost_words_base_next != lost_words_base) |-> lost_words_base_load;
  endproperty

  assert property (csr_lost_words_base_gate_open);

  property csr_mem_write_offset_gate_open;
    @(posedge clk_cfg) (mem_write_offset_next != mem_write_offset_q) |-> mem_write_offset_load;
  endproperty

  assert property (csr_mem_write_offset_gate_open);

  property csr_rdata_gate_open;
    @(posedge clk_cfg) (rdata_next != rdata_q) |-> rdata_load;
  endproperty

  assert property (csr_rdata_gate_open);

endmodule

// Control and status registers behind the AXI4-Lite slave port
//
// The slave latches AW, W and AR independently and then runs one transaction
// at a time, a complete write ahead of a read. Every output of the port comes
// from a register. The handshake registers also clear asynchronously with
// core_reset, because clk_cfg is stopped while the core side is in reset.
// Settings reach the core side as plain wires, since
// clk_cfg is a gated copy of clk_core, and reach the mesh side through the
// configuration crossing.

module btu_csr #(
  parameter int LBR_DEPTH = 12
) (
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_reset,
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

  logic        write_ctrl;
  logic        write_status;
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
  always_ff @(posedge clk_cfg or posedge core_reset) begin
    if (core_reset) begin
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
  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_take) begin
      read_address <= s_axil_araddr[11:2];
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

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      ctrl_enable_q <= 1'b0;
      ctrl_freeze_q <= 1'b0;
      flush_request_q <= 1'b0;
      error_clear_q <= 1'b0;
      watermark_q <= 9'd384;
      timeout_q <= 16'd4096;
      mem_base_low_q <= '0;
      mem_base_high_q <= '0;
      mem_size_q <= 5'd12;
      mem_read_offset_q <= '0;
      lost_words_base <= '0;
    end else begin
      flush_request_q <= write_ctrl & write_data[1];
      error_clear_q <= write_status & write_data[2];

      if (write_ctrl) begin
        ctrl_enable_q <= write_data[0];
        ctrl_freeze_q <= write_data[2];
      end

      if (write_commit) begin
        case (write_address)
          ADDR_WATERMARK: begin
            watermark_q <= write_merged[8:0];
          end
          ADDR_TIMEOUT: begin
            timeout_q <= write_merged[15:0];
          end
          ADDR_MEM_BASE_LO: begin
            mem_base_low_q <= write_merged[31:12];
          end
          ADDR_MEM_BASE_HI: begin
            mem_base_high_q <= write_merged[15:0];
          end
          ADDR_MEM_SIZE: begin
            mem_size_q <= write_merged[4:0];
          end
          ADDR_MEM_READ_OFFSET: begin
            mem_read_offset_q <= write_merged[31:5];
          end
          ADDR_LOST_WORDS: begin
            if (|write_strobe) begin
              lost_words_base <= lost_words;
            end
          end
          default: begin
          end
        endcase
      end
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
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      mem_write_offset_q <= '0;
    end else if (mesh_ready) begin
      mem_write_offset_q <= mem_write_offset;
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

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      rdata_q <= '0;
    end else if (state == READ_LOOKUP) begin
      rdata_q <= read_value;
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

endmodule

// Four-state reset check of the unit, with each reset at its minimum length

module btu_reset_check_tb;

  localparam realtime CORE_PERIOD = 943ps;
  localparam realtime MESH_PERIOD = 1250ps;
  localparam realtime MESH_START = 310ps;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_REPORTS = 20;

  logic         clk_core = 1'b0;
  logic         clk_mesh = 1'b0;
  logic         rst_core_n;
  logic         rst_mesh_n;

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

  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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

  // Clocks, with the mesh clock on its own phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(MESH_START);
    forever #(MESH_PERIOD / 2) clk_mesh = ~clk_mesh;
  end

  // Unknown outputs, sampled in the middle of each cycle once checking is on
  bit     core_checked = 1'b0;
  bit     mesh_checked = 1'b0;
  longint core_samples = 0;
  longint mesh_samples = 0;
  longint unknown_count = 0;
  longint write_beats = 0;
  longint lite_responses = 0;

  function automatic void expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTS) begin
        $display("unknown: %s = %b at %t", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      expect_known("retire_stall", retire_stall);
      expect_known("cfg_phase", cfg_phase);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // Stall while the core domain is in reset
  // The retire stage must see a stall from the third core edge of each core
  // reset on: two edges for the domain reset's sampling flops, and one for
  // the stall register to take it.
  int     core_reset_edges = 0;
  longint stall_samples = 0;
  longint unstalled_count = 0;

  always @(posedge clk_core) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && core_reset_edges >= 3) begin
      stall_samples++;
      if (retire_stall !== 1'b1) begin
        unstalled_count++;
        if (unstalled_count <= MAX_REPORTS) begin
          $display("unstalled: retire_stall = %b during core reset at %t", retire_stall, $realtime);
        end
      end
    end
  end

  always @(negedge clk_mesh) begin
    if (mesh_checked) begin
      mesh_samples++;
      expect_known("m_axi_awvalid", m_axi_awvalid);
      expect_known("m_axi_wvalid", m_axi_wvalid);
      expect_known("m_axi_bready", m_axi_bready);
      if (m_axi_wvalid === 1'b1) begin
        expect_known("m_axi_wlast", m_axi_wlast);
      end
    end
  end

  // Memory side: always ready, one OKAY response for each last beat
  int responses_owed = 0;

  always @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      responses_owed = 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        write_beats++;
        if (m_axi_wlast === 1'b1) begin
          responses_owed++;
        end
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        responses_owed--;
      end
      m_axi_bvalid <= (responses_owed > 0);
    end
  end

  // AXI4-Lite transfers: the bench acts only on core edges that cfg_phase
  // marks as clk_cfg edges
  task automatic next_cfg_edge();
    int edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
      if (edges > 4) begin
        $fatal(1, "clk_cfg has stopped: cfg_phase is %b", cfg_phase);
      end
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int edges = 0; !response_done; edges++) begin
      if (edges > 64) begin
        $error("AXI4-Lite write to %h got no response", address);
        return;
      end
      next_cfg_edge();
      address_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      response_done = s_axil_bready && s_axil_bvalid === 1'b1;
      s_axil_awvalid <= s_axil_awvalid && !address_done;
      s_axil_wvalid <= s_axil_wvalid && !data_done;
      s_axil_bready <= !response_done;
    end
    lite_responses++;
  endtask

  task automatic lite_read(input logic [11:0] address);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    @(negedge clk_core);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int edges = 0; !response_done; edges++) begin
      if (edges > 64) begin
        $error("AXI4-Lite read of %h got no response", address);
        return;
      end
      next_cfg_edge();
      address_done |= s_axil_arvalid && s_axil_arready === 1'b1;
      response_done = s_axil_rready && s_axil_rvalid === 1'b1;
      s_axil_arvalid <= s_axil_arvalid && !address_done;
      s_axil_rready <= !response_done;
    end
    lite_responses++;
  endtask

  // Retire records on lane 0, a new target each cycle, held back by retire_stall
  task automatic retire_records(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_core);
      retire_valid <= {3'b000, retire_stall === 1'b0};
      retire_source[45:0] <= 46'h1000 + 46'(64 * k);
      retire_target[45:0] <= 46'h2_0000 + 46'(4096 * k);
      retire_type[2:0] <= 3'(k % 6);
      retire_thread[0] <= k[0];
    end
    @(posedge clk_core);
    retire_valid <= '0;
  endtask

  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_mesh();
    @(negedge clk_mesh);
    rst_mesh_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_mesh);
    rst_mesh_n = 1'b1;
  endtask

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  initial begin
    // Both resets from time 0, with every input idle and the state unknown
    rst_core_n = 1'b0;
    rst_mesh_n = 1'b0;
    retire_valid = '0;
    retire_source = '0;
    retire_target = '0;
    retire_type = '0;
    retire_thread = '0;
    fill_in = '0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'b00;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Release each reset after exactly its minimum length, and check from there
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk_mesh);
        rst_mesh_n = 1'b1;
        mesh_checked = 1'b1;
      end
    join

    // The reset handshake, then a register access in each direction
    repeat (64) @(posedge clk_core);
    lite_read(ADDR_ID);
    lite_write(ADDR_CTRL, 32'h1);

    // Records, a flush and their bursts
    repeat (8) @(posedge clk_core);
    retire_records(40);
    lite_write(ADDR_CTRL, 32'h3);
    repeat (300) @(posedge clk_core);
    lite_read(ADDR_STATUS);

    // Each reset alone, in the middle of traffic
    fork
      retire_records(60);
      begin
        repeat (20) @(posedge clk_core);
        reset_core();
      end
    join
    repeat (200) @(posedge clk_core);
    lite_write(ADDR_CTRL, 32'h1);
    fork
      begin
        retire_records(40);
        lite_write(ADDR_CTRL, 32'h3);
      end
      begin
        repeat (30) @(posedge clk_core);
        reset_mesh();
      end
    join
    repeat (300) @(posedge clk_core);
    lite_read(ADDR_STATUS);
    repeat (16) @(posedge clk_core);

    $display("FIGURE reset_check_core_samples %0d", core_samples);
    $display("FIGURE reset_check_mesh_samples %0d", mesh_samples);
    $display("FIGURE reset_check_write_beats %0d", write_beats);
    $display("FIGURE reset_check_unknown_outputs %0d", unknown_count);
    $display("FIGURE reset_check_stall_samples %0d", stall_samples);
    if (unknown_count != 0) begin
      $error("%0d unknown control outputs after reset", unknown_count);
      $display("RESET CHECK FAIL");
    end else if (unstalled_count != 0 || stall_samples == 0) begin
      $error("retire_stall low in %0d of %0d samples during core reset", unstalled_count, stall_samples);
      $display("RESET CHECK FAIL");
    end else if (write_beats == 0 || lite_responses < 5) begin
      // wlast and the AXI4-Lite responses would then go unchecked
      $error("no AXI4 write beat or too few AXI4-Lite responses (%0d)", lite_responses);
      $display("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "reset check timed out");
  end

endmodule

// AXI4-Lite master clocked on the clk_cfg edges that cfg_phase announces

module btu_axil_master
  import btu_check_pkg::*;
  import btu_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  bit        busy;
  bit        want_write;
  bit        want_read;
  bit        aw_done;
  bit        w_done;
  bit        b_done;
  bit        ar_done;
  bit        r_done;
  int        aw_wait;
  int        w_wait;
  int        b_wait;
  int        r_wait;
  bit        phase_previous;
  int        released_for;

  // slave outputs as sampled after the last core edge
  bit        s_awready;
  bit        s_wready;
  bit        s_bvalid;
  bit [1:0]  s_bresp;
  bit        s_arready;
  bit        s_rvalid;
  bit [31:0] s_rdata;
  bit [1:0]  s_rresp;

  task automatic clear_outputs();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic start();
    busy = 1'b1;
    want_write = (lite_kind != 0);
    want_read = (lite_kind != 1);
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    aw_wait = (lite_order == 2) ? 1 + random.below(2) : 0;
    w_wait = (lite_order == 1) ? 1 + random.below(2) : 0;
    b_wait = random.below(lite_ready_delay + 1);
    r_wait = random.below(lite_ready_delay + 1);
    awaddr = lite_address;
    wdata = lite_wdata;
    wstrb = lite_wstrb;
    araddr = (lite_kind == 2) ? lite_read_address : lite_address;
  endtask

  // One clk_cfg edge of the master
  task automatic cfg_edge();
    // the write takes place at the edge that takes the later of AW and W
    if (awvalid && s_awready) begin
      aw_done = 1'b1;
      awvalid = 1'b0;
      lite_write_edge = core_edge;
    end
    if (wvalid && s_wready) begin
      w_done = 1'b1;
      wvalid = 1'b0;
      lite_write_edge = core_edge;
    end
    if (s_bvalid && !(busy && want_write && aw_done && w_done && !b_done)) begin
      report_error("AXI4-Lite BVALID without a write waiting for its response");
    end
    if (bready && s_bvalid) begin
      b_done = 1'b1;
      lite_bresp = s_bresp;
      bready = 1'b0;
    end
    if (arvalid && s_arready) begin
      ar_done = 1'b1;
      arvalid = 1'b0;
    end
    if (s_rvalid && !(busy && want_read && ar_done && !r_done)) begin
      report_error("AXI4-Lite RVALID without a read waiting for its data");
    end
    if (rready && s_rvalid) begin
      r_done = 1'b1;
      lite_rdata = s_rdata;
      lite_rresp = s_rresp;
      rready = 1'b0;
    end
    if (!busy && lite_request) begin
      start();
    end
    if (busy) begin
      if (want_write) begin
        if (!aw_done && !awvalid) begin
          if (aw_wait == 0) begin
            awvalid = 1'b1;
          end else begin
            aw_wait--;
          end
        end
        if (!w_done && !wvalid) begin
          if (w_wait == 0) begin
            wvalid = 1'b1;
          end else begin
            w_wait--;
          end
        end
        if (aw_done && w_done && !b_done && !bready) begin
          if (b_wait == 0) begin
            bready = 1'b1;
          end else begin
            b_wait--;
          end
        end
      end
      if (want_read) begin
        if (!ar_done && !arvalid) begin
          arvalid = 1'b1;
        end
        if (ar_done && !r_done && !rready) begin
          if (r_wait == 0) begin
            rready = 1'b1;
          end else begin
            r_wait--;
          end
        end
      end
      if ((!want_write || b_done) && (!want_read || r_done)) begin
        busy = 1'b0;
        lite_request = 1'b0;
        lite_aborted = 1'b0;
        lite_done = 1'b1;
        lite_transactions++;
      end
    end
  endtask

  // Drive just after the edge; sample the slave once its outputs have settled on them
  task automatic step();
    bit edge_is_cfg;
    bit changed;
    if (!rst_core_n || core_unknown) begin
      // a started transfer is lost; a request not yet started waits for the reset to end
      if (busy) begin
        busy = 1'b0;
        lite_request = 1'b0;
        lite_aborted = 1'b1;
        lite_done = 1'b1;
      end
      clear_outputs();
      phase_previous = 1'b0;
      released_for = 0;
      s_awready = 1'b0;
      s_wready = 1'b0;
      s_bvalid = 1'b0;
      s_arready = 1'b0;
      s_rvalid = 1'b0;
      return;
    end
    released_for++;
    edge_is_cfg = phase_previous;
    if (edge_is_cfg) begin
      cfg_edge();
    end
    #100ps;

    // slave outputs change only on clk_cfg edges
    changed = (awready != s_awready) || (wready != s_wready) || (bvalid != s_bvalid) || (arready != s_arready)
              || (rvalid != s_rvalid) || (bvalid && bresp != s_bresp) || (rvalid && (rdata != s_rdata || rresp != s_rresp));
    if (changed && !edge_is_cfg && released_for > 16 && rst_core_n) begin
      report_error($sformatf("AXI4-Lite slave output changed on a core edge that cfg_phase did not announce (ready %b%b%b valid %b%b, were %b%b%b %b%b)",
                             awready, wready, arready, bvalid, rvalid, s_awready, s_wready, s_arready, s_bvalid, s_rvalid));
    end
    s_awready = awready;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bresp = bresp;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rdata = rdata;
    s_rresp = rresp;
    phase_previous = cfg_phase;
  endtask

  initial begin
    clear_outputs();
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    busy = 1'b0;
    want_write = 1'b0;
    want_read = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    r_wait = 0;
    phase_previous = 1'b0;
    released_for = 0;
    s_awready = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bresp = '0;
    s_arready = 1'b0;
    s_rvalid = 1'b0;
    s_rdata = '0;
    s_rresp = '0;
    forever begin
      @(posedge clk_core);
      #50ps;
      step();
    end
  end

endmodule

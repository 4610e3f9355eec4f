// Crossing of the spill settings and status between clk_cfg and clk_mesh.
// Each direction is a four-phase request and acknowledge handshake whose data
// stays in a holding register while the request is up, and a new transfer
// starts as soon as the last one ends, so each side keeps getting the other's
// current values. A side that resets waits for the other's flag to fall and
// then carries on, which also hands a freshly reset mesh side the settings.

module btu_cfg_bridge (
  input  logic        scan_en,
  input  logic         clk_cfg,
  input  logic         cfg_reset,
  input  logic         clk_mesh,
  input  logic         mesh_reset,
  input  logic         core_settled,
  input  logic         settings_armed,

  // clk_cfg, from the registers
  input  logic [47:12] mem_base,
  input  logic [4:0]   mem_size_log2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  mem_read_offset,
  input  logic [31:0]  mem_write_offset_saved,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         error_clear,

  // clk_cfg, to the registers
  output logic [31:0]  mem_write_offset,
  output logic         spill_error,
  output logic [31:0]  error_offset,
  output logic [1:0]   error_resp,
  output logic         mesh_ready,

  // clk_mesh, to the spill engine
  output logic         settings_load,
  output logic [47:12] settings_base,
  output logic [4:0]   settings_size_log2,
  output logic [29:5]  settings_read_offset,
  output logic [29:5]  settings_write_offset,
  output logic         settings_error_clear,

  // clk_mesh, from the spill engine
  input  logic [29:5]  status_write_offset,
  input  logic         status_error,
  input  logic [29:5]  status_error_offset,
  input  logic [1:0]   status_error_resp,
  input  logic         status_ready
);

  // Settings, clk_cfg side
  logic         settings_req_q;
  logic         settings_ack_sync;
  logic         settings_send;
  logic         clear_pending_q;
  logic [47:12] hold_base_q;
  logic [4:0]   hold_size_log2_q;
  logic [29:5]  hold_read_offset_q;
  logic [29:5]  hold_write_offset_q;
  logic         hold_clear_q;

  // Settings, clk_mesh side
  logic         settings_req_sync;
  logic         settings_ack_q;
  logic         settings_take;
  logic         settings_load_q;
  logic         settings_clear_q;
  logic [47:12] base_q;
  logic [4:0]   size_log2_q;
  logic [29:5]  read_offset_q;
  logic [29:5]  write_offset_q;

  // Status, clk_mesh side
  logic         status_req_q;
  logic         status_ack_sync;
  logic         status_send;
  logic [29:5]  hold_status_offset_q;
  logic         hold_status_error_q;
  logic [29:5]  hold_status_error_offset_q;
  logic [1:0]   hold_status_resp_q;
  logic         hold_status_ready_q;

  // Status, clk_cfg side
  logic         status_req_sync;
  logic         status_ack_q;
  logic         status_take;
  logic         status_seen_q;
  logic         status_clear;
  logic [29:5]  write_offset_cfg_q;
  logic         error_cfg_q;
  logic [29:5]  error_offset_cfg_q;
  logic [1:0]   error_resp_cfg_q;
  logic         mesh_ready_cfg_q;

  // Next values, load enables and gated clocks of the gated banks
  logic [47:12] hold_base_next;
  logic [4:0]   hold_size_log2_next;
  logic [29:5]  hold_read_offset_next;
  logic [29:5]  hold_write_offset_next;
  logic         hold_clear_next;
  logic         hold_settings_load;
  logic         hold_settings_clock;
  logic [47:12] base_next;
  logic [4:0]   size_log2_next;
  logic [29:5]  read_offset_next;
  logic [29:5]  write_offset_next;
  logic         mesh_settings_load;
  logic         mesh_settings_clock;
  logic [29:5]  hold_status_offset_next;
  logic         hold_status_error_next;
  logic [29:5]  hold_status_error_offset_next;
  logic [1:0]   hold_status_resp_next;
  logic         hold_status_ready_next;
  logic         hold_status_load;
  logic         hold_status_clock;
  logic [29:5]  write_offset_cfg_next;
  logic         error_cfg_next;
  logic [29:5]  error_offset_cfg_next;
  logic [1:0]   error_resp_cfg_next;
  logic         mesh_ready_cfg_next;
  logic         cfg_status_load;
  logic         cfg_status_clock;

  // Handshake crossings
  btu_sync u_settings_req_sync (
    .clock    (clk_mesh),
    .data_in  (settings_req_q),
    .data_out (settings_req_sync)
  );

  btu_sync u_settings_ack_sync (
    .clock    (clk_cfg),
    .data_in  (settings_ack_q),
    .data_out (settings_ack_sync)
  );

  btu_sync u_status_req_sync (
    .clock    (clk_cfg),
    .data_in  (status_req_q),
    .data_out (status_req_sync)
  );

  btu_sync u_status_ack_sync (
    .clock    (clk_mesh),
    .data_in  (status_ack_q),
    .data_out (status_ack_sync)
  );

  // Settings request, raised again as soon as the acknowledge has fallen,
  // and only once the core side has been reset
  assign settings_send = ~settings_req_q & ~settings_ack_sync & settings_armed;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      settings_req_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      if (settings_send) begin
        settings_req_q <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_req_q <= 1'b0;
      end
      if (settings_send) begin
        clear_pending_q <= 1'b0;
      end else if (error_clear) begin
        clear_pending_q <= 1'b1;
      end
    end
  end

  // An error clear rides in exactly one transfer
  always_comb begin
    hold_base_next = hold_base_q;
    hold_size_log2_next = hold_size_log2_q;
    hold_read_offset_next = hold_read_offset_q;
    hold_write_offset_next = hold_write_offset_q;
    hold_clear_next = hold_clear_q;
    if (settings_send && !cfg_reset) begin
      hold_base_next = mem_base;
      hold_size_log2_next = mem_size_log2;
      hold_read_offset_next = mem_read_offset[29:5];
      hold_write_offset_next = mem_write_offset_saved[29:5];
      hold_clear_next = clear_pending_q | error_clear;
    end
  end

  assign hold_settings_load = settings_send & ~cfg_reset;

  btu_clock_gate u_hold_settings_gate (
    .clock       (clk_cfg),
    .enable      (hold_settings_load),
    .test_enable (scan_en),
    .gated_clock (hold_settings_clock)
  );

  always_ff @(posedge hold_settings_clock) begin
    if (hold_settings_load) begin
      hold_base_q <= hold_base_next;
      hold_size_log2_q <= hold_size_log2_next;
      hold_read_offset_q <= hold_read_offset_next;
      hold_write_offset_q <= hold_write_offset_next;
      hold_clear_q <= hold_clear_next;
    end
  end

  // Settings capture on clk_mesh
  assign settings_take = settings_req_sync & ~settings_ack_q;

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      settings_ack_q <= 1'b0;
      settings_load_q <= 1'b0;
      settings_clear_q <= 1'b0;
    end else begin
      settings_load_q <= settings_take;
      settings_clear_q <= settings_take & hold_clear_q;
      if (settings_take) begin
        settings_ack_q <= 1'b1;
      end else if (!settings_req_sync) begin
        settings_ack_q <= 1'b0;
      end
    end
  end

  always_comb begin
    base_next = base_q;
    size_log2_next = size_log2_q;
    read_offset_next = read_offset_q;
    write_offset_next = write_offset_q;
    if (settings_take && !mesh_reset) begin
      base_next = hold_base_q;
      size_log2_next = hold_size_log2_q;
      read_offset_next = hold_read_offset_q;
      write_offset_next = hold_write_offset_q;
    end
  end

  assign mesh_settings_load = settings_take & ~mesh_reset;

  btu_clock_gate u_mesh_settings_gate (
    .clock       (clk_mesh),
    .enable      (mesh_settings_load),
    .test_enable (scan_en),
    .gated_clock (mesh_settings_clock)
  );

  always_ff @(posedge mesh_settings_clock) begin
    if (mesh_settings_load) begin
      base_q <= base_next;
      size_log2_q <= size_log2_next;
      read_offset_q <= read_offset_next;
      write_offset_q <= write_offset_next;
    end
  end

  assign settings_load = settings_load_q;
  assign settings_base = base_q;
  assign settings_size_log2 = size_log2_q;
  assign settings_read_offset = read_offset_q;
  assign settings_write_offset = write_offset_q;
  assign settings_error_clear = settings_clear_q;

  // Status request. The holding register never loads during a mesh reset,
  // so a clk_cfg capture that still sees the old request gets stable data.
  assign status_send = ~status_req_q & ~status_ack_sync;

  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      status_req_q <= 1'b0;
    end else if (status_send) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_comb begin
    hold_status_offset_next = hold_status_offset_q;
    hold_status_error_next = hold_status_error_q;
    hold_status_error_offset_next = hold_status_error_offset_q;
    hold_status_resp_next = hold_status_resp_q;
    hold_status_ready_next = hold_status_ready_q;
    if (status_send && !mesh_reset) begin
      hold_status_offset_next = status_write_offset;
      hold_status_error_next = status_error;
      hold_status_error_offset_next = status_error_offset;
      hold_status_resp_next = status_error_resp;
      hold_status_ready_next = status_ready;
    end
  end

  assign hold_status_load = status_send & ~mesh_reset;

  btu_clock_gate u_hold_status_gate (
    .clock       (clk_mesh),
    .enable      (hold_status_load),
    .test_enable (scan_en),
    .gated_clock (hold_status_clock)
  );

  always_ff @(posedge hold_status_clock) begin
    if (hold_status_load) begin
      hold_status_offset_q <= hold_status_offset_next;
      hold_status_error_q <= hold_status_error_next;
      hold_status_error_offset_q <= hold_status_error_offset_next;
      hold_status_resp_q <= hold_status_resp_next;
      hold_status_ready_q <= hold_status_ready_next;
    end
  end

  // Status capture on clk_cfg
  assign status_take = status_req_sync & ~status_ack_q;

  // Status is kept at its reset values while the core side is in reset, in a
  // handshake of either side or in its settle. The first status after that
  // can have been loaded before the mesh side finished its part, so it is
  // acknowledged and dropped.
  assign status_clear = cfg_reset | ~core_settled;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      status_ack_q <= 1'b0;
    end else if (status_take) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (status_clear) begin
      status_seen_q <= 1'b0;
    end else if (status_take) begin
      status_seen_q <= 1'b1;
    end
  end

  always_comb begin
    write_offset_cfg_next = write_offset_cfg_q;
    error_cfg_next = error_cfg_q;
    error_offset_cfg_next = error_offset_cfg_q;
    error_resp_cfg_next = error_resp_cfg_q;
    mesh_ready_cfg_next = mesh_ready_cfg_q;
    if (status_clear) begin
      write_offset_cfg_next = '0;
      error_cfg_next = 1'b0;
      error_offset_cfg_next = '0;
      error_resp_cfg_next = '0;
      mesh_ready_cfg_next = 1'b0;
    end else if (status_take && status_seen_q) begin
      write_offset_cfg_next = hold_status_offset_q;
      error_cfg_next = hold_status_error_q;
      error_offset_cfg_next = hold_status_error_offset_q;
      error_resp_cfg_next = hold_status_resp_q;
      mesh_ready_cfg_next = hold_status_ready_q;
    end
  end

  assign cfg_status_load = status_clear | (status_take & status_seen_q);

  btu_clock_gate u_cfg_status_gate (
    .clock       (clk_cfg),
    .enable      (cfg_status_load),
    .test_enable (scan_en),
    .gated_clock (cfg_status_clock)
  );

  always_ff @(posedge cfg_status_clock) begin
    if (cfg_status_load) begin
      write_offset_cfg_q <= write_offset_cfg_next;
      error_cfg_q <= error_cfg_next;
      error_offset_cfg_q <= error_offset_cfg_next;
      error_resp_cfg_q <= error_resp_cfg_next;
      mesh_ready_cfg_q <= mesh_ready_cfg_next;
    end
  end

  assign mem_write_offset = {2'd0, write_offset_cfg_q, 5'd0};
  assign spill_error = error_cfg_q;
  assign error_offset = {2'd0, error_offset_cfg_q, 5'd0};
  assign error_resp = error_resp_cfg_q;
  // Not ready also in the clk_cfg cycle in which the core side leaves its settled state
  assign mesh_ready = mesh_ready_cfg_q & core_settled;

  // Each gate is open whenever its bank would change
  property bridge_hold_settings_gate_open;
    @(posedge clk_cfg)
      ({hold_base_next, hold_size_log2_next, hold_read_offset_next, hold_write_offset_next, hold_clear_next}
       != {hold_base_q, hold_size_log2_q, hold_read_offset_q, hold_write_offset_q, hold_clear_q}) |-> hold_settings_load;
  endproperty

  assert property (bridge_hold_settings_gate_open);

  property bridge_cfg_status_gate_open;
    @(posedge clk_cfg)
      ({write_offset_cfg_next, error_cfg_next, error_offset_cfg_next, error_resp_cfg_next, mesh_ready_cfg_next}
       != {write_offset_cfg_q, error_cfg_q, error_offset_cfg_q, error_resp_cfg_q, mesh_ready_cfg_q}) |-> cfg_status_load;
  endproperty

  assert property (bridge_cfg_status_gate_open);

  property bridge_mesh_settings_gate_open;
    @(posedge clk_mesh)
      ({base_next, size_log2_next, read_offset_next, write_offset_next}
       != {base_q, size_log2_q, read_offset_q, write_offset_q}) |-> mesh_settings_load;
  endproperty

  assert property (bridge_mesh_settings_gate_open);

  property bridge_hold_status_gate_open;
    @(posedge clk_mesh)
      ({hold_status_offset_next, hold_status_error_next, hold_status_error_offset_next, hold_status_resp_next, hold_status_ready_next}
       != {hold_status_offset_q, hold_status_error_q, hold_status_error_offset_q, hold_status_resp_q, hold_status_ready_q}) |-> hold_status_load;
  endproperty

  assert property (bridge_hold_status_gate_open);

endmodule

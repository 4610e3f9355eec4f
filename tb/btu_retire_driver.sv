// Retirement bus driver: four lanes a core cycle, held back by retire_stall

module btu_retire_driver
  import btu_model_pkg::*;
  import btu_check_pkg::*;
  import btu_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         retire_stall,
  output logic [3:0]   retire_valid,
  output logic [183:0] retire_source,
  output logic [183:0] retire_target,
  output logic [11:0]  retire_type,
  output logic [3:0]   retire_thread
);

  bit stall_level;
  int stall_count;
  int high_index;
  int busy_in_high;
  bit bus_busy;
  bit stall_was_high;

  // Retirement flops see the stall of the cycle that ends at their edge, so
  // the bus driven after edge e follows the stall value sampled after edge e-1.
  // The bus may carry records in the first stall_cycles cycles of stall.
  task automatic step();
    btu_record_t lanes [$];
    bit allowed;
    int accept;
    int lbr;

    // stall window bookkeeping, as the design samples the bus
    if (stall_level) begin
      high_index++;
    end else begin
      high_index = 0;
      busy_in_high = 0;
    end
    if (stall_level && bus_busy) begin
      busy_in_high++;
      if (high_index > stall_cycles) begin
        report_error($sformatf("retirement delivered records in stall cycle %0d", high_index));
      end
    end
    if (stall_level && high_index == stall_cycles && busy_in_high == stall_cycles) begin
      stall_windows_full++;
    end
    if (high_index > stall_run_longest) begin
      stall_run_longest = high_index;
    end

    // records already written to the ring
    if (latency_on) begin
      longint written;
      written = longint'(btu_probe_pkg::ring_bytes_written) - latency_base;
      while (latency_ends.size() > 0 && written >= latency_ends[0]) begin
        longint latency;
        latency = core_edge - latency_edges[0];
        if (latency > latency_max) begin
          latency_max = latency;
        end
        latency_count++;
        void'(latency_ends.pop_front());
        void'(latency_edges.pop_front());
      end
    end

    // stall as the retirement flops saw it at this edge
    if (stall_level) begin
      stall_count++;
    end else begin
      stall_count = 0;
    end
    allowed = stall_count < stall_cycles;
    if (reset_event) begin
      handshake_pending = 1'b1;
      stall_was_high = 1'b0;
      reset_event = 1'b0;
    end
    if (handshake_pending) begin
      if (stall_level) begin
        stall_was_high = 1'b1;
      end else if (stall_was_high) begin
        handshake_pending = 1'b0;
      end
    end
    stall_level = retire_stall;

    if (allowed && traffic_on && traffic_slots > 0) begin
      traffic.next_cycle(core_edge + 1, last_busy_edge, lanes);
      traffic_slots--;
    end

    // idle lanes carry noise
    for (int lane = 0; lane < 4; lane++) begin
      retire_source[46*lane +: 46] = 46'(random.next64());
      retire_target[46*lane +: 46] = 46'(random.next64());
      retire_type[3*lane +: 3] = 3'(random.next64());
      retire_thread[lane] = random.below(2) == 1;
    end
    retire_valid = '0;
    foreach (lanes[i]) begin
      int lane;
      lane = lanes[i].lane;
      retire_valid[lane] = 1'b1;
      retire_source[46*lane +: 46] = lanes[i].source;
      retire_target[46*lane +: 46] = lanes[i].target;
      retire_type[3*lane +: 3] = lanes[i].kind;
      retire_thread[lane] = lanes[i].thread;
    end

    if (lanes.size() > 0) begin
      accept = accept_mode;
      if (!rst_core_n) begin
        accept = MUST_NOT;
      end
      if (handshake_pending && accept == MUST) begin
        accept = MAY;
      end
      if (accept == MUST) begin
        lbr = lbr_mode;
      end else if (accept == MAY) begin
        lbr = (lbr_mode == MUST_NOT) ? MUST_NOT : MAY;
      end else begin
        lbr = MUST_NOT;
      end
      scoreboard.add_cycle(lanes, accept, lbr, generation);
      if (reader != null) begin
        reader.add_cycle(lanes, accept, lbr, generation);
      end
      records_driven += lanes.size();
      busy_cycles++;
      last_busy_edge = core_edge + 1;
      if (accept != MUST_NOT) begin
        live_compressor.compress(lanes, 16'(core_edge + 1));
        foreach (live_compressor.packets[i]) begin
          live_stream.append(live_compressor.packets[i]);
        end
      end
      if (latency_on) begin
        latency_ends.push_back(live_stream.position);
        latency_edges.push_back(core_edge + 1);
      end
    end
    bus_busy = lanes.size() > 0;
  endtask

  initial begin
    retire_valid = '0;
    retire_source = '0;
    retire_target = '0;
    retire_type = '0;
    retire_thread = '0;
    stall_level = 1'b1;
    stall_count = 0;
    high_index = 0;
    busy_in_high = 0;
    bus_busy = 1'b0;
    stall_was_high = 1'b0;
    forever begin
      @(posedge clk_core);
      #50ps;
      step();
    end
  end

endmodule

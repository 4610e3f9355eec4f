// AXI4 write slave with memory: ready patterns, response delays, error responses and burst checks

module btu_axi_slave
  import btu_check_pkg::*;
  import btu_tb_pkg::*;
(
  input  logic         clk_mesh,
  input  logic         rst_mesh_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam bit [255:0] POISON = {8{32'hdeadbeef}};

  btu_burst   address_queue [$];
  btu_burst   response_queue [$];
  bit [255:0] beat_data [$];
  bit         beat_last [$];
  longint     error_edges [$];
  longint     recent_ends [$];

  // design outputs as sampled after the last edge
  bit         s_awvalid;
  bit [47:0]  s_awaddr;
  bit [7:0]   s_awlen;
  bit         s_wvalid;
  bit [255:0] s_wdata;
  bit         s_wlast;
  bit         s_bready;

  bit         aw_pending;
  int         aw_tag;
  bit         reset_seen;
  int         sink_bursts;
  int         sink_lasts;
  int         sink_responses;

  always @(negedge rst_mesh_n) begin
    reset_seen = 1'b1;
  end

  function automatic void store(btu_burst b, bit good);
    for (int k = 0; k < b.beats; k++) begin
      longint word;
      word = longint'((ring_base + 48'(b.offset)) >> 5) + k;
      memory[word] = good ? b.data[k] : POISON;
    end
    memory_writes += b.beats;
  endfunction

  function automatic void complete(btu_burst b);
    bit [7:0] bytes [$];
    if (b.tag < error_count_axi) begin
      // collected after an error: never committed, sent again later
      store(b, 1'b0);
      return;
    end
    if (b.resp != 2'b00) begin
      error_count_axi++;
      error_offset = b.offset;
      error_resp = b.resp;
      error_edges.push_back(mesh_edge);
      if (b.offset != commit_next) begin
        report_error($sformatf("failing burst at offset %0h, committed data ends at %0h", b.offset, commit_next));
      end
      issue_next = b.offset;
      store(b, 1'b0);
      return;
    end
    if (b.offset != commit_next) begin
      report_error($sformatf("committed burst at offset %0h, but committed data ends at %0h", b.offset, commit_next));
    end
    store(b, 1'b1);
    for (int k = 0; k < b.beats; k++) begin
      for (int i = 0; i < 32; i++) begin
        bytes.push_back(b.data[k][8*i +: 8]);
      end
    end
    commit_next = (b.offset + 32 * b.beats) % ring_size;
    commit_total += 32 * b.beats;
    recent_ends.push_back(b.offset);
    if (recent_ends.size() > 4) begin
      void'(recent_ends.pop_front());
    end
    scoreboard.push_bytes(bytes);
  endfunction

  function automatic void accept_address(bit [47:0] address, bit [7:0] length, int tag);
    btu_burst b;
    longint bytes;
    longint offset;
    longint used;
    bytes = 32 * (longint'(length) + 1);
    offset = longint'(address) - longint'(ring_base);
    if (length > 8'd15) begin
      report_error($sformatf("AWLEN %0d above 15", length));
    end
    if (address[4:0] != 5'd0) begin
      report_error($sformatf("AWADDR %h not aligned to 32 bytes", address));
    end
    if (offset < 0 || offset + bytes > ring_size) begin
      report_error($sformatf("burst %h + %0d bytes outside the ring %h + %0d", address, bytes, ring_base, ring_size));
    end
    if ((address >> 12) != ((address + 48'(bytes) - 48'd1) >> 12)) begin
      report_error($sformatf("burst %h + %0d bytes crosses a 4 KB boundary", address, bytes));
    end
    if ((address >> 9) != ((address + 48'(bytes) - 48'd1) >> 9)) begin
      report_error($sformatf("burst %h + %0d bytes crosses a 512-byte boundary", address, bytes));
    end
    used = ((offset - read_offset_latest) % ring_size + ring_size) % ring_size;
    if (bytes > ring_size - used - 32) begin
      report_error($sformatf("burst at offset %0h (%0d bytes) overwrites unread data (read offset %0h)",
                             offset, bytes, read_offset_latest));
    end
    if (tag == error_count_axi && !issue_known) begin
      // first burst after a mesh reset: at one of the last committed burst ends
      longint back;
      back = ((commit_next - offset) % ring_size + ring_size) % ring_size;
      if (back > 32 * 48 || (back != 0 && !(offset inside {recent_ends}))) begin
        report_error($sformatf("first burst after a mesh reset at offset %0h, committed data ends at %0h", offset, commit_next));
      end else begin
        commit_total -= back;
        epoch_commit_base -= back;
        commit_next = offset;
        issue_next = offset;
      end
    end
    if (tag == error_count_axi) begin
      if (issue_known && offset != issue_next) begin
        report_error($sformatf("burst at offset %0h, the next offset in sequence is %0h", offset, issue_next));
      end
      issue_next = (offset + bytes) % ring_size;
      issue_known = 1'b1;
    end
    b = new();
    b.offset = offset;
    b.address = address;
    b.beats = int'(length) + 1;
    b.tag = tag;
    if (b.beats <= 16) begin
      burst_lengths[b.beats]++;
    end
    last_aw_edge = mesh_edge;
    b.number = bursts;
    bursts++;
    outstanding++;
    address_queue.push_back(b);
  endfunction

  function automatic void match_beats();
    while (address_queue.size() > 0 && beat_data.size() > 0) begin
      btu_burst b;
      bit last;
      b = address_queue[0];
      b.data.push_back(beat_data.pop_front());
      last = beat_last.pop_front();
      if (last != (b.data.size() == b.beats)) begin
        report_error($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, b.data.size(), b.beats));
      end
      if (b.data.size() == b.beats) begin
        void'(address_queue.pop_front());
        b.due = mesh_edge + random.range(b_delay_low, b_delay_high);
        response_queue.push_back(b);
      end
    end
  endfunction

  task automatic step();
    bit aw_taken;
    bit w_taken;

    if (!rst_mesh_n || reset_seen || slave_mode == SLAVE_OFF) begin
      address_queue.delete();
      response_queue.delete();
      beat_data.delete();
      beat_last.delete();
      outstanding = 0;
      beats_in_burst = 0;
      aw_pending = 1'b0;
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      bresp = 2'b00;
      s_awvalid = 1'b0;
      s_wvalid = 1'b0;
      s_bready = 1'b0;
      reset_seen = !rst_mesh_n;
      sink_bursts = 0;
      sink_lasts = 0;
      sink_responses = 0;
      return;
    end

    // before the bench knows the block's state: take every burst and answer OKAY
    if (slave_mode == SLAVE_SINK) begin
      if (bvalid && s_bready) begin
        bvalid = 1'b0;
        sink_responses++;
      end
      if (s_awvalid && awready) begin
        sink_bursts++;
      end
      if (s_wvalid && wready && s_wlast) begin
        sink_lasts++;
      end
      awready = 1'b1;
      wready = 1'b1;
      if (!bvalid && sink_responses < sink_bursts && sink_responses < sink_lasts) begin
        bvalid = 1'b1;
        bresp = 2'b00;
      end
      #100ps;
      s_awvalid = awvalid;
      s_wvalid = wvalid;
      s_wlast = wlast;
      s_bready = bready;
      return;
    end

    // transfers at this edge
    if (bvalid && s_bready) begin
      btu_burst b;
      b = response_queue.pop_front();
      outstanding--;
      complete(b);
      bvalid = 1'b0;
    end
    aw_taken = s_awvalid && awready;
    if (aw_taken) begin
      accept_address(s_awaddr, s_awlen, aw_tag);
      aw_pending = 1'b0;
    end
    w_taken = s_wvalid && wready;
    if (w_taken) begin
      beat_data.push_back(s_wdata);
      beat_last.push_back(s_wlast);
      beats_total++;
      if (drain_on) begin
        if (drain_beats == 0) begin
          drain_first = mesh_edge;
        end
        drain_beats++;
        drain_last = mesh_edge;
      end
    end
    match_beats();
    beats_in_burst = (address_queue.size() > 0) ? address_queue[0].data.size() : 0;

    // own outputs
    awready = random.percent(aw_ready_percent);
    if (w_stall_every > 0 && mesh_edge % w_stall_every == 0) begin
      wready = 1'b0;
    end else begin
      wready = random.percent(w_ready_percent);
    end
    if (!bvalid && response_queue.size() > 0 && response_queue[0].due <= mesh_edge && (!b_hold || b_pass > 0)) begin
      btu_burst b;
      b = response_queue[0];
      b.resp = 2'b00;
      if (b_hold) begin
        b_pass--;
      end
      if (b_force.size() > 0) begin
        b.resp = b_force.pop_front();
      end
      if (b.tag == error_count_axi && inject_after.size() > 0 && b.number >= inject_after[0]) begin
        b.resp = inject_resp.pop_front();
        void'(inject_after.pop_front());
      end
      bvalid = 1'b1;
      bresp = b.resp;
    end

    // design outputs once they have settled on ours
    #100ps;
    // a valid must hold with stable payload until it is taken
    // A mesh reset that falls in this wait clears the valids at once, as AXI4 allows.
    if (rst_mesh_n && s_awvalid && !aw_taken && (!awvalid || awaddr != s_awaddr || awlen != s_awlen)) begin
      report_error("AWVALID dropped or AW payload changed before AWREADY");
    end
    if (rst_mesh_n && s_wvalid && !w_taken && (!wvalid || wdata != s_wdata || wlast != s_wlast)) begin
      report_error("WVALID dropped or W payload changed before WREADY");
    end

    // design outputs for the next edge
    s_awvalid = awvalid;
    s_awaddr = awaddr;
    s_awlen = awlen;
    s_wvalid = wvalid;
    s_wdata = wdata;
    s_wlast = wlast;
    s_bready = bready;
    if (s_awvalid && !aw_pending) begin
      int tag;
      tag = 0;
      foreach (error_edges[i]) begin
        if (error_edges[i] <= mesh_edge - 2) begin
          tag++;
        end
      end
      aw_pending = 1'b1;
      aw_tag = tag;
      if (tag > restart_count && tag == error_count_axi) begin
        report_error("a new burst started while the error was not cleared");
      end
    end

  endtask

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    s_awvalid = 1'b0;
    s_awaddr = '0;
    s_awlen = '0;
    s_wvalid = 1'b0;
    s_wdata = '0;
    s_wlast = 1'b0;
    s_bready = 1'b0;
    aw_pending = 1'b0;
    aw_tag = 0;
    reset_seen = 1'b0;
    sink_bursts = 0;
    sink_lasts = 0;
    sink_responses = 0;
    forever begin
      @(posedge clk_mesh);
      #50ps;
      step();
    end
  end

endmodule

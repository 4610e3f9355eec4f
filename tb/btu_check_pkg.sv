// Trace checker: decodes the stream committed to memory and compares it with the retired records

package btu_check_pkg;

  import btu_model_pkg::*;

  // Whether a record must reach the trace
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int MUST_NOT = 2;

  int unsigned error_count = 0;
  string       run_name = "";

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH ERROR [%s] at %0.3f ns: %s", run_name, $realtime, text);
    end else if (error_count == 26) begin
      $display("BENCH ERROR [%s]: further errors not shown", run_name);
    end
  endfunction

  typedef struct {
    btu_record_t record;
    int          accept;
    int          lbr;
    int          generation;
    bit          first_in_cycle;
    int          cycle_size;
  } btu_retired_t;

  class btu_checker;
    btu_program     image;
    btu_compressor  compressor;
    btu_decoder     decoder;
    btu_retired_t   records [$];

    // stream position of the current epoch
    bit [7:0]       buffer [$];
    longint         position;
    int             pad_run;
    bit             in_segment;
    int             next;
    int             last_index;
    btu_packet_t    expected [$];
    int             expected_position;

    // design cycle = bench core edge - offset, learned after each core reset
    bit             offset_known;
    longint         offset;
    longint         offset_low;
    longint         offset_high;

    // flush requests (core edges) and the idle timeout in force
    longint         flush_edges [$];
    int             timeout;

    bit             halted;
    longint         packets_checked;
    longint         pads_seen;
    int             discontinuities;
    int             records_skipped;
    int             lbr_floor;

    function new(btu_program program_image);
      image = program_image;
      compressor = new();
      decoder = new(program_image);
      position = 0;
      pad_run = 0;
      in_segment = 1'b0;
      next = 0;
      last_index = -1;
      expected_position = 0;
      offset_known = 1'b0;
      offset = 0;
      offset_low = 0;
      offset_high = 0;
      timeout = 4096;
      halted = 1'b0;
      packets_checked = 0;
      pads_seen = 0;
      discontinuities = 0;
      records_skipped = 0;
      lbr_floor = 0;
    endfunction

    function void fail(string text);
      report_error(text);
      if (!halted) begin
        $display("BENCH ERROR [%s]: trace checking stops here (next record %0d of %0d, epoch byte %0d)",
                 run_name, next, records.size(), position);
      end
      halted = 1'b1;
    endfunction

    // Core reset released at this core edge: the cycle counter restarts
    function void core_reset_released(longint at);
      offset_known = 1'b0;
      offset_low = at - 1;
      offset_high = at + 12;
      lbr_floor = records.size();
    endfunction

    function void add_cycle(btu_record_t lanes [$], int accept, int lbr, int generation);
      foreach (lanes[i]) begin
        btu_retired_t r;
        r.record = lanes[i];
        r.accept = accept;
        r.lbr = lbr;
        r.generation = generation;
        r.first_in_cycle = (i == 0);
        r.cycle_size = lanes.size();
        records.push_back(r);
      end
    endfunction

    function void add_flush(longint at);
      flush_edges.push_back(at);
    endfunction

    function string record_text(int index);
      btu_record_t r;
      if (index < 0 || index >= records.size()) begin
        return "none";
      end
      r = records[index].record;
      return $sformatf("#%0d edge %0d lane %0d thread %0d type %0d %h -> %h accept %0d",
                       index, r.cycle, r.lane, r.thread, r.kind, r.source, r.target, records[index].accept);
    endfunction

    // Bytes committed to memory, in stream order
    function void push_bytes(bit [7:0] data [$]);
      if (halted) begin
        return;
      end
      foreach (data[i]) begin
        buffer.push_back(data[i]);
      end
      parse();
    endfunction

    function void parse();
      while (!halted && buffer.size() > 0) begin
        btu_packet_t packet;
        longint start;
        int length;
        if (buffer[0] == PAD) begin
          void'(buffer.pop_front());
          position++;
          pad_run++;
          pads_seen++;
          if (pad_run >= 32) begin
            fail("32 or more PAD bytes in a row");
          end
          continue;
        end
        length = packet_length(buffer[0]);
        if (buffer.size() < length) begin
          break;
        end
        packet = '0;
        packet.length = 4'(length);
        for (int j = 0; j < length; j++) begin
          packet.bytes[8*j +: 8] = buffer.pop_front();
        end
        start = position;
        position += length;
        handle(packet, start);
        pad_run = 0;
      end
    endfunction

    function bit [15:0] design_cycle(int index);
      return 16'(records[index].record.cycle - offset);
    endfunction

    function void start_group(int index);
      btu_record_t group [$];
      for (int k = index; k < index + records[index].cycle_size; k++) begin
        group.push_back(records[k].record);
      end
      compressor.compress(group, design_cycle(index));
      expected = compressor.packets;
      expected_position = 0;
    endfunction

    function bit can_skip(int from, int upto);
      for (int k = from; k < upto; k++) begin
        if (records[k].accept == MUST && records[k].generation >= records[upto].generation) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // First record after a discontinuity: thread, class, full target and cycle
    function int find_start(btu_decoded_t d);
      int max_generation;
      longint candidate;
      max_generation = records.size() > 0 ? records[records.size() - 1].generation : 0;
      for (int j = next; j < records.size(); j++) begin
        btu_record_t r;
        if (j > next && records[j - 1].accept == MUST && records[j - 1].generation >= max_generation) begin
          break;
        end
        if (!records[j].first_in_cycle) begin
          continue;
        end
        r = records[j].record;
        if (r.thread != d.thread || class_of(r.kind) != d.class_code || r.target != d.target) begin
          continue;
        end
        candidate = offset;
        if (offset_known) begin
          if (16'(r.cycle - offset) != d.cycle) begin
            continue;
          end
        end else begin
          candidate = r.cycle - longint'(d.cycle);
          while (candidate + 65536 <= offset_high) begin
            candidate += 65536;
          end
          if (candidate < offset_low || candidate > offset_high) begin
            continue;
          end
        end
        if (!can_skip(next, j)) begin
          continue;
        end
        offset = candidate;
        offset_known = 1'b1;
        return j;
      end
      return -1;
    endfunction

    // PAD bytes before a packet must follow a flush request
    function void check_pads(int pads, longint packet_start, int index);
      longint a;
      longint b;
      bit may_flush;
      bit must_flush;
      bit aligned;
      if (last_index < 0) begin
        if (pads > 0) begin
          fail($sformatf("%0d PAD bytes before the first packet of an epoch", pads));
        end
        return;
      end
      if (pads > 0 && packet_start % 32 != 0) begin
        fail($sformatf("PAD bytes end at epoch byte %0d, inside a word", packet_start));
        return;
      end
      a = records[last_index].record.cycle;
      b = records[index].record.cycle;
      aligned = ((packet_start - pads) % 32) == 0;
      may_flush = 1'b0;
      must_flush = 1'b0;
      foreach (flush_edges[i]) begin
        if (flush_edges[i] >= a - 4 && flush_edges[i] <= b + 4) begin
          may_flush = 1'b1;
        end
        if (flush_edges[i] > a + 20 && flush_edges[i] < b - 20) begin
          must_flush = 1'b1;
        end
      end
      if (timeout != 0) begin
        if (b - a >= timeout - 24) begin
          may_flush = 1'b1;
        end
        if (b - a > timeout + 24) begin
          must_flush = 1'b1;
        end
      end
      if (pads > 0 && !may_flush) begin
        fail($sformatf("%0d PAD bytes between %s and %s without a flush request", pads,
                       record_text(last_index), record_text(index)));
      end
      if (pads == 0 && must_flush && !aligned) begin
        fail($sformatf("no PAD bytes after a flush request between %s and %s (partial word at epoch byte %0d)",
                       record_text(last_index), record_text(index), packet_start));
      end
    endfunction

    function void compare(btu_packet_t packet, btu_decoded_t d, int index);
      btu_record_t r;
      r = records[index].record;
      if (records[index].accept == MUST_NOT) begin
        fail($sformatf("record retired while tracing was off reached the trace: %s", record_text(index)));
        return;
      end
      if (expected_position >= expected.size()) begin
        fail("internal: no expected packet");
        return;
      end
      if (packet != expected[expected_position]) begin
        fail($sformatf("packet %s differs from the model's %s for %s (epoch byte %0d)",
                       packet_text(packet), packet_text(expected[expected_position]), record_text(index), position));
        return;
      end
      if (d.thread != r.thread || d.class_code != class_of(r.kind) || d.target != r.target
          || (d.source_known && d.source != r.source) || (d.kind_known && d.kind != r.kind)
          || d.cycle != design_cycle(index)) begin
        fail($sformatf("decoded record (thread %0d class %0d %h -> %h cycle %0d) differs from %s",
                       d.thread, d.class_code, d.source, d.target, d.cycle, record_text(index)));
        return;
      end
      packets_checked++;
      expected_position++;
      last_index = index;
      next = index + 1;
    endfunction

    function void handle(btu_packet_t packet, longint start);
      btu_decoded_t d;
      bit [7:0] header;
      header = packet.bytes[7:0];
      if (header[7:6] == 2'd3) begin
        int j;
        if (in_segment && expected_position < expected.size()) begin
          fail($sformatf("discontinuity before the rest of the cycle of %s", record_text(next)));
          return;
        end
        if (!decoder.decode(packet, d)) begin
          fail($sformatf("undecodable packet %s at epoch byte %0d: %s", packet_text(packet), start, decoder.error));
          return;
        end
        j = find_start(d);
        if (j < 0) begin
          fail($sformatf("discontinuity packet %s (thread %0d class %0d target %h cycle %0d) matches no retired record; next expected %s",
                         packet_text(packet), d.thread, d.class_code, d.target, d.cycle, record_text(next)));
          return;
        end
        check_pads(pad_run, start, j);
        records_skipped += j - next;
        discontinuities++;
        next = j;
        in_segment = 1'b1;
        compressor.discontinuity();
        start_group(j);
        compare(packet, d, j);
        return;
      end
      if (!in_segment) begin
        fail($sformatf("packet %s at epoch byte %0d comes before any discontinuity", packet_text(packet), start));
        return;
      end
      if (expected_position >= expected.size()) begin
        if (next >= records.size()) begin
          fail($sformatf("packet %s at epoch byte %0d has no retired record left", packet_text(packet), start));
          return;
        end
        check_pads(pad_run, start, next);
        start_group(next);
      end else if (pad_run > 0) begin
        fail("PAD bytes inside the packets of one cycle");
        return;
      end
      if (!decoder.decode(packet, d)) begin
        fail($sformatf("undecodable packet %s at epoch byte %0d for %s: %s", packet_text(packet), start,
                       record_text(next), decoder.error));
        return;
      end
      compare(packet, d, next);
    endfunction

    // The stream of this epoch ends (reset); a cut packet must be a prefix of the next one
    function void end_epoch();
      if (!halted && buffer.size() > 0) begin
        btu_packet_t want;
        bit found;
        found = 1'b0;
        if (in_segment && expected_position < expected.size()) begin
          want = expected[expected_position];
          found = 1'b1;
        end else if (in_segment && next < records.size() && records[next].first_in_cycle) begin
          start_group(next);
          want = expected[0];
          found = 1'b1;
        end
        if (!found) begin
          fail($sformatf("%0d bytes at the end of an epoch that belong to no packet", buffer.size()));
        end else begin
          foreach (buffer[i]) begin
            if (i >= int'(want.length) || buffer[i] != want.bytes[8*i +: 8]) begin
              fail($sformatf("bytes at the end of an epoch are not the start of the next packet %s (stale data)",
                             packet_text(want)));
              break;
            end
          end
        end
      end
      buffer.delete();
      position = 0;
      pad_run = 0;
      in_segment = 1'b0;
      expected.delete();
      expected_position = 0;
      last_index = -1;
    endfunction

    // Records that must be in the trace but were not decoded
    function int missing();
      int count;
      count = 0;
      for (int k = next; k < records.size(); k++) begin
        if (records[k].accept == MUST) begin
          count++;
        end
      end
      return count;
    endfunction

    function void final_check();
      int count;
      if (halted) begin
        return;
      end
      if (buffer.size() > 0) begin
        fail($sformatf("%0d bytes of an unfinished packet at the end of the trace", buffer.size()));
      end
      if (in_segment && expected_position < expected.size()) begin
        fail($sformatf("the cycle of %s is cut short", record_text(next)));
      end
      count = missing();
      if (count > 0) begin
        for (int k = next; k < records.size(); k++) begin
          if (records[k].accept == MUST) begin
            fail($sformatf("%0d records lost, the first %s", count, record_text(k)));
            break;
          end
        end
      end
    endfunction

    // Newest first, the records that the LBR holds; returns 0 when unsure
    function bit lbr_expected(int depth, output btu_record_t entries [$]);
      entries.delete();
      for (int k = records.size() - 1; k >= lbr_floor && entries.size() < depth; k--) begin
        if (records[k].lbr == MAY) begin
          return 1'b0;
        end
        if (records[k].lbr == MUST) begin
          entries.push_back(records[k].record);
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage

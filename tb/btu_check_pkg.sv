// Trace checker: decodes the stream committed to memory and compares it with the retired records

package btu_check_pkg;

  import btu_model_pkg::*;

  // Whether a record must reach the trace
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int MUST_NOT = 2;

  // Alignments of the stream to the retired records that may stay open at once
  localparam int ALIGNMENT_LIMIT = 32;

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

  // A start record for the first packet after a discontinuity, with the offset it implies
  typedef struct {
    int     index;
    longint offset;
  } btu_start_t;

  typedef class btu_checker;

  // One way of matching the stream to the retired records. The first packet
  // after a core reset can fit several records of one thread with the same
  // class and target a few cycles apart, because the cycle offset is known
  // only to a window then. Each fit is followed as its own alignment, and an
  // alignment is dropped on its first error, so a wrong fit never decides.
  class btu_alignment;
    btu_checker     owner;
    btu_compressor  compressor;
    int             next;
    int             last_index;
    bit             in_segment;
    btu_packet_t    expected [$];
    int             expected_position;

    // design cycle = bench core edge - offset
    bit             offset_known;
    longint         offset;

    longint         packets_checked;
    int             discontinuities;
    int             records_skipped;
    string          errors [$];

    function new(btu_checker parent);
      owner = parent;
      compressor = new();
      next = 0;
      last_index = -1;
      in_segment = 1'b0;
      expected_position = 0;
      offset_known = 1'b0;
      offset = 0;
      packets_checked = 0;
      discontinuities = 0;
      records_skipped = 0;
    endfunction

    function btu_alignment copy();
      btu_alignment other;
      other = new(owner);
      other.compressor.last_target = compressor.last_target;
      other.compressor.stack = compressor.stack;
      other.compressor.pointer = compressor.pointer;
      other.compressor.depth = compressor.depth;
      other.compressor.pending = compressor.pending;
      other.compressor.full_target = compressor.full_target;
      other.compressor.reference = compressor.reference;
      other.compressor.packets = compressor.packets;
      other.next = next;
      other.last_index = last_index;
      other.in_segment = in_segment;
      other.expected = expected;
      other.expected_position = expected_position;
      other.offset_known = offset_known;
      other.offset = offset;
      other.packets_checked = packets_checked;
      other.discontinuities = discontinuities;
      other.records_skipped = records_skipped;
      other.errors = errors;
      return other;
    endfunction

    // Same position and model state; only stack entries below the depth count
    function bit same_as(btu_alignment other);
      if (next != other.next || last_index != other.last_index || in_segment != other.in_segment
          || expected_position != other.expected_position || expected != other.expected
          || offset_known != other.offset_known || (offset_known && offset != other.offset)) begin
        return 1'b0;
      end
      if (compressor.last_target != other.compressor.last_target || compressor.pointer != other.compressor.pointer
          || compressor.depth != other.compressor.depth || compressor.pending != other.compressor.pending
          || compressor.full_target != other.compressor.full_target
          || compressor.reference != other.compressor.reference) begin
        return 1'b0;
      end
      for (int t = 0; t < 2; t++) begin
        for (int k = 1; k <= int'(compressor.depth[t]); k++) begin
          int slot;
          slot = (int'(compressor.pointer[t]) + 32 - k) % 32;
          if (compressor.stack[t][slot] != other.compressor.stack[t][slot]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function bit failed();
      return errors.size() > 0;
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function void core_reset_released();
      offset_known = 1'b0;
    endfunction

    function string record_text(int index);
      return owner.record_text(index);
    endfunction

    function bit [15:0] design_cycle(int index);
      return 16'(owner.records[index].record.cycle - offset);
    endfunction

    function void start_group(int index);
      btu_record_t group [$];
      for (int k = index; k < index + owner.records[index].cycle_size; k++) begin
        group.push_back(owner.records[k].record);
      end
      compressor.compress(group, design_cycle(index));
      expected = compressor.packets;
      expected_position = 0;
    endfunction

    function bit can_skip(int from, int upto);
      for (int k = from; k < upto; k++) begin
        if (owner.records[k].accept == MUST && owner.records[k].generation >= owner.records[upto].generation) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Every record that can be the first after a discontinuity: thread, class, full target and cycle
    function void find_start(btu_decoded_t d, output btu_start_t starts [$]);
      int max_generation;
      longint candidate;
      longint low;
      longint high;
      starts.delete();
      max_generation = owner.records.size() > 0 ? owner.records[owner.records.size() - 1].generation : 0;
      for (int j = next; j < owner.records.size(); j++) begin
        btu_record_t r;
        btu_start_t start;
        if (j > next && owner.records[j - 1].accept == MUST && owner.records[j - 1].generation >= max_generation) begin
          break;
        end
        if (!owner.records[j].first_in_cycle) begin
          continue;
        end
        r = owner.records[j].record;
        if (r.thread != d.thread || class_of(r.kind) != d.class_code || r.target != d.target) begin
          continue;
        end
        candidate = offset;
        if (offset_known && owner.after_last_release(r.cycle)) begin
          if (16'(r.cycle - offset) != d.cycle) begin
            continue;
          end
        end else begin
          owner.offset_window(r.cycle, low, high);
          candidate = r.cycle - longint'(d.cycle);
          while (candidate + 65536 <= high) begin
            candidate += 65536;
          end
          if (candidate < low || candidate > high) begin
            continue;
          end
        end
        if (!can_skip(next, j)) begin
          continue;
        end
        start.index = j;
        start.offset = candidate;
        starts.push_back(start);
      end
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
      a = owner.records[last_index].record.cycle;
      b = owner.records[index].record.cycle;
      aligned = ((packet_start - pads) % 32) == 0;
      may_flush = 1'b0;
      must_flush = 1'b0;
      foreach (owner.flush_edges[i]) begin
        if (owner.flush_edges[i] >= a - 4 && owner.flush_edges[i] <= b + 4) begin
          may_flush = 1'b1;
        end
        if (owner.flush_edges[i] > a + 20 && owner.flush_edges[i] < b - 20) begin
          must_flush = 1'b1;
        end
      end
      if (owner.timeout != 0) begin
        if (b - a >= owner.timeout - 24) begin
          may_flush = 1'b1;
        end
        if (b - a > owner.timeout + 24) begin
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
      r = owner.records[index].record;
      if (owner.records[index].accept == MUST_NOT) begin
        fail($sformatf("record retired while tracing was off reached the trace: %s", record_text(index)));
        return;
      end
      if (expected_position >= expected.size()) begin
        fail("internal: no expected packet");
        return;
      end
      if (packet != expected[expected_position]) begin
        fail($sformatf("packet %s differs from the model's %s for %s (epoch byte %0d)",
                       packet_text(packet), packet_text(expected[expected_position]), record_text(index),
                       owner.position));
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

    // First packet after a discontinuity, taken as the record of one start
    function void take_start(btu_start_t start, btu_packet_t packet, btu_decoded_t d, longint packet_start, int pads);
      offset = start.offset;
      offset_known = owner.after_last_release(owner.records[start.index].record.cycle);
      check_pads(pads, packet_start, start.index);
      records_skipped += start.index - next;
      discontinuities++;
      next = start.index;
      in_segment = 1'b1;
      compressor.discontinuity();
      start_group(start.index);
      compare(packet, d, start.index);
    endfunction

    // One packet; further starts that fit a discontinuity packet come back as new alignments
    function void handle(btu_packet_t packet, longint packet_start, int pads, bit decoded, btu_decoded_t d,
                         string decode_error, output btu_alignment forks [$]);
      bit [7:0] header;
      forks.delete();
      header = packet.bytes[7:0];
      if (header[7:6] == 2'd3) begin
        btu_start_t starts [$];
        if (in_segment && expected_position < expected.size()) begin
          fail($sformatf("discontinuity before the rest of the cycle of %s", record_text(next)));
          return;
        end
        if (!decoded) begin
          fail($sformatf("undecodable packet %s at epoch byte %0d: %s", packet_text(packet), packet_start, decode_error));
          return;
        end
        find_start(d, starts);
        if (starts.size() == 0) begin
          fail($sformatf("discontinuity packet %s (thread %0d class %0d target %h cycle %0d) matches no retired record; next expected %s",
                         packet_text(packet), d.thread, d.class_code, d.target, d.cycle, record_text(next)));
          return;
        end
        for (int i = 1; i < starts.size(); i++) begin
          btu_alignment other;
          other = copy();
          other.take_start(starts[i], packet, d, packet_start, pads);
          forks.push_back(other);
        end
        take_start(starts[0], packet, d, packet_start, pads);
        return;
      end
      if (!in_segment) begin
        fail($sformatf("packet %s at epoch byte %0d comes before any discontinuity", packet_text(packet), packet_start));
        return;
      end
      if (expected_position >= expected.size()) begin
        if (next >= owner.records.size()) begin
          fail($sformatf("packet %s at epoch byte %0d has no retired record left", packet_text(packet), packet_start));
          return;
        end
        check_pads(pads, packet_start, next);
        start_group(next);
      end else if (pads > 0) begin
        fail("PAD bytes inside the packets of one cycle");
        return;
      end
      if (!decoded) begin
        fail($sformatf("undecodable packet %s at epoch byte %0d for %s: %s", packet_text(packet), packet_start,
                       record_text(next), decode_error));
        return;
      end
      compare(packet, d, next);
    endfunction

    // The stream of this epoch ends (reset); a cut packet must be a prefix of the next one
    function void end_epoch(bit [7:0] tail [$]);
      if (tail.size() > 0) begin
        btu_packet_t want;
        bit found;
        found = 1'b0;
        if (in_segment && expected_position < expected.size()) begin
          want = expected[expected_position];
          found = 1'b1;
        end else if (in_segment && next < owner.records.size() && owner.records[next].first_in_cycle) begin
          start_group(next);
          want = expected[0];
          found = 1'b1;
        end
        if (!found) begin
          fail($sformatf("%0d bytes at the end of an epoch that belong to no packet", tail.size()));
        end else begin
          foreach (tail[i]) begin
            if (i >= int'(want.length) || tail[i] != want.bytes[8*i +: 8]) begin
              fail($sformatf("bytes at the end of an epoch are not the start of the next packet %s (stale data)",
                             packet_text(want)));
              break;
            end
          end
        end
      end
      in_segment = 1'b0;
      expected.delete();
      expected_position = 0;
      last_index = -1;
    endfunction

    // After marker words: the next packet must open a new segment
    function void restart();
      in_segment = 1'b0;
      expected.delete();
      expected_position = 0;
      last_index = -1;
    endfunction

    // Records that must be in the trace but were not decoded
    function int missing();
      int count;
      count = 0;
      for (int k = next; k < owner.records.size(); k++) begin
        if (owner.records[k].accept == MUST) begin
          count++;
        end
      end
      return count;
    endfunction

    function void final_check(int tail_size);
      int count;
      if (tail_size > 0) begin
        fail($sformatf("%0d bytes of an unfinished packet at the end of the trace", tail_size));
      end
      if (in_segment && expected_position < expected.size()) begin
        fail($sformatf("the cycle of %s is cut short", record_text(next)));
      end
      count = missing();
      if (count > 0) begin
        for (int k = next; k < owner.records.size(); k++) begin
          if (owner.records[k].accept == MUST) begin
            fail($sformatf("%0d records lost, the first %s", count, record_text(k)));
            break;
          end
        end
      end
    endfunction
  endclass

  class btu_checker;
    btu_program     image;
    btu_decoder     decoder;
    btu_retired_t   records [$];

    // open alignments, the earliest start first
    btu_alignment   alignments [$];
    int             alignments_forked;

    // stream position of the current epoch
    bit [7:0]       buffer [$];
    longint         position;
    int             pad_run;

    // two whole words of PAD bytes mark the restart after a mesh reset
    bit             blank_held;
    int             markers;
    string          label;

    // window of the cycle offset after each core reset
    longint         offset_low;
    longint         offset_high;
    longint         releases [$];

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
      btu_alignment first;
      image = program_image;
      decoder = new(program_image);
      first = new(this);
      alignments.push_back(first);
      alignments_forked = 0;
      position = 0;
      pad_run = 0;
      blank_held = 1'b0;
      markers = 0;
      label = "";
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

    function void stop(int next);
      if (!halted) begin
        $display("BENCH ERROR [%s]: %strace checking stops here (next record %0d of %0d, epoch byte %0d)",
                 run_name, label, next, records.size(), position);
      end
      halted = 1'b1;
    endfunction

    function void fail(string text);
      report_error({label, text});
      stop(alignments[0].next);
    endfunction

    // Drop alignments with an error and repeated ones; with none left, the errors of the one
    // that was open longest (the earliest start among the last) are reported
    function void prune();
      btu_alignment open [$];
      foreach (alignments[i]) begin
        bit repeated;
        if (alignments[i].failed()) begin
          continue;
        end
        repeated = 1'b0;
        foreach (open[k]) begin
          if (open[k].same_as(alignments[i])) begin
            repeated = 1'b1;
            break;
          end
        end
        if (!repeated) begin
          open.push_back(alignments[i]);
        end
      end
      if (open.size() == 0) begin
        foreach (alignments[0].errors[i]) begin
          report_error({label, alignments[0].errors[i]});
        end
        if (alignments_forked > 0) begin
          $display("BENCH ERROR [%s]: %severy open alignment of the trace failed (%0d other starts tried in this run)",
                   run_name, label, alignments_forked);
        end
        stop(alignments[0].next);
        open.push_back(alignments[0]);
        alignments = open;
        return;
      end
      alignments = open;
      if (alignments.size() > ALIGNMENT_LIMIT) begin
        fail($sformatf("%0d alignments of the trace to the retired records remain open", alignments.size()));
      end
      packets_checked = alignments[0].packets_checked;
      discontinuities = alignments[0].discontinuities;
      records_skipped = alignments[0].records_skipped;
    endfunction

    // Core reset released at this core edge: the cycle counter restarts
    function void core_reset_released(longint at);
      offset_low = at - 1;
      offset_high = at + 12;
      releases.push_back(at);
      foreach (alignments[i]) begin
        alignments[i].core_reset_released();
      end
      lbr_floor = records.size();
    endfunction

    // Offset window of a record, from the last core reset released before it.
    // A burst held over a core reset is decoded only after the next release.
    function void offset_window(longint at, output longint low, output longint high);
      low = offset_low;
      high = offset_high;
      for (int i = releases.size() - 1; i >= 0; i--) begin
        if (releases[i] - 1 <= at) begin
          low = releases[i] - 1;
          high = releases[i] + 12;
          return;
        end
      end
    endfunction

    function bit after_last_release(longint at);
      return releases.size() == 0 || releases[releases.size() - 1] - 1 <= at;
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

    // Whole words of the memory ring, in stream order. A blank word (all PAD)
    // is held back until the next word shows whether it starts a marker.
    function void push_bytes(bit [7:0] data [$]);
      if (halted) begin
        return;
      end
      for (int w = 0; w + 32 <= data.size(); w += 32) begin
        bit blank;
        blank = 1'b1;
        for (int i = 0; i < 32; i++) begin
          if (data[w + i] != PAD) begin
            blank = 1'b0;
          end
        end
        if (blank && blank_held) begin
          blank_held = 1'b0;
          marker();
          continue;
        end
        if (blank_held) begin
          repeat (32) buffer.push_back(PAD);
          blank_held = 1'b0;
        end
        if (blank) begin
          blank_held = 1'b1;
          continue;
        end
        for (int i = 0; i < 32; i++) begin
          buffer.push_back(data[w + i]);
        end
      end
      parse();
    endfunction

    // Marker words: the packet not yet finished is dropped, and the stream
    // goes on at the next word with a discontinuity
    function void marker();
      parse();
      if (halted) begin
        return;
      end
      markers++;
      position += buffer.size() + MARKER_BYTES;
      buffer.delete();
      pad_run = 0;
      foreach (alignments[i]) begin
        alignments[i].restart();
      end
    endfunction

    function void parse();
      while (!halted && buffer.size() > 0) begin
        btu_packet_t packet;
        btu_decoded_t d;
        btu_alignment forks [$];
        btu_alignment updated [$];
        longint start;
        int length;
        bit decoded;
        string decode_error;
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

        // the decoder follows the stream alone, so every alignment shares it
        decoded = decoder.decode(packet, d);
        decode_error = decoder.error;
        foreach (alignments[i]) begin
          alignments[i].handle(packet, start, pad_run, decoded, d, decode_error, forks);
          updated.push_back(alignments[i]);
          foreach (forks[k]) begin
            updated.push_back(forks[k]);
          end
          alignments_forked += forks.size();
        end
        alignments = updated;
        prune();
        pad_run = 0;
      end
    endfunction

    // The stream of this epoch ends (reset); a cut packet must be a prefix of the next one
    function void end_epoch();
      if (!halted) begin
        foreach (alignments[i]) begin
          alignments[i].end_epoch(buffer);
        end
        prune();
      end
      buffer.delete();
      position = 0;
      pad_run = 0;
      blank_held = 1'b0;
    endfunction

    // Records that must be in the trace but were not decoded, for the alignment that lacks most
    function int missing();
      int count;
      count = 0;
      foreach (alignments[i]) begin
        int own;
        own = alignments[i].missing();
        if (own > count) begin
          count = own;
        end
      end
      return count;
    endfunction

    function void final_check();
      if (halted) begin
        return;
      end
      foreach (alignments[i]) begin
        alignments[i].final_check(buffer.size());
      end
      prune();
      if (!halted && alignments.size() > 1) begin
        fail($sformatf("the trace fits %0d alignments to the retired records, the first two starting at %s and %s",
                       alignments.size(), record_text(alignments[0].next), record_text(alignments[1].next)));
      end
    endfunction

    // The cycle stamp that the LBR gives for a record retired at this core edge. Alignments
    // that disagree with it are dropped, and those without an offset take it. Returns the
    // expected value as text when no alignment agrees, and an empty string otherwise.
    function string lbr_cycle(longint at, bit [31:0] value);
      btu_alignment agree [$];
      longint candidate;
      candidate = at - longint'(value);
      foreach (alignments[i]) begin
        if (alignments[i].offset_known ? (32'(at - alignments[i].offset) == value)
                                       : (candidate >= offset_low && candidate <= offset_high)) begin
          agree.push_back(alignments[i]);
        end
      end
      if (agree.size() == 0) begin
        if (alignments[0].offset_known) begin
          return $sformatf("%h", 32'(at - alignments[0].offset));
        end
        return $sformatf("%h..%h", 32'(at - offset_high), 32'(at - offset_low));
      end
      foreach (agree[i]) begin
        if (!agree[i].offset_known) begin
          agree[i].offset = candidate;
          agree[i].offset_known = 1'b1;
        end
      end
      alignments = agree;
      prune();
      return "";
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

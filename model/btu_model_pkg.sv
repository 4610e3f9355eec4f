// Reference model of the branch-trace stream: program, compressor, packer and decoder

package btu_model_pkg;

  // Retire record as the retirement bus gives it
  typedef struct {
    longint      cycle;
    int          lane;
    bit          thread;
    bit [2:0]    kind;
    bit [45:0]   source;
    bit [45:0]   target;
  } btu_record_t;

  // One packet, byte j at bytes[8*j +: 8]
  typedef struct packed {
    bit [3:0]  length;
    bit [71:0] bytes;
  } btu_packet_t;

  // A record as the decoder rebuilds it from the stream
  typedef struct {
    bit        thread;
    bit [1:0]  class_code;
    bit [1:0]  dmode;
    bit [2:0]  tcode;
    bit        new_cycle;
    bit        first;
    bit        source_known;
    bit [45:0] source;
    bit        kind_known;
    bit [2:0]  kind;
    bit [45:0] target;
    bit [15:0] cycle;
  } btu_decoded_t;

  localparam bit [7:0] PAD = 8'hff;

  // After a mesh reset the stream goes on with two whole words of PAD bytes,
  // which occur nowhere else
  localparam int MARKER_BYTES = 64;

  function automatic bit [1:0] class_of(bit [2:0] kind);
    case (kind)
      3'd0, 3'd2: return 2'd0;
      3'd1, 3'd3: return 2'd1;
      3'd4:       return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  // Number of low target bytes that differ (index of the top differing byte plus one)
  function automatic int target_bytes(bit [45:0] a, bit [45:0] b);
    bit [47:0] x;
    x = {2'b00, a ^ b};
    for (int k = 5; k >= 0; k--) begin
      if (x[8*k +: 8] != 8'h00) begin
        return k + 1;
      end
    end
    return 0;
  endfunction

  function automatic int packet_length(bit [7:0] header);
    int length;
    length = 1;
    case (header[7:6])
      2'd1:    length += 1;
      2'd2:    length += 2;
      2'd3:    length += 2;
      default: length += 0;
    endcase
    if (header[4:2] != 3'd7) begin
      length += int'(header[4:2]);
    end
    return length;
  endfunction

  function automatic bit [7:0] packet_byte(btu_packet_t packet, int j);
    return packet.bytes[8*j +: 8];
  endfunction

  function automatic string packet_text(btu_packet_t packet);
    string text;
    text = "";
    for (int j = 0; j < int'(packet.length); j++) begin
      text = {text, $sformatf("%02x", packet.bytes[8*j +: 8])};
    end
    return text;
  endfunction

  // splitmix64 finalizer
  function automatic bit [63:0] mix64(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // Program image that both the stimulus and the decoder follow.
  // Every 32-byte block holds exactly one branch, at a slot taken from a hash,
  // so next_branch() is a pure function of the address. Bits 45:44 select one
  // of four regions, each with its own mix of branch types.
  class btu_program;
    bit [63:0]   seed;
    int unsigned cumulative [4][8];

    function new(bit [63:0] seed_value);
      seed = seed_value;
      // mixed: near 22 bytes a cycle at four branches a cycle
      set_weights(0, '{60, 40, 330, 150, 140, 140, 80, 84});
      // heavy: every packet carries a target
      set_weights(1, '{0, 0, 300, 220, 0, 200, 152, 152});
      // calls and returns
      set_weights(2, '{150, 260, 60, 110, 380, 30, 17, 17});
      // light: mostly taken bits
      set_weights(3, '{700, 120, 40, 30, 100, 14, 10, 10});
    endfunction

    function void set_weights(int region, int unsigned weights [8]);
      int unsigned sum;
      sum = 0;
      for (int k = 0; k < 8; k++) begin
        sum += weights[k];
        cumulative[region][k] = sum;
      end
    endfunction

    function bit [45:0] branch_in_block(bit [45:0] block);
      bit [63:0] h;
      h = mix64(seed ^ {18'd0, block} ^ 64'h9e3779b97f4a7c15);
      return block + {41'd0, h[2:0], 2'b00};
    endfunction

    function bit [45:0] next_branch(bit [45:0] pc);
      bit [45:0] aligned;
      bit [45:0] block;
      bit [45:0] slot;
      aligned = {pc[45:2], 2'b00};
      block = {pc[45:5], 5'd0};
      slot = branch_in_block(block);
      if (slot >= aligned) begin
        return slot;
      end
      return branch_in_block(block + 46'd32);
    endfunction

    function bit [2:0] kind_at(bit [45:0] branch);
      bit [63:0] h;
      int unsigned roll;
      int region;
      region = int'(branch[45:44]);
      h = mix64(seed ^ {18'd0, branch} ^ 64'h5851f42d4c957f2d);
      roll = int'(h[31:0] % cumulative[region][7]);
      for (int k = 0; k < 8; k++) begin
        if (roll < cumulative[region][k]) begin
          return 3'(k);
        end
      end
      return 3'd7;
    endfunction

    // Direct branches always go forward, between 8 bytes and 1 MB
    function bit [45:0] direct_target(bit [45:0] branch);
      bit [63:0] h;
      int span;
      bit [45:0] distance;
      h = mix64(seed ^ {18'd0, branch} ^ 64'hd1b54a32d192ed03);
      span = 3 + int'(h[3:0]) + int'(h[5:4]);
      distance = 46'(h[63:24]) & ((46'd1 << span) - 46'd1);
      distance = {distance[45:2], 2'b00} + 46'd8;
      return branch + distance;
    endfunction
  endclass

  // Compressor: return stacks, last targets, cycle delta and packet assembly
  class btu_compressor;
    bit [45:0]   last_target [2];
    bit [45:0]   stack [2][32];
    int unsigned pointer [2];
    int unsigned depth [2];
    bit          pending;
    bit          full_target [2];
    bit [15:0]   reference;
    btu_packet_t packets [$];

    function new();
      discontinuity();
    endfunction

    function void discontinuity();
      for (int t = 0; t < 2; t++) begin
        last_target[t] = '0;
        pointer[t] = 0;
        depth[t] = 0;
        full_target[t] = 1'b1;
      end
      reference = '0;
      pending = 1'b1;
    endfunction

    function void push(bit t, bit [45:0] value);
      stack[t][pointer[t]] = value;
      pointer[t] = (pointer[t] + 1) % 32;
      if (depth[t] < 32) begin
        depth[t]++;
      end
    endfunction

    // Packets of one cycle, records in lane order; cycle is the design's cycle count
    function void compress(btu_record_t records [$], bit [15:0] cycle);
      bit        used [2];
      bit        first_in_cycle;
      bit [1:0]  dmode;
      bit [15:0] delta;
      int        delta_bytes;
      packets.delete();
      if (records.size() == 0) begin
        return;
      end
      used[0] = 1'b0;
      used[1] = 1'b0;
      if (pending) begin
        dmode = 2'd3;
        delta = cycle;
        delta_bytes = 2;
      end else begin
        delta = cycle - reference;
        if (delta >= 16'd1 && delta <= 16'd255) begin
          dmode = 2'd1;
          delta_bytes = 1;
        end else begin
          dmode = 2'd2;
          delta_bytes = 2;
        end
      end
      pending = 1'b0;
      reference = cycle;
      first_in_cycle = 1'b1;
      foreach (records[i]) begin
        btu_record_t r;
        btu_packet_t p;
        bit          t;
        bit [1:0]    class_code;
        bit          call_or_return;
        bit          stack_use;
        bit          compressed;
        int          count;
        int          n;
        r = records[i];
        t = r.thread;
        class_code = class_of(r.kind);
        call_or_return = (class_code == 2'd1) || (class_code == 2'd2);
        stack_use = call_or_return && !used[t] && !full_target[t];
        if (call_or_return) begin
          used[t] = 1'b1;
        end
        compressed = 1'b0;
        if (full_target[t]) begin
          full_target[t] = 1'b0;
          count = 6;
        end else begin
          case (r.kind)
            3'd0: compressed = 1'b1;
            3'd1: begin
              compressed = 1'b1;
              if (stack_use) begin
                push(t, r.source + 46'd4);
              end
            end
            3'd3: begin
              if (stack_use) begin
                push(t, r.source + 46'd4);
              end
            end
            3'd4: begin
              if (stack_use && depth[t] > 0) begin
                pointer[t] = (pointer[t] + 31) % 32;
                depth[t]--;
                compressed = (stack[t][pointer[t]] == r.target);
              end
            end
            default: ;
          endcase
          count = compressed ? 0 : target_bytes(r.target, last_target[t]);
        end
        p = '0;
        p.bytes[7:0] = {first_in_cycle ? dmode : 2'd0, t, compressed ? 3'd7 : 3'(count), class_code};
        n = 1;
        if (first_in_cycle) begin
          p.bytes[8*n +: 8] = delta[7:0];
          n++;
          if (delta_bytes == 2) begin
            p.bytes[8*n +: 8] = delta[15:8];
            n++;
          end
        end
        if (!compressed) begin
          bit [47:0] wide;
          wide = {2'b00, r.target};
          for (int k = 0; k < count; k++) begin
            p.bytes[8*n +: 8] = wide[8*k +: 8];
            n++;
          end
        end
        p.length = 4'(n);
        packets.push_back(p);
        last_target[t] = r.target;
        first_in_cycle = 1'b0;
      end
    endfunction
  endclass

  // Packer: the byte stream in the ring, with PAD bytes on a flush
  class btu_stream;
    longint position;
    longint pad_bytes;

    function new();
      position = 0;
      pad_bytes = 0;
    endfunction

    function void append(btu_packet_t packet);
      position += longint'(packet.length);
    endfunction

    // A flush pads the partial word to the next 32-byte boundary
    function int flush();
      int count;
      count = int'((32 - (position % 32)) % 32);
      position += count;
      pad_bytes += count;
      return count;
    endfunction

    function int offset();
      return int'(position % 32);
    endfunction
  endclass

  // Idle timeout under one schedule of TIMEOUT writes. A cycle is named by the
  // core edge that ends it. The caller gives, for each cycle, whether packets
  // moved the pointer, whether packets reach the packer and whether the ring
  // holds a partial word or words that memory has not accepted. The timer keeps
  // the cycles that request a flush and the cycles in which the packer applies it.
  class btu_idle_timer;
    bit [15:0]   in_force;
    bit [15:0]   compared;
    int unsigned count;
    bit          requested;
    bit          pending;
    bit          applied;

    // writes: value, first cycle in force, first cycle compared
    bit [15:0]   write_values [$];
    longint      write_force [$];
    longint      write_compare [$];
    int          next_force;
    int          next_compare;

    longint      request_edges [$];
    longint      apply_edges [$];

    // Starts after a flush, so the first idle period begins with the next packets
    function new(bit [15:0] value);
      in_force = value;
      compared = value;
      count = 0;
      requested = 1'b0;
      pending = 1'b0;
      applied = 1'b1;
      next_force = 0;
      next_compare = 0;
    endfunction

    function btu_idle_timer copy();
      btu_idle_timer other;
      other = new(in_force);
      other.compared = compared;
      other.count = count;
      other.requested = requested;
      other.pending = pending;
      other.applied = applied;
      other.write_values = write_values;
      other.write_force = write_force;
      other.write_compare = write_compare;
      other.next_force = next_force;
      other.next_compare = next_compare;
      other.request_edges = request_edges;
      other.apply_edges = apply_edges;
      return other;
    endfunction

    // A later write never takes effect or is compared before an earlier one
    function void write(bit [15:0] value, longint force_at, longint compare_at);
      if (write_force.size() > 0) begin
        if (force_at < write_force[$]) begin
          force_at = write_force[$];
        end
        if (compare_at < write_compare[$]) begin
          compare_at = write_compare[$];
        end
      end
      write_values.push_back(value);
      write_force.push_back(force_at);
      write_compare.push_back(compare_at);
    endfunction

    function void step(longint at, bit placed, bit packets, bit holding);
      bit counting;

      // settings
      while (next_force < write_force.size() && write_force[next_force] <= at) begin
        in_force = write_values[next_force];
        next_force++;
      end
      while (next_compare < write_compare.size() && write_compare[next_compare] <= at) begin
        compared = write_values[next_compare];
        next_compare++;
      end

      // flush: waits for a cycle in which no packets reach the packer
      if (placed) begin
        applied = 1'b0;
      end
      if (pending && !packets) begin
        pending = 1'b0;
        applied = 1'b1;
        apply_edges.push_back(at);
      end

      // count and request, once an idle period
      counting = !placed && holding && !applied;
      if (!counting) begin
        count = 0;
        requested = 1'b0;
        return;
      end
      if (in_force == 16'd0) begin
        count = 0;
        return;
      end
      count++;
      if (!requested && compared != 16'd0 && count >= int'(compared)) begin
        requested = 1'b1;
        pending = 1'b1;
        request_edges.push_back(at);
      end
    endfunction
  endclass

  // Idle timeout within what the interface allows. A TIMEOUT write is in force
  // one to three cycles after the clk_cfg edge that writes it and is compared
  // zero to three cycles after that, so each write splits every schedule into
  // twelve. A design is right when its flushes follow one of the schedules.
  class btu_idle_timeout;
    btu_idle_timer schedules [$];

    function new(bit [15:0] value);
      btu_idle_timer first;
      first = new(value);
      schedules.push_back(first);
    endfunction

    // Write taken at this core edge
    function void write(bit [15:0] value, longint at);
      btu_idle_timer split [$];
      foreach (schedules[i]) begin
        for (int in_force = 1; in_force <= 3; in_force++) begin
          for (int compare = 0; compare <= 3; compare++) begin
            btu_idle_timer other;
            other = schedules[i].copy();
            other.write(value, at + in_force, at + in_force + compare);
            split.push_back(other);
          end
        end
      end
      schedules = split;
    endfunction

    function void step(longint at, bit placed, bit packets, bit holding);
      foreach (schedules[i]) begin
        schedules[i].step(at, placed, packets, holding);
      end
    endfunction

    // Pad bytes reach the ring two edges after the cycle that applies the flush
    function void pad_edges(int index, output longint edges [$]);
      edges.delete();
      foreach (schedules[index].apply_edges[k]) begin
        edges.push_back(schedules[index].apply_edges[k] + 2);
      end
    endfunction

    // First schedule whose pad edges are these, or -1
    function int match(longint seen [$]);
      foreach (schedules[i]) begin
        longint edges [$];
        bit same;
        pad_edges(i, edges);
        same = (edges.size() == seen.size());
        foreach (edges[k]) begin
          if (same && edges[k] != seen[k]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Every distinct list of pad edges, relative to an edge
    function string allowed(longint origin);
      string lists [$];
      string text;
      foreach (schedules[i]) begin
        longint edges [$];
        string one;
        bit known;
        pad_edges(i, edges);
        one = "(";
        foreach (edges[k]) begin
          one = {one, k > 0 ? " " : "", edges[k] >= origin ? "+" : "", $sformatf("%0d", edges[k] - origin)};
        end
        one = {one, ")"};
        known = 1'b0;
        foreach (lists[k]) begin
          if (lists[k] == one) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          lists.push_back(one);
        end
      end
      text = "";
      foreach (lists[k]) begin
        text = {text, k > 0 ? " or " : "", lists[k]};
      end
      return text;
    endfunction
  endclass

  // Decoder: rebuilds records from the stream and the program image, the way
  // a trace decoder follows the binary. Direct branches and return-stack hits
  // carry no target, so it keeps its own return stacks and last targets.
  // After a discontinuity the first record of each thread gives its target
  // only; its source is unknown.
  class btu_decoder;
    btu_program  image;
    bit [45:0]   last_target [2];
    bit [45:0]   stack [2][32];
    int unsigned pointer [2];
    int unsigned depth [2];
    bit          full_target [2];
    bit          pc_known [2];
    bit [45:0]   pc [2];
    bit          used [2];
    bit [15:0]   cycle;
    bit          started;
    string       error;

    function new(btu_program program_image);
      image = program_image;
      started = 1'b0;
      restart();
    endfunction

    function void restart();
      for (int t = 0; t < 2; t++) begin
        last_target[t] = '0;
        pointer[t] = 0;
        depth[t] = 0;
        full_target[t] = 1'b1;
        pc_known[t] = 1'b0;
        used[t] = 1'b0;
      end
      cycle = '0;
    endfunction

    // Returns 0 and sets error when the packet cannot come from the program
    function bit decode(btu_packet_t packet, output btu_decoded_t d);
      bit [7:0]  header;
      bit        t;
      bit        call_or_return;
      bit        stack_use;
      bit [15:0] delta;
      int        n;
      error = "";
      header = packet.bytes[7:0];
      d = '{default: '0};
      d.dmode = header[7:6];
      d.thread = header[5];
      d.tcode = header[4:2];
      d.class_code = header[1:0];
      t = d.thread;
      if (header == PAD) begin
        error = "PAD byte where a header is expected";
        return 1'b0;
      end
      if (int'(packet.length) != packet_length(header)) begin
        error = "packet length does not follow its header";
        return 1'b0;
      end
      n = 1;
      delta = '0;
      if (d.dmode != 2'd0) begin
        delta[7:0] = packet.bytes[8*n +: 8];
        n++;
        if (d.dmode != 2'd1) begin
          delta[15:8] = packet.bytes[8*n +: 8];
          n++;
        end
      end
      case (d.dmode)
        2'd3: begin
          restart();
          started = 1'b1;
          cycle = delta;
        end
        2'd1, 2'd2: begin
          if (d.dmode == 2'd1 && delta == 16'd0) begin
            error = "one delta byte holding a zero delta";
            return 1'b0;
          end
          if (d.dmode == 2'd2 && delta >= 16'd1 && delta <= 16'd255) begin
            error = "two delta bytes for a delta that fits one";
            return 1'b0;
          end
          cycle = cycle + delta;
        end
        default: ;
      endcase
      if (!started) begin
        error = "stream does not begin with a discontinuity";
        return 1'b0;
      end
      d.new_cycle = (d.dmode != 2'd0);
      if (d.new_cycle) begin
        used[0] = 1'b0;
        used[1] = 1'b0;
      end
      d.cycle = cycle;
      call_or_return = (d.class_code == 2'd1) || (d.class_code == 2'd2);
      stack_use = call_or_return && !used[t] && !full_target[t];
      if (call_or_return) begin
        used[t] = 1'b1;
      end
      if (full_target[t]) begin
        if (d.tcode != 3'd6) begin
          error = "first record of a thread after a discontinuity without a full target";
          return 1'b0;
        end
        d.first = 1'b1;
        d.target = replace_bytes(46'd0, packet, n, 6);
        full_target[t] = 1'b0;
      end else begin
        if (!pc_known[t]) begin
          error = "no program position for this thread";
          return 1'b0;
        end
        d.source_known = 1'b1;
        d.source = image.next_branch(pc[t]);
        d.kind_known = 1'b1;
        d.kind = image.kind_at(d.source);
        if (class_of(d.kind) != d.class_code) begin
          error = $sformatf("class %0d disagrees with the program (type %0d at %h)", d.class_code, d.kind, d.source);
          return 1'b0;
        end
        if (d.tcode == 3'd7) begin
          case (d.kind)
            3'd0: d.target = image.direct_target(d.source);
            3'd1: begin
              d.target = image.direct_target(d.source);
              if (stack_use) begin
                push(t, d.source + 46'd4);
              end
            end
            3'd4: begin
              if (!stack_use || depth[t] == 0) begin
                error = "compressed return without a return-stack entry";
                return 1'b0;
              end
              pointer[t] = (pointer[t] + 31) % 32;
              depth[t]--;
              d.target = stack[t][pointer[t]];
            end
            default: begin
              error = $sformatf("compressed packet for type %0d, which carries a target", d.kind);
              return 1'b0;
            end
          endcase
        end else begin
          if (d.kind == 3'd0 || d.kind == 3'd1) begin
            error = $sformatf("direct branch (type %0d) with target bytes", d.kind);
            return 1'b0;
          end
          d.target = replace_bytes(last_target[t], packet, n, int'(d.tcode));
          if (target_bytes(d.target, last_target[t]) != int'(d.tcode)) begin
            error = $sformatf("%0d target bytes where %0d differ", d.tcode, target_bytes(d.target, last_target[t]));
            return 1'b0;
          end
          if (d.kind == 3'd3 && stack_use) begin
            push(t, d.source + 46'd4);
          end
          if (d.kind == 3'd4 && stack_use && depth[t] > 0) begin
            pointer[t] = (pointer[t] + 31) % 32;
            depth[t]--;
            if (stack[t][pointer[t]] == d.target) begin
              error = "return that hits the return stack was sent with a target";
              return 1'b0;
            end
          end
        end
      end
      last_target[t] = d.target;
      pc[t] = d.target;
      pc_known[t] = 1'b1;
      return 1'b1;
    endfunction

    function void push(bit t, bit [45:0] value);
      stack[t][pointer[t]] = value;
      pointer[t] = (pointer[t] + 1) % 32;
      if (depth[t] < 32) begin
        depth[t]++;
      end
    endfunction

    static function bit [45:0] replace_bytes(bit [45:0] base, btu_packet_t packet, int start, int count);
      bit [47:0] wide;
      wide = {2'b00, base};
      for (int k = 0; k < count; k++) begin
        wide[8*k +: 8] = packet.bytes[8*(start + k) +: 8];
      end
      return wide[45:0];
    endfunction
  endclass

endpackage

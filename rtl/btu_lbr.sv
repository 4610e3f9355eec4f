// Last-branch record: the latest LBR_DEPTH records in a circular buffer of
// flops. We write the records of a cycle oldest first into the entries from
// the write pointer on, through four bank buses, so each record bit drives
// only the four entries of one bank and only written entries get a clock.
// A read registers the entry index first, together with a one-hot select for
// each entry and read word, and the read word one core cycle later. This keeps
// the pointer arithmetic and the index decode off the control port's path.

module btu_lbr #(
  parameter int LBR_DEPTH = 16
) (
  input  logic             scan_en,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             lbr_freeze,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][45:0] rec_source,
  input  logic [3:0][45:0] rec_target,
  input  logic [3:0][2:0]  rec_type,
  input  logic [3:0]       rec_thread,
  input  logic [31:0]      rec_cycle,
  input  logic [3:0]       lbr_read_entry,
  input  logic [2:0]       lbr_read_word,
  output logic [31:0]      lbr_read_data
);

  localparam int INDEX_WIDTH = $clog2(LBR_DEPTH);
  localparam int READ_WORDS = 5;

  typedef struct packed {
    logic [31:0] cycle;
    logic        thread;
    logic [2:0]  branch_type;
    logic [45:0] target;
    logic [45:0] source;
  } lbr_record_t;

  typedef logic [INDEX_WIDTH-1:0] lbr_index_t;

  logic [3:0]                   take;
  logic [2:0]                   count;
  logic [3:0][1:0]              older_count;
  lbr_record_t [3:0]            lane_record;
  lbr_index_t                   pointer;
  lbr_index_t                   pointer_next;
  logic [3:0][3:0]              lane_bank;
  lbr_record_t [3:0]            bank;

  lbr_record_t [LBR_DEPTH-1:0]  entry;
  lbr_record_t [LBR_DEPTH-1:0]  entry_next;
  logic [LBR_DEPTH-1:0]         entry_load;
  logic [LBR_DEPTH-1:0]         entry_clock;
  logic [LBR_DEPTH-1:0]         entry_changed;

  logic [LBR_DEPTH-1:0]         valid;
  logic [LBR_DEPTH-1:0]         valid_next;
  logic                         valid_load;
  logic                         valid_clock;

  lbr_index_t                   read_index;
  lbr_index_t                   read_index_q;
  logic [READ_WORDS-1:0][LBR_DEPTH-1:0] read_select;
  logic [READ_WORDS-1:0][LBR_DEPTH-1:0] read_select_q;
  logic                         read_in_range;
  logic [31:0]                  read_word;
  logic [31:0]                  read_data_q;

  // Records taken this cycle
  assign take = rec_valid & {4{~lbr_freeze}};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_record[l].cycle = rec_cycle;
      lane_record[l].thread = rec_thread[l];
      lane_record[l].branch_type = rec_type[l];
      lane_record[l].target = rec_target[l];
      lane_record[l].source = rec_source[l];
    end
  end

  // Place of each lane among the taken records, 0 for the oldest
  always_comb begin
    count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      older_count[l] = count[1:0];
      count = count + {2'b00, take[l]};
    end
  end

  // Write pointer
  assign pointer_next = core_reset ? '0 : pointer + INDEX_WIDTH'(count);

  always_ff @(posedge clk_core) begin
    pointer <= pointer_next;
  end

  // Bank buses
  // A taken lane goes to entry pointer + older_count, whose bank is that sum
  // mod 4. This is the compaction by age and the rotation by the pointer in
  // one step, and a bank that takes no record this cycle carries zero.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank[b] = '0;
      for (int l = 0; l < 4; l++) begin
        lane_bank[b][l] = take[l] & (pointer[1:0] + older_count[l] == 2'(b));
        bank[b] = bank[b] | ({128{lane_bank[b][l]}} & lane_record[l]);
      end
    end
  end

  // Entries
  for (genvar e = 0; e < LBR_DEPTH; e++) begin : g_entry
    lbr_index_t  offset;
    lbr_record_t record_q;

    assign offset = lbr_index_t'(e) - pointer;
    assign entry_load[e] = {3'b000, offset} < {lbr_index_t'(0), count};

    btu_clock_gate u_entry_gate (
      .clock(clk_core),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gated_clock(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      if (entry_load[e]) begin
        record_q <= bank[e % 4];
      end
    end

    assign entry[e] = record_q;
  end

  // Next state of an ungated buffer, which only the gate assertion reads
  always_comb begin
    entry_next = entry;
    for (int l = 0; l < 4; l++) begin
      if (take[l]) begin
        entry_next[pointer + lbr_index_t'(older_count[l])] = lane_record[l];
      end
    end

    // An entry that was never written is unknown in a four-state run, and
    // the case inequality lets it count as unchanged there.
    for (int e = 0; e < LBR_DEPTH; e++) begin
      entry_changed[e] = (entry_next[e] !== entry[e]);
    end
  end

  // Valid bits
  // A core reset must clear them while the LBR is frozen, so the reset opens
  // the gate on its own.
  assign valid_load = core_reset | (count != 3'd0);
  assign valid_next = core_reset ? '0 : valid | entry_load;

  btu_clock_gate u_valid_gate (
    .clock(clk_core),
    .enable(valid_load),
    .test_enable(scan_en),
    .gated_clock(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (valid_load) begin
      valid <= valid_next;
    end
  end

  // Read index and selects
  // The index follows the pointer value of this same edge, so the read word
  // of the next edge shows the buffer as it stands after this one. Select
  // (w, e) is high when word w of entry e is read. There is one per word, so
  // that each select drives at most 32 record bits where a select per entry
  // would drive 128 and need a buffer tree as deep as the decode it saves.
  assign read_index = pointer_next - lbr_index_t'(1) - lbr_index_t'(lbr_read_entry);

  always_comb begin
    for (int w = 0; w < READ_WORDS; w++) begin
      read_select[w] = (lbr_read_word == 3'(w)) ? LBR_DEPTH'(1) << read_index : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    read_index_q <= read_index;
    read_select_q <= read_select;
  end

  // A short LBR reads zero beyond its depth, as the shifting one did
  if (LBR_DEPTH < 16) begin : g_short
    logic read_in_range_q;

    always_ff @(posedge clk_core) begin
      read_in_range_q <= (lbr_read_entry < 4'(LBR_DEPTH));
    end

    assign read_in_range = read_in_range_q;
  end else begin : g_full
    assign read_in_range = 1'b1;
  end

  // Read data
  function automatic logic [31:0] record_word(input lbr_record_t record, input int word);
    case (word)
      0: return record.source[31:0];
      1: return {record.thread, record.branch_type, 14'd0, record.source[45:32]};
      2: return record.target[31:0];
      3: return {18'd0, record.target[45:32]};
      4: return record.cycle;
      default: return 32'd0;
    endcase
  endfunction

  always_comb begin
    read_word = '0;
    for (int w = 0; w < READ_WORDS; w++) begin
      for (int e = 0; e < LBR_DEPTH; e++) begin
        read_word = read_word | ({32{read_select_q[w][e]}} & record_word(entry[e], w));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    read_data_q <= (read_in_range && valid[read_index_q]) ? read_word : 32'd0;
  end

  assign lbr_read_data = read_data_q;

  // Gate of each entry open whenever the entry changes
  property lbr_entry_gate_open;
    @(posedge clk_core) (entry_changed & ~entry_load) == '0;
  endproperty

  assert property (lbr_entry_gate_open);

  // Gate of the valid bits open whenever they change
  property lbr_valid_gate_open;
    @(posedge clk_core) (valid_next != valid) |-> valid_load;
  endproperty

  assert property (lbr_valid_gate_open);

endmodule

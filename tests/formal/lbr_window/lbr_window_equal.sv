// The circular LBR reads, one cycle later, what release 1.1's LBR reads

module lbr_window_equal #(
  parameter int LBR_DEPTH = 16
) (
  input logic             clk_core,
  input logic             core_reset,
  input logic             lbr_freeze,
  input logic [3:0]       rec_valid,
  input logic [3:0][45:0] rec_source,
  input logic [3:0][45:0] rec_target,
  input logic [3:0][2:0]  rec_type,
  input logic [3:0]       rec_thread,
  input logic [31:0]      rec_cycle,
  input logic [3:0]       lbr_read_entry,
  input logic [2:0]       lbr_read_word
);

  logic [31:0] circular_data;
  logic [31:0] shift_data;
  logic [31:0] shift_data_q;
  logic [3:0]  read_entry_q;
  logic [2:0]  read_word_q;

  btu_lbr #(
    .LBR_DEPTH(LBR_DEPTH)
  ) u_circular (
    .scan_en(1'b0),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .lbr_freeze(lbr_freeze),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_target(rec_target),
    .rec_type(rec_type),
    .rec_thread(rec_thread),
    .rec_cycle(rec_cycle),
    .lbr_read_entry(lbr_read_entry),
    .lbr_read_word(lbr_read_word),
    .lbr_read_data(circular_data)
  );

  // Reference address, one edge late
  // The circular LBR registers the address along with its index, so the
  // reference must read with the address of the previous edge.
  always_ff @(posedge clk_core) begin
    read_entry_q <= lbr_read_entry;
    read_word_q <= lbr_read_word;
  end

  btu_lbr_shift_v1_1 #(
    .LBR_DEPTH(LBR_DEPTH)
  ) u_shift (
    .scan_en(1'b0),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .lbr_freeze(lbr_freeze),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_target(rec_target),
    .rec_type(rec_type),
    .rec_thread(rec_thread),
    .rec_cycle(rec_cycle),
    .lbr_read_entry(read_entry_q),
    .lbr_read_word(read_word_q),
    .lbr_read_data(shift_data)
  );

  // One record bit at a time
  // We follow one record bit, chosen freely at the start and then held. Each
  // record bit moves through both LBRs on its own, and induction over one bit
  // is far faster than over all 128 at once. A read is compared in the bits
  // that release 1.1 fills from the chosen record bit and in those it holds at
  // zero, so over all choices every bit of every read is compared.
  logic [6:0]  record_bit;
  logic [31:0] compared;
  logic [31:0] compared_q;

  always_ff @(posedge clk_core) begin
    record_bit <= record_bit;
  end

  // Record bit shown in bit j of a read word, -1 where the word holds zero.
  // A record holds source, target, branch_type, thread and cycle from bit 0 up.
  function automatic int shown_bit(input logic [2:0] word, input int j);
    case (word)
      3'd0: return j;
      3'd1: return (j < 14) ? 32 + j : (j < 28) ? -1 : 64 + j;
      3'd2: return 46 + j;
      3'd3: return (j < 14) ? 78 + j : -1;
      3'd4: return 96 + j;
      default: return -1;
    endcase
  endfunction

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      compared[j] = (shown_bit(read_word_q, j) < 0) || (shown_bit(read_word_q, j) == int'(record_bit));
    end
  end

  always_ff @(posedge clk_core) begin
    shift_data_q <= shift_data;
    compared_q <= compared;
  end

  // edges since the start, up to 2
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk_core) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    age_known: assert (age != 2'd3);
    if (age == 2'd0) begin
      assume (core_reset);
    end
`ifdef CHECK_READS
    if (age == 2'd2) begin
      read_equal: assert (((circular_data ^ shift_data_q) & compared_q) == 32'd0);
    end
`endif
  end

  // Window of both LBRs
  // Induction needs the whole window, not only the entry that one read shows.
  // These lines name registers inside the circular LBR (pointer, valid, entry,
  // read_index_q, read_select_q) and must follow them if they are renamed. They
  // hold from the first edge, which resets both LBRs. The window task proves
  // them and checks no read. The read task takes them as proved and proves the
  // reads in seconds, where both together take far longer. The bounded task
  // checks the reads of the first cycles without them.
`ifndef NO_WINDOW
`ifdef WINDOW_PROVED
`define WINDOW_FACT assume
`else
`define WINDOW_FACT assert
`endif

  localparam int INDEX_WIDTH = $clog2(LBR_DEPTH);

  logic [INDEX_WIDTH-1:0]         read_index;
  logic [4:0][LBR_DEPTH-1:0]      read_select;

  assign read_index = u_circular.pointer - INDEX_WIDTH'(1) - INDEX_WIDTH'(read_entry_q);

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      read_select[w] = '0;
      if (read_word_q == 3'(w)) begin
        read_select[w][read_index] = 1'b1;
      end
    end
  end

  always_comb begin
    if (age != 2'd0) begin
      read_index_follows: `WINDOW_FACT (u_circular.read_index_q == read_index);
      read_select_follows: `WINDOW_FACT (u_circular.read_select_q == read_select);
    end
  end

  for (genvar k = 0; k < LBR_DEPTH; k++) begin : g_window
    logic [INDEX_WIDTH-1:0] slot;

    assign slot = u_circular.pointer - INDEX_WIDTH'(k + 1);

    always_comb begin
      if (age != 2'd0) begin
        window_valid: `WINDOW_FACT (u_circular.valid[slot] == u_shift.entry_valid[k]);
        if (u_shift.entry_valid[k]) begin
          window_record: `WINDOW_FACT (u_circular.entry[slot][record_bit] == u_shift.entry[k][record_bit]);
        end
      end
    end
  end
`endif

endmodule

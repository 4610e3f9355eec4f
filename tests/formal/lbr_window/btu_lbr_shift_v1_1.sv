// Release 1.1's LBR, kept as the reference of the LBR window proof, unchanged but for its name
// Last-branch record: the latest LBR_DEPTH records in flops, entry 0 newest.
// Up to four records enter a cycle, newest lane first, and each entry takes
// one of five sources: a lane of its rank among the valid lanes, or the entry
// that the record count shifts into it. Entries are cleared through their
// valid bits, and an invalid entry reads as zero.

module btu_lbr_shift_v1_1 #(
  parameter int LBR_DEPTH = 12
) (
  input  logic        scan_en,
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

  typedef struct packed {
    logic [31:0] cycle;
    logic        thread;
    logic [2:0]  branch_type;
    logic [45:0] target;
    logic [45:0] source;
  } lbr_record_t;

  logic [3:0]                   take;
  logic [2:0]                   count;
  logic [3:0][2:0]              newer_count;
  logic [3:0][3:0]              lane_rank;
  logic [4:0]                   shift;
  lbr_record_t [3:0]            lane_record;

  lbr_record_t [LBR_DEPTH-1:0]  entry;
  logic [LBR_DEPTH-1:0]         entry_valid;
  lbr_record_t [LBR_DEPTH-1:0]  entry_next;
  logic [LBR_DEPTH-1:0]         entry_valid_next;

  lbr_record_t                  read_record;
  logic                         read_valid;
  logic [31:0]                  read_word;

  // records taken this cycle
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

  // rank of each lane, 0 for the newest taken
  always_comb begin
    count = 3'd0;
    for (int l = 3; l >= 0; l--) begin
      newer_count[l] = count;
      count = count + {2'b00, take[l]};
    end

    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < 4; l++) begin
        lane_rank[r][l] = take[l] & (newer_count[l] == r[2:0]);
      end
    end

    for (int k = 0; k < 5; k++) begin
      shift[k] = (count == k[2:0]);
    end
  end

  // five sources for each entry
  for (genvar e = 0; e < LBR_DEPTH; e++) begin : g_entry
    localparam int OLDEST_SHIFT = (e < 4) ? e : 4;

    lbr_record_t [4:0] shifted;
    logic [4:0]        shifted_valid;
    lbr_record_t       new_record;
    logic              new_valid;

    if (e < 4) begin : g_new
      always_comb begin
        new_record = '0;
        for (int l = 0; l < 4 - e; l++) begin
          new_record = new_record | ({128{lane_rank[e][l]}} & lane_record[l]);
        end
      end

      assign new_valid = (count > e);
    end else begin : g_no_new
      assign new_record = '0;
      assign new_valid = 1'b0;
    end

    for (genvar k = 0; k < 5; k++) begin : g_shift
      if (k <= OLDEST_SHIFT) begin : g_source
        assign shifted[k] = {128{shift[k]}} & entry[e-k];
        assign shifted_valid[k] = shift[k] & entry_valid[e-k];
      end else begin : g_none
        assign shifted[k] = '0;
        assign shifted_valid[k] = 1'b0;
      end
    end

    assign entry_next[e] = new_record | shifted[0] | shifted[1] | shifted[2] | shifted[3] | shifted[4];
    assign entry_valid_next[e] = new_valid | (|shifted_valid);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    entry <= entry_next;
  end

  // read window
  always_comb begin
    read_record = '0;
    read_valid = 1'b0;
    for (int e = 0; e < LBR_DEPTH; e++) begin
      if (lbr_read_entry == e[3:0]) begin
        read_record = entry[e];
        read_valid = entry_valid[e];
      end
    end

    case (lbr_read_word)
      3'd0: read_word = read_record.source[31:0];
      3'd1: read_word = {read_record.thread, read_record.branch_type, 14'd0, read_record.source[45:32]};
      3'd2: read_word = read_record.target[31:0];
      3'd3: read_word = {18'd0, read_record.target[45:32]};
      3'd4: read_word = read_record.cycle;
      default: read_word = 32'd0;
    endcase
  end

  assign lbr_read_data = read_valid ? read_word : 32'd0;

endmodule

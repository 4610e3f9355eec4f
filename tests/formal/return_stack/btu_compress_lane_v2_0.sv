// Release 2.0's RTL (commit a516a30) renamed for the return-stack proof and the stack unit bench
// One lane of the compressor. It classifies the record and counts the target
// bytes that differ from the previous target of its thread at the first edge,
// then compares the return-stack entry and assembles the packet at the second.
// The parent supplies whatever depends on the other lanes, and bytes past the
// packet length are left for the packer to ignore.

module btu_compress_lane_v2_0 (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             record_valid,
  input  logic [45:0]      record_target,
  input  logic [2:0]       record_type,
  input  logic             record_thread,
  input  logic [45:0]      previous_target,
  input  logic             full_target,
  input  logic             stack_use,
  input  logic [1:0]       delta_mode,
  output logic [1:0]       record_class,
  input  logic [15:0]      cycle_delta,
  input  logic [1:0]       stack_read_valid,
  input  logic [1:0][45:0] stack_read_data,
  output logic             packet_valid,
  output logic [3:0]       packet_length,
  output logic [71:0]      packet_bytes
);

  localparam logic [1:0] CLASS_JUMP = 2'd0;
  localparam logic [1:0] CLASS_CALL = 2'd1;
  localparam logic [1:0] CLASS_RETURN = 2'd2;
  localparam logic [1:0] CLASS_OTHER = 2'd3;
  localparam logic [2:0] TCODE_COMPRESSED = 3'd7;

  logic [45:0] difference;
  logic [5:0]  byte_differs;
  logic [2:0]  differing_bytes;
  logic [2:0]  target_count;
  logic        direct;

  logic        valid_q;
  logic [45:0] target_q;
  logic        thread_q;
  logic [1:0]  class_q;
  logic [1:0]  delta_mode_q;
  logic [2:0]  target_count_q;
  logic        compressed_q;
  logic        stack_return_q;

  logic        stack_valid;
  logic [45:0] stack_data;
  logic        hit;
  logic        compressed;
  logic [2:0]  tcode;
  logic [3:0]  delta_count;
  logic [3:0]  length;
  logic [7:0]  header;
  logic [47:0] target_field;
  logic [63:0] body;

  // classification
  always_comb begin
    case (record_type)
      3'd0, 3'd2: record_class = CLASS_JUMP;
      3'd1, 3'd3: record_class = CLASS_CALL;
      3'd4: record_class = CLASS_RETURN;
      default: record_class = CLASS_OTHER;
    endcase
  end

  assign direct = (record_type == 3'd0) || (record_type == 3'd1);

  // differing bytes against the previous target
  assign difference = record_target ^ previous_target;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      byte_differs[b] = |difference[8*b +: 8];
    end
    byte_differs[5] = |difference[45:40];
  end

  always_comb begin
    casez (byte_differs)
      6'b1?????: differing_bytes = 3'd6;
      6'b01????: differing_bytes = 3'd5;
      6'b001???: differing_bytes = 3'd4;
      6'b0001??: differing_bytes = 3'd3;
      6'b00001?: differing_bytes = 3'd2;
      6'b000001: differing_bytes = 3'd1;
      default: differing_bytes = 3'd0;
    endcase
  end

  assign target_count = full_target ? 3'd6 : differing_bytes;

  // first edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= record_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    target_q <= record_target;
    thread_q <= record_thread;
    class_q <= record_class;
    delta_mode_q <= delta_mode;
    target_count_q <= target_count;
    compressed_q <= direct & ~full_target;
    stack_return_q <= stack_use & (record_class == CLASS_RETURN);
  end

  // return-stack compare
  assign stack_valid = stack_read_valid[thread_q];
  assign stack_data = stack_read_data[thread_q];
  assign hit = stack_return_q & stack_valid & (stack_data == target_q);

  // header and length
  assign compressed = compressed_q | hit;
  assign tcode = compressed ? TCODE_COMPRESSED : target_count_q;
  assign header = {delta_mode_q, thread_q, tcode, class_q};

  always_comb begin
    case (delta_mode_q)
      2'd0: delta_count = 4'd0;
      2'd1: delta_count = 4'd1;
      default: delta_count = 4'd2;
    endcase
  end

  assign length = 4'd1 + delta_count + (compressed ? 4'd0 : {1'b0, target_count_q});

  // delta bytes then target bytes
  assign target_field = {2'b00, target_q};

  always_comb begin
    case (delta_mode_q)
      2'd0: body = {16'h0000, target_field};
      2'd1: body = {8'h00, target_field, cycle_delta[7:0]};
      default: body = {target_field, cycle_delta};
    endcase
  end

  // second edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      packet_valid <= 1'b0;
      packet_length <= '0;
    end else begin
      packet_valid <= valid_q;
      packet_length <= valid_q ? length : 4'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    packet_bytes <= {body, header};
  end

endmodule

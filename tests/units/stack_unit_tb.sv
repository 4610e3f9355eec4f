// Directed unit bench of the compressor's return stacks against release 2.0

module stack_unit_tb;

  localparam logic [2:0] TYPE_JUMP = 3'd0;
  localparam logic [2:0] TYPE_CALL = 3'd1;
  localparam logic [2:0] TYPE_INDIRECT_CALL = 3'd3;
  localparam logic [2:0] TYPE_RETURN = 3'd4;

  logic             clk_core = 1'b0;
  logic             core_reset = 1'b1;
  logic             discontinuity = 1'b0;
  logic [3:0]       rec_valid = '0;
  logic [3:0][45:0] rec_source = '0;
  logic [3:0][45:0] rec_target = '0;
  logic [3:0][2:0]  rec_type = '0;
  logic [3:0]       rec_thread = '0;
  logic [31:0]      rec_cycle = '0;

  logic [3:0]       new_valid;
  logic [3:0][3:0]  new_length;
  logic [3:0][71:0] new_bytes;
  logic [3:0]       old_valid;
  logic [3:0][3:0]  old_length;
  logic [3:0][71:0] old_bytes;

  btu_compressor u_new (
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .discontinuity (discontinuity),
    .rec_valid     (rec_valid),
    .rec_source    (rec_source),
    .rec_target    (rec_target),
    .rec_type      (rec_type),
    .rec_thread    (rec_thread),
    .rec_cycle     (rec_cycle),
    .pkt_valid     (new_valid),
    .pkt_length    (new_length),
    .pkt_bytes     (new_bytes)
  );

  btu_compressor_v2_0 u_old (
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .discontinuity (discontinuity),
    .rec_valid     (rec_valid),
    .rec_source    (rec_source),
    .rec_target    (rec_target),
    .rec_type      (rec_type),
    .rec_thread    (rec_thread),
    .rec_cycle     (rec_cycle),
    .pkt_valid     (old_valid),
    .pkt_length    (old_length),
    .pkt_bytes     (old_bytes)
  );

  always #0.5 clk_core = ~clk_core;

  // cycle-by-cycle comparison
  int unsigned cycles;
  int unsigned mismatches;
  int unsigned packets;
  int unsigned return_hits [2];
  int unsigned return_misses [2];
  string       phase = "reset";

  always @(negedge clk_core) begin
    cycles++;
    if (cycles > 3) begin
      if (new_valid !== old_valid || new_length !== old_length || new_bytes !== old_bytes) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("mismatch in %s at cycle %0d: valid %b/%b length %h/%h bytes %h/%h",
                   phase, cycles, new_valid, old_valid, new_length, old_length, new_bytes, old_bytes);
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (old_valid[l]) begin
        packets++;
        // header: delta mode, thread, tcode, class
        if (old_bytes[l][1:0] == 2'd2) begin
          if (old_bytes[l][4:2] == 3'd7) begin
            return_hits[old_bytes[l][5]]++;
          end else begin
            return_misses[old_bytes[l][5]]++;
          end
        end
      end
    end
  end

  // Record drive
  // Records are set after the falling edge and sampled at the next rising one.
  task automatic clear_lanes();
    rec_valid = '0;
    rec_type = '0;
    rec_thread = '0;
    discontinuity = 1'b0;
  endtask

  task automatic put(input int lane, input bit thread, input logic [2:0] kind,
                     input logic [45:0] source, input logic [45:0] target);
    rec_valid[lane] = 1'b1;
    rec_thread[lane] = thread;
    rec_type[lane] = kind;
    rec_source[lane] = source;
    rec_target[lane] = target;
  endtask

  task automatic step();
    @(posedge clk_core);
    rec_cycle = rec_cycle + 32'd1;
    @(negedge clk_core);
    clear_lanes();
  endtask

  task automatic idle(input int count);
    for (int c = 0; c < count; c++) begin
      step();
    end
  endtask

  function automatic logic [45:0] site(input bit thread, input int number);
    return {14'h1a5, thread, 11'd0, 20'(number * 64)};
  endfunction

  // A call from site n returns to site n + 4.
  task automatic call(input int lane, input bit thread, input int number);
    put(lane, thread, TYPE_CALL, site(thread, number), site(thread, 1000 + number));
  endtask

  task automatic call_indirect(input int lane, input bit thread, input int number);
    put(lane, thread, TYPE_INDIRECT_CALL, site(thread, number), site(thread, 3000 + number) ^ 46'h2a_0000_0000);
  endtask

  task automatic return_to(input int lane, input bit thread, input int number);
    put(lane, thread, TYPE_RETURN, site(thread, 2000 + number), site(thread, number) + 46'd4);
  endtask

  task automatic jump(input int lane, input bit thread, input int number);
    put(lane, thread, TYPE_JUMP, site(thread, 5000 + number), site(thread, 6000 + number));
  endtask

  // The first record of a thread after a discontinuity carries a full target
  // and leaves the stack alone, so each sequence starts with a jump.
  task automatic restart();
    discontinuity = 1'b1;
    step();
    jump(0, 1'b0, 0);
    jump(1, 1'b1, 0);
    step();
  endtask

  task automatic do_reset();
    core_reset = 1'b1;
    idle(3);
    core_reset = 1'b0;
    restart();
  endtask

  // Sequences for one thread, or both when both is set
  task automatic call_then_return(input bit thread, input bit both);
    call(0, thread, 1);
    if (both) call(3, !thread, 2);
    step();
    return_to(0, thread, 1);
    if (both) return_to(2, !thread, 2);
    step();
  endtask

  task automatic two_calls_then_return(input bit thread, input bit both);
    call(1, thread, 3);
    if (both) call(0, !thread, 4);
    step();
    call_indirect(2, thread, 5);
    if (both) call(3, !thread, 6);
    step();
    return_to(0, thread, 5);
    if (both) return_to(1, !thread, 6);
    step();
    return_to(3, thread, 3);
    if (both) return_to(0, !thread, 4);
    step();
  endtask

  task automatic call_return_return(input bit thread, input bit both);
    call(0, thread, 8);
    if (both) call(1, !thread, 8);
    step();
    call(2, thread, 9);
    if (both) call(3, !thread, 9);
    step();
    return_to(1, thread, 9);
    if (both) return_to(0, !thread, 9);
    step();
    return_to(0, thread, 8);
    if (both) return_to(2, !thread, 8);
    step();
    // a return at depth 0 misses and reads nothing
    return_to(0, thread, 8);
    if (both) return_to(1, !thread, 8);
    step();
  endtask

  task automatic fill_then_drain(input bit thread, input bit both, input int calls);
    for (int n = 0; n < calls; n++) begin
      call(n % 4, thread, 100 + n);
      if (both) call((n + 1) % 4, !thread, 200 + n);
      step();
    end
    for (int n = calls - 1; n >= 0; n--) begin
      return_to(n % 4, thread, 100 + n);
      if (both) return_to((n + 2) % 4, !thread, 200 + n);
      step();
    end
  endtask

  task automatic discontinuity_at_pending_push(input bit thread, input bit both);
    call(0, thread, 10);
    call(1, thread, 11);
    if (both) call(2, !thread, 12);
    step();
    call(0, thread, 13);
    if (both) call(1, !thread, 14);
    step();
    discontinuity = 1'b1;
    return_to(0, thread, 13);
    if (both) return_to(1, !thread, 14);
    step();
    jump(0, thread, 1);
    if (both) jump(1, !thread, 1);
    step();
    return_to(0, thread, 13);
    if (both) return_to(1, !thread, 14);
    step();
    call(0, thread, 15);
    if (both) call(1, !thread, 15);
    discontinuity = 1'b1;
    step();
    return_to(0, thread, 15);
    if (both) return_to(1, !thread, 15);
    step();
  endtask

  task automatic discontinuity_at_return(input bit thread, input bit both);
    restart();
    call(0, thread, 20);
    if (both) call(1, !thread, 20);
    step();
    call(0, thread, 21);
    if (both) call(1, !thread, 21);
    step();
    return_to(0, thread, 21);
    if (both) return_to(1, !thread, 21);
    discontinuity = 1'b1;
    step();
    jump(0, thread, 2);
    if (both) jump(1, !thread, 2);
    step();
    return_to(0, thread, 20);
    if (both) return_to(1, !thread, 20);
    step();
  endtask

  task automatic reset_mid_sequence(input bit thread, input bit both);
    restart();
    call(0, thread, 30);
    if (both) call(1, !thread, 30);
    step();
    call(0, thread, 31);
    if (both) call(1, !thread, 31);
    core_reset = 1'b1;
    step();
    return_to(0, thread, 31);
    if (both) return_to(1, !thread, 31);
    step();
    core_reset = 1'b0;
    restart();
    return_to(0, thread, 30);
    if (both) return_to(1, !thread, 30);
    step();
    call(0, thread, 32);
    step();
    core_reset = 1'b1;
    return_to(0, thread, 32);
    step();
    core_reset = 1'b0;
    restart();
  endtask

  task automatic sequences(input bit thread, input bit both);
    string who;
    who = $sformatf("thread %0d", thread);
    if (both) begin
      who = {who, " and both"};
    end
    phase = {"call then return, ", who};
    call_then_return(thread, both);
    phase = {"two calls then a return, ", who};
    two_calls_then_return(thread, both);
    phase = {"call, return, return, ", who};
    call_return_return(thread, both);
    phase = {"depth 32, ", who};
    fill_then_drain(thread, both, 32);
    phase = {"past depth 32, ", who};
    fill_then_drain(thread, both, 35);
    phase = {"discontinuity at a pending push, ", who};
    discontinuity_at_pending_push(thread, both);
    phase = {"discontinuity at a return, ", who};
    discontinuity_at_return(thread, both);
    phase = {"core reset mid-sequence, ", who};
    reset_mid_sequence(thread, both);
    idle(2);
  endtask

  // Mixed traffic
  // Sites come from a small pool, so returns often meet their calls, and each
  // cycle draws its records, a rare discontinuity and a rarer core reset.
  task automatic mixed(input int count);
    int draw;
    phase = "mixed traffic";
    for (int c = 0; c < count; c++) begin
      for (int l = 0; l < 4; l++) begin
        draw = $urandom_range(0, 9);
        if (draw < 3) begin
          call(l, 1'($urandom_range(0, 1)), $urandom_range(0, 7));
        end else if (draw < 7) begin
          return_to(l, 1'($urandom_range(0, 1)), $urandom_range(0, 7));
        end else if (draw < 8) begin
          jump(l, 1'($urandom_range(0, 1)), $urandom_range(0, 7));
        end
      end
      discontinuity = ($urandom_range(0, 199) == 0);
      if ($urandom_range(0, 999) == 0) begin
        core_reset = 1'b1;
        step();
        core_reset = 1'b0;
      end else begin
        step();
      end
    end
  endtask

  initial begin
    void'($urandom(7));
    clear_lanes();
    do_reset();

    sequences(1'b0, 1'b0);
    sequences(1'b1, 1'b0);
    sequences(1'b0, 1'b1);
    mixed(20000);
    idle(4);

    $display("%0d cycles, %0d packets, return hits %0d and %0d, misses %0d and %0d",
             cycles, packets, return_hits[0], return_hits[1], return_misses[0], return_misses[1]);
    if (mismatches != 0) begin
      $display("%0d cycles differ from release 2.0", mismatches);
      $display("UNIT FAIL");
      $fatal(1);
    end
    if (return_hits[0] == 0 || return_hits[1] == 0) begin
      $display("a thread had no return that hit its stack");
      $display("UNIT FAIL");
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

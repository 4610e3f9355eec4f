// Power-up state of the block's registers for +powerup=core_first_configured

// A mesh side never reset that reads as configured, with both handshakes
// idle, a write pointer of 0 and a release pointer of 40. The core reset that
// comes first must not count those 40 words. The registers are named in the
// RTL, which a netlist does not keep, so this module is bound into the bench
// only by the project's own RTL runs and not by the sign-off's.
//
// The registers are set at time 0, before the first clock edge, and keep the
// value until their own logic loads them. Verilator takes plain writes. Other
// simulators can warn about a second writer of an always_ff register, so
// there each one is forced and released at once. In Verilator, forces would
// slow every run of the bench by a quarter to a third.
//
// The core side's handshake is set idle too, because from the simulator's
// zero state it would start one at once and clear the pointers before the
// core reset. The core side is left in its settle, in which the packer drops
// the packets of a random start state, and the spill in its burst hold, so
// that no burst holds the handshake open until the mesh reset, which counts
// nothing.
module btu_powerup_state;

`ifdef VERILATOR
  `define BTU_PIN(target, value) target = value;
`else
  `define BTU_PIN(target, value) force target = value; release target;
`endif

  initial begin
    if ($test$plusargs("powerup=core_first_configured")) begin
      // neither domain in reset
      `BTU_PIN(knapweed_btu_tb.dut.u_core_reset_sync.sample_first_stage, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_core_reset_sync.sample_second_stage, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_mesh_reset_sync.sample_first_stage, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_mesh_reset_sync.sample_second_stage, 1'b0)

      // core side: settling after a handshake, nothing published
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.u_handshake_sync.first_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.u_handshake_sync.second_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.clear_state, knapweed_btu_tb.dut.u_ring_ctrl.CLEAR_IDLE)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.core_req_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.core_ack_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.core_reset_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.settle_q, 2'd3)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.lost_window_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.marker_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.published_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_ring_ctrl.write_gray_q, '0)

      // mesh side: configured, both handshakes idle
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.u_control_sync.first_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.u_control_sync.second_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.serve_state, knapweed_btu_tb.dut.u_spill.SERVE_IDLE)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.mesh_ack_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.own_state, knapweed_btu_tb.dut.u_spill.OWN_IDLE)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.mesh_req_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.mesh_reset_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.pointer_settle_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.load_count_q, 2'd2)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.configured_q, 1'b1)

      // mesh side: write pointer 0, release pointer 40, no burst
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.u_write_sync.first_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.u_write_sync.second_stage, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.write_words_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.issue_word_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.fetch_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.release_q, 10'd40)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.published_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.release_gray_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.push_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.pop_q, '0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.response_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.issue_hold_q, 2'd3)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.awvalid_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.error_q, 1'b0)
      `BTU_PIN(knapweed_btu_tb.dut.u_spill.rewind_q, 1'b0)
      btu_probe_pkg::configured_state_set = 1'b1;
    end
  end

`undef BTU_PIN

endmodule

bind knapweed_btu_tb btu_powerup_state u_powerup_state ();

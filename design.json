{
  "top": "knapweed_btu",
  "files": [
    "rtl/btu_sync.sv",
    "rtl/btu_reset_sync.sv",
    "rtl/btu_clock_gate.sv",
    "rtl/btu_macro_clock_gate.sv",
    "rtl/btu_clock_divider.sv",
    "rtl/btu_capture.sv",
    "rtl/btu_stack_ram.sv",
    "rtl/btu_return_stack.sv",
    "rtl/btu_compress_lane.sv",
    "rtl/btu_compressor.sv",
    "rtl/btu_packer.sv",
    "rtl/btu_ring_ram.sv",
    "rtl/btu_ring.sv",
    "rtl/btu_ring_ctrl.sv",
    "rtl/btu_spill.sv",
    "rtl/btu_lbr.sv",
    "rtl/btu_csr.sv",
    "rtl/btu_cfg_bridge.sv",
    "rtl/btu_fill_pipe.sv",
    "rtl/knapweed_btu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_mesh", "period_ns": 1.11, "target_ns": 1.11}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mesh_n", "active": "low", "sync": false}],
  "bench": {
    "top": "knapweed_btu_tb",
    "files": [
      "tb/btu_probe_pkg.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeram_32x46.sv",
      "rtl/models/ICGx1_ASAP7_75t_L.sv",
      "rtl/models/ICGx8DC_ASAP7_75t_L.sv",
      "model/btu_model_pkg.sv",
      "tb/btu_check_pkg.sv",
      "tb/btu_tb_pkg.sv",
      "tb/btu_retire_driver.sv",
      "tb/btu_axi_slave.sv",
      "tb/btu_axil_master.sv",
      "tb/knapweed_btu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload +mesh_period_ns=1.110",
      "+test=overload +mesh_period_ns=1.110",
      "+test=dr1 +powerup=core_first +mesh_period_ns=1.110",
      "+test=dr2 +then=timeout_lower +mesh_period_ns=1.110",
      "+test=dr3 +mesh_period_ns=1.110",
      "+test=dr4 +then=error_reset +mesh_period_ns=1.110",
      "+test=dr5 +then=lost_overlap,overlap_pads +mesh_period_ns=1.110",
      "+test=dr6 +then=mesh_decode,reset_outputs +mesh_period_ns=1.110",
      "+test=dr8 +powerup=mesh_first +mesh_period_ns=1.110",
      "+test=dr9 +then=mesh_ready +mesh_period_ns=1.110",
      "+test=resets +mesh_period_ns=1.110",
      "+test=random +mesh_period_ns=1.110"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btu_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "ufd_tile",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_pe.sv",
    "rtl/ufd_tile_ctrl.sv",
    "rtl/ufd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ufd_mesh_tb",
    "files": [
      "rtl/ufd_sync.sv",
      "rtl/ufd_reset_sync.sv",
      "rtl/ufd_sram_256x64.sv",
      "rtl/ufd_syndrome_ingress.sv",
      "rtl/ufd_window_sequencer.sv",
      "rtl/ufd_correction_packer.sv",
      "rtl/ufd_ring_node.sv",
      "rtl/ufd_mesh.sv",
      "tb/ufd_tb_pkg.sv",
      "tb/ufd_mesh_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=measure",
      "+test=chain,chains,low_weight",
      "+test=carry,deferred",
      "+test=budget",
      "+test=core_reset,status_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=backpressure",
      "+test=small",
      "+test=random,traced"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ufd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": ["constraints/ufd_tile_func.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

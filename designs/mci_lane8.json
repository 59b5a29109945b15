{
  "top": "mci_lane",
  "files": [
    "build/eight/src/rtl/mci_pkg.sv",
    "build/eight/src/rtl/mci_sram.sv",
    "build/eight/src/rtl/mci_clock_gate.sv",
    "build/eight/src/rtl/mci_lane_ctrl.sv",
    "build/eight/src/rtl/mci_window_mgr.sv",
    "build/eight/src/rtl/mci_frame_store.sv",
    "build/eight/src/rtl/mci_vec_scale.sv",
    "build/eight/src/rtl/mci_bilinear.sv",
    "build/eight/src/rtl/mci_occlusion.sv",
    "build/eight/src/rtl/mci_blend.sv",
    "build/eight/src/rtl/mci_out_fifo.sv",
    "build/eight/src/rtl/mci_ptfeed.sv",
    "build/eight/src/rtl/mci_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mci_tb",
    "files": [
      "build/eight/src/rtl/mci_sync.sv",
      "build/eight/src/rtl/mci_reset_sync.sv",
      "build/eight/src/rtl/mci_tile_loader.sv",
      "build/eight/src/rtl/mci_vec_dist.sv",
      "build/eight/src/rtl/mci_out_steer.sv",
      "build/eight/src/rtl/mci_top.sv",
      "build/eight/src/tb/mci_model_pkg.sv",
      "build/eight/src/tb/mci_tb_pkg.sv",
      "build/eight/src/tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset",
      "+test=shortreset",
      "+test=config",
      "+test=errors",
      "+test=edges",
      "+test=jump",
      "+test=occlusion",
      "+test=lanebunch",
      "+test=stream",
      "+test=bounds"
    ]
  },
  "spec": "doc/eco.rst",
  "model": "build/eight/src/tb/mci_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eight/flow-scripts/mci_lane/setup.tcl",
    "sdc": [
      "constraints/mci_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

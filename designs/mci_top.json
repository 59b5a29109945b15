{
  "top": "mci_top",
  "files": [
    "rtl/mci_pkg.sv",
    "rtl/mci_sram.sv",
    "rtl/mci_clock_gate.sv",
    "rtl/mci_sync.sv",
    "rtl/mci_lane_ctrl.sv",
    "rtl/mci_window_mgr.sv",
    "rtl/mci_frame_store.sv",
    "rtl/mci_vec_scale.sv",
    "rtl/mci_bilinear.sv",
    "rtl/mci_occlusion.sv",
    "rtl/mci_blend.sv",
    "rtl/mci_out_fifo.sv",
    "rtl/mci_ptfeed.sv",
    "rtl/mci_lane.sv",
    "rtl/mci_reset_sync.sv",
    "rtl/mci_tile_loader.sv",
    "rtl/mci_vec_dist.sv",
    "rtl/mci_out_steer.sv",
    "rtl/mci_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "mci_tb",
    "files": [
      "tb/mci_model_pkg.sv",
      "tb/mci_tb_pkg.sv",
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "spec": "doc/specification.rst",
  "model": "tb/mci_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "mci_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mci_top/setup.tcl",
    "sdc": [
      "constraints/mci_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
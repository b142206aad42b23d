{
  "top": "rga_top",
  "files": [
    "rtl/rga_clock_gate.sv",
    "rtl/rga_sram_window.sv",
    "rtl/rga_sram_grid.sv",
    "rtl/rga_rsqrt_rom.sv",
    "rtl/rga_polar.sv",
    "rtl/rga_cell_scan.sv",
    "rtl/rga_window_load.sv",
    "rtl/rga_gather.sv",
    "rtl/rga_bilinear.sv",
    "rtl/rga_log_average.sv",
    "rtl/rga_slice_readout.sv",
    "rtl/rga_mbist.sv",
    "rtl/rga_slice.sv",
    "rtl/rga_sync.sv",
    "rtl/rga_reset_sync.sv",
    "rtl/rga_ingress.sv",
    "rtl/rga_config.sv",
    "rtl/rga_tile_seed.sv",
    "rtl/rga_spine.sv",
    "rtl/rga_readout.sv",
    "rtl/rga_tap.sv",
    "rtl/rga_mbist_seq.sv",
    "rtl/rga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rga_tb",
    "files": [
      "tb/rga_tb_pkg.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/rga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=frames +gap_pct=20 +seed=2",
      "+test=snapshot",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_group",
      "+test=reset_readout",
      "+test=mbist",
      "+test=mbist_stuck",
      "+test=jtag +tck_ns=80",
      "+test=aborts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rga_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rga_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rga_top.mk",
    "sdc": [
      "constraints/rga_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
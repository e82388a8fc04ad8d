{
  "top": "dbs",
  "files": [
    "rtl/dbs_pkg.sv",
    "rtl/dbs_clock_gate.sv",
    "rtl/dbs_reset_sync.sv",
    "rtl/dbs_sincos.sv",
    "rtl/dbs_sram_dwell.sv",
    "rtl/dbs_sram_map.sv",
    "rtl/dbs_ingest.sv",
    "rtl/dbs_dwell.sv",
    "rtl/dbs_comp.sv",
    "rtl/dbs_fft_butterfly.sv",
    "rtl/dbs_fft_octant.sv",
    "rtl/dbs_fft_twiddle.sv",
    "rtl/dbs_fft.sv",
    "rtl/dbs_detect.sv",
    "rtl/dbs_clutter_lock.sv",
    "rtl/dbs_scan_conv.sv",
    "rtl/dbs_blend_lane.sv",
    "rtl/dbs_map_tiles.sv",
    "rtl/dbs_regs.sv",
    "rtl/dbs_bist.sv",
    "rtl/dbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbs_tb",
    "files": [
      "tb/dbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_pixel",
      "+test=distances",
      "+test=stalls +seed=7",
      "+test=full_scale",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=bist",
      "+test=framing",
      "+test=registers",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_subpatch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

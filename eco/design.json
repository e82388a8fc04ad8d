{
  "top": "dbs",
  "files": [
    "build/eco/src/rtl/dbs_pkg.sv",
    "build/eco/src/rtl/dbs_clock_gate.sv",
    "build/eco/src/rtl/dbs_reset_sync.sv",
    "build/eco/src/rtl/dbs_sincos.sv",
    "build/eco/src/rtl/dbs_sram_dwell.sv",
    "build/eco/src/rtl/dbs_sram_map.sv",
    "build/eco/src/rtl/dbs_ingest.sv",
    "build/eco/src/rtl/dbs_dwell.sv",
    "build/eco/src/rtl/dbs_comp.sv",
    "build/eco/src/rtl/dbs_fft_butterfly.sv",
    "build/eco/src/rtl/dbs_fft_octant.sv",
    "build/eco/src/rtl/dbs_fft_twiddle.sv",
    "build/eco/src/rtl/dbs_fft.sv",
    "build/eco/src/rtl/dbs_detect.sv",
    "build/eco/src/rtl/dbs_clutter_lock.sv",
    "build/eco/src/rtl/dbs_scan_conv.sv",
    "build/eco/src/rtl/dbs_blend_lane.sv",
    "build/eco/src/rtl/dbs_map_tiles.sv",
    "build/eco/src/rtl/dbs_regs.sv",
    "build/eco/src/rtl/dbs_bist.sv",
    "build/eco/src/rtl/dbs.sv"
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
      "build/eco/src/tb/dbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=corners",
      "+test=lock_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dbs_model.py",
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

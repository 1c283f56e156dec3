{
  "top": "dfe_chip",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/bist_collar.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_512x16.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/red_tree.sv",
    "build/eco/src/rtl/pivot.sv",
    "build/eco/src/rtl/solve_seq.sv",
    "build/eco/src/rtl/cir_buf.sv",
    "build/eco/src/rtl/coef_buf.sv",
    "build/eco/src/rtl/dfe_solver.sv",
    "build/eco/src/rtl/lnk_rx.sv",
    "build/eco/src/rtl/lnk_tx.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/bscan.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/test_ctrl.sv",
    "build/eco/src/rtl/dfe_core.sv",
    "build/eco/src/rtl/dfe_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.447,
      "target_ns": 8.447
    },
    {
      "port": "clk_link",
      "period_ns": 23.228,
      "target_ns": 23.228
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "dfe_chip_tb",
    "files": [
      "build/eco/src/tb/dfe_chip_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=cfg_change",
      "+test=nf2",
      "+test=spacing",
      "+test=late_core",
      "+test=reset",
      "+test=trst",
      "+test=mbist",
      "+test=singular",
      "+test=boundary",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

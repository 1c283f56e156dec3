{
  "top": "dfe_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/lane.sv",
    "rtl/red_tree.sv",
    "rtl/pivot.sv",
    "rtl/solve_seq.sv",
    "rtl/cir_buf.sv",
    "rtl/coef_buf.sv",
    "rtl/dfe_solver.sv",
    "rtl/lnk_rx.sv",
    "rtl/lnk_tx.sv",
    "rtl/jtag_tap.sv",
    "rtl/bscan.sv",
    "rtl/mbist.sv",
    "rtl/test_ctrl.sv",
    "rtl/dfe_core.sv",
    "rtl/dfe_chip.sv"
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
      "tb/dfe_chip_tb.sv"
    ],
    "inc": [
      "tb"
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

{
  "top": "tsc_top",
  "files": [
    "rtl/common/tsc_clock_gate.v",
    "rtl/common/tsc_reset_sync.v",
    "rtl/common/tsc_sram_256x64.v",
    "rtl/common/tsc_sync.v",
    "rtl/tile/tsc_tile.v",
    "rtl/tile/tsc_tile_booth_rows.v",
    "rtl/tile/tsc_tile_coef.v",
    "rtl/tile/tsc_tile_csa.v",
    "rtl/tile/tsc_tile_csa_tree.v",
    "rtl/tile/tsc_tile_halfband.v",
    "rtl/tile/tsc_tile_output.v",
    "rtl/tile/tsc_tile_product_sum.v",
    "rtl/tile/tsc_tile_subfilter.v",
    "rtl/top/tsc_apb.v",
    "rtl/top/tsc_capture.v",
    "rtl/top/tsc_core_regs.v",
    "rtl/top/tsc_loop.v",
    "rtl/top/tsc_loop_coef.v",
    "rtl/top/tsc_loop_correlator.v",
    "rtl/top/tsc_loop_lms.v",
    "rtl/top/tsc_loop_multiplier.v",
    "rtl/top/tsc_loop_scheduler.v",
    "rtl/top/tsc_loop_snapshot.v",
    "rtl/top/tsc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsc_top_tb",
    "files": [
      "tb/tsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_in.hex",
      "tests/cases/golden_out.hex",
      "tests/cases/golden_cfg.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_cut",
      "+test=stream",
      "+test=clipped",
      "+test=gates",
      "+test=capture",
      "+test=override",
      "+test=clip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsc_model.py",
  "macros": [
    "fakeram_256x64",
    "tsc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

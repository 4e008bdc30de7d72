{
  "top": "tsc_top",
  "files": [
    "build/tsc_top_eco1/src/rtl/common/tsc_clock_gate.v",
    "build/tsc_top_eco1/src/rtl/common/tsc_reset_sync.v",
    "build/tsc_top_eco1/src/rtl/common/tsc_sram_256x64.v",
    "build/tsc_top_eco1/src/rtl/common/tsc_sync.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_booth_rows.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_coef.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_csa.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_csa_tree.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_halfband.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_output.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_product_sum.v",
    "build/tsc_top_eco1/src/rtl/tile/tsc_tile_subfilter.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_apb.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_capture.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_core_regs.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_coef.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_correlator.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_lms.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_multiplier.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_scheduler.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_loop_snapshot.v",
    "build/tsc_top_eco1/src/rtl/top/tsc_top.v"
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
      "build/tsc_top_eco1/src/tb/tsc_top_tb.sv"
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
  "model": "build/tsc_top_eco1/src/model/tsc_model.py",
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

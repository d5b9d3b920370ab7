{
  "top": "alpheratz_cfo",
  "files": [
    "build/eco/rtl/cfo_config.sv",
    "build/eco/rtl/cfo_clock_gate.sv",
    "build/eco/rtl/cfo_sincos_table.sv",
    "build/eco/rtl/cfo_lane.sv",
    "build/eco/rtl/cfo_fourth_power.sv",
    "build/eco/rtl/cfo_diff_product.sv",
    "build/eco/rtl/cfo_tile.sv",
    "build/eco/rtl/cfo_sram_256x64.sv",
    "build/eco/rtl/cfo_sram_128x64.sv",
    "build/eco/rtl/cfo_sram_256x32.sv",
    "build/eco/rtl/cfo_hann_table.sv",
    "build/eco/rtl/cfo_twiddle_table.sv",
    "build/eco/rtl/cfo_fft_butterfly.sv",
    "build/eco/rtl/cfo_peak_search.sv",
    "build/eco/rtl/cfo_spectrum.sv",
    "build/eco/rtl/cfo_est_window.sv",
    "build/eco/rtl/cfo_est_capture.sv",
    "build/eco/rtl/cfo_est_sums.sv",
    "build/eco/rtl/cfo_pair_product.sv",
    "build/eco/rtl/cfo_cordic.sv",
    "build/eco/rtl/cfo_loop_filter.sv",
    "build/eco/rtl/cfo_estimator.sv",
    "build/eco/rtl/cfo_reset_tree.sv",
    "build/eco/rtl/cfo_nco.sv",
    "build/eco/rtl/cfo_revision.sv",
    "build/eco/rtl/cfo_regfile.sv",
    "build/eco/rtl/cfo_packet_node.sv",
    "build/eco/rtl/alpheratz_cfo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alpheratz_cfo_tb",
    "files": [
      "build/eco/tb/alpheratz_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=registers",
      "+test=errors_clear",
      "+test=manual_write",
      "+test=acquire",
      "+test=track",
      "+test=period_m7",
      "+test=arithmetic",
      "+test=reset",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfo_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "cfo_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alpheratz_cfo.mk",
    "sdc": [
      "constraints/alpheratz_cfo.func.sdc"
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

{
  "top": "cfo_tile",
  "files": [
    "rtl/cfo_config.sv",
    "rtl/cfo_clock_gate.sv",
    "rtl/cfo_sincos_table.sv",
    "rtl/cfo_lane.sv",
    "rtl/cfo_fourth_power.sv",
    "rtl/cfo_diff_product.sv",
    "rtl/cfo_tile.sv"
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
      "rtl/cfo_sram_256x64.sv",
      "rtl/cfo_sram_128x64.sv",
      "rtl/cfo_sram_256x32.sv",
      "rtl/cfo_hann_table.sv",
      "rtl/cfo_twiddle_table.sv",
      "rtl/cfo_fft_butterfly.sv",
      "rtl/cfo_peak_search.sv",
      "rtl/cfo_spectrum.sv",
      "rtl/cfo_est_window.sv",
      "rtl/cfo_est_capture.sv",
      "rtl/cfo_est_sums.sv",
      "rtl/cfo_pair_product.sv",
      "rtl/cfo_cordic.sv",
      "rtl/cfo_loop_filter.sv",
      "rtl/cfo_estimator.sv",
      "rtl/cfo_reset_tree.sv",
      "rtl/cfo_nco.sv",
      "rtl/cfo_revision.sv",
      "rtl/cfo_regfile.sv",
      "rtl/cfo_packet_node.sv",
      "rtl/alpheratz_cfo.sv",
      "tb/alpheratz_cfo_tb.sv"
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
      "+test=malformed",
      "+test=manual_write",
      "+test=acquire",
      "+test=track",
      "+test=period_m7",
      "+test=arithmetic",
      "+test=reset",
      "+test=restart"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": "model/cfo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfo_tile.mk",
    "sdc": [
      "constraints/cfo_tile.func.sdc"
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

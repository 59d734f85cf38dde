{
  "top": "toadflax_demod",
  "files": [
    "rtl/toadflax_pkg.sv",
    "rtl/toadflax_tables_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_best.sv",
    "rtl/acs_unit.sv",
    "rtl/apb_regs.sv",
    "rtl/bmu.sv",
    "rtl/bmu_branch.sv",
    "rtl/bmu_correlator.sv",
    "rtl/clock_gate.sv",
    "rtl/control_crossing.sv",
    "rtl/derotator.sv",
    "rtl/event_crossing.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/index_loop.sv",
    "rtl/input_fifo.sv",
    "rtl/input_stage.sv",
    "rtl/loop_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/loops.sv",
    "rtl/out_fifo.sv",
    "rtl/register_exchange.sv",
    "rtl/reset_clear.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_magnitude.sv",
    "rtl/sram_32x256.sv",
    "rtl/sram_32x512.sv",
    "rtl/sram_8x1024.sv",
    "rtl/status_crossing.sv",
    "rtl/symbol_sequencer.sv",
    "rtl/synchronizer.sv",
    "rtl/toadflax_demod.sv",
    "rtl/traceback.sv",
    "rtl/traceback_index.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toadflax_tb",
    "files": [
      "tb/toadflax_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=wrong_index",
      "+test=long_lock",
      "+test=random_gaps +seed=1 +case=noisy",
      "+test=random_gaps +seed=2 +case=high_amplitude",
      "+test=reset_pulse",
      "+test=bit_order",
      "+test=input_wait +hold_words=16 +stop_windows=17147:17148,17275:17276,17403:17404"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/toadflax_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/toadflax_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": 39.0016
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

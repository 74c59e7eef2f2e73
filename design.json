{
  "top": "dcr",
  "files": [
    "rtl/dcr_adc_capture.sv",
    "rtl/dcr_averager.sv",
    "rtl/dcr_carry_save_multiplier.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_clock_mux.sv",
    "rtl/dcr_config.sv",
    "rtl/dcr_cordic.sv",
    "rtl/dcr_correlator.sv",
    "rtl/dcr_decimator.sv",
    "rtl/dcr_extractor.sv",
    "rtl/dcr_framer.sv",
    "rtl/dcr_interpolator.sv",
    "rtl/dcr_nco.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_result_port.sv",
    "rtl/dcr_ring.sv",
    "rtl/dcr_ring_clock_mux.sv",
    "rtl/dcr_sine_table.sv",
    "rtl/dcr_solver.sv",
    "rtl/dcr_sram.sv",
    "rtl/dcr_sync.sv",
    "rtl/dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_a",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "smp_b",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_tb",
    "files": [
      "tb/dcr_tb_model.sv",
      "tb/dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=func72",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both_min",
      "+test=reset_ring_in_commit",
      "+test=reset_core_in_frame",
      "+test=commit_mid_average",
      "+test=ring_errors",
      "+test=backpressure",
      "+test=framer_limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcr_func_90.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
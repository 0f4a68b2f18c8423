{
  "top": "dcc",
  "files": [
    "rtl/dcc_sync.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_reset_bridge.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sram_256x32.sv",
    "rtl/dcc_sram_512x32.sv",
    "rtl/dcc_fft_address.sv",
    "rtl/dcc_ring_node.sv",
    "rtl/dcc_registers.sv",
    "rtl/dcc_capture.sv",
    "rtl/dcc_lane.sv",
    "rtl/dcc_correlator.sv",
    "rtl/dcc_butterfly.sv",
    "rtl/dcc_fft.sv",
    "rtl/dcc_complex_multiplier.sv",
    "rtl/dcc_phase_index.sv",
    "rtl/dcc_split_combine.sv",
    "rtl/dcc_cordic.sv",
    "rtl/dcc_rotator.sv",
    "rtl/dcc_tracker.sv",
    "rtl/dcc_average.sv",
    "rtl/dcc_spectrum_out.sv",
    "rtl/dcc_sequencer.sv",
    "rtl/dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dcc_tb",
    "files": [
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bfp",
      "+test=delay",
      "+test=skip",
      "+test=skip_held",
      "+test=saturation",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_midrun",
      "+test=ring_reset",
      "+test=handshake",
      "+test=ring_spacing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

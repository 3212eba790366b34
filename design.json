{
  "top": "dftx",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan_output.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/line_clock_mux.sv",
    "rtl/line_mode_control.sv",
    "rtl/sample_ingress.sv",
    "rtl/config_parser.sv",
    "rtl/channel_registers.sv",
    "rtl/cubic_interpolator.sv",
    "rtl/gardner_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/timing_recovery.sv",
    "rtl/gain_control.sv",
    "rtl/derotator.sv",
    "rtl/phase_detector.sv",
    "rtl/slicer.sv",
    "rtl/demapper.sv",
    "rtl/carrier_recovery.sv",
    "rtl/crc32.sv",
    "rtl/symbol_fifo.sv",
    "rtl/framer.sv",
    "rtl/dftx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "line_ref_a",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "line_ref_b",
      "period_ns": 16.276,
      "target_ns": 16.276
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
  "bench": {
    "top": "dftx_tb",
    "files": [
      "tb/dftx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=switch +seed=1",
      "+test=stopped_references",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=configuration",
      "+test=slot_error",
      "+test=fifo",
      "+test=rates +seed=1",
      "+test=phases",
      "+test=acquisition +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/demodulator.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dftx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rim_top",
  "files": [
    "rtl/rim_pkg.sv",
    "rtl/rim_clock_gate.sv",
    "rtl/rim_corr.sv",
    "rtl/rim_corr_bank.sv",
    "rtl/rim_corr_lane.sv",
    "rtl/rim_corr_magnitude.sv",
    "rtl/rim_corr_ports.sv",
    "rtl/rim_corr_readout.sv",
    "rtl/rim_corr_replica.sv",
    "rtl/rim_corr_requester.sv",
    "rtl/rim_corr_search.sv",
    "rtl/rim_corr_taps.sv",
    "rtl/rim_corr_update.sv",
    "rtl/rim_handshake_command.sv",
    "rtl/rim_handshake_status.sv",
    "rtl/rim_merge.sv",
    "rtl/rim_regs.sv",
    "rtl/rim_report.sv",
    "rtl/rim_reset_sync.sv",
    "rtl/rim_ring_writer.sv",
    "rtl/rim_sequencer.sv",
    "rtl/rim_sram_256x128.sv",
    "rtl/rim_sram_256x64.sv",
    "rtl/rim_sync.sv",
    "rtl/rim_top.sv",
    "rtl/rim_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rim_tb",
    "files": [
      "tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=probe",
      "+test=ring",
      "+test=lockout",
      "+test=overflow",
      "+test=saturate",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +seed=1 +pclk_phase_ns=8.35"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rim_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rim_corr"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rim_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rim_corr",
  "files": [
    "rtl/rim_pkg.sv",
    "rtl/rim_clock_gate.sv",
    "rtl/rim_sram_256x128.sv",
    "rtl/rim_sram_256x64.sv",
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
    "rtl/rim_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "rim_corr_tb",
    "files": [
      "tb/rim_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=basic +part=0",
      "+case=multi +part=3",
      "+case=saturate +part=7",
      "+case=workload +part=6",
      "+case=saturate_all +part=2",
      "+case=multi +part=5 +reset_tick=1310"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rim_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rim_corr_func.sdc"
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

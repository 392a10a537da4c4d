{
  "top": "plp_top",
  "files": [
    "rtl/plp_pkg.sv",
    "rtl/top/plp_crc_pkg.sv",
    "rtl/plp_icg.sv",
    "rtl/plp_sync.sv",
    "rtl/plp_reset_sync.sv",
    "rtl/plp_sram_256x128.sv",
    "rtl/plp_sram_256x64.sv",
    "rtl/slice/*.sv",
    "rtl/plp_slice.sv",
    "rtl/top/plp_top_*.sv",
    "rtl/plp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plp_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=budget",
      "+test=host",
      "+test=replay",
      "+test=replay_holdup",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=die_busy",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counterexamples"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/*.py",
  "macros": [
    "plp_slice",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plp_top.sdc"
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

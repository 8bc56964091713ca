{
  "top": "fce_top",
  "files": [
    "build/eco/src/rtl/fce_sync.sv",
    "build/eco/src/rtl/fce_clock_gate.sv",
    "build/eco/src/rtl/fce_counter_ram.sv",
    "build/eco/src/rtl/fce_log_ram.sv",
    "build/eco/src/rtl/fce_saturating_add.sv",
    "build/eco/src/rtl/fce_compare.sv",
    "build/eco/src/rtl/fce_syndrome.sv",
    "build/eco/src/rtl/fce_weight.sv",
    "build/eco/src/rtl/fce_first_bit.sv",
    "build/eco/src/rtl/fce_classify.sv",
    "build/eco/src/rtl/fce_matrix.sv",
    "build/eco/src/rtl/fce_lane.sv",
    "build/eco/src/rtl/fce_counters.sv",
    "build/eco/src/rtl/fce_log.sv",
    "build/eco/src/rtl/fce_stop.sv",
    "build/eco/src/rtl/fce_regport.sv",
    "build/eco/src/rtl/fce_regs.sv",
    "build/eco/src/rtl/fce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "build/eco/src/model/fakeregfile_64x64.v",
      "build/eco/src/model/fakeram_256x64.v",
      "build/eco/src/model/fce_ref.sv",
      "build/eco/src/tb/fce_stimulus.sv",
      "build/eco/src/tb/fce_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=counters",
      "+test=log",
      "+test=matrix",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=lanes",
      "+test=registers",
      "+test=stop_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/fce_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fce_func.sdc"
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

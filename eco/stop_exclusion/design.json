{
  "top": "fce_top",
  "files": [
    "build/metal/rtl/fce_sync.sv",
    "build/metal/rtl/fce_clock_gate.sv",
    "build/metal/rtl/fce_counter_ram.sv",
    "build/metal/rtl/fce_log_ram.sv",
    "build/metal/rtl/fce_saturating_add.sv",
    "build/metal/rtl/fce_compare.sv",
    "build/metal/rtl/fce_syndrome.sv",
    "build/metal/rtl/fce_weight.sv",
    "build/metal/rtl/fce_first_bit.sv",
    "build/metal/rtl/fce_classify.sv",
    "build/metal/rtl/fce_matrix.sv",
    "build/metal/rtl/fce_lane.sv",
    "build/metal/rtl/fce_counters.sv",
    "build/metal/rtl/fce_log.sv",
    "build/metal/rtl/fce_stop.sv",
    "build/metal/rtl/fce_regport.sv",
    "build/metal/rtl/fce_regs.sv",
    "build/metal/rtl/fce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "model/fakeregfile_64x64.v",
      "model/fakeram_256x64.v",
      "build/metal/model/fce_ref.sv",
      "build/metal/tb/fce_stimulus.sv",
      "build/metal/tb/fce_tb.sv"
    ],
    "inc": ["build/metal/tb"],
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
      "+test=stop_limit",
      "+test=stop_exclusion"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/model/fce_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/fce_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

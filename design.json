{
  "top": "fce_top",
  "files": [
    "rtl/fce_sync.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_counter_ram.sv",
    "rtl/fce_log_ram.sv",
    "rtl/fce_saturating_add.sv",
    "rtl/fce_compare.sv",
    "rtl/fce_syndrome.sv",
    "rtl/fce_weight.sv",
    "rtl/fce_first_bit.sv",
    "rtl/fce_classify.sv",
    "rtl/fce_matrix.sv",
    "rtl/fce_population.sv",
    "rtl/fce_lane.sv",
    "rtl/fce_counters.sv",
    "rtl/fce_log.sv",
    "rtl/fce_stop.sv",
    "rtl/fce_regport.sv",
    "rtl/fce_regs.sv",
    "rtl/fce_top.sv"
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
      "model/fce_ref.sv",
      "tb/fce_stimulus.sv",
      "tb/fce_tb.sv"
    ],
    "inc": ["tb"],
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
  "model": "model/fce_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/fce_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "vf_top",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vf_tb",
    "files": ["build/eco/src/tb/vf_tb_model_pkg.sv", "build/eco/src/tb/vf_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency,workload_at_cap",
      "+test=stream,kept_entries",
      "+test=races,same_line_spacing",
      "+test=ring_reset,commands",
      "+test=resets,reset_hold",
      "+test=reset_edge,release_window",
      "+test=stalls,entry_freeing,sender_order",
      "+test=parity,missed_releases,line_aliasing",
      "+test=reserved,cap,enable",
      "+test=cases,release_procedure +cases=build/eco/src/tests/cases",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/vf_model.py",
  "macros": ["fakeram_256x64", "vf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vf_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

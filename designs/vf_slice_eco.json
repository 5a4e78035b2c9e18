{
  "top": "vf_slice",
  "files": [
    "build/eco/src/rtl/vf_pkg.sv", "build/eco/src/rtl/vf_clock_gate.sv", "build/eco/src/rtl/vf_counter.sv", "build/eco/src/rtl/vf_counter_bank.sv",
    "build/eco/src/rtl/vf_decision_port.sv", "build/eco/src/rtl/vf_event_xfer.sv", "build/eco/src/rtl/vf_issue.sv",
    "build/eco/src/rtl/vf_lookup.sv", "build/eco/src/rtl/vf_plru.sv", "build/eco/src/rtl/vf_reset_sync.sv",
    "build/eco/src/rtl/vf_ring_node.sv", "build/eco/src/rtl/vf_setting_xfer.sv", "build/eco/src/rtl/vf_slice.sv",
    "build/eco/src/rtl/vf_slice_ingress.sv", "build/eco/src/rtl/vf_slice_init.sv", "build/eco/src/rtl/vf_slice_regs.sv",
    "build/eco/src/rtl/vf_snapshot_xfer.sv", "build/eco/src/rtl/vf_sram.sv", "build/eco/src/rtl/vf_sync.sv", "build/eco/src/rtl/vf_update.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vf_tb",
    "files": [
      "build/eco/src/rtl/vf_dec_arbiter.sv", "build/eco/src/rtl/vf_dec_egress.sv", "build/eco/src/rtl/vf_station.sv",
      "build/eco/src/rtl/vf_order_queue.sv", "build/eco/src/rtl/vf_req_ingress.sv",
      "build/eco/src/rtl/vf_ring_input.sv", "build/eco/src/rtl/vf_router.sv", "build/eco/src/rtl/vf_top_regs.sv", "build/eco/src/rtl/vf_top.sv",
      "build/eco/src/tb/vf_tb_model_pkg.sv", "build/eco/src/tb/vf_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vf_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "xb_col_tile",
  "files": [
    "rtl/xb_clock_gate.v",
    "rtl/xb_rr_arbiter.v",
    "rtl/xb_match.v",
    "rtl/xb_col_buffer.v",
    "rtl/xb_col_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "chervil_xb_tb",
    "files": [
      "rtl/xb_payload_ram.v",
      "rtl/xb_link_ram.v",
      "rtl/xb_row_free.v",
      "rtl/xb_row_queue.v",
      "rtl/xb_row_late_select.v",
      "rtl/xb_row_credit.v",
      "rtl/xb_row.v",
      "rtl/xb_row_tile.v",
      "rtl/xb_sync2.v",
      "rtl/xb_reset_ctrl.v",
      "rtl/xb_ingress.v",
      "rtl/xb_egress.v",
      "rtl/xb_reg_bridge.v",
      "rtl/chervil_xb.v",
      "tb/chervil_xb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_col_tile",
    "plusargs": [
      "+test=workload",
      "+test=pause_end",
      "+test=single_flow",
      "+test=zero_load+gaps",
      "+test=unbalanced+egress_stall+starvation",
      "+test=credit_violation",
      "+test=registers+reg_reset+reg_reset_pulse",
      "+test=core_reset+replay_reset",
      "+test=replay_stall",
      "+test=replay_fairness",
      "+test=replay_toggle",
      "+test=replay_credit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/xb_col_tile/config.mk", "sdc": ["flow/sdc/xb_col_tile.func.sdc"]},
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "xb_row_tile",
  "files": [
    "build/eco/rtl/xb_clock_gate.v",
    "build/eco/rtl/xb_payload_ram.v",
    "build/eco/rtl/xb_link_ram.v",
    "build/eco/rtl/xb_row_free.v",
    "build/eco/rtl/xb_row_queue.v",
    "build/eco/rtl/xb_row_late_select.v",
    "build/eco/rtl/xb_row_credit.v",
    "build/eco/rtl/xb_row.v",
    "build/eco/rtl/xb_row_tile.v"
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
      "build/eco/rtl/xb_rr_arbiter.v",
      "build/eco/rtl/xb_match.v",
      "build/eco/rtl/xb_col_buffer.v",
      "build/eco/rtl/xb_col_tile.v",
      "build/eco/rtl/xb_sync2.v",
      "build/eco/rtl/xb_reset_ctrl.v",
      "build/eco/rtl/xb_ingress.v",
      "build/eco/rtl/xb_egress.v",
      "build/eco/rtl/xb_reg_bridge.v",
      "build/eco/rtl/chervil_xb.v",
      "build/eco/tb/chervil_xb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_row_tile0",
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
  "model": "build/eco/model/",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/models/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "rtl/models/fakeregfile_32x46.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {"config": "flow/xb_row_tile_eco/config.mk", "sdc": ["flow/sdc/xb_row_tile.func.sdc"]},
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_sync.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_sram.sv",
    "rtl/sru_adder.sv",
    "rtl/sru_csa.sv",
    "rtl/sru_csa_tree.sv",
    "rtl/sru_lane.sv",
    "rtl/sru_reducer.sv",
    "rtl/sru_sk_correct.sv",
    "rtl/sru_broadcast.sv",
    "rtl/sru_sequencer.sv",
    "rtl/sru_in_port.sv",
    "rtl/sru_out_stage.sv",
    "rtl/sru_out_port.sv",
    "rtl/sru_revision.sv",
    "rtl/sru_apb_regs.sv",
    "rtl/sru_cdc_handshake.sv",
    "rtl/sru_const_loader.sv",
    "rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=starve",
      "+test=minmax",
      "+test=alternate +seed=2",
      "+test=bankguard",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +seed=3",
      "+test=malformed",
      "+test=bfv",
      "+test=no_selection"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_coefficient",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASIC Design of a High-Speed Configurable RSA Coprocessor",
      "Reconfigurable Design and Implementation of RSA"
    ]
  }
}

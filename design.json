{
  "top": "dorris_iq",
  "files": [
    "rtl/dorris_iq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/payload_ram.sv",
    "rtl/resource_calendar.sv",
    "rtl/issue_queue.sv",
    "rtl/dispatch_source_snoop.sv",
    "rtl/dispatch_source.sv",
    "rtl/dispatch_transport.sv",
    "rtl/dispatch_steer.sv",
    "rtl/class_buffer.sv",
    "rtl/dispatch.sv",
    "rtl/rf_arbiter.sv",
    "rtl/issue_stage.sv",
    "rtl/dorris_iq.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dorris_iq_tb",
    "files": [
      "tb/dorris_iq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=wakeup",
      "+test=burst",
      "+test=calendar",
      "+test=config",
      "+test=reset",
      "+test=age",
      "+test=random",
      "+test=model",
      "+test=throttle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dorris_iq_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XS-GEM5 scheduler code notes"
    ]
  }
}
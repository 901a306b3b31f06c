{
  "top": "dorris_iq",
  "files": [
    "build/throttle/src/rtl/dorris_iq_pkg.sv",
    "build/throttle/src/rtl/clock_gate.sv",
    "build/throttle/src/rtl/payload_ram.sv",
    "build/throttle/src/rtl/resource_calendar.sv",
    "build/throttle/src/rtl/issue_queue.sv",
    "build/throttle/src/rtl/dispatch_source_snoop.sv",
    "build/throttle/src/rtl/dispatch_source.sv",
    "build/throttle/src/rtl/dispatch_transport.sv",
    "build/throttle/src/rtl/dispatch_steer.sv",
    "build/throttle/src/rtl/class_buffer.sv",
    "build/throttle/src/rtl/dispatch.sv",
    "build/throttle/src/rtl/rf_arbiter.sv",
    "build/throttle/src/rtl/issue_stage.sv",
    "build/throttle/src/rtl/dorris_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/throttle/src/tb/dorris_iq_tb.sv"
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
  "model": "build/throttle/src/model/dorris_iq_model.py",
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

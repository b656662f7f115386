{
  "top": "pincoya_amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_clamp.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/mag_compare.sv",
    "rtl/amo_alu.sv",
    "rtl/slice_queue.sv",
    "rtl/slice_hazard.sv",
    "rtl/reply_buffer.sv",
    "rtl/amo_slice.sv",
    "rtl/rtr_ingress.sv",
    "rtl/dispatch.sv",
    "rtl/dispatch_register.sv",
    "rtl/reply_merge.sv",
    "rtl/reply_combine.sv",
    "rtl/rtr_egress.sv",
    "rtl/power_ctrl.sv",
    "rtl/segment_ram.sv",
    "rtl/xlate_fifo.sv",
    "rtl/fault_buffer.sv",
    "rtl/translation.sv",
    "rtl/reg_port.sv",
    "rtl/pincoya_amo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pincoya_tb",
    "files": [
      "tb/amo_ref_pkg.sv",
      "tb/bank_model.sv",
      "tb/pincoya_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_address +seed=2",
      "+test=latency +seed=3",
      "+test=contention +seed=4",
      "+test=contention +seed=5",
      "+test=resets +seed=6",
      "+test=sleep +seed=7",
      "+test=regport +seed=8",
      "+test=translation +seed=9",
      "+case=two_ports_one_word +seed=10",
      "+test=ordering +seed=11",
      "+test=forwarding +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/amo_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "amo_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pincoya_amo/config.mk",
    "sdc": [
      "constraints/pincoya_amo/func.sdc"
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

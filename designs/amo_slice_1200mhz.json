{
  "top": "amo_slice",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mag_compare.sv",
    "rtl/amo_alu.sv",
    "rtl/slice_queue.sv",
    "rtl/slice_hazard.sv",
    "rtl/reply_buffer.sv",
    "rtl/amo_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pincoya_tb",
    "files": [
      "rtl/iso_clamp.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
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
      "rtl/pincoya_amo.sv",
      "models/fakeram_256x128.v",
      "tb/amo_ref_pkg.sv",
      "tb/bank_model.sv",
      "tb/pincoya_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/amo_slice/config.mk",
    "sdc": [
      "constraints/amo_slice/flow.sdc"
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

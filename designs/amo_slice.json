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
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "rtl/dispatch.sv",
      "rtl/dispatch_register.sv",
      "rtl/fault_buffer.sv",
      "rtl/iso_clamp.sv",
      "rtl/power_ctrl.sv",
      "rtl/reg_port.sv",
      "rtl/reply_combine.sv",
      "rtl/reply_merge.sv",
      "rtl/reset_sync.sv",
      "rtl/rtr_egress.sv",
      "rtl/rtr_ingress.sv",
      "rtl/segment_ram.sv",
      "rtl/sync_bit.sv",
      "rtl/translation.sv",
      "rtl/xlate_fifo.sv",
      "rtl/pincoya_amo.sv",
      "tb/pincoya_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload"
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

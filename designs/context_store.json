{
  "top": "context_store",
  "files": [
    "rtl/common/torgau_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/store/context_store.sv",
    "rtl/store/store_bank.sv",
    "rtl/store/store_queue_table.sv",
    "rtl/store/store_request_queue.sv",
    "rtl/store/store_return.sv",
    "rtl/store/store_return_stage.sv",
    "rtl/store/store_start_queue.sv",
    "rtl/store/store_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "torgau_tb",
    "files": [
      "rtl/common/bit_sync.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/bist_controller.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/egress_arbiter.sv",
      "rtl/top/egress_staging.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/order_tracker.sv",
      "rtl/top/tap_controller.sv",
      "rtl/top/torgau_rob.sv",
      "rtl/top/tracker_lowest_select.sv",
      "tb/torgau_ref_model.sv",
      "tb/axi_master.sv",
      "tb/tap_master.sv",
      "tb/torgau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=1",
      "+test=late_write +seed=1",
      "+test=dealing +seed=1",
      "+test=latency +seed=1",
      "+test=resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=tap +seed=1",
      "+test=axi +seed=1",
      "+test=bist +seed=1",
      "+test=hotspot +seed=1",
      "+test=read_hold +seed=1"
    ],
    "instance": "dut.u_store0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/torgau_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/context_store/config.mk",
    "sdc": [
      "constraints/context_store.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "spmv",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/spmv_sync.sv",
    "rtl/spmv_reset_sync.sv",
    "rtl/spmv_clock_gate.sv",
    "rtl/spmv_sram_256x64.sv",
    "rtl/spmv_sram_256x32.sv",
    "rtl/spmv_fp_mul.sv",
    "rtl/spmv_fp_add.sv",
    "rtl/spmv_lane_mac.sv",
    "rtl/spmv_lane_checksum.sv",
    "rtl/spmv_lane_load.sv",
    "rtl/spmv_lane_streamer.sv",
    "rtl/spmv_lane_gather_queue.sv",
    "rtl/spmv_lane_bank_server.sv",
    "rtl/spmv_lane_readback.sv",
    "rtl/spmv_lane_monitor.sv",
    "rtl/spmv_lane.sv",
    "rtl/spmv_hub_request_xbar.sv",
    "rtl/spmv_hub_response_xbar.sv",
    "rtl/spmv_hub_load.sv",
    "rtl/spmv_hub_merge.sv",
    "rtl/spmv_hub_check.sv",
    "rtl/spmv_hub_sequencer.sv",
    "rtl/spmv_apb.sv",
    "rtl/spmv_hub_control.sv",
    "rtl/spmv_hub.sv",
    "rtl/spmv_west_station.sv",
    "rtl/spmv_east_station.sv",
    "rtl/spmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmv_tb",
    "files": [
      "tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=roundtrip",
      "+test=onebank",
      "+test=rows",
      "+test=verdict",
      "+test=stalls +seed=1 +case=largest",
      "+test=stalls +seed=2 +case=rows",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=load_errors",
      "+test=iterate",
      "+test=special"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "spmv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv/config.mk",
    "sdc": [
      "constraints/spmv_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
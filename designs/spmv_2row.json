{
  "top": "spmv",
  "files": [
    "build/spmv_2row/src/rtl/spmv_pkg.sv",
    "build/spmv_2row/src/rtl/spmv_sync.sv",
    "build/spmv_2row/src/rtl/spmv_reset_sync.sv",
    "build/spmv_2row/src/rtl/spmv_clock_gate.sv",
    "build/spmv_2row/src/rtl/spmv_sram_256x64.sv",
    "build/spmv_2row/src/rtl/spmv_sram_256x32.sv",
    "build/spmv_2row/src/rtl/spmv_fp_mul.sv",
    "build/spmv_2row/src/rtl/spmv_fp_add.sv",
    "build/spmv_2row/src/rtl/spmv_lane_mac.sv",
    "build/spmv_2row/src/rtl/spmv_lane_checksum.sv",
    "build/spmv_2row/src/rtl/spmv_lane_load.sv",
    "build/spmv_2row/src/rtl/spmv_lane_streamer.sv",
    "build/spmv_2row/src/rtl/spmv_lane_gather_queue.sv",
    "build/spmv_2row/src/rtl/spmv_lane_bank_server.sv",
    "build/spmv_2row/src/rtl/spmv_lane_readback.sv",
    "build/spmv_2row/src/rtl/spmv_lane_monitor.sv",
    "build/spmv_2row/src/rtl/spmv_lane.sv",
    "build/spmv_2row/src/rtl/spmv_hub_request_xbar.sv",
    "build/spmv_2row/src/rtl/spmv_hub_response_xbar.sv",
    "build/spmv_2row/src/rtl/spmv_hub_load.sv",
    "build/spmv_2row/src/rtl/spmv_hub_merge.sv",
    "build/spmv_2row/src/rtl/spmv_hub_check.sv",
    "build/spmv_2row/src/rtl/spmv_hub_sequencer.sv",
    "build/spmv_2row/src/rtl/spmv_apb.sv",
    "build/spmv_2row/src/tb/spmv_response_check.sv",
    "build/spmv_2row/src/rtl/spmv_hub_control.sv",
    "build/spmv_2row/src/rtl/spmv_hub.sv",
    "build/spmv_2row/src/rtl/spmv_west_station.sv",
    "build/spmv_2row/src/rtl/spmv_east_station.sv",
    "build/spmv_2row/src/rtl/spmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/spmv_2row/src/tb/spmv_tb.sv"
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
    "config": "flow/spmv_2row/config.mk",
    "sdc": [
      "constraints/spmv_2row_func.sdc"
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

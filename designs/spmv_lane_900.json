{
  "top": "spmv_lane",
  "files": [
    "build/grade_900/src/rtl/spmv_pkg.sv",
    "build/grade_900/src/rtl/spmv_sync.sv",
    "build/grade_900/src/rtl/spmv_reset_sync.sv",
    "build/grade_900/src/rtl/spmv_clock_gate.sv",
    "build/grade_900/src/rtl/spmv_sram_256x64.sv",
    "build/grade_900/src/rtl/spmv_sram_256x32.sv",
    "build/grade_900/src/rtl/spmv_fp_mul.sv",
    "build/grade_900/src/rtl/spmv_fp_add.sv",
    "build/grade_900/src/rtl/spmv_lane_mac.sv",
    "build/grade_900/src/rtl/spmv_lane_checksum.sv",
    "build/grade_900/src/rtl/spmv_lane_load.sv",
    "build/grade_900/src/rtl/spmv_lane_streamer.sv",
    "build/grade_900/src/rtl/spmv_lane_gather_queue.sv",
    "build/grade_900/src/rtl/spmv_lane_bank_server.sv",
    "build/grade_900/src/rtl/spmv_lane_readback.sv",
    "build/grade_900/src/rtl/spmv_lane_monitor.sv",
    "build/grade_900/src/rtl/spmv_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spmv_tb",
    "instance": "dut.u_lane0",
    "files": [
      "build/grade_900/src/rtl/spmv_hub_request_xbar.sv",
      "build/grade_900/src/rtl/spmv_hub_response_xbar.sv",
      "build/grade_900/src/rtl/spmv_hub_load.sv",
      "build/grade_900/src/rtl/spmv_hub_merge.sv",
      "build/grade_900/src/rtl/spmv_hub_check.sv",
      "build/grade_900/src/rtl/spmv_hub_sequencer.sv",
      "build/grade_900/src/rtl/spmv_apb.sv",
      "build/grade_900/src/rtl/spmv_hub_control.sv",
      "build/grade_900/src/rtl/spmv_hub.sv",
      "build/grade_900/src/rtl/spmv_west_station.sv",
      "build/grade_900/src/rtl/spmv_east_station.sv",
      "build/grade_900/src/rtl/spmv.sv",
      "build/grade_900/src/tb/spmv_tb.sv"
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_lane_900/config.mk",
    "sdc": [
      "constraints/spmv_lane_900_func.sdc"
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

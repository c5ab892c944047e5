{
  "top": "spmv_lane",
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
    "rtl/spmv_lane.sv"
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
    "sync": false
  },
  "bench": {
    "top": "spmv_tb",
    "instance": "dut.u_lane0",
    "files": [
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
      "rtl/spmv.sv",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_lane/config.mk",
    "sdc": [
      "constraints/spmv_lane_func.sdc"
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

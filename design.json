{
  "top": "kangaroo_csi",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/csi_pipe.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/reset_mux.sv",
    "rtl/csi_reset.sv",
    "rtl/csi_chain.sv",
    "rtl/csi_ingest.sv",
    "rtl/csi_control.sv",
    "rtl/csi_bank_pair.sv",
    "rtl/csi_lane.sv",
    "rtl/csi_inter.sv",
    "rtl/csi_select.sv",
    "rtl/csi_mgs.sv",
    "rtl/csi_residual.sv",
    "rtl/csi_report.sv",
    "rtl/kangaroo_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kangaroo_csi_tb",
    "files": [
      "tb/kangaroo_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cfg_change",
      "+test=lengths",
      "+test=stall",
      "+test=reset_traffic",
      "+test=reset_beats",
      "+test=reset_random",
      "+test=directed",
      "+test=enable_between",
      "+test=small",
      "+test=test_mode_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kangaroo_csi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "seam_aligner",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seam_aligner_tb",
    "files": [
      "tb/seam_aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0",
      "+test=limits",
      "+test=edge",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist_traffic",
      "+test=order_error",
      "+test=registers",
      "+test=faint"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seam_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/seam_aligner/setup.tcl",
    "sdc": [
      "constraints/seam_aligner.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

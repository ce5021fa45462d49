{
  "top": "clew_dms",
  "files": [
    "rtl/clew_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/config_regs.sv",
    "rtl/stream_input.sv",
    "rtl/pipeline_control.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/gradient.sv",
    "rtl/direction.sv",
    "rtl/green_estimate.sv",
    "rtl/plane_buffer.sv",
    "rtl/vertical_pass.sv",
    "rtl/refine_pass.sv",
    "rtl/false_color.sv",
    "rtl/stream_output.sv",
    "rtl/bist_port.sv",
    "rtl/clew_dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clew_dms_tb",
    "files": [
      "tb/clew_dms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=paced",
      "+test=backpressure",
      "+test=frames",
      "+test=minwidth",
      "+test=bist",
      "+test=malformed",
      "+test=column0",
      "+test=reset",
      "+test=recovery",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clew_dms_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/interfaces.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

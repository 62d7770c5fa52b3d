{
  "top": "nickeline_rc",
  "files": [
    "rtl/nrc_sync.sv",
    "rtl/nrc_reset_sync.sv",
    "rtl/nrc_clock_gate.sv",
    "rtl/nrc_revision_bit.sv",
    "rtl/nrc_log2.sv",
    "rtl/nrc_sram_ctu.sv",
    "rtl/nrc_sram_region.sv",
    "rtl/nrc_sram_plan.sv",
    "rtl/nrc_march.sv",
    "rtl/nrc_input.sv",
    "rtl/nrc_lane.sv",
    "rtl/nrc_accum.sv",
    "rtl/nrc_fitter.sv",
    "rtl/nrc_alloc.sv",
    "rtl/nrc_corrector.sv",
    "rtl/nrc_seq.sv",
    "rtl/nrc_regs.sv",
    "rtl/nrc_tap.sv",
    "rtl/nrc_bist.sv",
    "rtl/nickeline_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.795,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nrc_tb",
    "files": [
      "tb/nrc_port_if.sv",
      "tb/nrc_tb_pkg.sv",
      "tb/nrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=regs",
      "+test=resets",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr8",
      "+test=geometry",
      "+test=restart",
      "+test=svf"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nrc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1250/func.sdc",
      "constraints/1250/shift.sdc",
      "constraints/1250/capture.sdc",
      "constraints/1250/bist.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

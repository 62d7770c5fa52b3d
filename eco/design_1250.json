{
  "top": "nickeline_rc",
  "files": [
    "build_1250/eco/src/rtl/nrc_sync.sv",
    "build_1250/eco/src/rtl/nrc_reset_sync.sv",
    "build_1250/eco/src/rtl/nrc_clock_gate.sv",
    "build_1250/eco/src/rtl/nrc_revision_bit.sv",
    "build_1250/eco/src/rtl/nrc_log2.sv",
    "build_1250/eco/src/rtl/nrc_sram_ctu.sv",
    "build_1250/eco/src/rtl/nrc_sram_region.sv",
    "build_1250/eco/src/rtl/nrc_sram_plan.sv",
    "build_1250/eco/src/rtl/nrc_march.sv",
    "build_1250/eco/src/rtl/nrc_input.sv",
    "build_1250/eco/src/rtl/nrc_lane.sv",
    "build_1250/eco/src/rtl/nrc_accum.sv",
    "build_1250/eco/src/rtl/nrc_fitter.sv",
    "build_1250/eco/src/rtl/nrc_alloc.sv",
    "build_1250/eco/src/rtl/nrc_corrector.sv",
    "build_1250/eco/src/rtl/nrc_seq.sv",
    "build_1250/eco/src/rtl/nrc_regs.sv",
    "build_1250/eco/src/rtl/nrc_tap.sv",
    "build_1250/eco/src/rtl/nrc_bist.sv",
    "build_1250/eco/src/rtl/nickeline_rc.sv"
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
      "build_1250/eco/src/tb/nrc_port_if.sv",
      "build_1250/eco/src/tb/nrc_tb_pkg.sv",
      "build_1250/eco/src/tb/nrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build_1250/eco/src/tests/cases"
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
  "model": "build_1250/eco/src/model/nrc_model.py",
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

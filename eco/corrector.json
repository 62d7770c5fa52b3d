{
  "top": "nrc_corrector",
  "files": [
    "build/eco/src/rtl/nrc_sram_plan.sv",
    "build/eco/src/rtl/nrc_corrector.sv"
  ],
  "bench": {
    "top": "nrc_corrector_tb",
    "files": [
      "build/eco/src/tb/nrc_port_if.sv",
      "build/eco/src/tb/nrc_tb_pkg.sv",
      "build/eco/src/tb/nrc_corrector_tb.sv"
    ]
  }
}

{
  "top": "nrc_corrector",
  "files": [
    "build/eco13/src/rtl/nrc_sram_plan.sv",
    "build/eco13/src/rtl/nrc_corrector.sv"
  ],
  "bench": {
    "top": "nrc_corrector_tb",
    "files": [
      "build/eco13/src/tb/nrc_port_if.sv",
      "build/eco13/src/tb/nrc_tb_pkg.sv",
      "build/eco13/src/tb/nrc_corrector_tb.sv"
    ]
  }
}

source constraints/periods.sdc
set clk_period $core_period
set reg_clk_period 4000
set tck_period 20000
source constraints/clocks.sdc

# scan logic idle
set_case_analysis 0 [get_ports scan_mode]
# scan logic idle
set_case_analysis 0 [get_ports scan_en]
# The BIST enable register selects the BIST side of every collar and holds 1
# from start to done, so only BIST paths reach the macros (QN low).
set_case_analysis 0 [get_pins {u_bist.bist_active$*/QN}]

source constraints/mission.sdc

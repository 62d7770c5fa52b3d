source constraints/periods.sdc
set clk_period $core_period
set reg_clk_period 4000
set tck_period 20000
source constraints/clocks.sdc

# scan logic idle
set_case_analysis 0 [get_ports scan_mode]
# scan logic idle
set_case_analysis 0 [get_ports scan_en]

source constraints/mission.sdc

# 1.25 GHz grade, over the 1.1 GHz settings

# setup repair takes LVT before SLVT, whose leakage is the highest
set setup_first_pass_barred {*_ASAP7_75t_SL}

# The grade aims at release 2.0.1's mean arrivals (run 044) at both corners, so that the chip can
# take either grade. The SS targets are those that gave run 044's figures, and the FF targets keep
# the difference between the corners that this stage measured on run 044's trees (clk 75.2 ps,
# reg_clk 105.9 ps, tck 73.5 ps). The clk tree takes no root delay, since its mean lies past the
# target as built.
set clock_arrival_targets {
  clk     {209.1 133.9}
  reg_clk {223.3 117.4}
  tck     {202.8 129.3}
}
set clock_arrival_corners {slow fast}

# Repair aims 20 ps past zero for sign-off's +16 ps (2% of the period), and every port that takes
# a delay cell keeps that much setup. In run 049's second trial the sample inputs that the trim
# stage topped up with a second HB4xp67 (114 ps at SS) kept +1.2 ps, so the grade's top-up takes
# HB1xp67 and only where setup can spare it, and the trim stage gives up port delay below 40 ps.
set setup_margin 20
set trim_setup_below 40
set port_top_up_cell HB1xp67_ASAP7_75t_R
set port_top_up_setup_min [expr {$setup_margin + $register_top_up_setup}]

# On the SRAM inputs of run 050's layout the flow's extraction read up to 3.9 ps more hold at FF than
# sign-off's (2.6 ps on average over 50 pins), and sign-off's worst hold came to +9.4 ps there, so
# those inputs get a guard of 5 ps.
set macro_top_up_guard 5.0

# The grade's register inputs keep a guard of 2 ps, with which sign-off read +10.9 ps of hold at FF
# on run 065.
set register_top_up_guard 2.0

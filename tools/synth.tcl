set out $::env(NRC_SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NRC_THREADS)

# the first library sets the units (ps, fF)
foreach lib $::env(NRC_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops go in at layout
set_dont_use {DFF?Qx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# keep the registers as written, so that sign-off pairs them with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# kept units give per-instance cell counts in the flat netlist
set_keep_hierarchy -all -across

set parameters {}
if {$::env(NRC_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(NRC_LANES)
}
read_rtl -top $::env(NRC_TOP) {*}$parameters {*}$::env(NRC_RTL)
# a grade's constraints source the shared ones from the folder above
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(NRC_SDC)

# Port budgets count from the mean clock arrival at the registers, which this
# tool would otherwise place a clock tree's depth after the port's edge.
set_clock_latency 0 [all_clocks]

# 5% more late derate than sign-off leaves room for the clock tree's skew
set_layout_estimate -figures {derate 0.05}

# Registers that share an enable of at least eight bits get a clock gate. In layout each gate leads
# its registers by its own delay and its copy's wire, some 60 ps at SS, and an enable loses more
# between the ideal-clock placement and the clock tree, some 110 ps in all at 1.1 GHz. The grade
# sets the check margin (NRC_CLOCK_GATING_SETUP, ps), so that a late enable keeps its multiplexer. The register port's read data and the TAP
# stay ungated, because a gate level in those small trees would move the arrivals that the chip
# is balanced to. The test enable is tied here and moved to scan_en by the floorplan stage.
set_clock_gating_check -setup $::env(NRC_CLOCK_GATING_SETUP)
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {u_regs/reg_rdata* u_tap}

synthesize -stages $out/stages

write_netlist -flat -paths $out/$::env(NRC_TOP).v
write_register_record -flat $out/registers.tsv
write_hints $out/hints
report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 > $out/paths.rpt
report_checks -path_count 100 -format end > $out/endpoints.rpt
report_check_types -violators > $out/electrical.rpt
report_cell_usage -flat > $out/cell_usage.rpt

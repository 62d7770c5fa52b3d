# run environment
foreach {name default} {
  NRC_BUILD   build/layout
  NRC_THREADS 8
  NRC_NETLIST build/synth/nickeline_rc.v
  NRC_SDC     constraints/func.sdc
  NRC_CONSTRAINTS constraints
  NRC_GRADE   1100
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
set build_dir $::env(NRC_BUILD)
set design nickeline_rc
set constraints_dir $::env(NRC_CONSTRAINTS)
set grade $::env(NRC_GRADE)
set_thread_count $::env(NRC_THREADS)

# kit
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_cells {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
set macro_lefs {}
foreach cell $macro_cells {
  lappend macro_lefs $lef_dir/$cell.lef
}

# liberty by corner; the macros have one typical view, read at both corners
proc corner_libraries {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  foreach cell $::macro_cells {
    lappend files $::lib_dir/$cell.lib
  }
  return $files
}

proc read_kit_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_kit_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

# cells kept out of repair; registers, latches and clock gates stay RVT
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFF?Qx4_ASAP7* ICG*_ASAP7*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL
}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set start_utilization 0.53
set die_aspect 2.0
# The outline was fixed at the RTL freeze (run 014), where 53% gave a core 132.30 um wide.
# A later netlist keeps that die, and the floorplan reports the utilization that results.
set frozen_core_width 132.30
# the margin is a whole number of sites and rows, and a multiple of the M1 pitch
set core_margin 1.08
# macro origins step by 2.16 um in y, where rows (0.27) and M4 tracks (0.048) meet
set macro_grid_y 2.16
set macro_channel_min 10.0
set macro_gap_min 0.1
set narrow_row_min 14.0
set macro_halo_x 1.08
set macro_halo_y 2.16
set keepout_size 30.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_only_layers {M8 M9}
set keepout_blocked_layers {M1 M2 M3 M4 M5}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Release 2.0 replaces release 1.3 in the chip, so every signal pin takes its name, layer and
# place from release 1.3's abstract, committed as interface data. Without a table the groups
# below place the pins.
set pin_table doc/data/pin_table_release_1_3.csv
# port groups by die edge; clk and rst_n sit at the middle of the south edge
set pin_groups {
  sample   left   {smp_*}
  encoder  right  {qp_* bits_*}
  register bottom {reg_*}
  test     bottom {tck tms tdi tdo tdo_en scan_*}
  core     bottom {clk rst_n}
}

# routing tracks of the platform
set track_table {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
  Pad 0.116 0.080 0.116 0.080
}
# M2 repeats seven tracks in each 0.27 um row
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

proc make_kit_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} $::track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset $::m2_track_offsets {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}

# power grid
set supply_voltage 0.63
set bump_pitch 50.0
set bump_pad 16.0
set macro_power_mw {fakeram_256x64 3.0 fakeram_256x128 5.0 fakeram7_2048x39 6.0}
set logic_activity 0.2
set ir_drop_target_pct 2.4

# parasitics estimates in kilohm and fF per um, from the platform's correlation
set layer_rc_table {
  M1 7.04175e-02 1e-10
  M2 4.62311e-02 1.84542e-01
  M3 3.63251e-02 1.53955e-01
  M4 2.03083e-02 1.89434e-01
  M5 1.93005e-02 1.71593e-01
  M6 1.18619e-02 1.76146e-01
  M7 1.25311e-02 1.47030e-01
}
# the kit gives M8 and M9 no resistance, which stops the drop analysis
set power_layer_rc_table {
  M8 8.4e-03
  M9 8.9e-03
}
set via_rc_table {
  V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02
  V5 1.18e-02 V6 8.20e-03 V7 8.20e-03 V8 6.30e-03
}

proc set_kit_rc {} {
  foreach {layer resistance capacitance} $::layer_rc_table {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {layer resistance} $::power_layer_rc_table {
    set_layer_rc -layer $layer -resistance $resistance
  }
  foreach {via resistance} $::via_rc_table {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
  set_wire_rc -clock -resistance 5.13971e-02 -capacitance 1.44549e-01
}

# placement and repair
set place_density 0.62
set place_utilization_max 0.80
set global_route_adjustment 0.25
# Every port path is timed from the mean clock arrival, so an input's hold needs only the lag of its
# register behind the mean, and its setup has some 430 ps to spare: the port buffers are RVT.
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 5
set hold_margin 10
# cells that setup repair leaves out on its first pass, for a grade that takes LVT before SLVT
set setup_first_pass_barred {}

# Setup repair, first without the barred cells and then with every cell the stage allows. Unsetting
# a pattern frees the registers it matches too, so the stage's own list is set again after it.
proc repair_setup {args} {
  if {[llength $::setup_first_pass_barred] > 0} {
    set_dont_use $::setup_first_pass_barred
    repair_timing -setup {*}$args
    unset_dont_use $::setup_first_pass_barred
    set_dont_use $::dont_use_cells
  }
  repair_timing -setup {*}$args
}

# spare cell groups: every row point lies within reach of a group, and a unit's group lies
# within the unit reach of one of the unit's cells after global placement
set spare_reach 20.0
set unit_group_reach 10.0

# scan
set scan_chain_count 24
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set synchronizer_pattern {*sync*}

# clock trees
# The tree is SLVT. In RVT it took 306 ps at SS (run 009) and in SLVT 226 ps (run 011), for some
# 300 cells. A shorter insertion delay shortens the hold that the reset, scan and TAP inputs need at
# their pins, and the time by which a chip must hold a port that a tester drives (see the
# integration notes). It was chosen for the port timing of release 1.0; no other tree has been
# built since. The branches without a clock gate are padded to the depth of the gated ones,
# so a strong root and trunk and full leaf clusters take out a stage.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 64
# With the synthesis gates some 78% of the core registers sit behind a gate copy, and each copy
# loads the tree with a 2 fF clock pin, four times a flip-flop's. Copies of up to 32 registers
# within 40 um take a third fewer copies than 24 within 30 um, which brings the tree's mean
# arrival back toward its target (run 043), and the x5 gate drives the larger copies.
set clock_gate_cell ICGx5_ASAP7_75t_R
# ANDs the enables of a synthesis gate and the unit gate that would clock it
set clock_enable_cell AND2x2_ASAP7_75t_R
set clock_gate_fanout 32
set clock_gate_span 40.0
# slew at the registers of a gate copy, in this stage's estimate at SS, above which the copy is
# split; sign-off's limit of 60 ps at TT answers to some 95 ps here
set clock_gate_slew_limit 85.0
set clock_cluster_diameter 60
# macro taps start three nets below the port and are drawn to the nets near their macro
set macro_tap_buffer BUFx8_ASAP7_75t_SL
set macro_tap_min_depth 3
set macro_tap_distance_weight 0.5
# macros are clocked ahead of their wrapper registers at the fast corner, where their hold binds
set macro_clock_offset 50.0
set macro_clock_scene fast
# The chip balances its trees to the block's mean clock arrivals, so each tree aims at those of
# release 1.3 at SS, with delay cells at its root where it falls short. The targets are the
# arrivals that this stage measured for the release 1.1 tree (run 024), which releases 1.2 and
# 1.3 kept, and whose final figures with sign-off's parasitics are those of the integration
# notes. The reg_clk and tck trees stand near the core tree's arrival because the three pins
# take one tester clock in the scan modes, where the crossings between the domains carry a
# hold check; in the functional modes they carry none, so the delay costs nothing there. FF
# figures are checked, not aimed at. The gated tree of release 2.0.1 put the reg_clk mean at FF
# 5.7 ps before release 1.3's with sign-off's parasitics, where the SS mean had 7 ps in hand
# (run 043), so its SS target stands 2.4 ps later, which takes the FF mean about 1 ps later.
set clock_arrival_targets {
  clk     {209.1 136.0}
  reg_clk {223.3 122.1}
  tck     {202.8 123.9}
}
set clock_arrival_tolerance 2.5
# corners that the root delay search aims at; FF is checked, not aimed at
set clock_arrival_corners {slow}
# the three flavours of a size differ by some 4 ps, which sets the step of the aim
set root_delay_cells {
  BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
}

# modes besides func, each timed at both corners in a scene of its own
set hold_modes {shift capture}
set report_modes {bist shift capture}
# The scan inputs and the resets are timed against their clock pins in the scan modes, so their
# hold needs about one clock insertion delay, which buffers alone would take some 15 cells a path
# to give. HB1xp67, which the platform keeps out, is freed for hold repair alone, in every repair.
# It gives the delay of a BUFx2 in 80% of its area. The larger delay cells are not, because hold
# gains only their rise delay at FF while setup pays their fall delay at SS, up to 2.6 times as
# much against 2.0 for HB1xp67, and the scan inputs' hold cells are timed in func at SS too.
set hold_delay_cells {HB1xp67_ASAP7_75t_R}

# Port registers that lag the mean arrival and miss hold get delay cells on the net behind their
# port buffer, where no register path sees them. Each port takes cells while hold misses in any
# mode at FF and setup from it keeps the margin. Setup has hundreds of ps to spare on these ports,
# so the cell is the largest RVT delay cell, which gives the most delay for its area and leakage:
# one or two a port in place of the four BUFx2 of release 2.0.
set port_delay_cell HB4xp67_ASAP7_75t_R
set port_delay_ports {smp_* qp_* bits_*}
set port_delay_max_cells 24
# the cell of the trim stage's port top-up below, and the setup at SS that a port must keep to take
# it (none where empty)
set port_top_up_cell $port_delay_cell
set port_top_up_setup_min {}
# Routed port paths with less setup than this in the flow's own timing give up the delay that
# their hold can spare, down to the hold margin plus a guard, and those below that take a cell.
# The guard covers the flow's extraction against sign-off's: on the worst port path of run 023
# the flow read 1.6 ps more hold than sign-off, besides the reference register's offset, and on
# the register port of run 044 2.0 ps.
set trim_setup_below 25
set trim_hold_guard 3.0
# inputs timed from their clock pin that the trim stage tops up, and their guard
set pin_top_up_ports {scan_in* tdi tms}
set pin_top_up_guard 5.0
# setup at SS that a register input must keep beyond the margin to take a hold cell after routing,
# the SS delay of one HB1xp67 and its wire
set register_top_up_setup 35.0
# The guard of register inputs. The flow read within 2 ps of sign-off on run 044, but on run 065's
# u_accum.stage_sums[2][40] it read 11.7 ps of hold at FF where sign-off read +8.7 ps, past the
# repair margin, with 31 ps of skew between the two stages' flip-flops.
set register_top_up_guard 4.0
# The guard of the SRAM inputs alone. On a trial layout of release 2.3 sign-off read +9.9 ps of hold
# at FF on u_ctu_ram_1's wd_in[16], which the flow read at 12.6 ps or more, above the floor of
# 12 ps that a guard of 2 ps gives, so these inputs take the 1.25 GHz grade's 5 ps.
set macro_top_up_guard 5.0
# the FF delay that one HB1xp67 is counted to add, a little under its own
set register_top_up_step 12.0
# input ports whose routed hold is topped up, by the clock that their budget counts from
set top_up_ports {clk {smp_* qp_* bits_*} reg_clk {reg_req reg_we reg_addr* reg_wdata*}}
# routing; detailed routing starts only above this share of the core period in setup slack
set detail_route_wns_floor -0.12
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

proc load_modes {modes} {
  foreach mode $modes {
    read_sdc -mode $mode $::constraints_dir/$mode.sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc mode_scenes {modes} {
  set scenes {slow fast}
  foreach mode $modes {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  return $scenes
}

proc mode_timing_rows {modes} {
  set rows {}
  foreach scene [mode_scenes $modes] {
    lappend rows [format "%-14s %9.1f %10.1f %9.1f %10.1f" [expr {$scene in {slow fast} ? "func_$scene" : $scene}] \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $rows
}

# stage files
proc stage_odb {name} { return $::build_dir/$name.odb }
proc stage_def {name} { return $::build_dir/$name.def }
proc report_dir {stage} {
  set dir $::build_dir/reports/$stage
  file mkdir $dir
  return $dir
}

# clock gate enables as a class of their own, worst first
proc report_enable_paths {path scene count} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
    }
  }
  set file [open $path w]
  puts $file "slack_ps  stages  startpoint -> clock gate enable ([expr {$scene eq "" ? "ideal clocks" : $scene}], [llength $pins] gates)"
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set paths [find_timing_paths -to $pins -path_delay max {*}$scenes -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path_end $paths {
    puts $file [format "%8.1f  %6d  %s -> %s" [get_property $path_end slack] \
      [expr {[llength [get_property $path_end points]] / 2}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $file
  return [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : ""}]
}

# the settings of a faster grade, over those above
if {$grade ne "1100"} {
  source flow/settings_$grade.tcl
}

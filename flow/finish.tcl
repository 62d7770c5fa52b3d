source flow/settings.tcl

read_kit_views
read_kit_libraries {slow fast}
read_db [stage_odb 5_1_trim]
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
load_modes $report_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir final]
set started [clock seconds]

# database, DEF and netlist; fill, decap and tap cells have no function and stay out of the netlist
write_db [stage_odb 6_final]
write_def [stage_def 6_final]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef

# the kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold_fast.txt
report_check_types -violators > $reports/violators.txt
# scan_en's case value hides the slew of its tree
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/violators_scan_en.txt
set_case_analysis 0 [get_ports scan_en]

# failing endpoints by kind, which tells a port budget from a register path
proc failing_endpoints {side scene} {
  set counts {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {^([a-z_]+)\[?} $end -> port] && [llength [get_ports -quiet $end]] > 0} {
      dict incr counts "port $port*"
    } else {
      dict incr counts "register [lindex [split $end ./] 0]"
    }
  }
  return $counts
}

# utilization counts cells, taps and macros; the cell area and counts leave fill and taps out
set cells 0
set buffers 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $reports/final.txt w]
foreach scene {slow fast} {
  puts $file [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach side {max min} {
  foreach scene [mode_scenes $report_modes] {
    dict for {kind count} [failing_endpoints $side $scene] {
      puts $file [format "  %s misses at %s: %-28s %d endpoints" [dict get {max setup min hold} $side] $scene $kind $count]
    }
  }
}
puts $file ""
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $report_modes] {
  puts $file $row
}
puts $file ""
puts $file [format "die              %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "utilization      %.2f %% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
puts $file "cells            $cells, of which $buffers buffers (fill, decap and taps left out)"
puts $file [format "SLVT cells       %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $file "run time         [expr {[clock seconds] - $started}] s"
close $file
puts [read [open $reports/final.txt]]

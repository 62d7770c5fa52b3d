source flow/settings.tcl

read_kit_views
read_kit_libraries {slow fast}
read_db [stage_odb 4_cts]
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks clk] period]
load_modes $hold_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir route]
set started [clock seconds]
set failures {}

set_kit_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

proc timing_row {label} {
  set row [list $label]
  foreach scene {slow fast} {
    lappend row [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]
  }
  return $row
}

# gcell edges over the adjusted capacity, and those over the tracks that are really there
proc overflow_edges {report_file} {
  set adjusted 0
  set full 0
  if {![file exists $report_file]} {
    return [list 0 0]
  }
  set file [open $report_file]
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
    incr adjusted
    if {$usage > ceil($capacity / (1.0 - $::global_route_adjustment))} {
      incr full
    }
  }
  close $file
  return [list $adjusted $full]
}

# keep-out: obstructions on every layer below M6 must cover the whole square
set die [$block getDieArea]
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] \
  [$die xMax] [$die yMax]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer $keepout_blocked_layers {
  if {$layer ni $covered} {
    lappend failures "no routing obstruction on $layer covers the keep-out"
  }
}
if {[llength $failures] > 0} {
  error [join $failures {; }]
}

# global route, which stops on overflow
file delete $reports/congestion.rpt
if {[catch {global_route -congestion_report_file $reports/congestion.rpt} message]} {
  error "global route did not converge ([lindex [overflow_edges $reports/congestion.rpt] 0] gcell edges over capacity): $message"
}
estimate_parasitics -global_routing
set rows [list [timing_row "global route"]]

# Repair on the global routes, setup alone. Their hold estimate read some 1,200 register inputs
# below the margin that the extraction then found met (run 043), so hold is topped up by the trim
# stage on the routed extraction instead.
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup -setup_margin $setup_margin
detailed_placement

# routed again in full, since an incremental route leaves the few overfull edges that it meets
file delete $reports/congestion_repaired.rpt
if {[catch {global_route -congestion_report_file $reports/congestion_repaired.rpt} message]} {
  error "global route after repair did not converge ([lindex [overflow_edges $reports/congestion_repaired.rpt] 0] gcell edges over capacity): $message"
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
estimate_parasitics -global_routing
lappend rows [timing_row "global route, repaired"]
lassign [overflow_edges $reports/congestion_repaired.rpt] reserve_edges overflow

# detailed routing only near closure and with no edge over its real tracks; an edge that eats into
# the reserve of the layer adjustment is left to the router
set wns_floor [expr {$detail_route_wns_floor * $core_period}]
set wns [worst_slack -max -scene slow]
if {$overflow > 0 || $wns < $wns_floor} {
  write_db $build_dir/5_1_grt.odb
  error [format "global route is not fit for detailed routing: %d gcell edges over their tracks, setup WNS %.1f ps against a floor of %.1f ps" \
    $overflow $wns $wns_floor]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup_grt.txt

# antennas; the kit gives no antenna rules, so this is a check that finds none
set antenna_violations [check_antennas -report_file $reports/antenna.txt]

# detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]

# fill every row, so that the wells and rails run through; each threshold voltage needs fill of its own
filler_placement $fill_cells
global_connect

if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}
if {$drc_count > 0} {
  lappend failures "$drc_count router violations (drc.rpt)"
}
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations"
}

write_db [stage_odb 5_route]
write_def [stage_def 5_route]

# routed wires in the keep-out, read from the DEF's regular nets
proc keepout_wires {def_file box layers} {
  lassign $box x0 y0 x1 y1
  set file [open $def_file]
  set in_nets 0
  set intruders 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {!$in_nets || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
      continue
    }
    regsub -all {RECT\s*\([^)]*\)} $rest {} rest
    set points {}
    set last {0 0}
    foreach {- x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      set x [expr {$x eq "*" ? [lindex $last 0] : $x}]
      set y [expr {$y eq "*" ? [lindex $last 1] : $y}]
      set last [list $x $y]
      lappend points $last
    }
    # a via at the end of a segment reaches the layer above, so it counts from its bottom layer
    if {$layer ni $layers || [llength $points] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[tcl::mathfunc::max {*}$xs] > $x0 && [tcl::mathfunc::min {*}$xs] < $x1 &&
        [tcl::mathfunc::max {*}$ys] > $y0 && [tcl::mathfunc::min {*}$ys] < $y1} {
      incr intruders
    }
  }
  close $file
  return $intruders
}
set keepout_intruders [keepout_wires [stage_def 5_route] $keepout $keepout_blocked_layers]
if {$keepout_intruders > 0} {
  lappend failures "$keepout_intruders routed segments below M6 in the keep-out"
}

# timing on extracted parasitics
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
lappend rows [timing_row "routed, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold_fast.txt
report_clock_skew -scenes slow > $reports/skew.txt
report_clock_skew -hold -scenes fast >> $reports/skew.txt

# utilization counts cells, taps and macros; the cell area leaves the taps out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default {
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]

set file [open $reports/route.txt w]
puts $file "step                     setup WNS  setup TNS  hold WNS  (slow, ps)   setup WNS  hold WNS  hold TNS  (fast, ps)"
foreach row $rows {
  lassign $row label slow_wns slow_tns slow_hold slow_hold_tns fast_wns fast_tns fast_hold fast_hold_tns
  puts $file [format "%-24s %9.1f %10.1f %9.1f %23.1f %9.1f %9.1f" $label $slow_wns $slow_tns $slow_hold $fast_wns $fast_hold $fast_hold_tns]
}
puts $file ""
puts $file "routed, extracted, by mode"
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $hold_modes] {
  puts $file $row
}
puts $file ""
puts $file "repair cells at global route  $repair_cells"
puts $file "gcell edges over capacity     $overflow ($reserve_edges into the adjustment's reserve)"
puts $file "router violations             $drc_count"
puts $file "antenna violations            $antenna_violations"
puts $file "wires below M6 in keep-out    $keepout_intruders"
puts $file [format "utilization                   %.2f %% (cells %.0f um2, taps %.0f um2, macros %.0f um2)" $utilization $cell_area $tap_area $macro_area]
puts $file "parasitics                    extract_parasitics with [file tail $rules], one model for both corners"
puts $file "run time                      [expr {[clock seconds] - $started}] s"
puts $file "failures                      [llength $failures]"
foreach failure $failures {
  puts $file "  $failure"
}
close $file
puts [read [open $reports/route.txt]]

if {[llength $failures] > 0} {
  error "routing checks failed: [join $failures {; }]"
}

source flow/settings.tcl
source flow/scan.tcl

read_kit_views
read_kit_libraries slow
read_db [stage_odb 2_1_spares]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir place]
set failures {}

# constraints, with a record of every query that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(NRC_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::sdc_$query $query
}

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# global placement, with the shift inputs off their tie so that it pulls nothing together
release_scan_inputs
global_placement -timing_driven -routability_driven -density $place_density

# The spare stage places each unit's group where a trial placement put the unit. A small unit
# that its nets hold loosely can settle far from there (the TAP, 45 um in release 2.3), so a
# group with no cell of its unit within the unit reach moves to the free stretch nearest the
# densest part of the unit. Its cells stay fixed and in their order.
proc fixed_spans {skip} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getName] in $skip} {
      continue
    }
    set box [$inst getBBox]
    set halo_x [expr {[[$inst getMaster] isBlock] ? round($::macro_halo_x * $::dbu) : 0}]
    set halo_y [expr {[[$inst getMaster] isBlock] ? round($::macro_halo_y * $::dbu) : 0}]
    lappend spans [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $spans
}

set unit_members [dict create unit_regs {} unit_tap {} unit_corrector {} unit_seq {}]
set group_members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(unit_[a-z]+)_} $name -> group]} {
    dict lappend group_members $group $inst
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq "u_regs"} {
    set master [[$inst getMaster] getName]
    if {[is_register_master $master] && [clock_source [pin_net $inst CLK]] eq "reg_clk"} {
      dict lappend unit_members unit_regs [inst_centre $inst]
    }
  } elseif {$unit in {u_tap u_corrector u_seq}} {
    dict lappend unit_members unit_[string range $unit 2 end] [inst_centre $inst]
  }
}

set unit_reach_dbu [expr {$unit_group_reach * $dbu}]
set spare_reach_dbu [expr {$spare_reach * $dbu}]
set moved_groups {}
dict for {group cells} $group_members {
  set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells]
  set box [[lindex $cells 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [expr {[[[lindex $cells end] getBBox] xMax] - $x0}]
  set centre_x [expr {$x0 + $width / 2}]
  set centre_y [expr {$y0 + [$box dy] / 2}]
  set points [dict get $unit_members $group]
  set nearest 1e30
  foreach point $points {
    lassign $point x y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest <= $unit_reach_dbu} {
    continue
  }

  # densest part: the unit cell with the most unit cells within the spare reach
  set target {}
  set most -1
  foreach point $points {
    lassign $point x y
    set count 0
    foreach other $points {
      lassign $other ox oy
      if {abs($ox - $x) <= $spare_reach_dbu && hypot($ox - $x, $oy - $y) <= $spare_reach_dbu} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set target $point
    }
  }
  lassign $target target_x target_y

  # nearest free stretch of a row that holds the whole group
  set obstacles [fixed_spans [lmap cell $cells {$cell getName}]]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set dy [expr {abs($row_y + [$row_box dy] / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set used {}
    foreach span $obstacles {
      lassign $span sx0 sy0 sx1 sy1
      if {$sy0 < [$row_box yMax] && $sy1 > $row_y && $sx0 < [$row_box xMax] && $sx1 > [$row_box xMin]} {
        lappend used [list $sx0 $sx1]
      }
    }
    set step [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + max(0, round(double($target_x - $width / 2 - [$row_box xMin]) / $step)) * $step}]
    for {set offset 0} {$offset < round(30 * $dbu)} {incr offset $step} {
      set spot {}
      foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach span $used {
          lassign $span ux0 ux1
          if {$candidate < $ux1 && $candidate + $width > $ux0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set spot $candidate
          break
        }
      }
      if {$spot ne ""} {
        set distance [expr {$dy + abs($spot + $width / 2 - $target_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $spot]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free row stretch for spare group $group near the unit"
  }
  lassign $best - row x
  foreach cell $cells {
    $cell setPlacementStatus PLACED
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
  }
  lappend moved_groups [format "%-15s from (%7.2f, %7.2f) to (%7.2f, %7.2f), nearest unit cell %.2f um before" \
    $group [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double([lindex $best 2]) / $dbu}] \
    [expr {double([[$row getBBox] yMin]) / $dbu}] [expr {$nearest / $dbu}]]
}

# the spare list with the groups where they now stand
set list_in [open [file join [file dirname $reports] spares spares.csv]]
set list_out [open $reports/spares.csv w]
puts $list_out [gets $list_in]
while {[gets $list_in line] >= 0} {
  set fields [split $line ,]
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "spare cell [lindex $fields 1] is missing"
  }
  lassign [$inst getLocation] x y
  lset fields 3 [format %.3f [expr {double($x) / $dbu}]]
  lset fields 4 [format %.3f [expr {double($y) / $dbu}]]
  puts $list_out [join $fields ,]
}
close $list_in
close $list_out
set file [open $reports/unit_groups.txt w]
puts $file "unit spare groups moved after global placement: [llength $moved_groups]"
foreach line $moved_groups {
  puts $file "  $line"
}
close $file

# scan chains by placement
set chains [stitch_scan_chains $scan_chain_count $reports/scan_chains.txt]
global_connect

# revision bits: the tie cell that drives the bit, and its unused neighbour; both stay through
# every repair
set revision_pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*\.revision\\?\[\d+\\?\]\.u_bit)\.u_high$} [$inst getName] -> bit]} {
    continue
  }
  set low [$block findInst $bit.u_low]
  if {$low eq "NULL"} {
    error "revision bit $bit has no low tie cell"
  }
  set high_net [pin_net $inst H]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    lappend revision_pairs [list $inst $low]
  } else {
    lappend revision_pairs [list $low $inst]
  }
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
}
if {[llength $revision_pairs] != 12} {
  error "[llength $revision_pairs] revision bits found, 12 expected"
}

# a buffer at every input port that reaches logic; later repairs leave these in place
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk tck}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set index [llength $port_buffers]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$index -net_name port_buffer_$index]
  lappend port_buffers [get_full_name $buffer]
}
set_dont_touch [get_cells $port_buffers]

# repair at the slow corner; scan_en is held at 0 by the constraints, which would leave its
# fan-out of every scan flop unbuffered, so it is released for the electrical repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_setup
detailed_placement
optimize_mirroring

# Each revision bit's two tie cells go side by side into the nearest free stretch of a row and
# are fixed there, so that a later revision moves one net in M1 and M2.
set occupied {}
set macros_placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros_placed $inst
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros_placed {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach pair $revision_pairs {
  foreach tie $pair {
    set box [$tie getBBox]
    set spans [dict get $occupied [$box yMin]]
    dict set occupied [$box yMin] [lsearch -all -inline -not -exact $spans [list [$box xMin] [$box xMax]]]
  }
}
proc stretch_is_free {y x0 x1} {
  if {![dict exists $::occupied $y]} {
    return 0
  }
  foreach span [dict get $::occupied $y] {
    lassign $span used_x0 used_x1
    if {$x0 < $used_x1 && $x1 > $used_x0} {
      return 0
    }
  }
  return 1
}
set site_width_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set core_box [$block getCoreArea]
foreach pair $revision_pairs {
  lassign $pair used unused
  lassign [$used getLocation] x y
  set width [expr {[[$used getMaster] getWidth] + [[$unused getMaster] getWidth]}]
  set spot {}
  for {set reach 0} {$reach < 200 && $spot eq ""} {incr reach} {
    foreach dy [list 0 $reach [expr {-$reach}]] {
      set row_y [expr {$y + $dy * $row_height_dbu}]
      foreach dx [list $reach [expr {-$reach}]] {
        set start [expr {$x + $dx * $site_width_dbu}]
        if {$start >= [$core_box xMin] && $start + $width <= [$core_box xMax] &&
            [stretch_is_free $row_y $start [expr {$start + $width}]]} {
          set spot [list $start $row_y]
          break
        }
      }
      if {$spot ne ""} {
        break
      }
    }
  }
  if {$spot eq ""} {
    error "no free stretch beside revision tie [$used getName]"
  }
  lassign $spot start row_y
  set orient NONE
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $row_y && [$row_box xMin] <= $start && [$row_box xMax] >= $start + $width} {
      set orient [$row getOrient]
      break
    }
  }
  if {$orient eq "NONE"} {
    error "no row under the stretch for revision tie [$used getName]"
  }
  foreach tie [list $used $unused] {
    $tie setOrient $orient
    $tie setLocation $start $row_y
    $tie setPlacementStatus FIRM
    dict lappend occupied $row_y [list $start [expr {$start + [[$tie getMaster] getWidth]}]]
    incr start [[$tie getMaster] getWidth]
  }
}
global_connect

# checks
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend failures "macro [$macro getName] is turned ([$macro getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] leaves the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$macro getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports/grid_$net_name.txt} message]} {
    lappend failures "supply net $net_name is not connected: $message"
  }
}

# an endpoint that check_setup lists but a path-delay exception times (the reset
# synchronizers' first stages) counts as constrained
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set file [open $reports/check_setup.txt w]
puts -nonewline $file $setup_text
set unconstrained {}
set excepted {}
foreach line [split $setup_text \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
  if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
    lappend excepted $pin_name
  } else {
    lappend unconstrained $pin_name
  }
}
puts $file "\ntimed by a path-delay exception only: [llength $excepted]"
puts $file "without any timing check: [llength $unconstrained]"
close $file
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints or unclocked registers, such as [lindex $unconstrained 0]"
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraint queries match nothing: [join $unmatched {; }]"
}

# timing at the slow corner
set worst_paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set file [open $reports/worst_paths.txt w]
puts $file "slack_ps  stages  start unit -> end unit    startpoint -> endpoint"
set unit_misses {}
foreach path_end $worst_paths {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set stages [expr {[llength [get_property $path_end points]] / 2}]
  set start_unit [lindex [split $start ./] 0]
  set end_unit [lindex [split $end ./] 0]
  puts $file [format "%8.1f  %6d  %-12s -> %-12s  %s -> %s" $slack $stages $start_unit $end_unit $start $end]
  if {$slack < 0} {
    dict incr unit_misses "$start_unit -> $end_unit"
  }
}
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/timing_paths.txt
set enable_slack [report_enable_paths $reports/enable_paths.txt "" 50]
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# supply drop at the workload's power, on the bump feed points. The logic's power from
# timing analysis is spread over the cells by area, because before the clock tree the
# clock gates carry the load of whole register banks.
set_power_activity -global -activity $logic_activity
set_power_activity -input -activity $logic_activity
report_power > $reports/power.txt
set file [open $reports/power.txt]
set power_text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_power] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> macro_power]} {
  error "cannot read the power report"
}
set logic_power [expr {$total_power - $macro_power}]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set planned_macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {[dict get $macro_power_mw [$master getName]] / 1000.0}]
    set planned_macro_power [expr {$planned_macro_power + $power}]
  } else {
    set power [expr {$logic_power * [$master getWidth] * [$master getHeight] / $logic_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set drops {}
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.vsrc -voltage_file $reports/ir_$net_name.csv
  set file [open $reports/ir_$net_name.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [lrange [split $line ,] 3 4]
    }
  }
  close $file
  dict set drops $net_name [list $worst $worst_place]
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization > 100.0 * $place_utilization_max} {
  lappend failures [format "utilization %.1f %% is over %.0f %%" $utilization [expr {100.0 * $place_utilization_max}]]
}

set file [open $reports/place.txt w]
puts $file [format "utilization        %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts $file [format "worst slack        %.1f ps" $wns]
puts $file "enable slack       [expr {$enable_slack eq "" ? "no clock gate enable is timed" : [format "%.1f ps at the worst clock gate enable, with ideal clocks (enable_paths.txt)" $enable_slack]}]"
puts $file [format "total neg. slack   %.1f ps" $tns]
puts $file "electrical misses  [dict get $electrical slew] slew, [dict get $electrical capacitance] capacitance, [dict get $electrical fanout] fanout"
puts $file "scan chains        [dict get $chains chains] chains of [dict get $chains shortest] to [dict get $chains longest] flops, [dict get $chains flops] in all"
puts $file "port buffers       [llength $port_buffers] ($port_buffer)"
puts $file [format "power              logic %.1f mW at activity %.2f, macros %.1f mW as planned" \
  [expr {1000 * $logic_power}] $logic_activity [expr {1000 * $planned_macro_power}]]
foreach net_name {VDD VSS} {
  lassign [dict get $drops $net_name] drop place
  puts $file [format "static drop %s    %.2f mV, %.2f %% of %.2f V at (%s) (target %.1f %%)" $net_name \
    [expr {1000 * $drop}] [expr {100 * $drop / $supply_voltage}] $supply_voltage [join $place {, }] $ir_drop_target_pct]
}
puts $file "missed paths by unit, of the worst 200 a group: [expr {[dict size $unit_misses] ? "" : "none"}]"
dict for {pair count} $unit_misses {
  puts $file "  $pair  $count"
}
puts $file "failures           [llength $failures]"
foreach failure $failures {
  puts $file "  $failure"
}
close $file

write_db [stage_odb 3_place]
write_def [stage_def 3_place]

# congestion estimate, kept out of the saved database
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow_edges 0
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set overflow_edges [regexp -all {violation type:} [read $file]]
  close $file
}
set file [open $reports/place.txt a]
puts $file "global route       $overflow_edges gcell edges over capacity (congestion.rpt)"
close $file
puts [read [open $reports/place.txt]]

if {[llength $failures] > 0} {
  error "placement checks failed: [join $failures {; }]"
}

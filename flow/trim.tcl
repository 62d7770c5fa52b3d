source flow/settings.tcl
source flow/ports.tcl

read_kit_views
read_kit_libraries {slow fast}
read_db [stage_odb 5_route]
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
load_modes $report_modes

set db [ord::get_db]
set block [ord::get_db_block]
set reports [report_dir trim]
set started [clock seconds]

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# one SPEF a scene, since a single read leaves the fast scenes' hold a few ps off
proc read_parasitics {spef} {
  foreach scene [mode_scenes $::report_modes] {
    read_spef -corner $scene $spef
  }
}
read_parasitics $build_dir/5_route.spef

set slow_scenes [lsearch -all -inline [mode_scenes $report_modes] *slow]
set fast_scenes [lsearch -all -inline [mode_scenes $report_modes] *fast]

# pin arrivals along a port's worst path over some scenes
proc path_arrivals {port side scenes} {
  set worst {}
  foreach scene $scenes {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  set arrivals {}
  if {$worst ne ""} {
    foreach point [get_property $worst points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
  }
  return $arrivals
}

proc cell_delay {arrivals name} {
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
    return ""
  }
  return [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
}

# Port delay and hold cells are sized on placement and global-route parasitics, and the routed
# port paths can come out with more hold than their check needs. Where a port's
# setup is short, its RVT and LVT cells first become SLVT, which keeps more of their FF delay
# for their SS delay, and then cells are taken out from the register end. Each step stops once
# the port's setup reaches the threshold, and none takes its hold below the repair margin plus
# a guard for the new wire. A swap keeps the footprint and the wires.
set hold_floor [expr {$hold_margin + $trim_hold_guard}]
set rows {}
set changed_nets {}
set removed_count 0
set swapped_count 0
remove_fillers
global_route -start_incremental
foreach pattern $port_delay_ports {
  foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
    if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
      continue
    }
    set setup [port_slack $port max $slow_scenes]
    if {$setup eq "" || $setup >= $trim_setup_below} {
      continue
    }
    set hold [port_slack $port min $fast_scenes]
    set setup_before $setup
    set hold_before $hold
    set chain [lrange [lindex [port_chain $port] 0] 1 end]
    set taken {}
    # the chain's cells are dont_touch from the clock tree stage; a swap changes their master and
    # a removal reconnects a neighbour
    foreach inst $chain {
      $inst setDoNotTouch 0
    }

    # swaps, timed again after each
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {$setup >= $trim_setup_below || ![regsub {_(R|L)$} $master _SL twin] || [$::db findMaster $twin] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $twin
      set hold_now [port_slack $port min $fast_scenes]
      if {$hold_now < $hold_floor} {
        replace_cell [$inst getName] $master
        continue
      }
      lappend taken "[$inst getName] ($master to SLVT)"
      set hold $hold_now
      set setup [port_slack $port max $slow_scenes]
      incr swapped_count
    }

    # removals, on the delays of the paths before the first
    if {$setup < $trim_setup_below} {
      set fast_arrivals [path_arrivals $port min $fast_scenes]
      set slow_arrivals [path_arrivals $port max $slow_scenes]
      foreach inst [lreverse $chain] {
        set name [$inst getName]
        set fast_delay [cell_delay $fast_arrivals $name]
        set slow_delay [cell_delay $slow_arrivals $name]
        if {$setup >= $trim_setup_below || $fast_delay eq "" || $slow_delay eq "" || $hold - $fast_delay < $hold_floor} {
          continue
        }
        set input [[[$inst findITerm A] getNet] getName]
        lappend taken "$name ([[$inst getMaster] getName] removed)"
        remove_port_delay $inst
        if {$input ni $changed_nets} {
          lappend changed_nets $input
        }
        set hold [expr {$hold - $fast_delay}]
        set setup [expr {$setup + $slow_delay}]
        incr removed_count
      }
    }
    foreach inst [lrange [lindex [port_chain $port] 0] 1 end] {
      $inst setDoNotTouch 1
    }
    if {[llength $taken] > 0} {
      lappend rows [list $port $setup_before $hold_before $hold [llength $taken] $taken]
    }
  }
}

# The port budgets count from the register nearest the mean clock arrival. This session of two
# corners picks one register for both, while sign-off picks one at each corner alone, so the FF
# hold of a port path here reads high by the difference of the two registers' early arrivals.
proc fast_reference_offset {clock} {
  set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
    if {![[[$::block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_min_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set nearest [lindex $arrivals 0]
  foreach arrival $arrivals {
    if {abs($arrival - $mean) < abs($nearest - $mean)} {
      set nearest $arrival
    }
  }
  return [expr {[get_property [get_pins $reference] arrival_min_rise] - $nearest}]
}

# The routed port paths whose hold at FF falls below the repair margin plus the guard, counted
# from sign-off's FF register, take one more port delay cell at the register end. Only the new
# cells may move in legalisation.
set offsets {}
set topped {}
set port_top_up_skipped 0
dict for {clock patterns} $top_up_ports {
  dict set offsets $clock [expr {max(0.0, [fast_reference_offset $clock])}]
  foreach port [lsort -dictionary [lmap object [get_ports $patterns] {get_full_name $object}]] {
    if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
      continue
    }
    set hold [port_slack $port min $fast_scenes]
    if {$hold eq "" || $hold >= $hold_floor + [dict get $offsets $clock]} {
      continue
    }
    if {$port_top_up_setup_min ne "" && [port_slack $port max $slow_scenes] < $port_top_up_setup_min} {
      incr port_top_up_skipped
      continue
    }
    set net [port_tail_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set name port_hold_[llength $topped]
    set cell [insert_buffer -load_pins $loads -buffer_cell $port_top_up_cell -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $cell]]
    $inst setDoNotTouch 1
    lappend topped [list $port $hold $inst]
    foreach changed [list [$net getName] [[[$inst findITerm Y] getNet] getName]] {
      if {$changed ni $changed_nets} {
        lappend changed_nets $changed
      }
    }
  }
}
# The scan and TAP inputs are timed from their clock pin, with a long wire from the south edge to
# their first register, on which the flow's extraction read up to 4 ps more hold at FF than
# sign-off's (run 044). Each one below the margin plus a guard of that size takes one more cell.
set pin_floor [expr {$hold_margin + $pin_top_up_guard}]
foreach port [lsort -dictionary [lmap object [get_ports $pin_top_up_ports] {get_full_name $object}]] {
  if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
    continue
  }
  set hold [port_slack $port min $fast_scenes]
  if {$hold eq "" || $hold >= $pin_floor} {
    continue
  }
  set net [port_tail_net $port]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set name port_hold_[llength $topped]
  unset_dont_use $hold_delay_cells
  set cell [insert_buffer -load_pins $loads -buffer_cell [lindex $hold_delay_cells 0] -buffer_name $name -net_name $name]
  set_dont_use $dont_use_cells
  set inst [$block findInst [get_full_name $cell]]
  $inst setDoNotTouch 1
  lappend topped [list $port $hold $inst]
  foreach changed [list [$net getName] [[[$inst findITerm Y] getNet] getName]] {
    if {$changed ni $changed_nets} {
      lappend changed_nets $changed
    }
  }
}

# Register and macro inputs whose routed hold at FF falls below the floor in any mode take hold
# delay cells in front of the pin, as many as their miss asks for, where their setup at SS can
# spare the cells' delay. The clock tree stage repairs hold on placement estimates, and this
# stage mends what the routed extraction leaves.
set register_floor [expr {$hold_margin + $register_top_up_guard}]
set macro_floor [expr {$hold_margin + $macro_top_up_guard}]
set register_topped {}
set register_skipped 0
set hold_cell [lindex $hold_delay_cells 0]
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $fast_scenes -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {max($register_floor, $macro_floor)}]] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set floor $register_floor
  if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    set floor $macro_floor
  }
  if {[get_property $path slack] > $floor} {
    continue
  }
  dict set endpoints [get_full_name $pin] $floor
}
unset_dont_use $hold_delay_cells
foreach name [dict keys $endpoints] {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $setup_margin + $register_top_up_setup} {
    incr register_skipped
    continue
  }
  set hold [get_property $pin slack_min]
  set count [expr {max(1, int(ceil(([dict get $endpoints $name] - $hold) / $register_top_up_step)))}]
  if {$setup < $setup_margin + $count * $register_top_up_setup} {
    incr register_skipped
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [get_full_name [get_nets -of_objects $pin]]
    set cell_name hold_top_[llength $register_topped]
    set cell [insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name $cell_name -net_name $cell_name]
    set inst [$block findInst [get_full_name $cell]]
    lappend register_topped $inst
    foreach changed [list $net [[[$inst findITerm Y] getNet] getName]] {
      if {$changed ni $changed_nets} {
        lappend changed_nets $changed
      }
    }
  }
}
set_dont_use $dont_use_cells

set new_insts [concat [lmap row $topped {lindex $row 2}] $register_topped]
if {[llength $new_insts] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the nets that lost or gained a cell are routed again; a removal upstream may have merged one away
set rerouted 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_count 0
if {[llength $changed_nets] > 0} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
}
filler_placement $fill_cells
global_connect

set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}
if {$drc_count > 0} {
  lappend failures "$drc_count router violations (drc.rpt)"
}

write_db [stage_odb 5_1_trim]
write_def [stage_def 5_1_trim]

# the trimmed ports on the new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_1_trim.spef
read_parasitics $build_dir/5_1_trim.spef

set file [open $reports/trim.txt w]
puts $file "ports trimmed      [llength $rows] (setup below $trim_setup_below ps in the flow)"
puts $file "cells swapped      $swapped_count (to SLVT)"
puts $file "cells removed      $removed_count"
puts $file [format "ports topped up    %d (hold below %.1f ps at FF plus the FF reference register's offset, %s; one %s each, %d left for their setup; scan and TAP inputs below %.1f ps, one %s each)" \
  [llength $topped] $hold_floor [join [lmap {clock offset} $offsets {format "%s %.1f ps" $clock $offset}] {, }] $port_top_up_cell \
  $port_top_up_skipped $pin_floor [lindex $hold_delay_cells 0]]
puts $file [format "registers topped up %d (inputs with hold below %.1f ps at FF in any mode, one %s each; %d left for their setup)" \
  [llength $register_topped] $register_floor $hold_cell $register_skipped]
puts $file [format "macro inputs       floor %.1f ps at FF" $macro_floor]
puts $file "nets rerouted      $rerouted"
puts $file "router violations  $drc_count"
puts $file ""
puts $file "port                cells  setup_was  setup_now   hold_was  hold_est  hold_now (ps; setup slow, hold fast, every mode)"
foreach row $rows {
  lassign $row port setup hold_before hold_estimate count taken
  puts $file [format "%-18s %6d %10.1f %10.1f %10.1f %9.1f %9.1f" $port $count $setup [port_slack $port max $slow_scenes] \
    $hold_before $hold_estimate [port_slack $port min $fast_scenes]]
}
puts $file ""
puts $file "port               hold_was  hold_now (ps; hold fast, every mode; topped up)"
foreach row $topped {
  lassign $row port hold
  puts $file [format "%-18s %9.1f %9.1f" $port $hold [port_slack $port min $fast_scenes]]
}
puts $file ""
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $report_modes] {
  puts $file $row
}
puts $file ""
puts $file "cells changed"
foreach row $rows {
  puts $file "[lindex $row 0]: [join [lindex $row 5] {, }]"
}
puts $file "run time           [expr {[clock seconds] - $started}] s"
puts $file "failures           [llength $failures]"
close $file
puts [read [open $reports/trim.txt]]

if {[llength $failures] > 0} {
  error [join $failures {; }]
}

source flow/settings.tcl
source flow/scan.tcl
source flow/clock_gates.tcl

read_kit_views
read_kit_libraries slow
read_verilog $::env(NRC_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir floorplan]

set gating [merge_clock_gates $clock_enable_cell]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step {base 0.0}} {
  return [expr {$base + floor(($value - $base) / $step + 1e-9) * $step}]
}

proc snap_up {value step {base 0.0}} {
  return [expr {$base + ceil(($value - $base) / $step - 1e-9) * $step}]
}

# measured area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core width steps by 0.27 um so that a 2:1 die keeps the core on the site and row grids
set core_target [expr {($macro_area + $cell_area) / $start_utilization}]
set margin_sum [expr {2 * $core_margin}]
set width_step [expr {5 * $site_width}]
set best {}
for {set steps 100} {$steps < 2000} {incr steps} {
  set core_width [expr {$steps * $width_step}]
  set core_height [expr {$die_aspect * ($core_width + $margin_sum) - $margin_sum}]
  set miss [expr {abs($core_width * $core_height - $core_target)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $core_width $core_height]
  }
}
lassign $best - core_width core_height
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height [expr {$die_aspect * ($core_width + $margin_sum) - $margin_sum}]
}
set die_width [expr {$core_width + $margin_sum}]
set die_height [expr {$core_height + $margin_sum}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks

# macros by query
proc macros_of {cell pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macro [$inst getName] of $cell does not match $pattern"
    }
    lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $cell, found [llength $found]"
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set ctu_banks [macros_of fakeram_256x64 {u_ctu_ram_(\d+)} 8]
set region_banks [macros_of fakeram_256x128 {u_region_ram_(\d+)} 2]
set plan_map [lindex [macros_of fakeram7_2048x39 {u_plan_ram()} 1] 0]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set placed_macros {}
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]

# plan map on the east edge under the keep-out, read data (south end) toward the encoder ports
lassign [macro_size $plan_map] plan_width plan_height
set plan_x [snap [expr {$core_x1 - $plan_width}] $site_width $core_x0]
set plan_y [snap [expr {$keepout_y - $plan_height}] $macro_grid_y]
put_macro $plan_map $plan_x $plan_y R0

# CTU banks: two rows of two pin-facing pairs along the north edge; the west bank of each pair
# is mirrored so that both pin edges face the channel between them
lassign [macro_size [lindex $ctu_banks 0]] bank_width bank_height
set bank_right [expr {min($keepout_x, $plan_x - $narrow_row_min)}]
set channel_room [expr {$bank_right - $core_x0 - 4 * $bank_width - $macro_gap_min}]
set channel [expr {$channel_room / 2}]
if {$channel < $macro_channel_min - 1e-6} {
  error "CTU bank channels of [format %.2f $channel] um are below $macro_channel_min um"
}
# banks that abut or stand a few nm apart break the M4 spacing between their pin shapes and
# obstructions, so stacked and side-by-side banks keep a real gap
set upper_y [snap [expr {$core_y1 - $bank_height}] $macro_grid_y]
set lower_y [snap [expr {$upper_y - $bank_height - $macro_grid_y}] $macro_grid_y]
set first_east [snap [expr {$core_x0 + $bank_width + $channel}] $site_width $core_x0]
set second_east [snap [expr {$bank_right - $bank_width}] $site_width $core_x0]
set pair_x [list $core_x0 $first_east \
  [snap_up [expr {$first_east + $bank_width + $macro_gap_min}] $site_width $core_x0] $second_east]
set bank_slots {}
foreach {west_x east_x} $pair_x {
  foreach row_y [list $upper_y $lower_y] {
    lappend bank_slots [list $west_x $row_y MY] [list $east_x $row_y R0]
  }
}
foreach bank $ctu_banks slot $bank_slots {
  put_macro $bank {*}$slot
}
set bank_east_edge [expr {[lindex $pair_x 3] + $bank_width}]

# region banks: a pin-facing pair in the east centre, beside the plan map's pin corridor,
# bottom aligned with the plan map
lassign [macro_size [lindex $region_banks 0]] region_width region_height
set region_east_x [snap [expr {$plan_x - $narrow_row_min - $region_width}] $site_width $core_x0]
set region_west_x [snap [expr {$region_east_x - $channel - $region_width}] $site_width $core_x0]
put_macro [lindex $region_banks 0] $region_west_x $plan_y MY
put_macro [lindex $region_banks 1] $region_east_x $plan_y R0

# rows
proc cut_rows_in {x0 y0 x1 y1} {
  lassign [list [um $x0] [um $y0] [um $x1] [um $y1]] bx0 by0 bx1 by1
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $bx0 || [$bounds xMin] >= $bx1 || [$bounds yMax] <= $by0 || [$bounds yMin] >= $by1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($bx0 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$origin_x + int(ceil(double($bx1 - $origin_x) / $step)) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

proc block_placement {x0 y0 x1 y1} {
  odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]
  cut_rows_in $x0 $y0 $x1 $y1
}

# keep-out for the process monitor: no cells, rows or routing below M6
block_placement $keepout_x $keepout_y $die_width $die_height
foreach layer $keepout_blocked_layers {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
}

# slivers that would hold rows without taps
set plan_top [expr {$plan_y + $plan_height}]
block_placement $plan_x $plan_top $core_x1 $keepout_y
if {$keepout_x - $bank_east_edge > 0 && $keepout_x - $bank_east_edge < $narrow_row_min} {
  block_placement $bank_east_edge $upper_y $keepout_x $core_y1
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins
proc group_ports {group} {
  set names {}
  foreach {name edge patterns} $::pin_groups {
    if {$name eq $group} {
      break
    }
  }
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Pins that the chip has placed stay where the interface table puts them. A port that the table
# lacks would be a new pin, which a drop-in replacement cannot have.
proc place_table_pins {table} {
  set placed {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || ![string match "pin,*" $line]} {
      continue
    }
    lassign [split $line ,] kind name direction use layer x0 y0 x1 y1
    if {$use ni {SIGNAL CLOCK}} {
      continue
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "the interface table's pin $name is not a port of the netlist"
    }
    # drawn as the table gives it, since a pin placed by its centre and size can come out a
    # grid step longer
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }
  close $file
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      error "port [$bterm getName] has no row in the interface table $table"
    }
  }
  return [dict size $placed]
}

if {$pin_table ne ""} {
  set table_pins [place_table_pins $pin_table]
} else {
  set die_centre [expr {$die_width / 2}]
  set offset 0.0
  foreach port [group_ports core] {
    place_pin -pin_name $port -layer [lindex $pin_layers_vertical 0] \
      -location [list [expr {$die_centre + $offset}] 0] -force_to_die_boundary
    set offset [expr {$offset + 1.0}]
  }

  # the sample band stays below the CTU banks, the encoder ports below the plan map
  set sample_low [expr {0.15 * $die_height}]
  set sample_high [expr {$lower_y - 10.0}]
  set encoder_high [expr {$plan_y - 2.0}]
  set_io_pin_constraint -pin_names [group_ports sample] \
    -region left:[format %.2f $sample_low]-[format %.2f $sample_high]
  set_io_pin_constraint -pin_names [group_ports encoder] \
    -region right:2.00-[format %.2f $encoder_high]
  set_io_pin_constraint -pin_names [group_ports register] \
    -region bottom:2.00-[format %.2f [expr {$die_centre - 3.0}]]
  set_io_pin_constraint -pin_names [group_ports test] \
    -region bottom:[format %.2f [expr {$die_centre + 4.0}]]-[format %.2f [expr {$keepout_x - 2.0}]]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.4 \
    -exclude top:* \
    -exclude left:[format %.2f $sample_high]-[format %.2f $die_height] \
    -exclude right:[format %.2f $encoder_high]-[format %.2f $die_height]
}

# scan flip-flops
set swapped [replace_scan_flops]

# reports
set file [open $reports/floorplan.txt w]
puts $file [format "die          %.3f x %.3f um (aspect %.4f)" $die_width $die_height [expr {$die_height / $die_width}]]
puts $file [format "core         %.3f x %.3f um at (%.3f, %.3f)" $core_width $core_height $core_x0 $core_y0]
puts $file [format "macro area   %.1f um2" $macro_area]
puts $file [format "cell area    %.1f um2 (synthesized netlist)" $cell_area]
puts $file [format "utilization  %.2f %% (target %.1f %%)" \
  [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}] [expr {100 * $start_utilization}]]
puts $file [format "channels     CTU %.2f um, plan map corridor %.2f um" $channel $narrow_row_min]
puts $file [format "keep-out     (%.3f, %.3f) to (%.3f, %.3f)" $keepout_x $keepout_y $die_width $die_height]
puts $file "pins         [expr {$pin_table ne "" ? "$table_pins from $pin_table" : "placed by edge group"}]"
puts $file "scan swap    [dict get $swapped DFFHQN] rising, [dict get $swapped DFFLQN] falling"
puts $file [format "clock gates  %d read, %d behind a unit gate merged onto its clock with %d enable ANDs, %d joined, %d kept, %d test enables moved to scan_en, %d tie cells removed" \
  [dict get $gating gates] [dict get $gating stacked] [dict get $gating enables] [dict get $gating joined] \
  [dict get $gating kept] [dict get $gating tied] [dict get $gating ties]]
if {[llength [dict get $gating emptied]] > 0} {
  puts $file "             unit gates left without registers, removed: [join [dict get $gating emptied] {, }]"
}
puts $file ""
puts $file "macro                                    cell              x        y        orient"
foreach macro $placed_macros {
  lassign $macro name cell x y orient
  puts $file [format "%-40s %-16s %8.3f %8.3f  %s" $name $cell $x $y $orient]
}
close $file
puts [read [open $reports/floorplan.txt]]

write_db [stage_odb 1_floorplan]
write_def [stage_def 1_floorplan]

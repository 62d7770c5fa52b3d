source flow/settings.tcl
source flow/scan.tcl

read_kit_views
read_kit_libraries slow
read_db [stage_odb 2_power]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir spares]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# a trial of the placement stage's global placement, to find where each unit and clock domain
# lies; it is undone below
read_sdc $::env(NRC_SDC)
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
release_scan_inputs
set cells_before [llength [$block getInsts]]
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
if {[llength [$block getInsts]] != $cells_before} {
  error "the trial placement changed the netlist"
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set movable {}
set unit_cells {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  lappend movable $inst
  set name [$inst getName]
  dict lappend unit_cells [lindex [split $name .] 0] $inst
  if {[is_register_master [[$inst getMaster] getName]]} {
    lappend flops [list [inst_centre $inst] [clock_source [pin_net $inst CLK]]]
  }
}

# second groups: the register front end (the reg_clk flops), the TAP, the corrector and the sequencer
set front_end {}
foreach inst [dict get $unit_cells u_regs] {
  set master [[$inst getMaster] getName]
  if {[is_register_master $master] && [clock_source [pin_net $inst CLK]] eq "reg_clk"} {
    lappend front_end $inst
  }
}
set targets {}
foreach {group insts clock} [list \
    unit_regs $front_end reg_clk \
    unit_tap [dict get $unit_cells u_tap] tck \
    unit_corrector [dict get $unit_cells u_corrector] clk \
    unit_seq [dict get $unit_cells u_seq] clk] {
  if {[llength $insts] == 0} {
    error "no placed cells for spare group $group"
  }
  lappend targets [list $group [centre_of $insts] $clock]
}

foreach inst $movable {
  $inst setPlacementStatus NONE
}

# free stretches of each row, left by taps, macros with their halo and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set halo_x [expr {[[$inst getMaster] isBlock] ? [um $macro_halo_x] : 0}]
  set halo_y [expr {[[$inst getMaster] isBlock] ? [um $macro_halo_y] : 0}]
  lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set used {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend used [list $x0 $x1]
    }
  }
  lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
    height [$box dy] step [[$row getSite] getWidth] orient [$row getOrient] used $used]
}

# group contents: two inverters, two NAND2, NOR2, AOI22, OAI22, AO22, AND3, XOR2, a buffer,
# two hold delay cells and a scan flip-flop, with the tie cell in the middle
set group_cells {
  inv_0   INVx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nor2    NOR2x1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  delay_0 HB1xp67_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
  delay_1 HB1xp67_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  and3    AND3x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  flop    SDFHx1_ASAP7_75t_R
}
set group_width 0
foreach {suffix cell} $group_cells {
  incr group_width [[find_master $cell] getWidth]
}

# the nearest free stretch that holds a whole group: in each row the free start nearest the
# target, then the row that puts it closest
proc row_spot {entry x} {
  set step [dict get $entry step]
  set row_x0 [dict get $entry x0]
  set row_x1 [expr {[dict get $entry x1] - $::group_width}]
  set start [expr {$row_x0 + max(0, round(double($x - $::group_width / 2 - $row_x0) / $step)) * $step}]
  for {set offset 0} {$offset < [um 30]} {incr offset $step} {
    foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
      if {$candidate < $row_x0 || $candidate > $row_x1} {
        continue
      }
      set clear 1
      foreach span [dict get $entry used] {
        lassign $span used_x0 used_x1
        if {$candidate < $used_x1 && $candidate + $::group_width > $used_x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

proc free_spot {x y} {
  set best {}
  foreach entry $::rows {
    set dy [expr {abs([dict get $entry y] + [dict get $entry height] / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set candidate [row_spot $entry $x]
    if {$candidate eq ""} {
      continue
    }
    set distance [expr {$dy + abs($candidate + $::group_width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $entry $candidate]
    }
  }
  if {$best eq ""} {
    error "no free row stretch for a spare group near ([microns $x], [microns $y])"
  }
  return [lrange $best 1 2]
}

proc take_spot {entry x} {
  set index [lsearch -exact $::rows $entry]
  dict lappend entry used [list $x [expr {$x + $::group_width}]]
  lset ::rows $index $entry
}

# grid groups: the fewest columns and rows over the core whose cells keep every point within
# reach of a corner point, so within reach of a group
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set best {}
for {set columns 1} {$columns <= 20} {incr columns} {
  set pitch_x [expr {$core_width / $columns}]
  if {$pitch_x / 2 >= $spare_reach} {
    continue
  }
  set pitch_y [expr {2 * sqrt($spare_reach ** 2 - ($pitch_x / 2) ** 2)}]
  set grid_rows [expr {int(ceil($core_height / $pitch_y - 1e-9))}]
  if {$best eq "" || $columns * $grid_rows < [lindex $best 0]} {
    set best [list [expr {$columns * $grid_rows}] $columns $grid_rows]
  }
}
lassign $best - columns grid_rows
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set grid {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend grid [list [expr {[$core xMin] + [um [expr {($column + 0.5) * $pitch_x}]]}] \
      [expr {[$core yMin] + [um [expr {($row + 0.5) * $pitch_y}]]}]]
  }
}

# row area samples that no grid point within reach covers take a group of their own
proc free_samples {step} {
  set samples {}
  foreach entry $::rows {
    set y [expr {[dict get $entry y] + [dict get $entry height] / 2}]
    for {set x [dict get $entry x0]} {$x < [dict get $entry x1]} {incr x [um $step]} {
      set clear 1
      foreach span [dict get $entry used] {
        lassign $span used_x0 used_x1
        if {$x >= $used_x0 && $x < $used_x1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

proc nearest_distance {point places} {
  lassign $point x y
  set best 1e30
  foreach place $places {
    lassign $place px py
    set best [expr {min($best, hypot($x - $px, $y - $py))}]
  }
  return $best
}

set samples [free_samples 4.0]
set places {}
foreach point $grid {
  if {[nearest_distance $point $samples] <= [um [expr {hypot($pitch_x, $pitch_y) / 2}]]} {
    lappend places [list {*}$point grid]
  }
}
foreach sample $samples {
  if {[nearest_distance $sample $places] > [um $spare_reach]} {
    lappend places [list {*}$sample fill]
  }
}

# a grid point over a macro goes when the points around it already reach its rows, the
# points farthest from any row first
set ranked {}
foreach place $places {
  lappend ranked [list [nearest_distance [lrange $place 0 1] $samples] $place]
}
foreach item [lsort -real -decreasing -index 0 $ranked] {
  set place [lindex $item 1]
  set others [lsearch -all -inline -not -exact $places $place]
  lassign $place px py
  set needed 0
  foreach sample $samples {
    lassign $sample x y
    if {hypot($x - $px, $y - $py) <= [um $spare_reach] && [nearest_distance $sample $others] > [um $spare_reach]} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set places $others
  }
}

# the clock of a grid group's flip-flop is that of most flip-flops around it
proc local_clock {x y} {
  set counts {}
  foreach flop $::flops {
    lassign $flop centre clock
    lassign $centre fx fy
    if {hypot($fx - $x, $fy - $y) <= [um 14.0]} {
      dict incr counts $clock
    }
  }
  set best clk
  set most 0
  dict for {clock count} $counts {
    if {$count > $most && $clock ne "unknown"} {
      set best $clock
      set most $count
    }
  }
  return $best
}

set groups {}
set index 0
foreach place $places {
  lassign $place x y kind
  lappend groups [list [format grid_%02d $index] [list $x $y] [local_clock $x $y]]
  incr index
}
foreach target $targets {
  lassign $target group centre clock
  lappend groups [list $group $centre $clock]
}

# the groups, each in one row, every input on the group's tie cell and no output connected
set scan_enable [port_net scan_en]
set file [open $reports/spares.csv w]
puts $file "group,instance,master,x_um,y_um,clock"
set spare_count 0
foreach group $groups {
  lassign $group name centre clock
  lassign [free_spot {*}$centre] entry x
  take_spot $entry $x
  set y [dict get $entry y]
  set tie_net [new_net spare_${name}_low]
  set clock_net [port_net $clock]
  foreach {suffix cell} $group_cells {
    set master [find_master $cell]
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setOrient [dict get $entry orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] && $suffix ne "tie"} {
        continue
      }
      switch -- $suffix/$pin {
        tie/L { $iterm connect $tie_net }
        flop/CLK { $iterm connect $clock_net }
        flop/SE { $iterm connect $scan_enable }
        flop/SI {}
        default {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
    # the flip-flop's clock and scan pins are connected by the tree and the stitching
    if {$suffix ne "flop"} {
      $inst setDoNotTouch 1
    }
    puts $file [format "%s,%s,%s,%.3f,%.3f,%s" $name [$inst getName] $cell [microns $x] [microns $y] \
      [expr {$suffix eq "flop" ? $clock : ""}]]
    incr x [$master getWidth]
    incr spare_count
  }
  $tie_net setDoNotTouch 1
}
close $file
global_connect

# coverage of the row area by the groups
set centres {}
foreach group $groups {
  lappend centres [lindex $group 1]
}
set worst 0.0
foreach sample [free_samples 2.0] {
  set worst [expr {max($worst, [nearest_distance $sample $centres])}]
}

set instance_count [llength [$block getInsts]]
set file [open $reports/spares.txt w]
puts $file [format "spare groups       %d (%d of %d grid points, %d for units), %d cells of %d in the netlist (%.2f %%)" \
  [llength $groups] [expr {[llength $groups] - [llength $targets]}] [llength $grid] [llength $targets] $spare_count $instance_count \
  [expr {100.0 * $spare_count / $instance_count}]]
puts $file [format "grid               %d x %d at %.2f x %.2f um, farthest row point from a group centre %.1f um" \
  $columns $grid_rows $pitch_x $pitch_y [microns $worst]]
foreach group $groups {
  lassign $group name centre clock
  lassign $centre x y
  puts $file [format "  %-16s target (%7.2f, %7.2f)  flip-flop on %s" $name [microns $x] [microns $y] $clock]
}
close $file
puts [read [open $reports/spares.txt]]

write_db [stage_odb 2_1_spares]

source flow/settings.tcl
source flow/ports.tcl

read_kit_views
read_kit_libraries {slow fast}
read_db [stage_odb 3_place]
set_mode func
read_sdc $::env(NRC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [report_dir cts]
set started [clock seconds]

set_kit_rc
# the tree is routed on M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc count_cells {} {
  return [llength [$::block getInsts]]
}

# mean of the early and late rising arrival at a pin, in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return {}
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# buffers and gates of a clock network, from its port
proc clock_cells {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || $inst in $found} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# registers by the cells between the clock pin and them, as a string of B (buffer or delay
# cell) and G (clock gate) from the pin down
proc register_depths {root} {
  set rows {}
  set queue [list [list $root ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $path[expr {[string match ICG* $master] ? "G" : "B"}]]
        }
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        dict incr rows $path
      }
    }
  }
  return $rows
}

# buffer inputs of a clock's tree, each with its net and the net's depth below the port;
# gated branches are left out
proc tree_taps {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      lappend found [list $net $iterm $depth]
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# clock arrivals at the register clock pins, macros and clock gates left out
proc register_arrivals {clock scene} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $::macro_cells} {
      continue
    }
    set time [rise_arrival [get_full_name $pin] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean_arrival {clock scene} {
  set times [register_arrivals $clock $scene]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# per-clock spread of the register clock pins
proc clock_summary {scenes} {
  set rows {}
  foreach clock {clk reg_clk tck} {
    foreach scene $scenes {
      set times [register_arrivals $clock $scene]
      if {[llength $times] == 0} {
        lappend rows [list $clock $scene 0 - - - -]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend rows [list $clock $scene [llength $times] $mean $low $high [expr {$high - $low}]]
    }
  }
  return $rows
}

# the macros come off clk while the tree is built, or the tree builder gives them a tree of their own
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# clock gate copies
# Each unit's clock gate clocked up to 2,738 registers, and the tree under it put three buffer
# levels behind the gate, to which the ungated branches were padded. A copy of the gate for each
# small cluster of its registers, driving them directly, takes a level out of every branch.
proc split_sinks {sinks size span} {
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {max(2, int(ceil(double([llength $sinks]) / $size)))}]
  set cut [expr {int(round(double([llength $sinks]) * ($groups / 2) / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [split_sinks [lrange $sorted $cut end] $size $span]]
}

set gate_rows {}
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set groups [split_sinks $sinks $clock_gate_fanout $clock_gate_span]
  set name [$inst getName]
  $inst swapMaster $gate_master
  set index 0
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master ${name}_copy_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk_$index]
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  lappend gate_rows [list $name [llength $sinks] [llength $groups]]
}
global_connect
detailed_placement
estimate_parasitics -placement
# the copies' test enables load the scan_en tree, which is repaired released from its case value
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# clock trees, on the port nets alone, so that the gate copies keep their registers
set cells_before [count_cells]
set tree_nets [lmap clock {clk reg_clk tck} {[[$block findBTerm $clock] getNet] getName}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers -clk_nets $tree_nets \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts.txt

# a clock of a few registers can be left without a tree, which sign-off refuses
set mended {}
foreach clock {clk reg_clk tck} {
  set net [[$block findBTerm $clock] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name ${clock}_root -net_name ${clock}_root
    lappend mended $clock
  }
}
set clock_buffers [expr {[count_cells] - $cells_before}]

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set built_rows [clock_summary slow]

# A gate copy that drives its 32 registers over a long span leaves their clock pins slow (60.9 ps
# at TT against sign-off's limit of 60 ps in the first build of run 044, where this stage read
# 98 ps at SS). Every copy whose registers see more than the limit here is split in two halves,
# the second on a new copy at its centre.
proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  return $sinks
}

proc sink_slew {sinks} {
  set worst 0.0
  foreach item $sinks {
    set iterm [lindex $item 0]
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

set split_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $inst]
  if {[llength $sinks] < 2 || [sink_slew $sinks] <= $clock_gate_slew_limit} {
    continue
  }
  set halves [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}] 1e9]
  set name [$inst getName]
  set gate [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  foreach pin {CLK ENA SE} {
    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_split_gclk]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  set group [lindex $halves end]
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend split_gates $name
}
if {[llength $split_gates] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# each macro gets two clock buffers of its own: one at a tap of the register tree, which then sees
# a single buffer input, and one beside the macro, which drives its 25 fF clock pin. The tap is the
# one that clocks the macro a fixed offset ahead of its wrapper registers; the offset covers the
# macros' 50 ps hold time without hold buffers, so it is set at the fast corner, where hold binds.
proc wrapper_arrival {wrapper scene} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match $wrapper.* $name] && [get_property [$pin instance] ref_name] ni $::macro_cells} {
      lappend times [rise_arrival $name $scene]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc feed_buffer {buffer net x y} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  estimate_parasitics -placement
}

set macro_offset $macro_clock_offset
set offset_scene $macro_clock_scene
set macro_buffer $clock_buffer
set distance_weight $macro_tap_distance_weight
set offset_tolerance 5.0
# The port net is no tap, since the constraints drive it from a weak buffer. Nor are the trunk
# nets above every register, where the load of a tap slows the whole tree.
set clock_port_net [[$block findBTerm clk] getNet]
set taps {}
foreach item [tree_taps $clock_port_net] {
  lassign $item net iterm depth
  if {$depth < $macro_tap_min_depth} {
    continue
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lappend taps [list $net [rise_arrival $name $offset_scene] {*}[iterm_location $iterm]]
}

# a macro whose offset is off after all are hung is tried again, since the taps load the tree
proc macro_target {macro} {
  return [expr {[wrapper_arrival [lindex [split $macro .] 0] $::offset_scene] - $::macro_offset}]
}

set chains {}
set chain_delay 60.0
set index 0
foreach pass {1 2} {
  foreach macro $macros {
    set name [$macro getName]
    set pin [$macro findITerm clk]
    set target [macro_target $name]
    if {[dict exists $chains $name]} {
      lassign [dict get $chains $name] tap_buffer pin_buffer net distance
      if {abs([rise_arrival $name/clk $offset_scene] - $target) <= $offset_tolerance} {
        continue
      }
    } else {
      set tap_buffer {}
    }
    lassign [iterm_location $pin] pin_x pin_y

    # the delay of the two buffers and their wire is learnt from each try
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < 5} {incr attempt} {
      set choice {}
      foreach tap $taps {
        lassign $tap net arrival x y
        if {[list $x $y] in $tried} {
          continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {abs($arrival + $chain_delay - $target) + $distance_weight * $distance}]
        if {$choice eq "" || $cost < [lindex $choice 0]} {
          set choice [list $cost $net $arrival $distance $x $y]
        }
      }
      lassign $choice cost net arrival distance x y
      lappend tried [list $x $y]
      if {$tap_buffer eq ""} {
        $pin connect $net
        set pin_buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/clk] \
          -location [list $pin_x $pin_y] -buffer_name macro_clock_${index}_pin -net_name macro_clock_${index}_pin]
        set pin_buffer [$block findInst [get_full_name $pin_buffer]]
        set tap_buffer [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
          -location [list $x $y] -buffer_name macro_clock_${index}_tap -net_name macro_clock_${index}_tap]
        set tap_buffer [$block findInst [get_full_name $tap_buffer]]
        incr index
        estimate_parasitics -placement
      } else {
        feed_buffer $tap_buffer $net $x $y
      }
      set reached [rise_arrival $name/clk $offset_scene]
      set miss [expr {abs($reached - $target)}]
      puts [format "macro clock %s, pass %d: %s at %.1f um, tap %.1f ps, macro %.1f ps, target %.1f ps" \
        $name $pass [$net getName] $distance $arrival $reached $target]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $distance $x $y]
      }
      if {$miss <= $offset_tolerance} {
        break
      }
      set chain_delay [expr {$reached - $arrival}]
    }
    lassign $best miss net distance x y
    if {[list $x $y] ne [lindex $tried end]} {
      feed_buffer $tap_buffer $net $x $y
    }
    dict set chains $name [list $tap_buffer $pin_buffer $net $distance]
  }
}

set hookups {}
dict for {name chain} $chains {
  lassign $chain tap_buffer pin_buffer net distance
  lappend hookups [list $name [$net getName] [$tap_buffer getName] [$pin_buffer getName] \
    [lindex [split $name .] 0] $distance]
}
foreach hookup $hookups {
  set_dont_touch [get_cells [lrange $hookup 2 3]]
}
detailed_placement
estimate_parasitics -placement
set hung_rows [clock_summary slow]

# Every tree is delayed at its root toward its mean arrivals in the clock arrival targets, at the
# corners that the settings aim at, by the larger miss of the two. A delay cell moves the mean by
# 20 to 30 ps and a size change by 4 to 10 ps, so the moves are searched for the one that brings
# the mean closest to the target, until none brings it closer.
proc remove_root_delay {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc root_delay_error {clock target} {
  estimate_parasitics -placement
  set error 0.0
  foreach corner $::clock_arrival_corners corner_target $target {
    set error [expr {max($error, abs([mean_arrival $clock $corner] - $corner_target))}]
  }
  return $error
}

proc add_root_delay {clock cell} {
  set port [$::block findBTerm $clock]
  lassign [$port getFirstPinLocation] found x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 2.0}]]
  return [get_full_name [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $location \
    -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net]]
}

# the best size change of an added delay cell or of the tree's own root buffer, as
# {error {instance cell}}, or the error given when none beats it
proc best_resize {clock target added error} {
  set best [list $error {}]
  set options {}
  foreach name $added {
    lappend options $name $::root_delay_cells
  }
  set tree_root [$::block findInst clkbuf_0_$clock]
  if {$tree_root ne "NULL"} {
    lappend options [$tree_root getName] $::clock_tree_buffers
  }
  foreach {name cells} $options {
    set master [[[$::block findInst $name] getMaster] getName]
    foreach cell $cells {
      if {$cell eq $master} {
        continue
      }
      replace_cell $name $cell
      set trial [root_delay_error $clock $target]
      if {$trial < [lindex $best 0] - 0.1} {
        set best [list $trial [list $name $cell]]
      }
      replace_cell $name $master
    }
  }
  return $best
}

# Each step tries every delay cell added at the port, every size change, and when neither gets
# closer, every added cell together with one size change.
set root_delays {}
foreach {clock targets} $clock_arrival_targets {
  set target [lrange $targets 0 [expr {[llength $clock_arrival_corners] - 1}]]
  set added {}
  set error [root_delay_error $clock $target]
  while {$error > $clock_arrival_tolerance && [llength $added] < 12} {
    lassign [best_resize $clock $target $added $error] best resize
    set move [expr {$resize eq "" ? "" : [list {} $resize]}]
    foreach pairs {0 1} {
      foreach cell $root_delay_cells {
        set name [add_root_delay $clock $cell]
        set trial [root_delay_error $clock $target]
        if {$trial < $best - 0.1} {
          set best $trial
          set move [list $cell {}]
        }
        if {$pairs} {
          lassign [best_resize $clock $target [concat $added [list $name]] $best] trial resize
          if {$resize ne ""} {
            set best $trial
            set move [list $cell [expr {[lindex $resize 0] eq $name ? [list NEW [lindex $resize 1]] : $resize}]]
          }
        }
        remove_root_delay $name
      }
      if {$move ne ""} {
        break
      }
    }
    puts [format "root delay %s: move {%s}, %.1f ps from the target" $clock $move $best]
    if {$move eq ""} {
      break
    }
    lassign $move cell resize
    if {$cell ne ""} {
      lappend added [add_root_delay $clock $cell]
    }
    if {$resize ne ""} {
      lassign $resize name size
      replace_cell [expr {$name eq "NEW" ? [lindex $added end] : $name}] $size
    }
    set error [root_delay_error $clock $target]
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  set masters [lmap name $added {[[$block findInst $name] getMaster] getName}]
  set root_master [expr {[$block findInst clkbuf_0_$clock] eq "NULL" ? "" : [[[$block findInst clkbuf_0_$clock] getMaster] getName]}]
  lappend root_delays [list $clock $masters [mean_arrival $clock slow] [lindex $target 0] $root_master]
}
detailed_placement
estimate_parasitics -placement
set balanced_rows [clock_summary {slow fast}]

# Chain order by clock arrival. The chains were stitched by placement before the tree, so a link
# can run from a register to one behind another gate copy or leaf buffer that is clocked later,
# and that shift path then needs a hold cell. Within windows of neighbouring flip-flops of one
# chain and clock, those on one clock driver are kept together and the drivers follow each other
# from the latest to the earliest arrival at FF, so that a link inside a window never runs to a
# later clock. The first and last flip-flop of every stretch between the scan pins and lockup
# latches keep their places, so no other connection of the chain changes.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc read_chain_listing {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set chains {}
  set chain {}
  set in_listing 0
  foreach line [split $text \n] {
    if {[regexp {^chain (\d+)$} $line -> index]} {
      if {$in_listing} {
        lappend chains $chain
      }
      set in_listing 1
      set chain {}
      continue
    }
    if {!$in_listing || $line eq ""} {
      continue
    }
    if {![regexp {^  (\S+)(?: \((.*)\))?$} $line -> name note]} {
      error "cannot read the chain listing line '$line' of $path"
    }
    set kind flop
    if {[regexp {^scan_(in|out)\[} $name]} {
      set kind port
    } elseif {[string match "lockup latch*" $note]} {
      set kind latch
    }
    lappend chain [list $kind $name $line]
  }
  if {$in_listing} {
    lappend chains $chain
  }
  return $chains
}

proc late_links {names arrivals limit} {
  set count 0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set from [dict get $arrivals [string map {\\ {}} [lindex $names [expr {$index - 1}]]]]
    set to [dict get $arrivals [string map {\\ {}} [lindex $names $index]]]
    if {$to - $from > $limit} {
      incr count
    }
  }
  return $count
}

set chain_window 32
set late_link_limit 5.0
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [rise_arrival [get_full_name $pin] fast]
}
set chains [read_chain_listing [file join [file dirname $reports] place scan_chains.txt]]
if {[llength $chains] != $scan_chain_count} {
  error "the place stage's chain listing holds [llength $chains] chains, not $scan_chain_count"
}
set late_before 0
set late_after 0
set relinked 0
set new_chains {}
foreach chain $chains {
  set entries {}
  set stretch {}
  foreach entry [concat $chain [list {end {} {}}]] {
    if {[lindex $entry 0] eq "flop"} {
      lappend stretch $entry
      continue
    }
    if {[llength $stretch] > 0} {
      set names [lmap item $stretch {lindex $item 1}]
      incr late_before [late_links $names $arrivals $late_link_limit]
      set order [list [lindex $stretch 0]]
      set inner [lrange $stretch 1 end-1]
      for {set start 0} {$start < [llength $inner]} {incr start $chain_window} {
        set groups {}
        foreach item [lrange $inner $start [expr {$start + $chain_window - 1}]] {
          dict lappend groups [clock_driver [$block findInst [lindex $item 1]]] $item
        }
        set keyed {}
        dict for {driver items} $groups {
          set sum 0.0
          foreach item $items {
            set sum [expr {$sum + [dict get $arrivals [string map {\\ {}} [lindex $item 1]]]}]
          }
          lappend keyed [list [expr {$sum / [llength $items]}] $items]
        }
        foreach group [lsort -real -decreasing -index 0 $keyed] {
          lappend order {*}[lindex $group 1]
        }
      }
      if {[llength $stretch] > 1} {
        lappend order [lindex $stretch end]
      }
      set names [lmap item $order {lindex $item 1}]
      incr late_after [late_links $names $arrivals $late_link_limit]
      for {set index 1} {$index < [llength $names]} {incr index} {
        set source [$block findInst [lindex $names [expr {$index - 1}]]]
        set sink [[$block findInst [lindex $names $index]] findITerm SI]
        set net [[$source findITerm QN] getNet]
        if {[$sink getNet] ne $net} {
          $sink connect $net
          incr relinked
        }
      }
      lappend entries {*}$order
      set stretch {}
    }
    if {[lindex $entry 0] ne "end"} {
      lappend entries $entry
    }
  }
  lappend new_chains $entries
}

# The listing of the chains as they now stand, for the scan shift simulation and the hand-off. The
# head of the place stage's listing stays, with each chain's wire as it now runs.
proc chain_wire {chain} {
  set wire 0.0
  set previous {}
  foreach entry $chain {
    if {[lindex $entry 0] ne "flop"} {
      continue
    }
    set box [[$::block findInst [lindex $entry 1]] getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$previous ne ""} {
      set wire [expr {$wire + (abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])) / $::dbu}]
    }
    set previous $centre
  }
  return $wire
}
set file [open [file join [file dirname $reports] place scan_chains.txt]]
set head {}
foreach line [split [read $file] \n] {
  if {[string match "chain *" $line] && ![string match "chain length*" $line]} {
    break
  }
  lappend head $line
}
close $file
set file [open $reports/scan_chains.txt w]
set wires_before {}
set wires_after {}
foreach line $head {
  if {[string match "scan chains:*" $line]} {
    append line ", then ordered by clock arrival in windows of $chain_window"
  } elseif {[regexp {^(\s*(\d+)\s+\d+\s+\d+\s+\d+\s+(?:true|inverted))\s+(\d+)(\s+.*)$} $line -> start index wire rest]} {
    set line [format "%s %9.0f%s" $start [chain_wire [lindex $new_chains $index]] $rest]
  }
  puts $file $line
}
set index 0
foreach chain $new_chains {
  puts $file "chain $index"
  foreach entry $chain {
    puts $file [lindex $entry 2]
  }
  incr index
}
close $file
set chain_order_row [list $relinked $late_before $late_after]
estimate_parasitics -placement

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set setup_before [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
set hold_before [worst_slack -min -scene fast]

# timing repair at both corners
set cells_before [count_cells]
repair_setup -setup_margin $setup_margin
set setup_cells [expr {[count_cells] - $cells_before}]

# hold in the scan modes, where the scan ports and the resets are timed against their clock pins
load_modes $hold_modes
set scan_hold_before {}
foreach mode $hold_modes {
  lappend scan_hold_before [worst_slack -min -scene ${mode}_slow] [worst_slack -min -scene ${mode}_fast]
}

# Port delay comes ahead of every hold repair, so that a port's hold is mended on the net that
# only the port path uses. Hold binds at FF in every mode.
set port_hold_scenes [concat fast [lsearch -all -inline [mode_scenes $hold_modes] *_fast]]
set port_delay_rows {}
set port_delays {}
foreach pattern $port_delay_ports {
  foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
    if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
      continue
    }
    set hold [port_slack $port min $port_hold_scenes]
    if {$hold eq "" || $hold >= $hold_margin} {
      continue
    }
    dict set port_delays $port [list [port_tail_net $port] {} $hold [port_slack $port max {slow fast}]]
  }
}
set open_ports [dict keys $port_delays]
set port_cell_count 0
while {[llength $open_ports] > 0} {
  foreach port $open_ports {
    lassign [dict get $port_delays $port] net cells
    set name port_delay_${port_cell_count}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    # the port buffer is dont_touch, so the cell goes in ahead of the loads, not after the driver
    set cell [insert_buffer -load_pins $loads -buffer_cell $port_delay_cell -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $cell]]
    lappend cells $inst
    incr port_cell_count
    dict set port_delays $port [lreplace [dict get $port_delays $port] 0 1 [[$inst findITerm Y] getNet] $cells]
  }
  estimate_parasitics -placement
  set still_open {}
  foreach port $open_ports {
    lassign [dict get $port_delays $port] net cells
    if {[port_slack $port max {slow fast}] < $setup_margin} {
      set last [lindex $cells end]
      set net [[$last findITerm A] getNet]
      remove_port_delay $last
      dict set port_delays $port [lreplace [dict get $port_delays $port] 0 1 $net [lrange $cells 0 end-1]]
      continue
    }
    if {[port_slack $port min $port_hold_scenes] < $hold_margin && [llength $cells] < $port_delay_max_cells} {
      lappend still_open $port
    }
  }
  set open_ports $still_open
}
estimate_parasitics -placement
dict for {port item} $port_delays {
  lassign $item net cells hold setup
  if {[llength $cells] > 0} {
    set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
  }
  lappend port_delay_rows [format "%-18s %5d %9.1f %9.1f %9.1f %9.1f" $port [llength $cells] $hold \
    [port_slack $port min $port_hold_scenes] $setup [port_slack $port max {slow fast}]]
}

set cells_before [count_cells]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[count_cells] - $cells_before}]

set cells_before [count_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
set scan_hold_cells [expr {[count_cells] - $cells_before}]

detailed_placement
estimate_parasitics -placement

set tree_rows [clock_summary {slow fast}]

# macro offsets as built
set offset_rows {}
foreach hookup $hookups {
  lassign $hookup macro net tap_buffer pin_buffer wrapper distance
  set row [list $macro $net [format %.1f $distance]]
  foreach scene {slow fast} {
    set macro_arrival [rise_arrival $macro/clk $scene]
    lappend row [format %.1f $macro_arrival] [format %.1f [expr {[wrapper_arrival $wrapper $scene] - $macro_arrival}]]
  }
  lappend offset_rows $row
}

# reports
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/hold_fast.txt
set enable_slack [report_enable_paths $reports/enable_paths.txt slow 50]
report_clock_skew -scenes slow > $reports/skew.txt
report_clock_skew -hold -scenes fast >> $reports/skew.txt

set clock_cell_count 0
set rvt_misses {}
foreach clock {clk reg_clk tck} {
  foreach inst [clock_cells [[$block findBTerm $clock] getNet]] {
    incr clock_cell_count
    if {![string match *_R [[$inst getMaster] getName]]} {
      lappend rvt_misses [$inst getName]
    }
  }
}

set file [open $reports/cts.txt a]
puts $file ""
puts $file "clock buffers      $clock_buffers ([join [lmap cell $clock_tree_buffers {regsub {_ASAP7.*} $cell {}}] {, }], root $clock_root_buffer)[expr {[llength $mended] ? ", root buffer added on [join $mended {, }]" : ""}]"
foreach row $gate_rows {
  puts $file [format "clock gate copies  %d of %s for %d registers (%s)" [lindex $row 2] [lindex $row 0] [lindex $row 1] $clock_gate_cell]
}
puts $file "gate copies split  [llength $split_gates] (slew at their registers over $clock_gate_slew_limit ps at SS)"
puts $file "macro clock cells  [expr {2 * [llength $hookups]}] ($macro_tap_buffer at the tap, $macro_buffer at the pin)"
puts $file "clock cells        $clock_cell_count, [llength $rvt_misses] of them not RVT [lrange $rvt_misses 0 4]"
puts $file "chain order        [lindex $chain_order_row 0] scan inputs relinked in windows of $chain_window, links to a clock later by over $late_link_limit ps at FF: [lindex $chain_order_row 1] before, [lindex $chain_order_row 2] after"
puts $file "setup repair cells $setup_cells"
puts $file "enable slack       [expr {$enable_slack eq "" ? "no clock gate enable is timed" : [format "%.1f ps at the worst clock gate enable at SS (enable_paths.txt)" $enable_slack]}]"
puts $file "hold repair cells  $hold_cells (margin $hold_margin ps)"
puts $file "port delay cells   [tcl::mathop::+ 0 {*}[lmap row $port_delay_rows {lindex $row 1}]] ($port_delay_cell on [llength $port_delay_rows] ports)"
puts $file "scan hold cells    $scan_hold_cells ([join $hold_modes {, }], before: [join [lmap value $scan_hold_before {format %.1f $value}] {, }] ps)"
foreach item $root_delays {
  lassign $item clock masters mean target root_master
  puts $file [format "root delay         %-7s %d cells, mean arrival at SS %.1f ps against a target of %.1f ps (%s; tree root %s)" \
    $clock [llength $masters] $mean $target [join $masters {, }] $root_master]
}
puts $file ""
puts $file "clock    cells from the pin   registers (B buffer or delay cell, G clock gate)"
foreach clock {clk reg_clk tck} {
  set depths [register_depths [[$block findBTerm $clock] getNet]]
  foreach path [lsort [dict keys $depths]] {
    puts $file [format "%-8s %-20s %9d" $clock $path [dict get $depths $path]]
  }
}
puts $file ""
puts $file "clock    scene  registers  mean_ps   min_ps   max_ps  spread_ps"
puts $file "as built"
foreach row [concat $built_rows $hung_rows $balanced_rows $tree_rows] {
  lassign $row clock scene count mean low high spread
  if {$row eq [lindex $hung_rows 0]} {
    puts $file "with the macro clocks"
  }
  if {$row eq [lindex $balanced_rows 0]} {
    puts $file "with the root delays"
  }
  if {$row eq [lindex $tree_rows 0]} {
    puts $file "after repair"
  }
  if {$count == 0} {
    puts $file [format "%-8s %-6s %9d" $clock $scene 0]
  } else {
    puts $file [format "%-8s %-6s %9d %8.1f %8.1f %8.1f %10.1f" $clock $scene $count $mean $low $high $spread]
  }
}
puts $file ""
puts $file "macro                  tree net                       dist_um  slow_ps  ahead_ps  fast_ps  ahead_ps"
foreach row $offset_rows {
  puts $file [format "%-22s %-30s %7s %8s %9s %8s %9s" {*}$row]
}
puts $file ""
puts $file "port               cells  hold_was  hold_now setup_was setup_now (ps; hold at FF in every mode, setup in func)"
foreach row $port_delay_rows {
  puts $file $row
}
puts $file ""
puts $file [format "setup before repair  WNS %.1f ps, TNS %.1f ps (slow)" {*}$setup_before]
puts $file [format "hold before repair   WNS %.1f ps (fast)" $hold_before]
foreach scene {slow fast} {
  puts $file [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $file ""
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $hold_modes] {
  puts $file $row
}
puts $file "run time           [expr {[clock seconds] - $started}] s"
close $file
puts [read [open $reports/cts.txt]]

write_db [stage_odb 4_cts]
write_def [stage_def 4_cts]

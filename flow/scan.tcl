proc scan_block {} {
  return [ord::get_db_block]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the libraries read"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

proc port_net {name} {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the netlist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc new_net {name} {
  set block [scan_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc is_register_master {name} {
  return [regexp {^(DFF|SDF)} $name]
}

proc is_repeater_master {name} {
  return [regexp {^(BUF|INV|HB)} $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# plain flip-flops to scan flip-flops

proc replace_scan_flops {} {
  set block [scan_block]
  set scan_enable [port_net scan_en]

  # the shift inputs wait on one tie cell until the chains are stitched
  set tie_net [new_net scan_tie_low]
  set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_R] scan_tie_low]
  connect_pin $tie L $tie_net

  set swapped {DFFHQN 0 DFFLQN 0}
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFHQN|DFFLQN)x(\d)_ASAP7_75t_} $master -> kind size]} {
      set target [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]x${size}_ASAP7_75t_R
      set name [$inst getName]
      set clock [pin_net $inst CLK]
      set data [pin_net $inst D]
      set output [pin_net $inst QN]
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block [find_master $target] $name]
      connect_pin $scan CLK $clock
      connect_pin $scan D $data
      connect_pin $scan QN $output
      connect_pin $scan SE $scan_enable
      connect_pin $scan SI $tie_net
      dict incr swapped $kind
    } elseif {[is_register_master $master] && ![regexp {^SDF} $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left] > 0} {
    error "flip-flops without a scan equivalent: [join [lrange $left 0 9] {, }]"
  }
  return $swapped
}

# clock and synchronizer tracing

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [pin_net $inst CLK]
    } elseif {[is_repeater_master $master]} {
      set net [repeater_input $inst]
    } else {
      return unknown
    }
    if {$net eq "NULL"} {
      return unknown
    }
  }
  return unknown
}

proc synchronizer_scope {name} {
  set parts [split $name ./]
  set scope {}
  foreach part [lrange $parts 0 end-1] {
    lappend scope $part
    if {[string match $::synchronizer_pattern $part]} {
      return [join $scope .]
    }
  }
  return {}
}

proc is_synchronizer_first_stage {inst} {
  set scope [synchronizer_scope [$inst getName]]
  if {$scope eq ""} {
    return 0
  }
  set net [pin_net $inst D]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_register_master $master]} {
      return [expr {[synchronizer_scope [$source getName]] ne $scope}]
    }
    if {![is_repeater_master $master]} {
      return 1
    }
    set net [repeater_input $source]
  }
  return 1
}

# stitching by placement

proc release_scan_inputs {} {
  set tie_net [[scan_block] findNet scan_tie_low]
  if {$tie_net eq "NULL"} {
    return
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      $iterm disconnect
    }
  }
  remove_tie_tree $tie_net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [dict get $flop centre] x y
    set band [expr {int($y / $strip)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc remove_tie_tree {net} {
  # removes a constant driver and its repeaters once nothing reads the net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^TIE} $master] || [is_repeater_master $master]} {
        if {[is_repeater_master $master]} {
          set next [repeater_input $inst]
        }
        odb::dbInst_destroy $inst
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc place_near {inst reference} {
  set box [$reference getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# a list of flip-flops whose last one is no synchronizer first stage, the nearest such one
# moved to the end
proc last_not_first_stage {members} {
  if {![dict get [lindex $members end] first_stage]} {
    return $members
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    if {![dict get [lindex $members $index] first_stage]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain or a clock domain's part of one holds only synchronizer first stages"
  }
  set moved [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $moved]]
}

proc stitch_scan_chains {chain_count report_file} {
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF(H|L)} $master -> edge]} {
      continue
    }
    lappend flops [dict create inst $inst name [$inst getName] \
      clock [clock_source [pin_net $inst CLK]] falling [expr {$edge eq "L"}] \
      centre [inst_centre $inst] first_stage [is_synchronizer_first_stage $inst]]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flip-flops for $chain_count chains"
  }

  # domains: the one with the falling-edge flop first, then by size
  set domains {}
  foreach flop $flops {
    dict lappend domains [dict get $flop clock] $flop
  }
  if {[dict exists $domains unknown]} {
    set names {}
    foreach flop [lrange [dict get $domains unknown] 0 4] {
      lappend names [dict get $flop name]
    }
    error "scan flip-flops with no traceable clock port: [join $names {, }]"
  }
  set ranked {}
  dict for {clock members} $domains {
    set falling 0
    foreach flop $members {
      incr falling [dict get $flop falling]
    }
    lappend ranked [list [expr {$falling > 0 ? 0 : 1}] [llength $members] $clock]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set strip [expr {max($::row_height * $dbu, sqrt(3.0 * $core_area / $total))}]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  }

  # the smaller domains open chain 0, headed by the falling-edge flops; the largest fills the rest
  set opening {}
  foreach entry [lrange $ranked 0 end-1] {
    set heads {}
    set rest {}
    foreach flop [dict get $domains [lindex $entry 2]] {
      if {[dict get $flop falling]} {
        lappend heads $flop
      } else {
        lappend rest $flop
      }
    }
    # the last flip-flop of a domain feeds a lockup latch, so it is no synchronizer first stage
    set members [concat [serpentine_order $heads $strip] [serpentine_order $rest $strip]]
    lappend opening {*}[last_not_first_stage $members]
  }
  set main [dict get $domains [lindex $ranked end 2]]
  if {[llength $opening] > [lindex $lengths 0]} {
    error "the smaller clock domains hold [llength $opening] flops, more than one chain"
  }

  # The scan pins all lie on the south edge, so each chain takes a column of the largest domain
  # and runs north up its far half and back down its near half. It then starts and ends beside
  # its pins. Columns go to chains in the order of their pins along the edge.
  set pin_order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin_x 0.0
    foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
      lassign [[$block findBTerm $name] getFirstPinLocation] found x y
      set pin_x [expr {$pin_x + $x / 2.0}]
    }
    lappend pin_order [list $chain $pin_x]
  }
  set pin_order [lsort -real -index 1 $pin_order]

  set keyed {}
  foreach flop $main {
    lappend keyed [list [lindex [dict get $flop centre] 0] $flop]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }

  set chains [lrepeat $chain_count {}]
  set start 0
  foreach item $pin_order {
    lassign $item chain pin_x
    set count [lindex $lengths $chain]
    if {$chain == 0} {
      set count [expr {$count - [llength $opening]}]
    }
    set column [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count

    set xs {}
    foreach flop $column {
      lappend xs [lindex [dict get $flop centre] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set far {}
    set near {}
    foreach flop $column {
      lassign [dict get $flop centre] x y
      set leg [expr {($x < $middle) == ($pin_x < $middle) ? "near" : "far"}]
      lappend $leg [list $y $flop]
    }
    set members {}
    if {$chain == 0} {
      set members $opening
    }
    foreach item [lsort -integer -index 0 $far] {
      lappend members [lindex $item 1]
    }
    foreach item [lsort -integer -decreasing -index 0 $near] {
      lappend members [lindex $item 1]
    }

    # no chain ends on the first stage of a synchronizer
    lset chains $chain [last_not_first_stage $members]
  }

  release_scan_inputs

  set latch_master [find_master $::lockup_latch]
  set buffer_master [find_master $::scan_out_buffer]
  set summary {}
  set listing {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous_net [port_net scan_in\[$chain\]]
    set previous {}
    set lockups 0
    set wire 0.0
    lappend listing "chain $chain"
    lappend listing "  scan_in\[$chain\]"
    foreach flop $members {
      set inst [dict get $flop inst]
      if {$previous ne "" && [dict get $flop clock] ne [dict get $previous clock]} {
        set source [dict get $previous inst]
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $latch_master $name]
        connect_pin $latch D $previous_net
        connect_pin $latch CLK [pin_net $source CLK]
        set previous_net [new_net ${name}_q]
        connect_pin $latch Q $previous_net
        place_near $latch $source
        incr lockups
        lappend listing "  $name (lockup latch, [dict get $previous clock] to [dict get $flop clock])"
      }
      connect_pin $inst SI $previous_net
      set output [pin_net $inst QN]
      if {$output eq "NULL"} {
        set output [new_net scan_chain_${chain}_[llength $listing]]
        connect_pin $inst QN $output
      }
      if {$previous ne ""} {
        lassign [dict get $previous centre] x0 y0
        lassign [dict get $flop centre] x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      }
      set note [dict get $flop clock]
      if {[dict get $flop falling]} {
        append note ", falling edge"
      }
      if {[dict get $flop first_stage]} {
        append note ", synchronizer first stage"
      }
      lappend listing "  [dict get $flop name] ($note)"
      set previous_net $output
      set previous $flop
    }

    # the tail drives the scan output through a buffer, in place of its tie
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
      error "port scan_out\[$chain\] is not in the netlist"
    }
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_tie_tree $old_net
    }
    set out_net [new_net scan_out_$chain]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    connect_pin $buffer A $previous_net
    connect_pin $buffer Y $out_net
    place_near $buffer [dict get $previous inst]
    lappend listing "  scan_out\[$chain\]"

    set length [llength $members]
    lappend summary [format "%5d %6d %7d %10d %9s %9.0f  %s .. %s" $chain $length $lockups $length \
      [expr {$length % 2 ? "inverted" : "true"}] $wire [dict get [lindex $members 0] name] [dict get $previous name]]
  }

  set file [open $report_file w]
  puts $file "scan chains: $chain_count, flip-flops: $total, stitched by placement in [llength $ranked] clock domains"
  puts $file "every SDFH and SDFL inverts (QN only), lockup latches and output buffers do not"
  puts $file ""
  puts $file "chain length lockups inversions   out/in  wire_um  head .. tail"
  foreach line $summary {
    puts $file $line
  }
  puts $file ""
  foreach line $listing {
    puts $file $line
  }
  close $file

  set lengths {}
  foreach members $chains {
    lappend lengths [llength $members]
  }
  return [list chains $chain_count flops $total shortest [tcl::mathfunc::min {*}$lengths] \
    longest [tcl::mathfunc::max {*}$lengths]]
}

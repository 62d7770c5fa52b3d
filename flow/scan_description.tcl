source flow/settings.tcl
source flow/scan.tcl

read_kit_views
if {[info exists ::env(NRC_DB)] && $::env(NRC_DB) ne ""} {
  read_db $::env(NRC_DB)
} else {
  read_db [stage_odb 6_final]
}
set block [ord::get_db_block]
set handoff $::env(NRC_HANDOFF)
file mkdir $handoff

# the scan elements and scan outputs that a net reaches through buffers and inverters, with the
# inversion on the way
proc scan_successors {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[scan_successors [pin_net $inst Y] $inverted]
    } elseif {[regexp {^INV} $master] && $pin eq "A"} {
      lappend found {*}[scan_successors [pin_net $inst Y] [expr {!$inverted}]]
    }
  }
  return $found
}

# each chain from its scan_in port to its scan_out port
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set parity 0
  set elements {}
  while 1 {
    set found [scan_successors $net $parity]
    if {[llength $found] != 1} {
      set last [expr {[llength $elements] ? [lindex $elements end 0] : "scan_in\[$chain\]"}]
      error "chain $chain reaches [llength $found] scan elements after $last, not one"
    }
    lassign [lindex $found 0] kind item parity
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $item"
      }
      break
    }
    set master [[$item getMaster] getName]
    if {$kind eq "flop"} {
      set edge [expr {[string match SDFL* $master] ? "falling" : "rising"}]
      set ports {SI QN}
      set inverts 1
    } else {
      set edge low
      set ports {D Q}
      set inverts 0
    }
    set parity [expr {$parity ^ $inverts}]
    lappend elements [list [$item getName] $master $kind [clock_source [pin_net $item CLK]] $edge {*}$ports $inverts $parity]
    set net [pin_net $item [lindex $ports 1]]
    if {$net eq "NULL" || [llength $elements] > 100000} {
      error "chain $chain breaks at [$item getName]"
    }
  }
  lappend chains $elements
}

# SCANCHAINS of DEF 5.8; clock, edge and inversion go to the table beside it
set def [open $handoff/${design}_scan.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
puts $def ""
puts $def "SCANCHAINS [llength $chains] ;"
set table [open $handoff/${design}_scan_cells.csv w]
puts $table "chain,position,instance,cell,kind,clock,edge,scan_in_pin,scan_out_pin,inverts,inverted_from_scan_in"
set chain 0
foreach elements $chains {
  puts $def "- chain_$chain"
  puts $def "  + START PIN scan_in\[$chain\]"
  puts $def "  + ORDERED"
  set position 0
  foreach element $elements {
    lassign $element name master kind clock edge in out inverts parity
    puts $def "      $name ( IN $in ) ( OUT $out )"
    puts $table [join [list $chain $position $name $master $kind $clock $edge $in $out $inverts $parity] ,]
    incr position
  }
  puts $def "  + STOP PIN scan_out\[$chain\] ;"
  incr chain
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def
close $table

# clock gates of synthesis and of the RTL

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Synthesis gates the enables of registers that may already sit behind a unit's gate from the RTL.
# A gate clocked by another gate would put its registers one cell deeper than every other register
# of the tree, so such a pair becomes one gate on the unit's own clock, with the two enables ANDed.
# The two latches of the pair open in the same low phase of the clock, so the edges that pass are
# those at which both enables are high, or the test enable is. Gates of one clock and enable are
# then joined, since the clock tree stage copies every gate for its clusters by placement.
proc merge_clock_gates {and_cell} {
  set block [scan_block]
  set scan_enable [port_net scan_en]
  set and_master [find_master $and_cell]

  set gates {}
  set gate_of_clock {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
      dict set gate_of_clock [[pin_net $inst GCLK] getName] $inst
    }
  }

  # gates behind gates
  set stacked 0
  set enables {}
  foreach gate $gates {
    set clock [pin_net $gate CLK]
    if {![dict exists $gate_of_clock [$clock getName]]} {
      continue
    }
    set unit [dict get $gate_of_clock [$clock getName]]
    if {[dict exists $gate_of_clock [[pin_net $unit CLK] getName]]} {
      error "clock gate [$unit getName] is itself behind a gate"
    }
    set key [list [$unit getName] [[pin_net $gate ENA] getName]]
    if {![dict exists $enables $key]} {
      set name clock_enable_[dict size $enables]
      set net [new_net $name]
      set cell [odb::dbInst_create $block $and_master ${name}_and]
      connect_pin $cell A [pin_net $unit ENA]
      connect_pin $cell B [pin_net $gate ENA]
      connect_pin $cell Y $net
      dict set enables $key $net
    }
    [$gate findITerm ENA] connect [dict get $enables $key]
    [$gate findITerm CLK] connect [pin_net $unit CLK]
    incr stacked
  }

  # every test enable on scan_en, so that each gate is open while the chains shift
  set tied 0
  foreach gate $gates {
    if {[pin_net $gate SE] ne $scan_enable} {
      [$gate findITerm SE] connect $scan_enable
      incr tied
    }
  }

  # gates of one clock, enable and test enable
  set joined 0
  set kept {}
  foreach gate $gates {
    set key [lmap pin {CLK ENA SE} {[pin_net $gate $pin] getName}]
    if {![dict exists $kept $key]} {
      dict set kept $key $gate
      continue
    }
    set target [pin_net [dict get $kept $key] GCLK]
    set output [pin_net $gate GCLK]
    foreach iterm [clock_loads $output] {
      $iterm connect $target
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    incr joined
  }

  # unit gates whose registers all went behind merged gates, and tie cells that lost their loads
  set emptied {}
  dict for {key gate} $kept {
    set output [pin_net $gate GCLK]
    if {[llength [clock_loads $output]] == 0} {
      lappend emptied [$gate getName]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $output
    }
  }
  set ties 0
  foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] && ![regexp {revision|spare|scan_tie} [$inst getName]]} {
      set net [pin_net $inst [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
      if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
        incr ties
      }
    }
  }

  return [list gates [llength $gates] stacked $stacked enables [dict size $enables] tied $tied \
    joined $joined kept [expr {[dict size $kept] - [llength $emptied]}] emptied $emptied ties $ties]
}

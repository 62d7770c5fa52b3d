# the database keeps a netlist's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} [$master getName]]}]
}

proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# A logic cell whose outputs reach no load goes, and its inputs are looked at in turn.
# Returns the removed cells as "name master", and adds the nets that lost a pin to changed.
proc sweep_dead {block candidates changed_var} {
  upvar $changed_var changed
  set removed {}
  while {[llength $candidates] > 0} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[catch {$net getName}] || [net_is_read $net]} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_logic $driver]} {
      continue
    }
    set live 0
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {$pin_net ne $net && [net_is_read $pin_net]} {
          set live 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$live} {
      continue
    }
    # hold and port cells were kept from later repair, and now drive nothing
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        $output setDoNotTouch 0
        odb::dbNet_destroy $output
      }
    }
    foreach input $inputs {
      lappend candidates $input
      lappend changed [$input getName]
    }
  }
  return $removed
}

# nets whose pins changed lose their wires, and the route stage takes them up from the list
proc unroute_changed {block names list_file} {
  set names [lsort -unique $names]
  set unwired 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  set file [open $list_file w]
  foreach name $names {
    puts $file $name
  }
  close $file
  return $unwired
}

# new cells move to the nearest free sites, every start cell locked
proc legalize_new {block new_insts} {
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

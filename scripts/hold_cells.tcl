source flow/settings.tcl

if {![info exists ::env(NRC_PATHS_OUT)]} {
  error "NRC_PATHS_OUT is not set"
}
set database [expr {[info exists ::env(NRC_PATHS_DB)] ? $::env(NRC_PATHS_DB) : [stage_odb 6_final]}]

read_kit_views
foreach lib [corner_libraries fast] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# hold repair cells, the port delay cells of the clock tree stage and those of the port trim stage
proc is_repair {inst} {
  return [regexp {^(hold\d+|hold_top_\d+|port_delay_\d+|port_hold_\d+)$} [$inst getName]]
}

# register and macro pins that a data input reaches with no register between; the clocks, scan_en and
# scan_mode are left out, since they reach every register
set data_inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni {clk reg_clk tck scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
set port_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_pins [get_full_name $pin] 1
}

set counts {}
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set kind [expr {[string match port_* [$inst getName]] ? "port delay" : "hold"}]
  set class other
  set unit -
  set rank 0
  # the timing endpoints past the cell, so that a chain ending in a collar mux counts for its macro
  set name [string map {\\ {}} [$inst getName]]
  foreach sink [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    set sink_name [get_full_name $sink]
    if {[get_property $sink is_port]} {
      set found [list 2 port]
    } elseif {[get_property [$sink instance] ref_name] in $macro_cells} {
      set found [list 4 macro]
    } elseif {[get_property $sink lib_pin_name] eq "SI"} {
      set found [list 3 scan]
    } elseif {[dict exists $port_pins $sink_name]} {
      set found [list 2 port]
    } else {
      set found [list 1 other]
    }
    if {[lindex $found 0] > $rank} {
      lassign $found rank class
      set unit [lindex [split $sink_name .] 0]
    }
  }
  if {$class ne "macro"} {
    regsub {\[\d+\]$} $unit {[*]} unit
  }
  dict incr counts [list $kind $class [[$inst getMaster] getName] $unit]
}

set out [open $::env(NRC_PATHS_OUT) w]
puts $out [join {kind class cell unit count} \t]
dict for {key count} $counts {
  puts $out [join [concat $key $count] \t]
}
close $out

source flow/settings.tcl

foreach name {NRC_LEVELS_OUT NRC_LEVELS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database [expr {[info exists ::env(NRC_LEVELS_DB)] && $::env(NRC_LEVELS_DB) ne "" ? $::env(NRC_LEVELS_DB) : [stage_odb 6_final]}]

read_kit_views
read_db $database
set block [ord::get_db_block]

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} {
    return register
  }
  if {[regexp {^ICG} [$master getName]]} {
    return gate
  }
  if {[regexp {_root_delay} $name]} {
    return root_delay
  }
  if {[string match macro_clock_* $name]} {
    return macro_clock
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return buffer
  }
  return other
}

# the clock input that carries the tree through a cell or ends it at a sink
set clock_inputs {buffer A root_delay A macro_clock A gate CLK register CLK macro clk}

# breadth first from the port, so that a cell's level is its distance from the pin
set cells {}
set sinks {}
set strays {}
foreach clock {clk reg_clk tck} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0 port]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "other" || $pin ne [dict get $clock_inputs $kind]} {
        lappend strays [list $clock [$inst getName] $pin [[$inst getMaster] getName]]
        continue
      }
      if {$kind in {register macro}} {
        dict incr sinks [list $clock $depth $kind]
        if {$kind eq "register" && $driver eq "gate"} {
          dict incr sinks [list $clock $depth gated]
        }
        continue
      }
      set level [expr {$depth + 1}]
      lappend cells [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock $level $kind]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $level $kind]
        }
      }
    }
  }
}

set out [open $::env(NRC_LEVELS_OUT) w]
puts $out [join {instance master clock level kind} \t]
foreach cell $cells {
  puts $out [join $cell \t]
}
close $out

# cells and masters by level
set levels {}
set masters {}
foreach cell $cells {
  lassign $cell name master clock level kind
  dict incr levels [list $clock $level]
  dict incr masters [list $clock $level [regsub {_ASAP7.*} $master {}]]
}

set report [open $::env(NRC_LEVELS_REPORT) w]
puts $report "database $database"
puts $report ""
puts $report [format "%-8s %5s %6s  %s" clock level cells masters]
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $levels]]] {
  set text {}
  dict for {item count} $masters {
    if {[lrange $item 0 1] eq $key} {
      lappend text "$count [lindex $item 2]"
    }
  }
  set text [join $text ", "]
  puts $report [format "%-8s %5d %6d  %s" {*}$key [dict get $levels $key] $text]
}
puts $report ""
puts $report [format "%-8s %5s %9s %9s %6s" clock depth registers "on a gate" macros]
set depths {}
dict for {key count} $sinks {
  lassign $key clock depth kind
  dict set depths [list $clock $depth] $kind $count
}
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $depths]]] {
  set row [dict get $depths $key]
  set counts [lmap kind {register gated macro} {expr {[dict exists $row $kind] ? [dict get $row $kind] : 0}}]
  puts $report [format "%-8s %5d %9d %9d %6d" {*}$key {*}$counts]
}
puts $report ""
puts $report "clock pins reached through no buffer or gate: [llength $strays]"
foreach stray $strays {
  puts $report "  [join $stray { }]"
}
close $report
puts [read [open $::env(NRC_LEVELS_REPORT)]]

# a clock net that reaches anything but a buffer, gate, register or macro clock pin is not a tree
if {[llength $strays] > 0} {
  error "[llength $strays] clock net loads are neither tree cells nor sinks"
}

proc port_slack {port side scenes} {
  set worst {}
  foreach scene $scenes {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# the buffers in line behind a port, the port buffer first, and the net that the last one drives
proc port_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return [list $cells $net]
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list $cells $net]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

proc port_tail_net {port} {
  return [lindex [port_chain $port] 1]
}

proc remove_port_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

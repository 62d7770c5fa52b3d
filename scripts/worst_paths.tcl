source flow/settings.tcl

foreach name {NRC_PATHS_MODE NRC_PATHS_CORNER NRC_PATHS_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(NRC_PATHS_MODE)
set corner $::env(NRC_PATHS_CORNER)
if {$corner ni {slow fast}} {
  error "NRC_PATHS_CORNER must name one corner, slow or fast"
}
set database [expr {[info exists ::env(NRC_PATHS_DB)] ? $::env(NRC_PATHS_DB) : [stage_odb 6_final]}]
set spef [expr {[info exists ::env(NRC_PATHS_SPEF)] && $::env(NRC_PATHS_SPEF) ne "" ? $::env(NRC_PATHS_SPEF) : "$build_dir/6_final.spef"}]
set window_slack 50.0
set worst_count 10

# The clock gates' Liberty conditions their clock arc on the enables, so OpenSTA passes no edge
# through a gate whose SE is held at 1 (shift) and leaves its registers untimed. A run-time copy
# without that condition times them, as sign-off does.
set liberty_dir $build_dir/paths/liberty
file mkdir $liberty_dir
read_kit_views
foreach lib [corner_libraries $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $liberty_dir/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set file [open $copy w]
      puts -nonewline $file $text
      close $file
    }
    set lib $copy
  }
  read_liberty $lib
}

if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
read_spef $spef

# sign-off's reference registers, from its constraints as read in this mode and corner
set signoff_references {}
if {[info exists ::env(NRC_PATHS_SIGNOFF_SDC)] && $::env(NRC_PATHS_SIGNOFF_SDC) ne ""} {
  set file [open $::env(NRC_PATHS_SIGNOFF_SDC)]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[string first -reference_pin $line] < 0} {
      continue
    }
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} \
        $line -> clock braced bare]} {
      error "cannot read the reference pin of: $line"
    }
    set pin [expr {$braced ne "" ? $braced : $bare}]
    if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
      error "sign-off counts $clock from two registers, [dict get $signoff_references $clock] and $pin"
    }
    dict set signoff_references $clock $pin
  }
}

# The helper that the SDC sources picks the register nearest the mean arrival by this session's own
# timing, which differs from sign-off's timer by up to 0.05 ps a clock pin and also counts the SRAM clock
# pins, while some ten registers lie within 0.01 ps of the mean. Where sign-off names a register, the
# port budgets count from it instead.
set references {}
proc counted_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock_at [lsearch -exact $args -clock]
    if {$clock_at < 0} {
      error "$command names a reference pin without a clock: $args"
    }
    set clock [lindex $args $clock_at+1]
    set own [get_full_name [lindex $args $at+1]]
    if {[dict exists $::signoff_references $clock]} {
      set name [dict get $::signoff_references $clock]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "sign-off's reference register $name is not in this layout"
      }
      lset args $at+1 $pin
      dict set ::references $clock [list $name signoff $own]
    } else {
      dict set ::references $clock [list $own session $own]
    }
  }
  ::sta::$command {*}$args
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  interp alias {} ::$command {} counted_delay $command
}

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
# the port budgets asked for arrivals before the loads were set, so the parasitics are read again
read_spef $spef

set block [ord::get_db_block]

# early and late arrival of the active clock edge at a pin
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) [rf] ([-0-9.]+):([-0-9.]+)} $line -> clock edge early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

proc instance_kind {instance} {
  set master [$::block findInst [get_full_name $instance]]
  if {$master eq "NULL"} {
    return cell
  }
  set master [$master getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^ICG} [$master getName]]} {
    return gate
  }
  return cell
}

# one row a path; the cells are every instance that drives a pin of the data path
proc path_row {path side} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path endpoint]
  set cells {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set instance [$pin instance]
    lappend cells [get_full_name $instance]:[get_property $instance ref_name]
  }

  # launch and capture latency: late and early for setup, early and late for hold
  set launch -
  set capture -
  set pick [expr {$side eq "max" ? {2 1} : {1 2}}]
  if {[get_property $start_pin is_port]} {
    set start_kind port
    set start_name [get_full_name $start_pin]
  } else {
    set instance [$start_pin instance]
    set start_kind [instance_kind $instance]
    if {$start_kind eq "cell"} {
      set start_kind register
    }
    set start_name [get_full_name $instance]
    set clock [clock_pin $instance]
    if {$clock ne ""} {
      set arrival [clock_arrival [get_full_name $clock]]
      if {$arrival ne ""} {
        set launch [lindex $arrival [lindex $pick 0]]
      }
    }
  }
  if {[get_property $end_pin is_port]} {
    set end_kind port
    set end_name [get_full_name $end_pin]
  } else {
    set instance [$end_pin instance]
    set end_kind [instance_kind $instance]
    if {$end_kind eq "cell"} {
      set end_kind register
    }
    set end_name [get_full_name $end_pin]
    set clock [clock_pin $instance]
    if {$clock ne ""} {
      set arrival [clock_arrival [get_full_name $clock]]
      if {$arrival ne ""} {
        set capture [lindex $arrival [lindex $pick 1]]
      }
    }
  }
  set data [format %.2f [get_property [lindex $points end] arrival]]
  return [list [format %.2f [get_property $path slack]] $start_kind $start_name $end_kind $end_name \
    $launch $capture $data [join $cells " "]]
}

set sides [expr {$corner eq "slow" ? {max} : {min}}]
set out [open $::env(NRC_PATHS_OUT) w]
puts $out [join {mode corner side slack start_kind start end_kind end launch_ps capture_ps data_ps cells} \t]
foreach side $sides {
  set seen {}
  set paths [concat \
    [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1] \
    [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $window_slack]]
  foreach path $paths {
    set key [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $key]} {
      continue
    }
    set row [path_row $path $side]
    dict set seen $key [lindex $row 2]
    puts $out [join [concat $mode $corner $side $row] \t]
  }
  set count [dict size $seen]

  # every hold endpoint of the resets, whatever its slack
  if {$side eq "min"} {
    foreach path [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1] {
      set key [get_full_name [get_property $path endpoint]]
      set row [path_row $path $side]
      if {[dict exists $seen $key] && [dict get $seen $key] eq [lindex $row 2]} {
        continue
      }
      puts $out [join [concat $mode $corner $side $row] \t]
      incr count
    }
  }
  puts [format "%s %s %s: %d paths, worst slack %.2f ps" $mode $corner $side $count [worst_slack -$side]]
}
close $out

# macro clocks against the registers that drive their inputs
if {[info exists ::env(NRC_PATHS_MACRO_OUT)] && $::env(NRC_PATHS_MACRO_OUT) ne ""} {
  set out [open $::env(NRC_PATHS_MACRO_OUT) w]
  puts $out [join {corner macro macro_ps wrapper_min_ps wrapper_mean_ps wrapper_max_ps registers ahead_ps} \t]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign [clock_arrival $name/clk] - early late
    set macro_time [expr {($early + $late) / 2.0}]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]
          || [get_property [$start instance] ref_name] in $macro_cells} {
        continue
      }
      set arrival [clock_arrival [get_full_name $start]]
      if {$arrival ne "" && [lindex $arrival 0] eq "clk"} {
        lappend times [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2.0}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [join [list $corner $name [format %.1f $macro_time] [format %.1f [lindex $times 0]] [format %.1f $mean] \
      [format %.1f [lindex $times end]] [llength $times] [format %.1f [expr {$mean - $macro_time}]]] \t]
  }
  close $out
}

# the register that each clock's port budgets count from
if {[info exists ::env(NRC_PATHS_REFERENCE_OUT)] && $::env(NRC_PATHS_REFERENCE_OUT) ne ""} {
  set out [open $::env(NRC_PATHS_REFERENCE_OUT) w]
  puts $out [join {mode corner clock register source early_ps late_ps own_register} \t]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[dict exists $references $clock]} {
      lassign [dict get $references $clock] name source own
    } elseif {[dict exists $signoff_references $clock]} {
      # sign-off counted this clock's ports from a register, and these constraints count them from the pin
      lassign [list [dict get $signoff_references $clock] signoff_only -] name source own
    } else {
      lassign {- pin -} name source own
    }
    set arrival [expr {$name eq "-" ? "" : [clock_arrival $name]}]
    lassign [expr {$arrival eq "" ? {- - -} : $arrival}] - early late
    puts $out [join [list $mode $corner $clock $name $source $early $late $own] \t]
  }
  close $out
}

source flow/settings.tcl

# session inputs
foreach name {NRC_TIMING_MODE NRC_TIMING_CORNER NRC_TIMING_DB NRC_TIMING_SPEF NRC_TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(NRC_TIMING_MODE)
set corner $::env(NRC_TIMING_CORNER)
set database $::env(NRC_TIMING_DB)
set spef $::env(NRC_TIMING_SPEF)
set out_dir $::env(NRC_TIMING_OUT)
set window [expr {[info exists ::env(NRC_TIMING_WINDOW)] && $::env(NRC_TIMING_WINDOW) ne "" ? $::env(NRC_TIMING_WINDOW) : 0}]
set signoff_sdc [expr {[info exists ::env(NRC_TIMING_SIGNOFF_SDC)] ? $::env(NRC_TIMING_SIGNOFF_SDC) : ""}]
set sdc $constraints_dir/$mode.sdc
if {$mode ni {func bist}} {
  error "NRC_TIMING_MODE must be func or bist, not $mode"
}
if {$corner ni {slow fast}} {
  error "NRC_TIMING_CORNER must name one corner, slow or fast"
}
if {![string is double -strict $window]} {
  error "NRC_TIMING_WINDOW must be a slack in ps, not $window"
}
foreach file [concat $database $spef $sdc $signoff_sdc] {
  if {![file isfile $file]} {
    error "input $file is missing"
  }
}
file mkdir $out_dir
# A failed session leaves no tables, and the tables are written together at the end.
set tables [dict create endpoints_$mode.tsv {} makeup_$mode.tsv {} vt_$mode.tsv {}]
foreach name [dict keys $tables] {
  file delete $out_dir/$name
}

# The clock gates' Liberty conditions their clock arc on the enables, which leaves the registers
# behind a gate untimed where SE is held at 1. A copy without that condition is read, as sign-off does.
set liberty_dir $build_dir/setup_classes/liberty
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
read_db $database
read_spef $spef

# sign-off's reference registers
set signoff_references {}
if {$signoff_sdc ne ""} {
  set file [open $signoff_sdc]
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

# The helper that the constraints source picks the register nearest the mean arrival by this
# session's own timing, and on the release 2.0.1 layout its choice moves the port paths by up to
# 1 ps against sign-off's. Where sign-off's constraints are given, the port budgets count from its
# registers instead.
set references_used {}
proc referenced_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  set clock_at [lsearch -exact $args -clock]
  if {$at >= 0 && $clock_at >= 0 && [dict exists $::signoff_references [lindex $args $clock_at+1]]} {
    set name [dict get $::signoff_references [lindex $args $clock_at+1]]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "sign-off's reference register $name is not in this layout"
    }
    lset args $at+1 $pin
    if {![dict exists $::references_used $name]} {
      puts "port budgets of [lindex $args $clock_at+1] count from sign-off's register $name"
      dict set ::references_used $name 1
    }
  }
  ::sta::$command {*}$args
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  interp alias {} ::$command {} referenced_delay $command
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the port budgets asked for arrivals before the loads were set, so the parasitics are read again
read_spef $spef

set period [get_property [get_clocks clk] period]
if {[llength [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]] == 0} {
  error "no setup path is timed in $mode at $corner"
}

# start and end kinds, class and unit
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {$master in $::macro_cells} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(DHL|DLL)} $master]} {
    return latch
  }
  return register
}

proc point_name {pin kind} {
  return [get_full_name [expr {$kind eq "port" ? $pin : [$pin instance]}]]
}

proc path_class {start_kind start end_kind end} {
  if {$start_kind eq "macro"} {
    return "macro read"
  }
  if {$end_kind eq "macro"} {
    return "macro write"
  }
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return port
  }
  if {$end_kind eq "gate"} {
    return "clock gate enable"
  }
  if {[string match */SI $end]} {
    return "scan shift"
  }
  if {[string match u_fitter.* $start] && [string match u_fitter.* $end]} {
    return fitter
  }
  if {[regexp {^g_lane\[[0-9]+\]\.} $start] && [regexp {^g_lane\[[0-9]+\]\.} $end]} {
    return lanes
  }
  return other
}

# a generate scope such as g_lane[0] counts with the instance below it
proc unit_of {name} {
  if {[regexp {^((?:[^./]+\[[0-9]+\]\.)?[^./]+)\.} $name -> unit]} {
    return $unit
  }
  return (top)
}

# setup endpoints below the window, worst path of each
set rows {}
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack] {
  set slack [get_property $path slack]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  if {$slack >= $window || [dict exists $seen $end]} {
    continue
  }
  dict set seen $end 1
  set start_pin [get_property $path startpoint]
  set start_kind [pin_kind $start_pin]
  set end_kind [pin_kind $end_pin]
  set start [point_name $start_pin $start_kind]
  set class [path_class $start_kind $start $end_kind $end]
  lappend rows [dict create slack $slack start $start end $end start_kind $start_kind end_kind $end_kind \
    class $class unit [unit_of $end] from [expr {$start_kind eq "port" ? $start_pin : [$start_pin instance]}] to $end_pin]
}
set rows [lsort -real -index 1 $rows]

set table endpoints_$mode.tsv
dict lappend tables $table "# corner\t$corner" "# period_ps\t[format %.1f $period]" "# window_ps\t$window" \
  "# worst_ps\t[format %.2f [worst_slack -max]]" [join {slack_ps start end start_kind end_kind class unit} \t]
foreach row $rows {
  dict lappend tables $table [join [list [format %.2f [dict get $row slack]] [dict get $row start] [dict get $row end] \
    [dict get $row start_kind] [dict get $row end_kind] [dict get $row class] [dict get $row unit]] \t]
}

# Split one path of report_checks into the parts of its slack. Every line of the report must be
# read, and the times must follow from the delays, so a report of another shape stops the session.
proc path_parts {text start_kind start} {
  set parts [dict create launch_edge 0.0 launch_clock 0.0 input_delay 0.0 start_cell 0.0 R 0.0 L 0.0 SL 0.0 \
    wire 0.0 capture_edge 0.0 capture_clock 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 output_delay 0.0]
  set drives {}
  set cells 0
  set section header
  set stage clock
  set previous_time 0.0
  set previous_instance ""
  set previous_cell ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "header"} {
      if {[string match ----* $line]} {
        set section arrival
      }
      continue
    }
    if {$section eq "tail"} {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $line -> slack]} {
        dict set parts slack $slack
        break
      }
      continue
    }
    if {$section eq "arrival" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> total]} {
      dict set parts arrival $total
      set section required
      set previous_time 0.0
      continue
    }
    if {$section eq "required" && [regexp {^\s*(-?[0-9.]+)\s+data required time$} $line -> total]} {
      dict set parts required $total
      set section tail
      continue
    }

    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
      set label ""
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*\S)$} $line -> delay time label]} {
      set pin ""
    } else {
      error "cannot read the path line: $line"
    }
    # The driver of an input port timed with -ignore_clock_latency shows in the time column alone.
    set jump [expr {$time - $previous_time - $delay}]
    set previous_time $time

    if {$section eq "required"} {
      if {abs($jump) > 0.001} {
        error "the required time does not follow from the delays at: $line"
      }
      if {$pin ne "" || $label in {{clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}}} {
        dict set parts capture_clock [expr {[dict get $parts capture_clock] + $delay}]
      } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $label] || $label eq "max_delay"} {
        dict set parts capture_edge [expr {[dict get $parts capture_edge] + $delay}]
      } elseif {[dict exists {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr
          {library setup time} setup {output external delay} output_delay} $label]} {
        set key [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr
          {library setup time} setup {output external delay} output_delay} $label]
        dict set parts $key [expr {[dict get $parts $key] + $delay}]
      } else {
        error "cannot place the required time line: $line"
      }
      continue
    }

    if {$label eq "input external delay"} {
      dict set parts input_delay [expr {[dict get $parts input_delay] + $delay}]
      dict set parts start_cell [expr {[dict get $parts start_cell] + $jump}]
      continue
    }
    if {abs($jump) > 0.001} {
      error "the arrival time does not follow from the delays at: $line"
    }
    if {$label ne ""} {
      if {$stage ne "clock"} {
        error "unexpected line in the data path: $line"
      }
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
        dict set parts launch_edge [expr {[dict get $parts launch_edge] + $delay}]
      } elseif {$label in {{clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}}} {
        dict set parts launch_clock [expr {[dict get $parts launch_clock] + $delay}]
      } else {
        error "cannot place the arrival time line: $line"
      }
      continue
    }

    set instance [expr {[string first / $pin] >= 0 ? [string range $pin 0 [string last / $pin]-1] : ""}]
    switch $stage {
      clock {
        if {$start_kind eq "port" && $pin eq $start && $cell eq "in"} {
          dict set parts start_cell [expr {[dict get $parts start_cell] + $delay}]
          set stage data
        } elseif {$start_kind ne "port" && $instance eq $start} {
          dict set parts launch_clock [expr {[dict get $parts launch_clock] + $delay}]
          set stage start
        } else {
          dict set parts launch_clock [expr {[dict get $parts launch_clock] + $delay}]
        }
      }
      start {
        if {$instance ne $start} {
          error "the path leaves $start at $pin before an output of it"
        }
        dict set parts start_cell [expr {[dict get $parts start_cell] + $delay}]
        set stage data
      }
      data {
        if {$instance ne "" && $instance eq $previous_instance} {
          if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
            error "no threshold voltage in the master $cell of $pin"
          }
          if {![regexp {x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7} $cell -> drive]} {
            error "no drive strength in the master $cell of $pin"
          }
          dict set parts $vt [expr {[dict get $parts $vt] + $delay}]
          dict set drives x$drive [expr {([dict exists $drives x$drive] ? [dict get $drives x$drive] : 0.0) + $delay}]
          if {$previous_cell ne $instance} {
            incr cells
          }
          set previous_cell $instance
        } else {
          dict set parts wire [expr {[dict get $parts wire] + $delay}]
        }
      }
    }
    set previous_instance $instance
  }
  foreach key {arrival required slack} {
    if {![dict exists $parts $key]} {
      error "the path report has no $key"
    }
  }
  if {$stage ne "data"} {
    error "the path report never reaches the start point $start"
  }
  dict set parts cells $cells
  dict set parts drives $drives
  return $parts
}

proc report_path_parts {row} {
  with_output_to_variable text {report_checks -path_delay max -from [dict get $row from] -to [dict get $row to] \
    -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -fields input_pin -digits 4 -no_line_splits}
  set found {}
  foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    set parts [path_parts $block [dict get $row start_kind] [dict get $row start]]
    if {abs([dict get $parts slack] - [dict get $row slack]) < 0.01} {
      set found $parts
      break
    }
  }
  if {$found eq ""} {
    error "no path from [dict get $row start] to [dict get $row end] has the slack [dict get $row slack] of its endpoint"
  }
  return $found
}

# make-up of the worst paths of each class
set class_order {{macro read} {macro write} port {clock gate enable} {scan shift} fitter lanes other}
set arrival_keys {launch_edge launch_clock input_delay start_cell R L SL wire}
set required_keys {capture_edge capture_clock uncertainty crpr setup output_delay}
set table makeup_$mode.tsv
dict lappend tables $table [join {class rank slack_ps start end launch_edge_ps launch_clock_ps input_delay_ps start_cell_ps \
  cell_R_ps cell_L_ps cell_SL_ps wire_ps arrival_ps capture_edge_ps capture_clock_ps uncertainty_ps crpr_ps \
  setup_ps output_delay_ps required_ps cells drive_ps} \t]
foreach class $class_order {
  set rank 0
  foreach row $rows {
    if {[dict get $row class] ne $class || $rank >= 5} {
      continue
    }
    incr rank
    set parts [report_path_parts $row]
    set arrival [tcl::mathop::+ {*}[lmap key $arrival_keys {dict get $parts $key}]]
    set required [tcl::mathop::+ {*}[lmap key $required_keys {dict get $parts $key}]]
    set slack [dict get $row slack]
    if {abs($required - $arrival - $slack) > 0.5 || abs($arrival - [dict get $parts arrival]) > 0.5} {
      error [format "the parts of the path to %s give an arrival of %.2f and a slack of %.2f ps, the timer %.2f and %.2f" \
        [dict get $row end] $arrival [expr {$required - $arrival}] [dict get $parts arrival] $slack]
    }
    set drives [lmap {drive value} [dict get $parts drives] {format %s:%.2f $drive $value}]
    dict lappend tables $table [join [concat [list $class $rank [format %.2f $slack] [dict get $row start] [dict get $row end]] \
      [lmap key $arrival_keys {format %.2f [dict get $parts $key]}] [format %.2f $arrival] \
      [lmap key $required_keys {format %.2f [dict get $parts $key]}] [format %.2f $required] \
      [list [dict get $parts cells] [join $drives " "]]] \t]
  }
}

# instances by threshold voltage
set block [ord::get_db_block]
set counts {}
set master_group {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts [list macro -]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    error "no threshold voltage in the master $name of [$inst getName]"
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts [list physical $vt]
    continue
  }
  dict incr counts [list logic $vt]
  if {![dict exists $master_group $name]} {
    set lib_cell [lindex [get_lib_cells */$name] 0]
    if {$lib_cell eq ""} {
      error "no Liberty cell for the master $name"
    }
    if {[string match ICG* $name]} {
      set group {clock gate}
    } elseif {[regexp {^(DHL|DLL)} $name]} {
      set group latch
    } elseif {[get_property $lib_cell is_sequential]} {
      set group register
    } else {
      set group ""
    }
    dict set master_group $name $group
  }
  set group [dict get $master_group $name]
  if {$group ne ""} {
    dict incr counts [list $group $vt]
  }
}
set table vt_$mode.tsv
dict lappend tables $table [join {group vt count} \t]
foreach group {logic macro physical register latch {clock gate}} {
  foreach vt {R L SL -} {
    if {[dict exists $counts [list $group $vt]]} {
      dict lappend tables $table [join [list $group $vt [dict get $counts [list $group $vt]]] \t]
    }
  }
}

dict for {name lines} $tables {
  set file [open $out_dir/$name w]
  puts $file [join $lines \n]
  close $file
}

puts [format "%s %s: clk %.1f ps, %d setup endpoints below %s ps, worst slack %.2f ps" $mode $corner $period \
  [llength $rows] $window [worst_slack -max]]

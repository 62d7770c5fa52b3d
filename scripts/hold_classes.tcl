source flow/settings.tcl

foreach name {NRC_HOLD_MODE NRC_HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(NRC_HOLD_MODE)
set out_dir $::env(NRC_HOLD_OUT)
set modes {func bist capture shift}
if {$mode ni [concat $modes tables]} {
  error "NRC_HOLD_MODE must be one of [join $modes {, }] or tables"
}
file mkdir $out_dir

set repair_pattern {^(hold\d+|hold_top_\d+|port_delay_\d+|port_hold_\d+)$}
set port_groups {smp {smp_*} qp {qp_*} bits {bits_*} reg {reg_req reg_we reg_addr* reg_wdata*}}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# One path of report_checks -format full_clock -fields input_pin, as a dict. Arrivals are those
# of the check: the launch clock early and the capture clock late. A port's launch is its
# reference register, or the clock pin, and its data path starts at the external delay.
proc read_path {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    error "no path in the report:\n$text"
  }
  set section launch
  set pins {launch {} capture {}}
  set labels {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      set required $time
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time what]} {
      continue
    }
    if {[regexp {^(\S+) \((\S+)\)$} $what -> pin cell]} {
      dict lappend pins $section [list $pin $cell $delay $time]
    } else {
      dict set labels $section $what [list $delay $time]
    }
  }
  if {![info exists arrival] || ![info exists required] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "cannot read the path from $start to $end:\n$text"
  }
  set launch_labels [expr {[dict exists $labels launch] ? [dict get $labels launch] : {}}]
  set capture_labels [expr {[dict exists $labels capture] ? [dict get $labels capture] : {}}]

  set input_delay 0.0
  set reference -
  set data_index 0
  if {[dict exists $launch_labels "input external delay"]} {
    lassign [dict get $launch_labels "input external delay"] input_delay external
    set launch [expr {$external - $input_delay}]
    set data_start $external
    foreach item [dict get $pins launch] {
      if {[lindex $item 0] eq $start} {
        break
      }
      set reference [lindex $item 0]
      incr data_index
    }
  } else {
    set launch {}
    foreach item [dict get $pins launch] {
      if {[instance_of [lindex $item 0]] eq $start} {
        set launch [lindex $item 3]
        break
      }
      incr data_index
    }
    if {$launch eq ""} {
      error "no clock pin of $start in the report:\n$text"
    }
    set data_start $launch
  }

  set repair 0.0
  set repair_cells 0
  set own {}
  foreach item [lrange [dict get $pins launch] $data_index end] {
    lassign $item pin cell delay
    if {[regexp $::repair_pattern [instance_of $pin]] && [string match */Y $pin]} {
      set repair [expr {$repair + $delay}]
      incr repair_cells
      dict set own [instance_of $pin] $delay
    }
  }

  set capture_pin -
  set capture 0.0
  if {[llength [dict get $pins capture]] > 0} {
    lassign [lindex [dict get $pins capture] end] capture_pin - - capture
  } elseif {[dict exists $capture_labels "clock network delay (propagated)"]} {
    set capture [lindex [dict get $capture_labels "clock network delay (propagated)"] 1]
  }
  set crpr 0.0
  if {[dict exists $capture_labels "clock reconvergence pessimism"]} {
    set crpr [lindex [dict get $capture_labels "clock reconvergence pessimism"] 0]
  }
  set hold {}
  foreach label {"library hold time" "output external delay"} {
    if {[dict exists $capture_labels $label]} {
      set hold [lindex [dict get $capture_labels $label] 0]
    }
  }
  if {$hold eq ""} {
    error "no hold time or output delay in the path to $end:\n$text"
  }
  return [dict create start $start end $end slack $slack arrival $arrival required $required \
    launch $launch capture $capture reference $reference capture_pin $capture_pin crpr $crpr hold $hold \
    input_delay $input_delay data [expr {$arrival - $data_start}] repair $repair repair_cells $repair_cells own $own]
}

proc fixed {value} {
  return [format %.3f $value]
}

if {$mode ne "tables"} {
  foreach name {NRC_HOLD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set database [expr {[info exists ::env(NRC_HOLD_DB)] && $::env(NRC_HOLD_DB) ne "" ? $::env(NRC_HOLD_DB) : [stage_odb 6_final]}]
  set spef $::env(NRC_HOLD_SPEF)

  # Hold binds at FF. The clock gates' Liberty conditions their clock arc on the enables, so the
  # timer passes no edge through a gate whose SE is held at 1 (shift) and leaves its registers
  # untimed. A copy without that condition times them, as sign-off does.
  set liberty_dir $out_dir/liberty
  file mkdir $liberty_dir
  read_kit_views
  foreach lib [corner_libraries fast] {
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
  set block [ord::get_db_block]
  source flow/ports.tcl

  # port budgets count from the propagated tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $constraints_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  # the budgets asked for arrivals before the loads were set, so the parasitics are read again
  read_spef $spef
  write_sdc $out_dir/${mode}_effective.sdc

  proc end_kind {pin} {
    if {[get_property $pin is_port]} {
      return port
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $::macro_cells} {
      return macro
    }
    if {[string match */SI [get_full_name $pin]]} {
      return scan
    }
    return [expr {[string match ICG* $master] ? "gate" : "data"}]
  }

  proc start_kind {pin} {
    if {[get_property $pin is_port]} {
      return port
    }
    return [expr {[get_property [get_property $pin instance] ref_name] in $::macro_cells ? "macro" : "register"}]
  }

  # Every endpoint behind a cell gets its worst path through the cell. The path that needs the cell
  # most is the one with the least slack once the repair cells on it are taken off.
  set fields {mode cell master kind endpoints worst_slack slack bare_slack start start_kind launch_clock end end_kind
    capture_clock launch_ps capture_ps crpr_ps hold_ps input_delay_ps data_ps repair_ps repair_cells own_ps}
  set cells_out [open $out_dir/${mode}_cells.tsv w]
  set ends_out [open $out_dir/${mode}_endpoints.tsv w]
  puts $cells_out [join $fields \t]
  puts $ends_out [join {mode cell endpoint slack bare_slack launch_clock capture_clock skew_ps crpr_ps} \t]
  set untimed 0
  set repair_count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $repair_pattern $name]} {
      continue
    }
    incr repair_count
    set master [[$inst getMaster] getName]
    set kind [expr {[string match port_* $name] ? "port delay" : "hold"}]
    set chosen {}
    set worst {}
    set count 0
    foreach end [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 100000 -endpoint_path_count 1] {
      set end_pin [get_property $end endpoint]
      with_output_to_variable text {
        report_checks -path_delay min -through [get_pins $name/Y] -to $end_pin -format full_clock -fields input_pin -digits 3
      }
      set path [read_path $text]
      set bare [expr {[dict get $path slack] - [dict get $path repair]}]
      puts $ends_out [join [list $mode $name [get_full_name $end_pin] [fixed [dict get $path slack]] [fixed $bare] \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
        [fixed [expr {[dict get $path capture] - [dict get $path launch]}]] [dict get $path crpr]] \t]
      incr count
      if {$worst eq "" || [dict get $path slack] < $worst} {
        set worst [dict get $path slack]
      }
      if {$chosen eq "" || $bare < [dict get $chosen bare] - 0.001 ||
          (abs($bare - [dict get $chosen bare]) <= 0.001 && [dict get $path slack] < [dict get $chosen path slack])} {
        set chosen [dict create bare $bare path $path end $end]
      }
    }
    if {$chosen eq ""} {
      incr untimed
      puts $cells_out [join [concat [list $mode $name $master $kind 0] [lrepeat [expr {[llength $fields] - 5}] -]] \t]
      continue
    }

    set path [dict get $chosen path]
    set end [dict get $chosen end]
    set own [expr {[dict exists [dict get $path own] $name] ? [dict get [dict get $path own] $name] : 0.0}]
    puts $cells_out [join [list $mode $name $master $kind $count [fixed $worst] [fixed [dict get $path slack]] \
      [fixed [dict get $chosen bare]] [dict get $path start] [start_kind [get_property $end startpoint]] \
      [get_name [get_property $end startpoint_clock]] [get_full_name [get_property $end endpoint]] \
      [end_kind [get_property $end endpoint]] [get_name [get_property $end endpoint_clock]] [dict get $path launch] \
      [dict get $path capture] [dict get $path crpr] [dict get $path hold] [dict get $path input_delay] \
      [fixed [dict get $path data]] [fixed [dict get $path repair]] [dict get $path repair_cells] $own] \t]
  }
  close $cells_out
  close $ends_out

  # port inputs, each with the cells in line behind it and its worst hold path
  set ports_out [open $out_dir/${mode}_ports.tsv w]
  puts $ports_out [join {mode port group cells slack reference capture_register input_delay_ps launch_ps capture_ps
    crpr_ps hold_ps data_ps cells_ps reference_mid_ps capture_mid_ps mean_ps} \t]
  set means {}
  foreach clock {clk reg_clk} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  foreach {group patterns} $port_groups {
    foreach port [lsort -dictionary [lmap object [get_ports $patterns] {get_full_name $object}]] {
      if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
        continue
      }
      set cells 0
      foreach inst [lindex [port_chain $port] 0] {
        if {[regexp {^port_(delay|hold)_\d+$} [$inst getName]]} {
          incr cells
        }
      }
      set worst {}
      foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $ports_out [join [concat [list $mode $port $group $cells] [lrepeat 13 -]] \t]
        continue
      }
      with_output_to_variable text {
        report_checks -path_delay min -from [get_ports $port] -to [get_property $worst endpoint] -format full_clock \
          -fields input_pin -digits 3
      }
      set path [read_path $text]
      set clock [get_name [get_property $worst endpoint_clock]]
      set mids {}
      foreach pin [list [dict get $path reference] [dict get $path capture_pin]] {
        if {$pin eq "-"} {
          lappend mids -
        } else {
          set object [get_pins $pin]
          lappend mids [format %.3f [expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2.0}]]
        }
      }
      set mean [expr {[dict exists $means $clock] ? [format %.3f [dict get $means $clock]] : "-"}]
      set delay 0.0
      dict for {cell value} [dict get $path own] {
        if {[string match port_* $cell]} {
          set delay [expr {$delay + $value}]
        }
      }
      puts $ports_out [join [list $mode $port $group $cells [fixed [dict get $path slack]] [dict get $path reference] \
        [instance_of [dict get $path capture_pin]] [dict get $path input_delay] [dict get $path launch] \
        [dict get $path capture] [dict get $path crpr] [dict get $path hold] [fixed [dict get $path data]] \
        [fixed $delay] {*}$mids $mean] \t]
    }
  }
  close $ports_out

  set summary [open $out_dir/${mode}_summary.txt w]
  puts $summary "mode $mode, database $database, parasitics $spef"
  puts $summary [format "worst hold slack %.3f ps" [worst_slack -min]]
  puts $summary "repair cells $repair_count, with no timed path in this mode $untimed"
  foreach clock {clk reg_clk} {
    puts $summary [format "mean arrival %s %.3f ps" $clock [dict get $means $clock]]
  }
  close $summary
  puts [read [open $out_dir/${mode}_summary.txt]]
  exit
}

# tables: the four modes side by side

proc read_table {path} {
  if {![file exists $path]} {
    error "$path is missing; run every mode first"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "$path:$number: cannot read the line '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

proc range_text {values} {
  lassign [stats $values] count mean low high
  return [expr {$count == 0 ? "-" : "$mean ($low to $high)"}]
}

set cell_rows {}
set end_rows {}
set port_rows {}
set summaries {}
foreach item $modes {
  foreach row [read_table $out_dir/${item}_cells.tsv] {
    dict set cell_rows [dict get $row cell] $item $row
  }
  foreach row [read_table $out_dir/${item}_endpoints.tsv] {
    dict lappend end_rows [list [dict get $row cell] $item] [dict get $row endpoint]
  }
  foreach row [read_table $out_dir/${item}_ports.tsv] {
    dict set port_rows [dict get $row port] $item $row
  }
  set file [open $out_dir/${item}_summary.txt]
  dict set summaries $item [read $file]
  close $file
}

# the stage that placed each cell: the clock tree stage if it is in that stage's database
set cts_database [expr {[info exists ::env(NRC_HOLD_CTS_DB)] && $::env(NRC_HOLD_CTS_DB) ne "" ? $::env(NRC_HOLD_CTS_DB) : [stage_odb 4_cts]}]
read_kit_views
read_db $cts_database
set clock_tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $repair_pattern $name]} {
    dict set clock_tree_cells $name 1
  }
}

proc stage_of {cell} {
  if {[dict exists $::clock_tree_cells $cell]} {
    return cts
  }
  return [expr {[string match port_hold_* $cell] || [string match hold_top_* $cell] ? "trim" : "route"}]
}

proc cell_class {row} {
  if {[dict get $row kind] eq "port delay" || [dict get $row start_kind] eq "port"} {
    return ports
  }
  if {[dict get $row end_kind] eq "macro"} {
    return macro
  }
  if {[dict get $row end_kind] eq "scan"} {
    return scan
  }
  if {[dict get $row launch_clock] ne [dict get $row capture_clock]} {
    return crossing
  }
  return functional
}

proc port_group {name} {
  foreach {group pattern} {reset rst_n reset reg_rst_n sample smp_* encoder qp_* encoder bits_* register reg_*
      scan scan_* tap tms tap tdi} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc detail {class row} {
  switch $class {
    ports {
      return [expr {[dict get $row start_kind] eq "port" ? [port_group [dict get $row start]] : "other"}]
    }
    crossing - scan {
      return "[dict get $row launch_clock] to [dict get $row capture_clock]"
    }
    macro {
      return [lindex [split [dict get $row end] .] 0]
    }
    default {
      return [regsub {[\[$/].*} [lindex [split [dict get $row end] .] 0] {}]
    }
  }
}

# A cell is needed by the modes whose path through it comes within 0.1 ps of its least slack
# without the repair cells on it. Of tied modes a scan mode is taken where the path crosses clocks,
# since only the scan modes time hold between clocks, and the path gives the class.
set classes {scan ports macro crossing functional}
set class_names {scan "scan shift" ports ports macro "macro inputs" crossing "crossings, scan modes" functional functional}
set margin $hold_margin
set classified {}
set untimed {}
dict for {cell by_mode} $cell_rows {
  set least {}
  set worst {}
  foreach item $modes {
    set row [dict get $by_mode $item]
    if {[dict get $row bare_slack] eq "-"} {
      continue
    }
    if {$least eq "" || [dict get $row bare_slack] < $least} {
      set least [dict get $row bare_slack]
    }
    if {$worst eq "" || [dict get $row worst_slack] < $worst} {
      set worst [dict get $row worst_slack]
    }
  }
  if {$least eq ""} {
    lappend untimed $cell
    continue
  }
  set needed {}
  foreach item $modes {
    set row [dict get $by_mode $item]
    if {[dict get $row bare_slack] ne "-" && [dict get $row bare_slack] <= $least + 0.1} {
      lappend needed $item
    }
  }
  set row [dict get $by_mode [lindex $needed 0]]
  foreach item [lreverse $needed] {
    set candidate [dict get $by_mode $item]
    if {[dict get $candidate launch_clock] ne [dict get $candidate capture_clock]} {
      set row $candidate
      break
    }
  }
  dict set classified $cell [list [cell_class $row] $row $needed $worst]
}

set report [open $out_dir/hold_classes.rpt w]
puts $report "hold repair cells by the class of the hold check that needs them, FF, margin $margin ps"
foreach item $modes {
  puts $report [string trim [dict get $summaries $item]]
}
puts $report "clock tree stage database $cts_database"
puts $report "cells with no timed path in any mode: [llength $untimed] [lrange $untimed 0 9]"
puts $report ""

# counts
puts $report [format "%-22s %6s %6s %6s %6s %6s %6s %9s %6s" class cells hold "port" cts route trim endpoints paths]
set group_rows {}
set mode_rows {}
set class_paths {}
set total 0
foreach class $classes {
  set cells 0
  set counts {}
  set endpoints {}
  set paths {}
  dict for {cell item} $classified {
    lassign $item cell_class row needed worst
    if {$cell_class ne $class} {
      continue
    }
    incr cells
    dict incr counts [dict get $row kind]
    dict incr counts [stage_of $cell]
    foreach endpoint [dict get $end_rows [list $cell [dict get $row mode]]] {
      dict set endpoints $endpoint 1
    }
    dict set paths [list [dict get $row start] [dict get $row end]] $row
    dict incr mode_rows [list $class [join $needed {, }]]
    dict lappend group_rows [list $class [detail $class $row]] $cell
  }
  dict set class_paths $class $paths
  set numbers [lmap key {hold {port delay} cts route trim} {expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}}]
  incr total $cells
  puts $report [format "%-22s %6d %6d %6d %6d %6d %6d %9d %6d" [dict get $class_names $class] $cells {*}$numbers \
    [dict size $endpoints] [dict size $paths]]
}
puts $report [format "%-22s %6d" all $total]
puts $report ""

# path figures, one value for each path that needs a class's cells
proc path_figures {paths} {
  set figures {skew {} credited {} hold {} data {} bare {}}
  dict for {key row} $paths {
    set skew [expr {[dict get $row capture_ps] - [dict get $row launch_ps]}]
    dict lappend figures skew $skew
    dict lappend figures credited [expr {$skew + [dict get $row crpr_ps]}]
    dict lappend figures hold [dict get $row hold_ps]
    dict lappend figures data [expr {[dict get $row data_ps] - [dict get $row repair_ps]}]
    dict lappend figures bare [dict get $row bare_slack]
  }
  return [lmap key {skew credited hold data bare} {range_text [dict get $figures $key]}]
}

set path_header [format "%-22s %-22s %6s %6s %-23s %-23s %-20s %-20s %-23s" class group cells paths skew \
  "skew with CRPR" "hold time" "data without repair" "slack without repair"]
puts $report $path_header
foreach class $classes {
  set paths [dict get $class_paths $class]
  set cells [llength [lsearch -all -index 0 [dict values $classified] $class]]
  puts $report [format "%-22s %-22s %6d %6d %-23s %-23s %-20s %-20s %-23s" [dict get $class_names $class] all $cells \
    [dict size $paths] {*}[path_figures $paths]]
  foreach key [lsort [dict keys $group_rows]] {
    if {[lindex $key 0] ne $class} {
      continue
    }
    set paths {}
    foreach cell [dict get $group_rows $key] {
      set row [lindex [dict get $classified $cell] 1]
      dict set paths [list [dict get $row start] [dict get $row end]] $row
    }
    puts $report [format "%-22s %-22s %6d %6d %-23s %-23s %-20s %-20s %-23s" "" [lindex $key 1] \
      [llength [dict get $group_rows $key]] [dict size $paths] {*}[path_figures $paths]]
  }
}
puts $report ""

# A cell can go where the path that needs it most meets the margin with no repair cells at all, now
# or once the skew with CRPR on it is at most the given figure (negative: the capture clock ahead).
set skew_cases {10 5 0 -20 -50}
puts $report "cells whose path meets the margin without repair cells, now and at a skew with CRPR of at most (ps)"
puts $report [format "%-22s %6s %6s %9s %s" class cells now "of it route" [join [lmap case $skew_cases {format %6s $case}] " "]]
foreach class $classes {
  set counts [lrepeat [expr {[llength $skew_cases] + 1}] 0]
  set cells 0
  set route 0
  dict for {cell item} $classified {
    lassign $item cell_class row
    if {$cell_class ne $class} {
      continue
    }
    incr cells
    set bare [dict get $row bare_slack]
    set skew [expr {[dict get $row capture_ps] - [dict get $row launch_ps] + [dict get $row crpr_ps]}]
    if {$bare >= $margin && [stage_of $cell] eq "route"} {
      incr route
    }
    set index 0
    foreach case [concat [list $skew] $skew_cases] {
      if {$bare + $skew - min($skew, $case) >= $margin} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
  }
  puts $report [format "%-22s %6d %6d %9d %s" [dict get $class_names $class] $cells [lindex $counts 0] $route \
    [join [lmap count [lrange $counts 1 end] {format %6d $count}] " "]]
}
puts $report ""

puts $report [format "%-22s %-26s %6s" class "modes that need the cells" cells]
foreach key [lsort [dict keys $mode_rows]] {
  lassign $key class needed
  puts $report [format "%-22s %-26s %6d" [dict get $class_names $class] $needed [dict get $mode_rows $key]]
}
puts $report ""

# A port's hold need is the delay that its cells must add: the margin plus the skew from the
# reference register to the port register, the CRPR, the uncertainty and the hold time, less the
# min input delay and the data path without the cells. The skew splits into the register's lag
# behind the reference and the early and late derates of the two clock paths.
set totals {}
puts $report "port inputs with cells in line, at the mode of their worst hold"
puts $report [format "%-5s %5s %5s %-16s %5s %-19s %-19s %-19s %-19s %-19s %-19s %-19s %-19s" group ports cells "cells a port" \
  input "reference - mean" "register - mean" skew "of it derates" "hold time" "data without cells" "hold need" "cells' delay"]
foreach {group patterns} $port_groups {
  set figures {}
  set inputs {}
  set ports 0
  set cells 0
  dict for {port by_mode} $port_rows {
    set worst {}
    foreach item $modes {
      set row [dict get $by_mode $item]
      if {[dict get $row slack] ne "-" && ($worst eq "" || [dict get $row slack] < [dict get $worst slack])} {
        set worst $row
      }
    }
    if {$worst eq "" || [dict get $worst group] ne $group || [dict get $worst cells] == 0} {
      continue
    }
    incr ports
    incr cells [dict get $worst cells]
    dict set inputs [format %.1f [dict get $worst input_delay_ps]] 1
    set skew [expr {[dict get $worst capture_ps] - [dict get $worst launch_ps]}]
    set lag [expr {[dict get $worst capture_mid_ps] - [dict get $worst reference_mid_ps]}]
    dict lappend figures count [dict get $worst cells]
    dict lappend figures reference [expr {[dict get $worst reference_mid_ps] - [dict get $worst mean_ps]}]
    dict lappend figures register [expr {[dict get $worst capture_mid_ps] - [dict get $worst mean_ps]}]
    dict lappend figures skew $skew
    dict lappend figures derate [expr {$skew - $lag}]
    dict lappend figures hold [dict get $worst hold_ps]
    dict lappend figures data [expr {[dict get $worst data_ps] - [dict get $worst cells_ps]}]
    dict lappend figures need [expr {$margin - ([dict get $worst slack] - [dict get $worst cells_ps])}]
    dict lappend figures delay [dict get $worst cells_ps]
    set each [expr {[dict get $worst cells_ps] / [dict get $worst cells]}]
    set need [expr {$margin - ([dict get $worst slack] - [dict get $worst cells_ps])}]
    dict incr figures for_need [expr {max(0, int(ceil($need / $each)))}]
    dict incr figures without_derates [expr {max(0, int(ceil(($need - ($skew - $lag)) / $each)))}]
  }
  if {$ports == 0} {
    continue
  }
  lappend totals [list $group $cells [dict get $figures for_need] [dict get $figures without_derates]]
  lassign [stats [dict get $figures count]] - mean low high
  puts $report [format "%-5s %5d %5d %-16s %5s %-19s %-19s %-19s %-19s %-19s %-19s %-19s %-19s" $group $ports $cells \
    "$mean ($low to $high)" [join [dict keys $inputs] /] \
    {*}[lmap key {reference register skew derate hold data need delay} {range_text [dict get $figures $key]}]]
}
puts $report ""
puts $report "port delay cells in place, needed for the hold need at each port's own cell delay, and needed without the derates"
puts $report [format "%-5s %9s %9s %16s" group "in place" "for need" "without derates"]
foreach row $totals {
  puts $report [format "%-5s %9d %9d %16d" {*}$row]
}
close $report
puts [read [open $out_dir/hold_classes.rpt]]

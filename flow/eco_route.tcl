source flow/settings.tcl
source flow/eco_common.tcl

read_kit_views
read_kit_libraries {slow fast}
set eco_dir $::env(NRC_ECO_BUILD)
set reports $eco_dir/reports
# the stages of this ECO before the route, the last one first, and the route stage's name
set earlier_stages {7_2_scan 7_1_patch}
set stage_name 7_3_route
# cells of the start database, by name; new ones are the ECO's own
set new_cell_pattern {^eco_|^u_corrector\.(deviation|plan_end|end_)}
if {[info exists ::env(NRC_ECO_STAGES)] && $::env(NRC_ECO_STAGES) ne ""} {
  set earlier_stages [lreverse [lrange $::env(NRC_ECO_STAGES) 0 end-1]]
  set stage_name [lindex $::env(NRC_ECO_STAGES) end]
  set new_cell_pattern $::env(NRC_ECO_NEW_CELLS)
}
read_db $eco_dir/[lindex $earlier_stages 0].odb
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
load_modes $report_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
set failures {}

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# the start database's extraction for the nets that kept their wires, placement estimates for the rest
foreach scene [mode_scenes $report_modes] {
  read_spef -corner $scene $::env(NRC_ECO_START_SPEF)
}

set changed_nets {}
foreach stage [lreverse $earlier_stages] {
  set file [open $eco_dir/changed_nets_[regsub {^\d+_\d+_} $stage {}].txt]
  lappend changed_nets {*}[split [string trim [read $file]] \n]
  close $file
}
set changed_nets [lsort -unique $changed_nets]

proc timing_row {label} {
  return [format "%-22s %9.1f %10.1f %9.1f %10.1f" $label [worst_slack -max -scene slow] \
    [total_negative_slack -max -scene slow] [worst_slack -min] [total_negative_slack -min]]
}
set rows [list [timing_row "patched, unrouted"]]

# The global router routes again only the nets that change after its start, so each
# net to be routed again is taken off and put back on one of its pins.
proc mark_for_routing {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    return
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

set touched {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $net 1
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  if {![regexp $new_cell_pattern [$inst getName]]} {
    dict set start_insts $inst 1
  }
}

# One round repairs the changed nets alone and routes them: every other net and every start
# cell is kept and locked, so that the patch's paths are mended and no other path moves.
# Repair legalizes its buffers as it goes, which is why start cells are locked throughout.
proc repair_round {label} {
  global block touched start_insts setup_margin hold_margin hold_delay_cells dont_use_cells rows reports fill_cells
  set masters {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts $inst]} {
      dict set masters $inst [[$inst getMaster] getName]
    }
  }
  remove_fillers
  global_route -start_incremental
  set live {}
  dict for {net unused} $touched {
    if {![catch {$net getName}]} {
      dict set live $net 1
      mark_for_routing $net
    }
  }
  set touched $live
  set kept_insts {}
  set locked_insts {}
  dict for {inst unused} $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_insts $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_insts $inst
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }

  set cells_before [llength [$block getInsts]]
  unset_case_analysis [get_ports scan_en]
  repair_design -buffer_gain 0
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
  lappend rows [timing_row "$label, repaired"]
  detailed_placement
  set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
  }

  # nets of new, resized or moved repair cells, and nets that repair split, are routed again
  set routed 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts $inst]} {
      continue
    }
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[dict exists $touched $net] || [$net getWire] eq "NULL"} {
      dict set touched $net 1
      mark_for_routing $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr routed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
  filler_placement $fill_cells
  global_connect
  return [list $repair_cells $routed $drc_count]
}

proc read_extraction {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [mode_scenes $::report_modes] {
    read_spef -corner $scene $file
  }
}

# first round on placement estimates, second on the first round's extraction
estimate_parasitics -placement
lappend rows [timing_row "patched, estimated"]
set rounds {}
lappend rounds [repair_round "round 1 (estimates)"]
read_extraction $eco_dir/${stage_name}_round1.spef
lappend rows [timing_row "round 1, extracted"]
lappend rounds [repair_round "round 2 (extraction)"]
set drc_count [lindex $rounds end 2]

if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
  lappend failures "illegal placement: $message"
}
if {$drc_count > 0} {
  lappend failures "$drc_count router violations (drc.rpt)"
}

# the stage's database, and the same under the final name that the hand-off views read
write_db $eco_dir/$stage_name.odb
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/6_final.v

read_extraction $eco_dir/6_final.spef
lappend rows [timing_row "round 2, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold.txt

set file [open $reports/route.txt w]
puts $file "nets changed        [llength $changed_nets] by the patch and the recut"
foreach round $rounds label {1 2} {
  lassign $round cells routed drc
  puts $file "round $label             $cells repair cells, $routed nets routed, $drc router violations"
}
puts $file "nets routed         [dict size $touched] in all"
puts $file ""
puts $file "step                   setup WNS  setup TNS  hold WNS   hold TNS (ps; setup func slow, hold every scene)"
foreach row $rows {
  puts $file $row
}
puts $file ""
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $report_modes] {
  puts $file $row
}
puts $file "run time            [expr {[clock seconds] - $started}] s"
puts $file "failures            [llength $failures]"
close $file
puts [read [open $reports/route.txt]]

if {[llength $failures] > 0} {
  error [join $failures {; }]
}

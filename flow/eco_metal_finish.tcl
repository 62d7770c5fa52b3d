source flow/settings.tcl

read_kit_views
read_kit_libraries {slow fast}
read_def $build_dir/6_final.def
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]
load_modes $report_modes

set block [ord::get_db_block]
set reports [report_dir final]
set started [clock seconds]

write_db [stage_odb 6_final]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold_fast.txt

# the worst path through each changed net in every mode and corner
set file [open $build_dir/changed_nets.txt]
set changed_nets [split [string trim [read $file]] \n]
close $file
set rows {}
foreach name $changed_nets {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set line [format "%-36s" $name]
  foreach scene [mode_scenes $report_modes] {
    set setup [find_timing_paths -through $net -path_delay max -scenes $scene -group_path_count 1]
    set hold [find_timing_paths -through $net -path_delay min -scenes $scene -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}]
    set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
    append line [format " %8s %7s" $setup_slack $hold_slack]
  }
  lappend rows $line
}

set file [open $reports/final.txt w]
set header [format "%-36s" "changed net"]
foreach scene [mode_scenes $report_modes] {
  append header [format " %16s" [expr {$scene in {slow fast} ? "func_$scene" : $scene}]]
}
puts $file "worst slack through each changed net (ps), setup then hold"
puts $file $header
foreach row $rows {
  puts $file $row
}
puts $file ""
puts $file "scene           setup WNS  setup TNS  hold WNS   hold TNS (ps)"
foreach row [mode_timing_rows $report_modes] {
  puts $file $row
}
puts $file "run time         [expr {[clock seconds] - $started}] s"
close $file
puts [read [open $reports/final.txt]]

source flow/settings.tcl

set corner $::env(NRC_CORNER)

read_kit_views
read_kit_libraries [list $corner]
read_db [stage_odb 6_final]
read_spef $::env(NRC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(NRC_REPORT) w]
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  puts $file [format "%s %.2f %s" $check [worst_slack -$side] [get_full_name [get_property $path endpoint]]]
}
close $file

source flow/settings.tcl

set mode $::env(NRC_MODE)
set corner $::env(NRC_CORNER)
set sdc $::env(NRC_SDC_OUT)
set work $::env(NRC_WORK)
file mkdir $work

read_kit_views
read_kit_libraries [list $corner]
read_db [stage_odb 6_final]
read_spef $::env(NRC_SPEF)

# Port delays count from the register nearest the mean clock arrival, which the timer resolves
# to a reference pin once the tree and its parasitics are in. That register differs between SS
# and FF, so each corner gets a file of its own.
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
set raw $work/[file tail $sdc]
write_sdc -digits 4 $raw

# the driving cell names no library, so that the file reads with any set of libraries
set in [open $raw]
set out [open $sdc w]
foreach line [split [string trimright [read $in] \n] \n] {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  puts $out $line
}
close $in
close $out

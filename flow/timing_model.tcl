source flow/settings.tcl

# one corner a run: with both loaded, the fast view would take the slow clock-to-output
if {![info exists ::env(NRC_CORNER)] || $::env(NRC_CORNER) ni {slow fast}} {
  error "NRC_CORNER must name one corner, slow or fast"
}
set corner $::env(NRC_CORNER)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

read_kit_views
read_kit_libraries [list $corner]
read_db [stage_odb 6_final]

# the views are timed from ideal inputs, since a driving cell would count into every arc
proc inline_sdc {path out} {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      inline_sdc $inner $out
      continue
    }
    puts $out $line
  }
  close $file
}
set work [env_or NRC_WORK $build_dir/views]
file mkdir $work
set mode [file rootname [file tail $::env(NRC_SDC)]]
set sdc $work/${mode}_${corner}_ideal_inputs.sdc
set out [open $sdc w]
inline_sdc $::env(NRC_SDC) $out
close $out

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [env_or NRC_SPEF $build_dir/6_final.spef]

# a hand-off view names its library after its file, which carries the mode and corner
set liberty [env_or NRC_LIBERTY $build_dir/6_final_$corner.lib]
set library ${design}_$corner
if {[env_or NRC_LIBERTY ""] ne ""} {
  set library [file rootname [file tail $liberty]]
}
write_timing_model -library_name $library -cell_name $design $liberty

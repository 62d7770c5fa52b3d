source flow/settings.tcl

read_kit_views
read_db [stage_odb 6_final]
set handoff $::env(NRC_HANDOFF)
file mkdir $handoff

# The kit has one extraction model, so the maximum and minimum RC files are the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${design}_max.spef
write_spef $handoff/${design}_min.spef

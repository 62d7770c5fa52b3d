source flow/settings.tcl

read_kit_views
read_db [stage_odb 6_final]
set handoff $::env(NRC_HANDOFF)
set work $::env(NRC_WORK)
file mkdir $handoff $work

# fill, decap and tap cells have no function and stay out of the netlist
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/$design.v

# The merged view joins shapes closer than 20 pitches, and every port's own wire runs over its pin,
# so it buries the pins. scripts/abstract_pins.py opens them from the drawn view, which keeps every
# shape as it is. The floorplan's obstructions over the keep-out come through in both.
write_abstract_lef -bloat_factor 10 $work/${design}_merged.lef
write_abstract_lef -bloat_factor 0 $work/${design}_drawn.lef

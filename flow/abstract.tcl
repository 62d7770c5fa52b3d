source flow/settings.tcl

read_kit_views
read_db [stage_odb 6_final]
set handoff $::env(NRC_HANDOFF)
file mkdir $handoff

# fill, decap and tap cells have no function and stay out of the netlist
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/$design.v

# the floorplan's obstructions over the keep-out come through, merged with the cells' own shapes
write_abstract_lef $handoff/$design.lef

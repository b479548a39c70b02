# Floorplan set-up

# Keep the barred cells out of the floorplan's timing repair too, which would else turn flops
# into thresholds that have no scan twin here
set_dont_use $::env(DONT_USE_CELLS)

# Keep the metal revision tie cells and their nets. Each revision bit's net must stay driven by
# its own tie cell, so that a metal change can move it to the opposite tie cell beside it, and
# neither dead logic removal, tie fanout repair nor timing repair may fold, clone or buffer it.
set revision_ties [get_cells {u_regs.gen_metal_revision*.u_bit.u_high u_regs.gen_metal_revision*.u_bit.u_low}]
if {[llength $revision_ties] != 8} {
    error "floorplan_setup.tcl: [llength $revision_ties] metal revision tie cells found, not 8"
}
set revision_nets [get_nets -of_objects [get_pins -of_objects $revision_ties -filter "direction == output"]]
if {[llength $revision_nets] != 8} {
    error "floorplan_setup.tcl: the metal revision tie cells drive [llength $revision_nets] nets, not 8"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets
puts "floorplan_setup.tcl: [llength $revision_ties] metal revision tie cells and their nets kept"

# Constraints of one mode at one corner, resolved on the routed block

# Read the kit's views of the corner, the final DEF and its parasitics, before the constraints,
# so that the port delays are placed at the mean clock arrival that sign-off sees at this corner
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "write_constraints.tcl: $::env(VIEW_SDC_OUT)"

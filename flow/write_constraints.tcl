# Constraints of one mode, resolved on the routed block

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "write_constraints.tcl: $::env(VIEW_SDC_OUT)"

# Timing view of the routed block at one corner

# Views of this corner alone, so that no other corner's delays reach the model
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "pac"}]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIBERTY)
puts "write_liberty.tcl: $::env(VIEW_LIBERTY)"

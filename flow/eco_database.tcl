# Database and parasitics of a patched layout

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
check_placement -verbose
write_db $::env(ECO_ODB)
puts "eco_database.tcl: wrote $::env(ECO_ODB) from $::env(ECO_DEF)"

# Extract the wires as the flow's final report does on the base, with the same views and wire
# settings, so that the clock report and the slack of the changed paths compare like with like.
# The settings are in the views' units, and the vias take their resistance from them.
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
foreach settings $::env(ECO_WIRE_SETTINGS) {
    source $settings
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco_database.tcl: wrote $::env(ECO_SPEF)"

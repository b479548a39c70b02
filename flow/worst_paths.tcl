# Worst paths of one mode at one corner

# Design, the views of one corner and the extracted wires
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
puts "worst_paths.tcl: [llength [get_cells *]] cells timed at $::env(PATHS_CORNER)"

# Report the worst setup and hold paths of the core clock, one an endpoint, with wire delays on
# lines of their own and both clock paths in full
set count $::env(PATHS_COUNT)
report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins fanout} -format full_clock_expanded -digits 4
report_checks -path_delay min -path_group clk -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins fanout} -format full_clock_expanded -digits 4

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

# Report the worst setup path into each named endpoint, with wire delays on lines of their own and
# both clock paths in full
set stream [open $::env(PATHS_ENDPOINTS)]
set endpoints [split [string trim [read $stream]] "\n"]
close $stream
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] != 1} {
        error "worst_paths.tcl: no single pin $endpoint"
    }
    report_checks -path_delay max -to $pins -fields {input_pins fanout} -format full_clock_expanded -digits 4
}
puts "worst_paths.tcl: [llength $endpoints] endpoints reported"

# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and time them at both corners
proc time_routed {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
    foreach corner $::env(CORNERS) {
        puts [format "route_eco.tcl: %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return [list [worst_slack -max] [worst_slack -min]]
}

# Violations that the router left, each as the list of its nets
proc router_markers {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set markers {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {srcs: (.*)} $line -> sources]} {
            lappend markers [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
        }
    }
    close $in
    return $markers
}

# Route again the nets of the markers that the router left, on what the other nets leave free
set rerouted {}
foreach marker [router_markers $::env(REPORTS_DIR)/5_4_eco_drc_routed.rpt] {
    foreach name $marker {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted $name $net
        }
    }
}
global_route -start_incremental
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "route_eco.tcl: [dict size $rerouted] nets with violations to route again ([join [dict keys $rerouted] {, }])"

# Route again what is open or breaks a rule
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Time the route, and where either corner misses repair timing on the extracted wires and route
# what changed
lassign [time_routed routed] setup hold
if {$setup < 0 || $hold < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing_helper
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    lassign [time_routed repaired] setup hold
}

# Count what is left
puts "route_eco.tcl: [llength [router_markers $::env(REPORTS_DIR)/5_4_eco_drc_check.rpt]] violations left"
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
puts "route_eco.tcl: wrote 5_4_eco.odb"

# Hold repair in mode shift on the routed database

# The flow times mode func, where both clocks are asynchronous and the scan inputs carry no
# data. In mode shift both clocks are one tester clock and the scan inputs have a delay of zero,
# so the paths from the core to the ring and from scan_in to the first flop of each chain take
# their hold cells here, with the shift constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and report hold at both corners
proc time_shift {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_5_shift_$label.spef
    read_spef $::env(RESULTS_DIR)/5_5_shift_$label.spef
    foreach corner $::env(CORNERS) {
        puts [format "shift_hold.tcl: %s, %s: setup %.1f ps, hold %.1f ps (TNS %.1f)" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [total_negative_slack -min -corner $corner]]
    }
    return [worst_slack -min]
}

# Repair hold where either corner misses, then route what changed
if {[time_shift routed] < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_shift_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    time_shift repaired
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "shift_hold.tcl: wrote 5_route.odb"

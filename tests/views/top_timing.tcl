# Timing of the block's model in a small top

# Load the abstracts and the timing views
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design pac_top
foreach sdc $::env(TOP_SDC) {
    read_sdc $sdc
}

# Check the model's period and pulse width against the top clocks
report_check_types -min_period -min_pulse_width -violators

# Write the worst paths through each block pin, both edges among them, with the arrivals at the
# driver's input and at the block pin. The worst slack alone is not enough: at an output it can
# take the edge that the capture register's setup or hold time favors, while the block pin's
# worst arrival comes on the other edge. Paths that differ only in their edges count as one path
# under -unique_paths_to_endpoint, so it is left out.
set table [open $::env(TOP_TABLE) w]
puts $table "# analysis\tblock_pin\tedge\tslack_ps\tdriver_input_ps\tblock_pin_ps"
foreach analysis {max min} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $analysis -group_path_count 100000 \
        -endpoint_path_count 4] {
        set block_pin ""
        set driver_input none
        set block_arrival none
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            if {[string match block/* $name]} {
                set block_pin [string range $name 6 end]
                set block_arrival $arrival
            } elseif {[string match driver_*/A $name]} {
                set driver_input $arrival
            }
        }
        if {$block_pin eq ""} {
            continue
        }
        set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
        puts $table [join [list $analysis $block_pin $edge [get_property $path_end slack] \
            $driver_input $block_arrival] "\t"]
        incr count
    }
    puts "top_timing.tcl: $count $analysis paths through the block"
}
close $table

# Write the driver's delay without load. Sign-off counts only the load's share of a driving
# cell's delay to the block, so the rest belongs to the neighbor's budget.
with_output_to_variable dcalc {report_dcalc -from [get_pins driver_unloaded/A] -to [get_pins driver_unloaded/Y]}
set table [open $::env(TOP_DRIVER_TABLE) w]
foreach {edge mark} {rise {\^} fall v} {
    set pattern [string map [list MARK $mark] {A MARK -> Y MARK.*?Delay = ([-0-9.e]+)\n}]
    if {![regexp $pattern $dcalc -> delay]} {
        error "no $edge delay of the unloaded driver in:\n$dcalc"
    }
    puts $table "$edge\t$delay"
}
close $table

# Port timing of the netlist view

# Load one corner's views
foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(VIEW_DESIGN)
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(REFERENCE_SPEF)

# Write the worst path of each group of link ports. An output path also gives the clock arrival
# at the register that the constraints name as the reference of the port delays.
set table [open $::env(REFERENCE_TABLE) w]
puts $table "# group\tanalysis\tslack_ps\tport\treference_arrival_ps"
foreach group $::env(REFERENCE_GROUPS) {
    lassign $group label direction patterns
    foreach analysis {max min} {
        if {$direction eq "input"} {
            set path_end [lindex [find_timing_paths -path_delay $analysis -from [get_ports $patterns]] 0]
        } else {
            set path_end [lindex [find_timing_paths -path_delay $analysis -to [get_ports $patterns]] 0]
        }
        if {$path_end eq ""} {
            puts $table [join [list $label $analysis none none none] "\t"]
            continue
        }
        if {$direction eq "input"} {
            set port [get_full_name [get_property $path_end startpoint]]
            set reference none
        } else {
            set port [get_full_name [get_property $path_end endpoint]]
            set reference [expr {[$path_end target_clk_delay] * 1e12}]
        }
        puts $table [join [list $label $analysis [expr {[$path_end slack] * 1e12}] $port $reference] "\t"]
    }
}
close $table
puts "port_reference.tcl: worst port paths written to $::env(REFERENCE_TABLE)"

# Released netlist and parasitics timed again

# Load one corner's views with one mode's released constraints
foreach lib $::env(RELOAD_LIBS) {
    read_liberty $lib
}
read_verilog $::env(RELOAD_NETLIST)
link_design $::env(VIEW_DESIGN)
read_sdc $::env(RELOAD_SDC)
read_spef $::env(RELOAD_SPEF)

# Write the worst path of every check and of the output ports, with its ends
proc worst_path {analysis args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $analysis -group_path_count 1 {*}$args] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        return [list none none none]
    }
    list [expr {[$worst slack] * 1e12}] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}

set table [open $::env(RELOAD_TABLE) w]
puts $table "# figure\tslack_ps\tstartpoint\tendpoint"
puts $table [join [list setup {*}[worst_path max]] "\t"]
puts $table [join [list hold {*}[worst_path min]] "\t"]
puts $table [join [list output_setup {*}[worst_path max -to [all_outputs]]] "\t"]
puts $table [join [list output_hold {*}[worst_path min -to [all_outputs]]] "\t"]
close $table
puts "reload_timing.tcl: worst paths written to $::env(RELOAD_TABLE)"

# Placed timing by unit at the slow corner

# Design, slow views and functional constraints
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
if {$::env(TIMING_CLOCKS_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_WIRE_RC)
estimate_parasitics -placement

# Totals
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
if {$::env(TIMING_CLOCKS_BUILT)} {
    report_clock_skew
    report_clock_latency
}

# Group the setup endpoints under the limit, by default the failing ones, by the unit that holds
# their register
proc unit_of {pin} {
    set name [get_full_name $pin]
    set parts [split [regsub {/[^/]*$} $name {}] .]
    if {[llength $parts] < 2} {
        return "(top)"
    }
    if {[lindex $parts 0] eq "u_clipper" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set limit [expr {[info exists ::env(TIMING_SLACK_LIMIT)] ? $::env(TIMING_SLACK_LIMIT) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set unit [unit_of $endpoint]
    set slack [get_property $path slack]
    incr count($unit)
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
        set example($unit) "[get_full_name [get_property $path startpoint]] -> [get_full_name $endpoint]"
    }
}
puts "report_timing: [llength $paths] setup endpoints with slack under $limit ps"
puts [format "%-28s %9s %10s  %s" Unit Endpoints "Worst ps" "Worst path"]
foreach unit [lsort [array names worst]] {
    puts [format "%-28s %9d %10.1f  %s" $unit $count($unit) $worst($unit) $example($unit)]
}

# Worst paths, one line each, then in full
set path_count [expr {[info exists ::env(TIMING_PATH_COUNT)] ? $::env(TIMING_PATH_COUNT) : 10}]
puts [format "%9s  %-18s %-18s  %s" "Slack ps" "Start unit" "End unit" "Start -> end"]
set ranked [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    list [get_property $path slack] $path
}]]
foreach path [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "%9.1f  %-18s %-18s  %s -> %s" [get_property $path slack] [unit_of $start] [unit_of $end] \
        [get_full_name $start] [get_full_name $end]]
}
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

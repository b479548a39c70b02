# Slack of the paths through an ECO's changed nets

# Read the layout with one corner's views and its parasitics
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

# Worst setup and hold slack through the driver of each changed net that the layout has
puts [format "eco_paths.tcl: %-52s %-58s %9s %9s" net driver setup_ps hold_ps]
set in [open $::env(ECO_CHANGED)]
while {[gets $in line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts [format "eco_paths.tcl: %-52s %-58s" $name "(not in this layout)"]
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq ""} {
        puts [format "eco_paths.tcl: %-52s %-58s" $name "(no driver)"]
        continue
    }
    set pin [get_pins $driver]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.1f $setup] : "untimed"}]
    set hold [expr {[string is double -strict $hold] && abs($hold) < 1e6 ? [format %.1f $hold] : "untimed"}]
    puts [format "eco_paths.tcl: %-52s %-58s %9s %9s" $name $driver $setup $hold]
}
close $in

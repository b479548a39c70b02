# Clock tree delay by level at one corner

# Design and the views of one corner only
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_WIRE_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late rising arrival at an instance pin, cached
array set arrival_of {}
proc arrival {inst_name pin_name} {
    global arrival_of
    set key $inst_name/$pin_name
    if {![info exists arrival_of($key)]} {
        set arrival_of($key) [get_property [get_pins $key] arrival_max_rise]
    }
    return $arrival_of($key)
}

# Driver of a net: an instance output or the block's port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] ""]
    }
    return [list none "" ""]
}

# Input pin that carries the clock through a tree cell
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return CLK
    }
    return A
}

# Kind of a tree cell, by its place and its name
proc cell_kind {inst position depth} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match *clock_delay* $name]} {
        return delay
    }
    if {$position == $depth - 1} {
        return leaf
    }
    if {$position == 0} {
        return root
    }
    return branch
}

# Walk one sink's clock path back to the port. Each step is a wire and then a cell, from the root.
proc sink_path {inst pin_name} {
    set steps {}
    set load_inst $inst
    set load_pin $pin_name
    set net [[$inst findITerm $pin_name] getNet]
    while {1} {
        lassign [driver_of $net] kind driver output
        set load_arrival [arrival [$load_inst getName] $load_pin]
        if {$kind eq "port"} {
            set steps [linsert $steps 0 [list port $driver $load_arrival 0.0]]
            return $steps
        }
        if {$kind ne "inst"} {
            error "clock_budget.tcl: [$load_inst getName]/$load_pin has no driver on its clock path"
        }
        set input [clock_input $driver]
        set out_arrival [arrival [$driver getName] $output]
        set in_arrival [arrival [$driver getName] $input]
        set steps [linsert $steps 0 [list cell $driver [expr {$load_arrival - $out_arrival}] [expr {$out_arrival - $in_arrival}]]]
        set load_inst $driver
        set load_pin $input
        set net [[$driver findITerm $input] getNet]
        if {[llength $steps] > 40} {
            error "clock_budget.tcl: clock path of [$inst getName] is deeper than 40 cells"
        }
    }
}

# Sinks of the core clock: flop clock pins and register-file clock pins
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    lappend sinks [list flop $inst [get_property $pin lib_pin_name]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
            set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
            if {"clk" in $clocks} {
                lappend sinks [list macro $inst [get_property $pin lib_pin_name]]
            }
        }
    }
}

# One line for each step of each sink's path: sink, its kind, step position, cell kind, cell,
# master, wire delay into the step's load, cell delay, sink arrival
set out [open $::env(CLOCK_BUDGET) w]
puts $out [join {sink sink_kind depth position step_kind cell master wire_ps cell_ps sink_arrival_ps} "\t"]
set count 0
foreach sink $sinks {
    lassign $sink sink_kind inst pin_name
    set steps [sink_path $inst $pin_name]
    set sink_name [$inst getName]/$pin_name
    set sink_arrival [arrival [$inst getName] $pin_name]
    set depth [expr {[llength $steps] - 1}]

    # The port step holds the wire from the pin to the first cell; each cell step holds its own
    # delay and the wire from its output to the next load
    set position 0
    foreach step $steps {
        lassign $step kind object wire cell
        if {$kind eq "port"} {
            puts $out [join [list $sink_name $sink_kind $depth port trunk $object - [format %.2f $wire] 0.00 [format %.2f $sink_arrival]] "\t"]
            continue
        }
        set step_kind [cell_kind $object $position $depth]
        puts $out [join [list $sink_name $sink_kind $depth $position $step_kind [$object getName] \
            [[$object getMaster] getName] [format %.2f $wire] [format %.2f $cell] [format %.2f $sink_arrival]] "\t"]
        incr position
    }
    incr count
}
close $out
puts "clock_budget.tcl: $count sinks of clk written to $::env(CLOCK_BUDGET)"

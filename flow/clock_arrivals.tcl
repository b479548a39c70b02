# Clock arrivals at one corner

# Design and the views of one corner only, so that no other corner's delays mix in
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

# Edge of the die on which each port stands
set block [ord::get_db_block]
set die [$block getDieArea]
proc edge_of {port_name} {
    global block die
    set bterm [$block findBTerm $port_name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest ""
    foreach {edge gap} $gaps {
        if {$nearest eq "" || $gap < $best} {
            set nearest $edge
            set best $gap
        }
    }
    return $nearest
}

# Registers on port paths: those that capture an input and those that launch an output. Paths
# from ports without a clock, such as the resets under set_max_delay, do not count.
array set port_role {}
array set port_edges {}
proc mark {clock_pin role edge} {
    global port_role port_edges
    set name [get_full_name $clock_pin]
    if {![info exists port_role($name)]} {
        set port_role($name) $role
    } elseif {$port_role($name) ne $role} {
        set port_role($name) both
    }
    lappend port_edges($name) $edge
}
foreach port [all_inputs] {
    if {[get_property $port is_clock]} {
        continue
    }
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        if {[get_property $path startpoint_clock] eq "" || [get_property $path endpoint_clock] eq ""} {
            continue
        }
        mark [get_property $path endpoint_clock_pin] input [edge_of [get_full_name $port]]
    }
}
foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
    foreach path $paths {
        if {[get_property $path startpoint_clock] eq "" || [get_property $path endpoint_clock] eq ""} {
            continue
        }
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_property $start instance]] {
            if {[get_property $pin is_register_clock]} {
                mark $pin output [edge_of [get_full_name $port]]
            }
        }
    }
}

# Clock gate above an instance's clock pin, found back through the tree's buffers and inverters
proc gate_above {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return -
        }
        set net [[$driver findITerm A] getNet]
    }
    return -
}

# One line for each clock pin of a register, macro or clock gate: kind, clock, early and late
# arrival of the rising edge in ps, its place among the port registers and its clock gate
set out [open $::env(CLOCK_ARRIVALS) w]
puts $out [join {corner pin master kind clock early late port_role port_edges gate} "\t"]
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                lappend clock_pins $pin
            }
        }
    }
}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set gate [gate_above $inst [get_property $pin lib_pin_name]]
    switch -glob $master {
        fakeregfile* { set kind macro }
        ICG* { set kind gate }
        DLL* - DHL* { set kind latch }
        default { set kind flop }
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts $out [join [list $::env(CLOCK_CORNER) $name $master $kind - - - none - $gate] "\t"]
        continue
    }
    set role [expr {[info exists port_role($name)] ? $port_role($name) : "none"}]
    set edges [expr {[info exists port_edges($name)] ? [join [lsort -unique $port_edges($name)] ,] : "-"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach clock $clocks {
        puts $out [join [list $::env(CLOCK_CORNER) $name $master $kind [get_name $clock] \
            [format %.2f $early] [format %.2f $late] $role $edges $gate] "\t"]
    }
}
close $out
puts "clock_arrivals.tcl: wrote $::env(CLOCK_ARRIVALS)"

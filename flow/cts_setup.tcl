# Clock tree set-up

# Take the register files' clock pins off the clock net before the tree is built. The tree
# builder would otherwise gather all 42 on a macro tree of their own, clocked well apart from
# the flops that feed them; cts_repair.tcl hangs them on leaves of the register tree instead.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts_setup.tcl: [get_full_name $pin] is not connected"
        }
        lappend ::macro_clock_pins [list [$inst getName] [get_property $pin name] [$net getName]]
        $iterm disconnect
    }
}
if {![llength $::macro_clock_pins]} {
    error "cts_setup.tcl: no register file clock pin found"
}
puts "cts_setup.tcl: [llength $::macro_clock_pins] register file clock pins taken off the clock nets"

# Registers that capture input ports, found from the paths that start at a clocked input
proc input_port_clock_pins {} {
    set found {}
    foreach port [all_inputs] {
        if {[get_property $port is_clock]} {
            continue
        }
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property $path startpoint_clock] eq "" || [get_property $path endpoint_clock] eq ""} {
                continue
            }
            set pin [get_property $path endpoint_clock_pin]
            if {![get_property [get_property $pin instance] is_macro]} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $found]
}

# Ask the tree for input-port registers clocked 20 ps ahead of the mean arrival, so that a
# neighbor's fastest path into them meets hold without cells. The tree builds the latency as
# skew and lands within about 10 ps of it, which keeps them between 30 ps before the mean and
# the mean.
set input_port_skew -20
set pins [input_port_clock_pins]
set_clock_latency $input_port_skew $pins
puts "cts_setup.tcl: [llength $pins] input-port registers asked [format %.0f $input_port_skew] ps from the tree"

# Keep a buffer at every signal port, adding one where placement or its repair has taken it
# out, so that each port meets only buffers, which repair then leaves as they are. Sign-off asks
# for a buffer at every port that switches, and the port budgets assume one. Clock ports are
# left to the tree.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$others || ![llength $buffers]} {
        set buffers [list [$block findInst [get_full_name [insert_buffer -net [$net getName] \
            -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer]]]]
        incr added
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        incr kept
    }
}
puts "cts_setup.tcl: $kept port buffers kept, $added of them added"

# Hold the spare clusters where they were built. The legalizer after the root trim's buffers
# otherwise moved a spare flop 3.2 um out of its cluster, past the clusters' 4 um height.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "cts_setup.tcl: $held spare cells held in place"

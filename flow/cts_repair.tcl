# Clock tree completion and timing repair after the tree

# Cells that carry a clock on through the tree, and whether a master is one
proc is_tree_cell {master} {
    return [regexp {^(BUF|INV|ICG)} [$master getName]]
}

# Leaf buffers of the tree below a net, found through buffers alone, so that no leaf lies behind
# a clock gate. A leaf is a buffer that drives the clock pin of a flop.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set drives_flop 0
            foreach load [$output getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && ![is_tree_cell $master] && ![$master isBlock]} {
                    set drives_flop 1
                }
            }
            if {$drives_flop} {
                lappend leaves $inst
            }
            lappend pending $output
        }
    }
    return $leaves
}

# Every net and cell of the clock networks, from the clock ports through buffers, inverters and
# clock gates
proc clock_network {} {
    set block [ord::get_db_block]
    set nets {}
    set cells {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell [$inst getMaster]] || [$iterm getSigType] eq "POWER"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cells $inst
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list [lsort -unique $nets] [lsort -unique $cells]]
}

# Center of an instance
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean late arrival of the rising edge at the flops of a clock
proc mean_flop_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Mean late arrival at a macro's clock pins
proc macro_arrival {inst_name pin_names} {
    set total 0.0
    foreach pin_name $pin_names {
        set total [expr {$total + [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# Read the constraints again with the clocks propagated. Port budgets then count from the built
# tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of each clock port's net
array set clock_of_net {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set clock_of_net([[[$block findBTerm [get_full_name $source]] getNet] getName]) [get_name $clock]
    }
}

# Hang each register file's clock pins on a leaf buffer of its own beside the macro. The leaf
# takes its input from the branch of the nearest register leaf, at the level of that leaf or the
# one above, whichever clocks the macro nearer the flops' mean arrival.
set macro_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
array set pins_of {}
array set root_of {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    lappend pins_of($inst_name) $pin_name
    set root_of($inst_name) $net_name
}
array set leaves_of {}
array set target_of {}
set index 0
foreach inst_name [lsort -dictionary [array names pins_of]] {
    set macro [$block findInst $inst_name]
    set root $root_of($inst_name)
    if {![info exists leaves_of($root)]} {
        set leaves_of($root) [clock_leaves [$block findNet $root]]
        if {![llength $leaves_of($root)] || ![info exists clock_of_net($root)]} {
            error "cts_repair.tcl: the clock net $root has no register leaf or no clock"
        }
        set target_of($root) [mean_flop_arrival $clock_of_net($root)]
    }

    # Place the leaf just outside the macro, beside its clock pin, on the side of the center band
    lassign [[$macro findITerm [lindex $pins_of($inst_name) 0]] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set x [expr {$pin_x - round(3.0 * $dbu)}]
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
        set y [expr {[$box yMax] + round(0.3 * $dbu)}]
    } else {
        set y [expr {[$box yMin] - round(0.6 * $dbu)}]
    }
    set leaf [odb::dbInst_create $block $macro_leaf_master "macro_clock_leaf_$index"]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach pin_name $pins_of($inst_name) {
        [$macro findITerm $pin_name] connect $net
    }

    # The nearest register leaf, and the nets that feed it and its driver
    set nearest ""
    foreach register_leaf $leaves_of($root) {
        lassign [center_of $register_leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register_leaf
            set best $distance
        }
    }
    set feeds [list [[$nearest findITerm A] getNet]]
    foreach driver [[lindex $feeds 0] getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend feeds [[[$driver getInst] findITerm A] getNet]
        }
    }

    # Try each feed and keep the one nearest the mean
    set chosen ""
    foreach feed $feeds {
        [$leaf findITerm A] connect $feed
        estimate_parasitics -placement
        set offset [expr {[macro_arrival $inst_name $pins_of($inst_name)] - $target_of($root)}]
        [$leaf findITerm A] disconnect
        if {$chosen eq "" || abs($offset) < abs($chosen_offset)} {
            set chosen $feed
            set chosen_offset $offset
        }
    }
    [$leaf findITerm A] connect $chosen
    puts "cts_repair.tcl: $inst_name [join $pins_of($inst_name) {, }] on [$leaf getName], fed by\
        [$chosen getName] beside [$nearest getName], [format %+.1f $chosen_offset] ps from the mean"
    incr index
}
global_connect
estimate_parasitics -placement

# Trim the core tree's latency so that its mean flop arrival stays where the chip balances its
# instances: 261.2, 193.9 and 156.1 ps at SS, TT and FF in the clock report of the final layout,
# within 5 ps at each. Here the late edge is read at SS on placement wires. On layouts G10c and
# G11a it lay 25.7 and 20.9 ps above the final SS mean, and the final FF mean lay 3.2 and 1.8 ps
# further from its point than the SS mean, so the aim of 283 ps puts the final SS mean near its
# point and leaves FF room. A delay added at the root counts 1.3 times in the final figure at
# SS, and about 0.6 times that at FF. Each size of the tree's root buffer is tried alone and
# behind one delay buffer of each size, and the pair nearest the aim is kept.
set core_aim 283.0
set core_port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found root_x root_y
proc port_loads {net} {
    return [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getInst }] NULL]
}
set loads [port_loads $core_port_net]
if {[llength $loads] != 1} {
    error "cts_repair.tcl: the clk port drives [llength $loads] cells, not the tree's root alone"
}
set core_root [lindex $loads 0]
set root_master [[$core_root getMaster] getName]
set root_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set unbuffered [mean_flop_arrival clk]
proc try_roots {root delay_name sizes aim best} {
    foreach size $sizes {
        $root swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set mean [mean_flop_arrival clk]
        if {![llength $best] || abs($mean - $aim) < abs([lindex $best 2] - $aim)} {
            set best [list $delay_name $size $mean]
        }
    }
    return $best
}
set best [try_roots $core_root none $root_sizes $core_aim {}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$core_port_net getName] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu - 2.0}]] \
    -buffer_name core_clock_delay -net_name core_clock_delay
set loads [port_loads $core_port_net]
if {[llength $loads] != 1} {
    error "cts_repair.tcl: the clk port drives [llength $loads] cells after the root delay went in"
}
set root_delay [lindex $loads 0]
foreach size $delay_sizes {
    $root_delay swapMaster [[ord::get_db] findMaster $size]
    set best [try_roots $core_root $size $root_sizes $core_aim $best]
}
lassign $best delay_size root_size best_mean
$core_root swapMaster [[ord::get_db] findMaster $root_size]
if {$delay_size eq "none"} {
    remove_buffers [list [$root_delay getName]]
} else {
    $root_delay swapMaster [[ord::get_db] findMaster $delay_size]
}
estimate_parasitics -placement
puts "cts_repair.tcl: core tree mean flop arrival [format %.1f $unbuffered] ps with a $root_master root,\
    [format %.1f [mean_flop_arrival clk]] ps with a $root_size root and root delay $delay_size, aim [format %.1f $core_aim] ps"

# Move an input-port register that the tree clocks less than 9 ps ahead of the mean onto the
# nearest ungated leaf that is at least 11 ps ahead. The tree lands about 10 ps off the latency
# asked of it, and an offset of 6 ps at SS shrank to none at FF on one layout, while these
# registers must stay ahead of the mean at every corner.
set early_margin 9.0
set mean [mean_flop_arrival clk]
set leaves {}
foreach leaf [clock_leaves [$block findNet [$core_port_net getName]]] {
    set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    if {$arrival <= $mean - $early_margin - 2.0} {
        lappend leaves [list $leaf {*}[center_of $leaf]]
    }
}
set moved 0
set left 0
set input_pins [input_port_clock_pins]
foreach pin $input_pins {
    if {[get_property $pin arrival_max_rise] <= $mean - $early_margin || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
        continue
    }
    set flop [sta::sta_to_db_inst [get_property $pin instance]]
    lassign [center_of $flop] x y
    set nearest ""
    foreach entry $leaves {
        lassign $entry leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    if {$nearest eq "" || $best_distance > 20.0 * $dbu} {
        incr left
        continue
    }
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    incr moved
}
estimate_parasitics -placement
set mean [mean_flop_arrival clk]
set latest -1e9
foreach pin $input_pins {
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $mean)}]
    }
}
puts "cts_repair.tcl: $moved input-port registers moved to earlier leaves, $left without one within 20 um;\
    the latest lies [format %+.1f $latest] ps from the mean"

# Delay the ring tree at its root until its mean arrival meets the core tree's. Mode shift times
# both clocks as one tester clock, so paths between the two then need hold cells only for the
# skew inside each tree.
set delay_cell BUFx4_ASAP7_75t_L
set ring_root [[$block findBTerm ring_clk] getNet]
lassign [[$block findBTerm ring_clk] getFirstPinLocation] found root_x root_y
set gap [expr {[mean_flop_arrival clk] - [mean_flop_arrival ring_clk]}]
set step $gap
set delays 0
while {$gap > $step / 2 && $delays < 12} {
    insert_buffer -buffer_cell $delay_cell -net [$ring_root getName] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu - 2.0 - $delays}]] \
        -buffer_name ring_clock_delay -net_name ring_clock_delay
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_flop_arrival clk] - [mean_flop_arrival ring_clk]}]
    set step [expr {$before - $gap}]
    incr delays
}
puts "cts_repair.tcl: [format %d $delays] delay buffers at the ring tree's root leave it [format %.1f $gap] ps ahead of the core tree"

# Legalize the new cells and freeze the clock networks. Setup repair would otherwise move skew
# into the tree for near misses, which the skew limit over flops and macros does not allow.
detailed_placement
lassign [clock_network] clock_nets clock_cells
foreach net $clock_nets {
    $net setDoNotTouch 1
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
puts "cts_repair.tcl: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept as built"

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

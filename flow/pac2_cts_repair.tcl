# Clock tree completion and timing repair after the tree, for pac2

# The procedures and steps follow cts_repair.tcl, which stays as pac's release built it. pac2 adds
# its clock trunk, the feed of its input-port registers from the trunk and its own trim aim.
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

# The project's trunk above the builder's trees below the taps
source [file join [file dirname [info script]] pac2_clock_trunk.tcl]

# Trim the core tree's latency so that its mean flop arrival meets the chip's balance point,
# 261.2 ps at SS in the clock report of the final layout, by moving the trunk's common target.
# Every branch is balanced again on the new target, so the trim adds or takes out delay buffers
# at the root end of each branch. A target below the latest region leaves the regions above it
# late by the difference, up to trunk_skew_room. The aim comes from trunk layouts K3 and K3c: a
# flops' mean here of 283.0 and 280.0 ps gave -0.6 to +5.1 ps from the point at SS, TT and FF in
# the final clock report, FF 5 ps later than SS, so an aim of 278 ps centres the three corners on
# it. K3c reached 280.0 ps at a room of 15 ps with a skew of 54.1 ps at SS against the limit of
# 80 ps. Once the counters moved to the port registers, the latest region lay at 300.2 ps, and
# rooms of 20 and 24 ps stopped the trim 3.6 and 1.8 ps above its aim, with final skews of 60.0
# and 64.0 ps at SS and FF 5.0 ps past the point, so the room is 28 ps.
set core_aim 278.0
set trunk_skew_room 28.0
set untrimmed [mean_flop_arrival clk]
set mean $untrimmed
for {set round 1} {$round <= 4 && abs($mean - $core_aim) > 1.0} {incr round} {
    set target [expr {max($trunk_target + $core_aim - $mean, $trunk_latest - $trunk_skew_room)}]
    if {abs($target - $trunk_target) < 0.5} {
        break
    }
    set trunk_branches [balance_trunk $trunk_branches $target $trunk_delay_sizes]
    set trunk_target $target
    set mean [mean_flop_arrival clk]
    puts "pac2_cts_repair.tcl: trim round $round: trunk target [format %.1f $trunk_target] ps, flop mean [format %.1f $mean] ps"
}
puts "pac2_cts_repair.tcl: core tree mean flop arrival [format %.1f $untrimmed] ps untrimmed,\
    [format %.1f [mean_flop_arrival clk]] ps on a trunk target of [format %.1f $trunk_target] ps, aim [format %.1f $core_aim] ps;\
    region means [join [lmap branch $trunk_branches { format %.1f [dict get $branch mean] }] {, }] ps"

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
            error "pac2_cts_repair.tcl: the clock net $root has no register leaf or no clock"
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
    puts "pac2_cts_repair.tcl: $inst_name [join $pins_of($inst_name) {, }] on [$leaf getName], fed by\
        [$chosen getName] beside [$nearest getName], [format %+.1f $chosen_offset] ps from the mean"
    incr index
}
global_connect
estimate_parasitics -placement

set core_port_net [[$block findBTerm clk] getNet]

# Clock the input-port registers of each port fence from a spine of their own, so that they sit
# ahead of the core tree's mean at every corner. The balanced tree reaches the fences at the
# west and east edges last, so no branch of it is early there, and a leaf fed from higher up
# trades cells for wire, which lands later at FF than at SS. A spine leaves the trunk at the
# input of the tap nearest its fence with a BUFx24, runs to a BUFx24 beside the fence, which
# drives the fence's leaves, and takes delay buffers beside the fence until its registers reach
# their aim at SS. The spine's lead is made of cells like the tree's delay, so it holds at TT and
# FF. The spines are built after the trim, since a trim below the latest region moves the mean
# and not every region with it.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
proc port_offset {pins mean} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins] - $mean}]
}
array set port_pins_of_group {}
array set leaves_of_group {}
set unfenced {}
foreach pin [input_port_clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
        continue
    }
    set flop [sta::sta_to_db_inst [get_property $pin instance]]
    set group [$flop getGroup]
    set driver ""
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$group eq "NULL" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        lappend unfenced $pin
        continue
    }
    lappend port_pins_of_group([$group getName]) $pin
    lappend leaves_of_group([$group getName]) $driver
}

# Build each spine and move the fence's leaves onto it
set spine_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
lassign [[$block findBTerm clk] getFirstPinLocation] found clk_x clk_y
set spine_index 0
foreach group_name [lsort [array names leaves_of_group]] {
    set leaves [lsort -unique $leaves_of_group($group_name)]
    set x_total 0
    set y_total 0
    foreach leaf $leaves {
        lassign [center_of $leaf] x y
        incr x_total $x
        incr y_total $y
    }
    set x [expr {$x_total / [llength $leaves]}]
    set y [expr {$y_total / [llength $leaves]}]
    set region_box [lindex [[[$block findGroup $group_name] getRegion] getBoundaries] 0]
    if {[$region_box xMin] < [[$block getDieArea] xMax] / 2} {
        set x [expr {[$region_box xMax] + round(1.0 * $dbu)}]
    } else {
        set x [expr {[$region_box xMin] - round(2.0 * $dbu)}]
    }

    # The spine leaves the trunk at the input of the tap nearest the fence
    set nearest ""
    foreach branch $trunk_branches {
        if {[dict get $branch kind] ne "tap"} {
            continue
        }
        lassign [center_of [dict get $branch tap]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [dict get $branch tap]
            set nearest_distance $distance
        }
    }
    lassign [center_of $nearest] tap_x tap_y
    set start [odb::dbInst_create $block $spine_master "port_clock_spine_$spine_index"]
    $start setLocation [expr {$tap_x + round(($tap_x < $x ? 1.5 : -3.0) * $dbu)}] $tap_y
    $start setPlacementStatus PLACED
    set driver [odb::dbInst_create $block $spine_master "port_clock_driver_$spine_index"]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set spine_net [odb::dbNet_create $block "port_clock_spine_$spine_index"]
    $spine_net setSigType CLOCK
    set fence_net [odb::dbNet_create $block "port_clock_fence_$spine_index"]
    $fence_net setSigType CLOCK
    [$start findITerm A] connect [[$nearest findITerm A] getNet]
    [$start findITerm Y] connect $spine_net
    [$driver findITerm A] connect $spine_net
    [$driver findITerm Y] connect $fence_net
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $fence_net
    }
    set spine_of($group_name) [list $spine_net $driver]
    incr spine_index
}
global_connect

# Take out tree buffers left without loads
set removed 0
set pending 1
while {$pending} {
    set pending 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set pending 1
        }
    }
}
estimate_parasitics -placement

# Give each spine's long net the tree's wide rule, so that its wire, whose delay does not scale
# with the corner as the cells' does, stays short of the tree's own share
set wide_rule ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        set wide_rule [$net getNonDefaultRule]
        break
    }
}
if {$wide_rule eq ""} {
    error "pac2_cts_repair.tcl: no clock net of the tree has a non-default rule"
}
foreach group_name [lsort [array names spine_of]] {
    [lindex $spine_of($group_name) 0] setNonDefaultRule $wide_rule
}

# Delay each spine beside its fence until its registers reach their aim at SS: add BUFx4 delay
# buffers while the lead is more than 3 ps past the aim, then take the sizes that land nearest.
# The estimate here knows no wide rule, and on layouts B3 and C1 the spines' extracted leads came
# out 0 to 11 ps larger than it, the longer the spine the more, so each fence's aim at this step
# sits that much nearer the mean than the 24 ps lead wanted in the final layout (20 ps for stage
# 1, whose leaves spread over 13 ps). On trunk layout K3c the setup link's fence came out 14.6 ps
# ahead at SS and only 3.5 ps at FF from 11.6 ps here, so it aims at 18 ps, which keeps its
# earliest register inside the port window of 30 ps at SS.
set port_aims {attribute_stage1_fence -21.0 setup_port_fence -18.0 slot_port_fence -19.0 vertex_port_fence -18.0}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set driver_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach group_name [lsort [array names spine_of]] {
    lassign $spine_of($group_name) spine_net driver
    lassign [center_of $driver] x y
    if {![dict exists $port_aims $group_name]} {
        error "pac2_cts_repair.tcl: no spine aim for $group_name"
    }
    set port_aim [dict get $port_aims $group_name]
    set offset [port_offset $port_pins_of_group($group_name) [mean_flop_arrival clk]]
    set delays 0
    set last ""
    while {$offset < $port_aim - 3.0 && $delays < 16} {
        set net_name [[[$driver findITerm A] getNet] getName]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0 + $delays}]] \
            -buffer_name port_clock_delay -net_name port_clock_delay
        set last [lindex [lsearch -all -inline -not [lmap iterm [[[$driver findITerm A] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
        }] ""] 0]
        estimate_parasitics -placement
        set offset [port_offset $port_pins_of_group($group_name) [mean_flop_arrival clk]]
        incr delays
    }
    # Try each size of the last delay buffer and of the fence driver, and each driver size with
    # the last delay buffer taken out again, since one BUFx4 moves the lead by 15 to 20 ps
    set best ""
    foreach size [expr {$last eq "" ? {none} : [concat $delay_sizes none]}] {
        if {$size eq "none" && $last ne ""} {
            set kept [[$last findITerm A] getNet]
            set gone [[$last findITerm Y] getNet]
            foreach iterm [$gone getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $kept
                }
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $gone
            set last ""
            incr delays -1
        } elseif {$size ne "none"} {
            $last swapMaster [[ord::get_db] findMaster $size]
        }
        foreach driver_size $driver_sizes {
            $driver swapMaster [[ord::get_db] findMaster $driver_size]
            estimate_parasitics -placement
            set trial [port_offset $port_pins_of_group($group_name) [mean_flop_arrival clk]]
            if {$best eq "" || abs($trial - $port_aim) < abs($best_offset - $port_aim)} {
                set best [list $size $driver_size]
                set best_offset $trial
            }
        }
    }
    lassign $best size driver_size
    if {$size ne "none" && $last eq ""} {
        insert_buffer -buffer_cell $size -net [[[$driver findITerm A] getNet] getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0 + $delays}]] \
            -buffer_name port_clock_delay -net_name port_clock_delay
        incr delays
    } elseif {$size ne "none"} {
        $last swapMaster [[ord::get_db] findMaster $size]
    }
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    estimate_parasitics -placement
    set offset [port_offset $port_pins_of_group($group_name) [mean_flop_arrival clk]]
    puts "pac2_cts_repair.tcl: $group_name: [llength $port_pins_of_group($group_name)] input-port registers on\
        [llength [lsort -unique $leaves_of_group($group_name)]] leaves of a spine with $delays delay buffers,\
        [format %+.1f $offset] ps from the mean"
}
puts "pac2_cts_repair.tcl: $removed tree buffers without loads taken out, [llength $unfenced] input-port registers of clk outside the fences"

# Feed the leaves of the ring's input-port registers from higher in its tree. A leaf is moved one
# level up, once, from its driver's output to that driver's input, where its registers lie less
# than 12 ps ahead of the ring's mean at SS, and back where that puts them more than 27 ps ahead,
# inside the port window of 30 ps.
proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}
array set port_pins_of {}
foreach pin [input_port_clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "ring_clk"} {
        continue
    }
    set flop [sta::sta_to_db_inst [get_property $pin instance]]
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_pins_of([[$iterm getInst] getName]) $pin
        }
    }
}
set late_limit -12.0
set early_limit -27.0
array set home_of {}
array set settled {}
for {set round 1} {$round <= 3} {incr round} {
    set mean [mean_flop_arrival ring_clk]
    set raised 0
    set lowered 0
    foreach leaf_name [lsort [array names port_pins_of]] {
        if {[info exists settled($leaf_name)]} {
            continue
        }
        set leaf [$block findInst $leaf_name]
        set offset [port_offset $port_pins_of($leaf_name) $mean]
        set input [[$leaf findITerm A] getNet]
        if {$offset > $late_limit && ![info exists home_of($leaf_name)]} {
            set above [driver_input_net $input]
            if {$above eq "" || [info exists clock_of_net([$above getName])]} {
                continue
            }
            set home_of($leaf_name) $input
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $above
            incr raised
        } elseif {$offset < $early_limit && [info exists home_of($leaf_name)]} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $home_of($leaf_name)
            set settled($leaf_name) 1
            incr lowered
        }
    }
    estimate_parasitics -placement
    if {!$raised && !$lowered} {
        break
    }
}
set mean [mean_flop_arrival ring_clk]
set offsets [lmap leaf_name [array names port_pins_of] { port_offset $port_pins_of($leaf_name) $mean }]
puts "pac2_cts_repair.tcl: ring_clk: [llength $offsets] input-port leaves, [expr {[array size home_of] - [array size settled]}]\
    fed from higher up; leaf means from [format %+.1f [tcl::mathfunc::min {*}$offsets]] to\
    [format %+.1f [tcl::mathfunc::max {*}$offsets]] ps of the mean"

# Move an input-port register outside the fences that the tree clocks less than 19 ps ahead of
# the mean at SS onto the nearest ungated leaf within 30 um that is at least 21 ps ahead, for the
# reason above. The spines' registers stay on their leaves.
set early_margin 19.0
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
foreach pin $unfenced {
    if {[get_property $pin arrival_max_rise] <= $mean - $early_margin} {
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
    if {$nearest eq "" || $best_distance > 30.0 * $dbu} {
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
foreach pin [input_port_clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $mean)}]
    }
}
puts "pac2_cts_repair.tcl: $moved input-port registers moved to earlier leaves, $left without one within 30 um;\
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
puts "pac2_cts_repair.tcl: [format %d $delays] delay buffers at the ring tree's root leave it [format %.1f $gap] ps ahead of the core tree"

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
puts "pac2_cts_repair.tcl: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept as built"

# Hold margin at the input ports, so that pac2's clock window covers pac's. A neighbor may be
# clocked as much earlier than this block as the chip's window allows (18.2 ps on the core links
# and 23.5 ps on the ring in pac's window) and send at its earliest, so the repair sees the input
# ports' minimum delay that far and a few ps more below zero, and adds the data-path delay. The
# constraints that sign-off and the hand-off views read keep their minimum of zero, and this one
# goes on to the later stages with the flow's own constraints. The input paths have the setup to
# spare: 196 ps or more on the core links and 1,100 ps on the ring (run P3).
set core_inputs [get_ports {vtx_valid vtx_data[*] slot_valid slot_data[*] setup_ready attr_in_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -10 $core_inputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -18 $ring_inputs
puts "pac2_cts_repair.tcl: minimum input delay -10 ps on [llength $core_inputs] core inputs and -18 ps on\
    [llength $ring_inputs] ring inputs for the repair"

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock trunk of pac2's core tree

# pac2_cts_setup.tcl gave each tap region a tap buffer before the tree and left the largest clock
# gates on the clk port, and the builder made a tree below each tap and gate. Whatever the builder
# put between the clk port and them is replaced here by the project's trunk: a root beside the
# clk pin and, for each tap and each group of large gates, a branch of its own (a driver beside
# the root, delay buffers ahead of it and repeaters along its way), all at places computed from
# the pin and the branch's end. Each branch's delay is then set from its region's measured mean
# arrival, so that every region lands on one target.
set trunk_repeater_reach 110.0
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L}

# Clock input of a tree cell
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "pac2_clock_trunk.tcl: [$inst getName] has no clock input"
}

# Output net of a tree cell, or NULL
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc sink_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set output [tree_output $inst]
            if {[is_tree_cell [$inst getMaster]] && $output ne "NULL"} {
                lappend pending $output
            } elseif {![[$inst getMaster] isBlock]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

# Mean late rising arrival over a list of pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Place a new cell and join it between two nets
proc trunk_cell {master name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# New clock net, on the tree's wide rule
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    $net setNonDefaultRule $::trunk_wide_rule
    return $net
}

# The tree's wide rule, from a net that the builder gave it
set ::trunk_wide_rule ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        set ::trunk_wide_rule [$net getNonDefaultRule]
        break
    }
}
if {$::trunk_wide_rule eq ""} {
    error "pac2_clock_trunk.tcl: no clock net of the tree has a non-default rule"
}

# Taps, and the builder's cells between the clk port and them
set trunk_port_net [[$block findBTerm clk] getNet]
set taps {}
while {[set tap [$block findInst "clock_tap_[llength $taps]"]] ne "NULL"} {
    lappend taps $tap
}
if {![llength $taps]} {
    error "pac2_clock_trunk.tcl: no tap of pac2_cts_setup.tcl in the layout"
}
set trunk_upper {}
set trunk_gates {}
set reached 0
set pending [list $trunk_port_net]
while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clock_tap_* [$inst getName]]} {
            incr reached
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend trunk_upper $inst
            lappend pending [tree_output $inst]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend trunk_gates $iterm
        } else {
            error "pac2_clock_trunk.tcl: [$inst getName] hangs above the taps"
        }
    }
}
if {$reached != [llength $taps]} {
    error "pac2_clock_trunk.tcl: $reached of [llength $taps] taps reached from the clk port"
}

# Take out the builder's cells above the taps, the deepest first
foreach inst [lreverse $trunk_upper] {
    set output [tree_output $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
foreach tap $taps {
    [$tap findITerm A] disconnect
}

# Branch ends: each tap's input, and the clock gates that pac2_cts_setup.tcl left on the port,
# gathered where they lie within 15 um of each other
proc end_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set pins [concat $pins [sink_pins [tree_output [$iterm getInst]]]]
    }
    return $pins
}
set ends {}
foreach tap $taps {
    lassign [center_of $tap] x y
    lappend ends [list tap [list [$tap findITerm A]] $x $y]
}
set gate_ends {}
foreach iterm $trunk_gates {
    $iterm disconnect
    lassign [center_of [$iterm getInst]] x y
    set joined 0
    set updated {}
    foreach end $gate_ends {
        lassign $end kind iterms end_x end_y
        if {!$joined && abs($end_x - $x) + abs($end_y - $y) < 15.0 * $dbu} {
            set end [list gate [concat $iterms [list $iterm]] $end_x $end_y]
            set joined 1
        }
        lappend updated $end
    }
    set gate_ends $updated
    if {!$joined} {
        lappend gate_ends [list gate [list $iterm] $x $y]
    }
}
set ends [concat $ends $gate_ends]

# Root beside the clk pin
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root_x $pin_x
set root_y [expr {$pin_y - round(2.0 * $dbu)}]
set trunk_root_net [clock_net clock_trunk_root_out]
# The roots are BUFx12f, whose input loads the clk port less than a BUFx24's: the constraints
# drive the port from a BUFx2, and the port's delay falls on every register.
set trunk_root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_root [trunk_cell $trunk_root_master clock_trunk_root $root_x $root_y $trunk_port_net $trunk_root_net]
set ::trunk_root_net $trunk_root_net

# Branch of each tap: a driver in a row under the root, then repeaters south from it to the tap's
# height and across to the tap, at least one every trunk_repeater_reach microns
set trunk_branches {}
set index 0
foreach end $ends {
    lassign $end kind end_iterms tap_x tap_y
    set pins [end_pins $end_iterms]
    set driver_x [expr {$root_x + ($index - ([llength $ends] - 1) / 2.0) * 2.2 * $dbu}]
    set driver_y [expr {$root_y - 1.0 * $dbu}]
    set length [expr {(abs($driver_y - $tap_y) + abs($driver_x - $tap_x)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $trunk_repeater_reach)))}]
    set tap_input [clock_net "clock_trunk_${index}_end"]
    set output [expr {$stages == 1 ? $tap_input : [clock_net "clock_trunk_${index}_0"]}]
    set driver [trunk_cell $trunk_master "clock_trunk_driver_$index" $driver_x $driver_y $trunk_root_net $output]
    set drop [expr {abs($driver_y - $tap_y)}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages * $dbu}]
        if {$along <= $drop} {
            set x $driver_x
            set y [expr {$driver_y - $along}]
        } else {
            set x [expr {$driver_x + ($tap_x > $driver_x ? 1 : -1) * ($along - $drop)}]
            set y $tap_y
        }
        set input $output
        set output [expr {$stage == $stages - 1 ? $tap_input : [clock_net "clock_trunk_${index}_$stage"]}]
        trunk_cell $trunk_master "clock_trunk_repeater_${index}_$stage" $x $y $input $output
    }
    foreach iterm $end_iterms {
        $iterm connect $tap_input
    }
    set tap [[lindex $end_iterms 0] getInst]
    lappend trunk_branches [dict create index $index kind $kind ends $end_iterms driver $driver tap $tap pins $pins delays {} \
        delay_nets {} source $trunk_root_net]
    puts "pac2_clock_trunk.tcl: tap $index at [format {%.1f %.1f} [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] um,\
        [llength $pins] registers, [format %.0f $length] um from the root in $stages stages"
    incr index
}
estimate_parasitics -placement
puts "pac2_clock_trunk.tcl: [llength $trunk_upper] builder cells above the taps taken out"

# Delay of one branch: the delay buffers between the root and the branch's driver, so that the
# driver alone drives the branch's first wire
proc set_branch_delays {branch sizes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [dict get $branch driver]
    set input [$driver findITerm A]
    foreach inst [dict get $branch delays] {
        odb::dbInst_destroy $inst
    }
    foreach net [dict get $branch delay_nets] {
        odb::dbNet_destroy $net
    }
    $input disconnect
    $input connect [dict get $branch source]
    set delays {}
    set nets {}
    lassign [center_of $driver] x y
    set count 0
    foreach size $sizes {
        incr count
        set net [clock_net "clock_trunk_[dict get $branch index]_delay_$count"]
        lappend delays [trunk_cell [[ord::get_db] findMaster $size] "clock_trunk_delay_[dict get $branch index]_$count" \
            $x [expr {$y - (0.6 + 0.3 * $count) * $dbu}] [$input getNet] $net]
        lappend nets $net
        $input disconnect
        $input connect $net
    }
    dict set branch delays $delays
    dict set branch delay_nets $nets
    return $branch
}

# Set a branch's delay buffers and its driver's size so that its registers' mean lands nearest
# the target. BUFx4 delay buffers go in while the mean lies short of the target; then the last
# of them is tried at each size and left out, each with the driver at each size.
proc balance_branch {branch target sizes} {
    set driver [dict get $branch driver]
    $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set base {}
    set branch [set_branch_delays $branch $base]
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $branch pins]]
    while {$mean < $target && [llength $base] < 12} {
        lappend base BUFx4_ASAP7_75t_L
        set branch [set_branch_delays $branch $base]
        estimate_parasitics -placement
        set mean [mean_arrival [dict get $branch pins]]
    }
    set head [lrange $base 0 end-1]
    set choices [list $head]
    if {[llength $base]} {
        foreach size $sizes {
            lappend choices [concat $head $size]
        }
    }
    set best {}
    foreach choice $choices {
        set branch [set_branch_delays $branch $choice]
        foreach driver_size {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
            $driver swapMaster [[ord::get_db] findMaster $driver_size]
            estimate_parasitics -placement
            set mean [mean_arrival [dict get $branch pins]]
            if {![llength $best] || abs($mean - $target) < abs([lindex $best 2] - $target)} {
                set best [list $choice $driver_size $mean]
            }
        }
    }
    lassign $best choice driver_size mean
    set branch [set_branch_delays $branch $choice]
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    dict set branch mean $mean
    return $branch
}

# Balance every branch on one target
proc balance_trunk {branches target sizes} {
    set balanced {}
    foreach branch $branches {
        dict set branch pins [end_pins [dict get $branch ends]]
        lappend balanced [balance_branch $branch $target $sizes]
    }
    estimate_parasitics -placement
    return $balanced
}

# Regions' means with no delay buffers, then every branch balanced on the latest
set bare {}
foreach branch $trunk_branches {
    dict set branch mean [mean_arrival [dict get $branch pins]]
    lappend bare $branch
}
set trunk_branches $bare
set latest [tcl::mathfunc::max {*}[lmap branch $trunk_branches { dict get $branch mean }]]
puts "pac2_clock_trunk.tcl: region means without delay buffers\
    [join [lmap branch $trunk_branches { format %.1f [dict get $branch mean] }] {, }] ps"

# The regions within trunk_far_margin of the latest lose their driver: their first wire hangs on
# a second root beside the first, which the clk port also drives, and so they reach their taps
# one stage sooner. The first root then drives only the other drivers.
set trunk_far_margin 15.0
set far_root_net [clock_net clock_trunk_far_root_out]
set far_root [trunk_cell $trunk_root_master clock_trunk_far_root [expr {$root_x - round(2.0 * $dbu)}] $root_y \
    $trunk_port_net $far_root_net]
set far {}
set updated {}
foreach branch $trunk_branches {
    if {[dict get $branch mean] >= $latest - $trunk_far_margin} {
        set driver [dict get $branch driver]
        set output [[$driver findITerm Y] getNet]
        set first {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend first [$iterm getInst]
                $iterm disconnect
                $iterm connect $far_root_net
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
        dict set branch driver [lindex $first 0]
        dict set branch source $far_root_net
        lappend far [dict get $branch index]
    }
    lappend updated $branch
}
set trunk_branches $updated
estimate_parasitics -placement
set bare {}
foreach branch $trunk_branches {
    dict set branch mean [mean_arrival [dict get $branch pins]]
    lappend bare $branch
}
set trunk_branches $bare
set latest [tcl::mathfunc::max {*}[lmap branch $trunk_branches { dict get $branch mean }]]
puts "pac2_clock_trunk.tcl: branches [join $far {, }] on the far root; region means\
    [join [lmap branch $trunk_branches { format %.1f [dict get $branch mean] }] {, }] ps"
set trunk_branches [balance_trunk $trunk_branches $latest $trunk_delay_sizes]
set trunk_target $latest
set trunk_latest $latest
puts "pac2_clock_trunk.tcl: balanced on [format %.1f $latest] ps: region means\
    [join [lmap branch $trunk_branches { format %.1f [dict get $branch mean] }] {, }] ps,\
    delay buffers [join [lmap branch $trunk_branches { llength [dict get $branch delays] }] {, }];\
    flop mean [format %.1f [mean_flop_arrival clk]] ps"

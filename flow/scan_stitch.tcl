# Scan chain stitching by location

namespace eval scan {
    variable chains 16
    variable domain_of_net
    array set domain_of_net {}
}

# Follow a net back through buffers and inverters to the cell or port that drives it
proc scan::driver {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            return [list none ""]
        }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list cell $source]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# The clock port behind a clock pin, through buffers and clock gates
proc scan::clock_domain {net} {
    variable domain_of_net
    set key [$net getName]
    if {[info exists domain_of_net($key)]} {
        return $domain_of_net($key)
    }
    lassign [scan::driver $net] kind object
    switch $kind {
        port { set domain [$object getName] }
        cell {
            set inst [$object getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} {
                error "scan_stitch.tcl: the clock net $key comes from [$inst getName], no clock gate"
            }
            set domain [scan::clock_domain [[$inst findITerm CLK] getNet]]
        }
        default { error "scan_stitch.tcl: the clock net $key has no driver" }
    }
    set domain_of_net($key) $domain
    return $domain
}

proc scan::domain {flop} {
    return [scan::clock_domain [[$flop findITerm CLK] getNet]]
}

# A first synchronizer stage is the flop stage1 of a synchronizer, or any flop that samples a
# register of the other clock
proc scan::first_stage {flop} {
    if {[regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$flop getName]]} {
        return 1
    }
    lassign [scan::driver [[$flop findITerm D] getNet]] kind object
    if {$kind eq "cell"} {
        set source [$object getInst]
        if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
            return [expr {[scan::domain $source] ne [scan::domain $flop]}]
        }
    }
    return 0
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a new cell at a place; detailed placement legalizes it
proc scan::new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan::new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Order a strip of flops up its west half and down its east half, so the chain starts and ends
# near the south edge, where the scan pins are
proc scan::strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[scan::center $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Gather the flops of each clock net, that of a clock gate or the clock's own, into one block
# where the first of them appears, keeping the strip's order inside it. A scan path between two
# branches of the tree meets the skew between them, and each such path needs hold cells.
proc scan::group_gates {order} {
    set first_at [dict create]
    set index 0
    set keyed {}
    foreach flop $order {
        set net [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $first_at $net]} {
            dict set first_at $net $index
        }
        lappend keyed [list [dict get $first_at $net] $index $flop]
        incr index
    }
    # lsort is a merge sort, so flops of one net keep the strip's order
    set sorted [lsort -integer -index 0 $keyed]
    return [lmap entry $sorted { lindex $entry 2 }]
}

# Gather each clock's flops into one block, where the first of them appears
proc scan::group_domains {order} {
    set first [scan::domain [lindex $order 0]]
    set at -1
    set own {}
    set foreign {}
    foreach flop $order {
        if {[scan::domain $flop] eq $first} {
            lappend own $flop
        } else {
            if {$at < 0} {
                set at [llength $own]
            }
            lappend foreign $flop
        }
    }
    if {$at < 0} {
        return $order
    }
    set foreign [lsort -command {apply {{a b} { string compare [scan::domain $a] [scan::domain $b] }}} $foreign]
    return [concat [lrange $own 0 [expr {$at - 1}]] $foreign [lrange $own $at end]]
}

# A chain must not end on a first synchronizer stage, whose only reader must be the second
proc scan::fix_end {order} {
    set last [expr {[llength $order] - 1}]
    if {![scan::first_stage [lindex $order $last]]} {
        return $order
    }
    set domain [scan::domain [lindex $order $last]]
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set flop [lindex $order $i]
        if {[scan::domain $flop] eq $domain && ![scan::first_stage $flop]} {
            set order [lreplace $order $i $i [lindex $order $last]]
            return [lreplace $order $last $last $flop]
        }
    }
    error "scan_stitch.tcl: a chain of first synchronizer stages only"
}

# The net that a scan input feeds, behind a port buffer. The buffer is kept from repair, which
# would otherwise take it out on a path that in mode func only a delay bound times, while every
# port that switches needs one.
proc scan::input_net {index} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            return [[$inst findITerm Y] getNet]
        }
    }
    lassign [$port getFirstPinLocation] found x y
    set buffer [scan::new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$index" $x $y]
    set inside [scan::new_net "scan_in_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    $buffer setDoNotTouch 1
    return $inside
}

# The scan enable as the flops' SE pins see it, behind its port buffer
proc scan::enable_net {} {
    set port [[ord::get_db_block] findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_stitch.tcl: the port scan_en is missing or unconnected"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Drive a scan output from the chain's last net through an AND with scan_en and then a port
# buffer, in place of its tie cell. The last flops of most chains hold data that no reset
# clears, so the gate keeps scan_out at 0 in mode func and passes the chain in shift. The gate
# and the buffer are kept from repair, which could otherwise change the gate's threshold or
# take the buffer out.
proc scan::connect_output {index chain_net enable_net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
            set net [[$buffer findITerm A] getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_stitch.tcl: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }

    # Add the port buffer where placement left none
    lassign [$port getFirstPinLocation] found x y
    if {$buffer eq ""} {
        set buffer [scan::new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$index" $x $y]
        [$buffer findITerm Y] connect $net
        set net [scan::new_net "scan_out_buffered_$index"]
    }
    [$buffer findITerm A] connect $net
    $buffer setDoNotTouch 1

    # Gate the chain with scan_en ahead of the buffer
    set gate [scan::new_cell AND2x2_ASAP7_75t_L "scan_out_gate_$index" $x $y]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $net
    $gate setDoNotTouch 1
}

proc scan::stitch {} {
    variable chains
    set block [ord::get_db_block]

    # Collect the scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                error "scan_stitch.tcl: [$inst getName] is stitched already"
            }
            lappend flops $inst
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan_stitch.tcl: $count scan flops for $chains chains"
    }

    # Cut the flops, west to east, into strips of equal count
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [scan::center $flop] 0] [$flop getName] }]]
    set base [expr {$count / $chains}]
    set extra [expr {$count % $chains}]
    set start 0
    set report {}
    set enable [scan::enable_net]
    for {set strip 0} {$strip < $chains} {incr strip} {
        set size [expr {$base + ($strip < $extra ? 1 : 0)}]
        set members [lmap entry [lrange $by_x $start [expr {$start + $size - 1}]] { lindex $entry 0 }]
        incr start $size

        # The west strips take the chains whose inputs lie west, the east strips those whose outputs lie east
        set index [expr {$chains - 1 - $strip}]
        set order [scan::fix_end [scan::group_domains [scan::group_gates [scan::strip_order $members]]]]

        # Stitch, with a lockup latch where the clock changes. Each scan flop shifts out the
        # complement of its scan input, so a chain inverts once for each flop.
        set net [scan::input_net $index]
        set previous ""
        set lockups 0
        foreach flop $order {
            if {$previous ne "" && [scan::domain $previous] ne [scan::domain $flop]} {
                lassign [scan::center $flop] x y
                set latch [scan::new_cell DLLx1_ASAP7_75t_L "scan_lockup_${index}_$lockups" $x $y]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [scan::new_net "scan_lockup_${index}_${lockups}_q"]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [scan::new_net "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
            set previous $flop
        }
        scan::connect_output $index $net $enable
        lappend report [list $index [llength $order] $lockups [[lindex $order 0] getName] [[lindex $order end] getName] $order]
    }

    # Join the new buffers, gates and latches to the supply
    global_connect

    # Report the chains, and write their order for the shift test
    set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
    foreach entry [lsort -integer -index 0 $report] {
        lassign $entry index length lockups first last order
        puts "scan_stitch.tcl: chain $index, $length flops, $lockups lockup latches, from $first to $last"
        puts $out "chain $index [join [lmap flop $order { $flop getName }] { }]"
    }
    close $out
    puts "scan_stitch.tcl: $count scan flops in $chains chains of $base to [expr {$base + ($extra > 0)}]"
}

# Lay down the spare cells first, so that their flops join the chains
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl

scan::stitch

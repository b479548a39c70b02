# Clock tree set-up of pac2

# Take the register files' clock pins off the clock nets and keep a buffer at every port, as for pac
source [file join [file dirname [info script]] cts_setup.tcl]

# Build the trees balanced, with no latency asked of the input-port registers. At pac2's width the
# tree builder met an early ask for the port registers at both edges only by delaying every other
# branch, which put the whole core tree about 27 ps later, and the ring's ask alone still cost it
# 17 ps. pac2_cts_repair.tcl makes those registers early after the tree instead, by feeding their
# leaves from higher in the tree.
set pins [input_port_clock_pins]
unset_clock_latency $pins
puts "pac2_cts_setup.tcl: latency taken off [llength $pins] input-port registers"

# Tap regions of the core clock. Clock gates of 700 registers or more (the clipper's engine, lane
# and slot gates) stay on the clk port, so that the trunk reaches each of them on a branch of its
# own: a tap above their deep trees would add a stage where the tree is already deepest. The
# other loads of the port (ungated registers and smaller gates, each gate weighted by the
# registers behind it) are split three times in two, each time along the longer side at the
# weighted median, into eight regions of equal register count. Each region's loads move to a tap
# buffer at their weighted centroid, so that the builder makes a tree below each tap;
# pac2_clock_trunk.tcl then replaces whatever the builder puts above the taps and the gates.
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc registers_below {net} {
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set output [tree_output $inst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && $output ne "NULL"} {
                lappend pending $output
            } else {
                incr count
            }
        }
    }
    return $count
}

# Split weighted items {key x y weight} in two along the longer side of their box at the
# weighted median, the given number of times
proc bisect {items splits} {
    if {$splits == 0 || [llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set total 0
    foreach item $sorted {
        incr total [lindex $item 3]
    }
    set running 0
    set count 0
    foreach item $sorted {
        if {2 * $running >= $total} {
            break
        }
        incr running [lindex $item 3]
        incr count
    }
    set count [expr {max(1, min($count, [llength $sorted] - 1))}]
    return [concat [bisect [lrange $sorted 0 [expr {$count - 1}]] [expr {$splits - 1}]] \
        [bisect [lrange $sorted $count end] [expr {$splits - 1}]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]
set direct_gate_size 700
set items {}
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set output [tree_output $inst]
    set weight [expr {[string match ICG* [[$inst getMaster] getName]] && $output ne "NULL" ? [registers_below $output] : 1}]
    if {$weight >= $direct_gate_size} {
        continue
    }
    set box [$inst getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight]
}
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set taps {}
set index 0
foreach region [bisect $items 3] {
    set x_sum 0.0
    set y_sum 0.0
    set weight 0
    foreach item $region {
        lassign $item iterm x y count
        set x_sum [expr {$x_sum + double($x) * $count}]
        set y_sum [expr {$y_sum + double($y) * $count}]
        incr weight $count
    }
    set net [odb::dbNet_create $block "clock_tap_${index}_out"]
    $net setSigType CLOCK
    foreach item $region {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    set tap [odb::dbInst_create $block $tap_master "clock_tap_$index"]
    $tap setLocation [expr {round($x_sum / $weight)}] [expr {round($y_sum / $weight)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $clock_port_net
    [$tap findITerm Y] connect $net
    lappend taps $tap
    puts "pac2_cts_setup.tcl: tap $index at [format {%.1f %.1f} [expr {$x_sum / $weight / $dbu}] [expr {$y_sum / $weight / $dbu}]] um\
        with [llength $region] loads and $weight registers"
    incr index
}

# Legalize the taps where they stand and keep them there
detailed_placement
foreach tap $taps {
    $tap setPlacementStatus FIRM
}

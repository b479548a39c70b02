# Spare cells and metal revision tie cells

namespace eval spare {
    # Clusters stand on a staggered lattice, 32 um apart in x and 16 um in y, each lattice row
    # shifted by half a pitch, so that the diamonds of 16 to 18 um around them tile the core.
    # Points that fall on a macro, a channel or a port fence move to the nearest free site within
    # half a pitch, or are dropped. Clusters are then added where a row is still farther than
    # 18.5 um from every cluster (Manhattan, to the cluster's center), mostly in the strips
    # between the port fences and the macro rows. The 1.5 um left of the 20 um limit is for
    # legalization, which moved spare cells by 0.6 um on average on a trial layout.
    variable pitch_x 32.0
    variable pitch_y 16.0
    variable reach 18.5

    # Mix of one cluster, each entry taken twice. About 65 clusters of 3.66 um2 then take 2% of
    # the layout's standard-cell area (12,200 um2 on layout G7). Gates are LVT and x1 or larger,
    # because the kit's smallest sizes are too weak to drive a wire between clusters.
    variable multiplicity 2
    variable mix {
        nand2 NAND2x1_ASAP7_75t_L 2
        nor2 NOR2x1_ASAP7_75t_L 2
        inv INVx1_ASAP7_75t_L 2
        aoi22 AOI22x1_ASAP7_75t_L 1
        oai22 OAI22x1_ASAP7_75t_L 1
        xor2 XOR2x2_ASAP7_75t_L 1
        buf BUFx4_ASAP7_75t_L 1
        invx4 INVx4_ASAP7_75t_L 1
        flop SDFHx1_ASAP7_75t_L 2
    }
    variable tie_master TIELOx1_ASAP7_75t_L
    variable cluster_rows 4

    # Inputs of a cluster on its one tie cell, or, with SPARE_TIES set to by_input, a tie cell of
    # its own for every input whose low level leaves its cell free to switch (NOR2, AOI22, OAI22
    # and XOR2 inputs and flop data inputs). The timing repair gives each such input its own tie
    # cell and cannot do so under dont_touch, so it warns about every cluster. The shared tie cell
    # then keeps the inputs of the kinds below, whose output a low input fixes.
    variable ties [expr {[info exists ::env(SPARE_TIES)] && $::env(SPARE_TIES) ne "" ? $::env(SPARE_TIES) : "shared"}]
    variable held_by_low {nand2 inv buf invx4}
    if {$ties ni {shared by_input}} {
        error "spare_cells.tcl: SPARE_TIES is '$ties', neither shared nor by_input"
    }

    # With SPARE_PLACEMENT set to firm, the clusters stay where they are built. On a layout whose
    # clock tree and repair crowd the rows, the legalizer after the tree otherwise spread one
    # cluster over 12 um.
    variable firm [expr {[info exists ::env(SPARE_PLACEMENT)] && $::env(SPARE_PLACEMENT) eq "firm"}]
    if {[info exists ::env(SPARE_PLACEMENT)] && $::env(SPARE_PLACEMENT) ni {"" placed firm}} {
        error "spare_cells.tcl: SPARE_PLACEMENT is '$::env(SPARE_PLACEMENT)', neither placed nor firm"
    }

    # Flops of the ring clock, in a group of their own just outside the ring node's fence
    variable ring_flops 4
    variable ring_rows 2

    # Space kept from fences, macros and channels
    variable clearance 0.5
}

# Free intervals of a list of intervals after cutting out one span
proc spare::cut {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend kept $span
            continue
        }
        if {$low > $a} {
            lappend kept [list $a $low]
        }
        if {$high < $b} {
            lappend kept [list $high $b]
        }
    }
    return $kept
}

# Intersection of two sorted interval lists
proc spare::intersect {one other} {
    set result {}
    foreach first $one {
        lassign $first a b
        foreach second $other {
            lassign $second c d
            set low [expr {max($a, $c)}]
            set high [expr {min($b, $d)}]
            if {$low < $high} {
                lappend result [list $low $high]
            }
        }
    }
    return [lsort -integer -index 0 $result]
}

# Free spans of every row: the row pieces less fixed cells, macros, channels and fences
proc spare::free_rows {} {
    variable clearance
    variable row_y
    variable row_orient
    variable free
    variable row_height
    variable site_width
    variable site_origin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($clearance * $dbu)}]
    array unset free
    array unset row_orient
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        lappend free($y) [list [$box xMin] [$box xMax]]
        set row_orient($y) [$row getOrient]
        set row_height [expr {[$box yMax] - [$box yMin]}]
        set site_width [[$row getSite] getWidth]
        set site_origin [$box xMin]
    }
    set row_y [lsort -integer [array names free]]
    foreach y $row_y {
        set free($y) [lsort -integer -index 0 $free($y)]
    }

    # Keep-outs, widened by the clearance where they are not cells of a row
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
        lappend keepouts [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
            [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$region getRegionType] eq "INCLUSIVE"} {
                # Keep clusters off the edges of a region that lets them in, so that each lies
                # wholly inside it or wholly outside
                foreach {x_low y_low x_high y_high} [list \
                    [$box xMin] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] [$box xMax] [$box yMax] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
                    lappend keepouts [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                        [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
                }
                continue
            }
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach keepout $keepouts {
        spare::occupy {*}$keepout
    }
}

# Take a box out of the free spans of the rows that it touches
proc spare::occupy {x_low y_low x_high y_high} {
    variable row_y
    variable free
    variable row_height
    foreach y $row_y {
        if {$y + $row_height <= $y_low || $y >= $y_high} {
            continue
        }
        set free($y) [spare::cut $free($y) $x_low $x_high]
    }
}

# Nearest place for a block of a width and a number of rows to a center point: the site-aligned
# origin of its lowest row and the Manhattan distance of its center from the point, or an empty
# list where nothing fits within a reach
proc spare::nearest {width rows center_x center_y limit} {
    variable row_y
    variable free
    variable row_height
    variable site_width
    variable site_origin
    set best {}
    set count [llength $row_y]
    for {set index 0} {$index + $rows <= $count} {incr index} {
        set y [lindex $row_y $index]
        set offset_y [expr {abs($y + $rows * $row_height / 2.0 - $center_y)}]
        if {$offset_y > $limit || ([llength $best] && $offset_y >= [lindex $best 2])} {
            continue
        }
        if {[lindex $row_y [expr {$index + $rows - 1}]] != $y + ($rows - 1) * $row_height} {
            continue
        }
        set spans $free($y)
        for {set k 1} {$k < $rows && [llength $spans]} {incr k} {
            set spans [spare::intersect $spans $free([expr {$y + $k * $row_height}])]
        }
        foreach span $spans {
            lassign $span a b
            set low [expr {$site_origin + int(ceil(double($a - $site_origin) / $site_width)) * $site_width}]
            set high [expr {$site_origin + int(floor(double($b - $width - $site_origin) / $site_width)) * $site_width}]
            if {$high < $low} {
                continue
            }
            set want [expr {$center_x - $width / 2.0}]
            set x [expr {$site_origin + round(($want - $site_origin) / $site_width) * $site_width}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2.0 - $center_x) + $offset_y}]
            if {$distance <= $limit && (![llength $best] || $distance < [lindex $best 2])} {
                set best [list $x $y $distance]
            }
        }
    }
    return $best
}

# Put a cell at a place, oriented as its row
proc spare::put {inst x y} {
    variable row_orient
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Metal revision tie cells: put the unused tie cell of each bit right beside the used one, and
# hold both, so that legalization cannot part them
proc spare::pair_revision_ties {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![regexp {^u_regs\.gen_metal_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_(low|high)$} [$inst getName] -> bit side]} {
            continue
        }
        set tie($bit,$side) $inst
    }
    foreach bit {0 1 2 3} {
        if {![info exists tie($bit,low)] || ![info exists tie($bit,high)]} {
            error "spare_cells.tcl: metal revision bit $bit lacks a tie cell"
        }

        # The used tie cell drives the bit's net, the other's net has no load
        set used {}
        set unused {}
        foreach side {low high} {
            set inst $tie($bit,$side)
            set net [[$inst findITerm [expr {$side eq "low" ? "L" : "H"}]] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend used $inst
            } else {
                lappend unused $inst
            }
        }
        if {[llength $used] != 1} {
            error "spare_cells.tcl: metal revision bit $bit has [llength $used] tie cells with loads, not one"
        }
        set used [lindex $used 0]
        set unused [lindex $unused 0]

        # Place the pair where the used tie cell landed, the unused one on its east side
        set used_width [[$used getMaster] getWidth]
        set width [expr {$used_width + [[$unused getMaster] getWidth]}]
        set box [$used getBBox]
        set place [spare::nearest $width 1 [expr {([$box xMin] + [$box xMax]) / 2.0 + ($width - $used_width) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {20.0 * $dbu}]]
        if {![llength $place]} {
            error "spare_cells.tcl: no free place for metal revision bit $bit"
        }
        lassign $place x y
        spare::put $used $x $y
        spare::put $unused [expr {$x + $used_width}] $y
        $used setPlacementStatus FIRM
        $unused setPlacementStatus FIRM
        spare::occupy $x $y [expr {$x + $width}] [expr {$y + 1}]
        puts [format "spare_cells.tcl: metal revision bit %d, %s used, %s beside it at %.3f %.3f um" $bit \
            [[$used getMaster] getName] [[$unused getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Cells of one cluster, arranged in rows of about equal width, widest cells first
proc spare::arrange {cells rows} {
    set widths [lrepeat $rows 0]
    set layout [lrepeat $rows {}]
    set sized [lmap cell $cells { list {*}$cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth] }]
    foreach cell [lsort -integer -decreasing -index 3 $sized] {
        set row 0
        for {set k 1} {$k < $rows} {incr k} {
            if {[lindex $widths $k] < [lindex $widths $row]} {
                set row $k
            }
        }
        lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
        lset layout $row [concat [lindex $layout $row] [list [lrange $cell 0 2]]]
    }
    return [list [tcl::mathfunc::max {*}$widths] $layout]
}

# Cells of a cluster: the mix, then the tie cell
proc spare::cluster_cells {} {
    variable mix
    variable multiplicity
    variable tie_master
    set cells {}
    foreach {kind master count} $mix {
        for {set n 0} {$n < $count * $multiplicity} {incr n} {
            lappend cells [list $kind $master $n]
        }
    }
    lappend cells [list tie $tie_master 0]
    if {$spare::ties eq "by_input"} {
        set cells [concat $cells [spare::own_ties $cells]]
    }
    return $cells
}

# Tie cells of their own for the inputs that the shared tie cell must not hold, numbered from 1
proc spare::own_ties {cells} {
    variable held_by_low
    variable tie_master
    set count 0
    foreach cell $cells {
        lassign $cell kind master
        if {$kind eq "flop"} {
            incr count
        } elseif {$kind ne "tie" && $kind ni $held_by_low} {
            foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    incr count
                }
            }
        }
    }
    set ties {}
    for {set n 1} {$n <= $count} {incr n} {
        lappend ties [list tie $tie_master $n]
    }
    return $ties
}

# Net of a tie cell of its own, found or made by the tie cell's number. The net takes a name
# apart from its cell's, since a netlist writer puts nets and cells in one name space.
proc spare::own_tie_net {cluster n} {
    set block [ord::get_db_block]
    set net [$block findNet "spare_${cluster}_low_$n"]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "spare_${cluster}_low_$n"]
    }
    return $net
}

# Net that ties one input of a cluster: the shared one, or the next tie cell of its own
proc spare::input_tie {cluster kind shared} {
    variable held_by_low
    variable next_own
    if {$spare::ties eq "shared" || $kind in $held_by_low} {
        return $shared
    }
    return [spare::own_tie_net $cluster [incr next_own]]
}

# The net that the flops' test enables see, behind the port buffer of scan_en
proc spare::enable_net {} {
    set port [[ord::get_db_block] findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spare_cells.tcl: the port scan_en is missing or unconnected"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Clock port net, which must reach flops without a clock gate
proc spare::clock_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spare_cells.tcl: the clock port $name is missing or unconnected"
    }
    return [$port getNet]
}

# Build one cluster with its lowest row at a place. Gate inputs and flop data inputs are tied low
# by the cluster's own tie cell, gate outputs stay open, and flops are clocked from the root of
# their clock's tree and enabled by scan_en. The stitch connects their scan inputs and outputs.
proc spare::build {cluster layout x y clock} {
    variable row_height
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_net [odb::dbNet_create $block "spare_${cluster}_tie"]
    set enable [spare::enable_net]
    set gates {}
    set flops {}
    set tie ""
    set own {}
    variable next_own 0
    set row_index 0
    foreach row $layout {
        set row_bottom [expr {$y + $row_index * $row_height}]
        set cell_x $x
        foreach cell $row {
            lassign $cell kind master n
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${kind}_$n"]
            spare::put $inst $cell_x $row_bottom
            if {$spare::firm} {
                $inst setPlacementStatus FIRM
            }
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            switch $kind {
                tie {
                    if {$n == 0} {
                        [$inst findITerm L] connect $tie_net
                        set tie $inst
                    } else {
                        [$inst findITerm L] connect [spare::own_tie_net $cluster $n]
                        lappend own $inst
                    }
                }
                flop {
                    [$inst findITerm D] connect [spare::input_tie $cluster $kind $tie_net]
                    [$inst findITerm CLK] connect [spare::clock_net $clock]
                    [$inst findITerm SE] connect $enable
                    lappend flops $inst
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [spare::input_tie $cluster $kind $tie_net]
                        }
                    }
                    lappend gates $inst
                }
            }
        }
        incr row_index
    }

    # Keep the gates, the tie cells and their nets from repair; the flops stay free for the tree
    if {$next_own != [llength $own]} {
        error "spare_cells.tcl: cluster $cluster has [llength $own] tie cells of their own for $next_own inputs"
    }
    if {$tie eq ""} {
        odb::dbNet_destroy $tie_net
    } else {
        foreach inst [concat $gates [list $tie]] {
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
    }
    foreach inst $own {
        $inst setDoNotTouch 1
        [[$inst findITerm L] getNet] setDoNotTouch 1
    }
    return [list [llength $gates] [llength $flops] [concat $gates $flops [lsearch -all -inline -not [list $tie] {}] $own]]
}

# Put a cluster that lies in a region of the inclusive kind into that region's group. The
# legalizer keeps every other cell out of such a region, as out of a fence.
proc spare::join_region {cells x_low y_low x_high y_high} {
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getRegionType] ne "INCLUSIVE"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
                set group [lindex [$region getGroups] 0]
                foreach inst $cells {
                    $group addInst $inst
                }
                return
            }
        }
    }
}


# Sample points along every row, one every 2 um and one at each end
proc spare::samples {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {2.0 * $dbu}]
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
            lappend points $x $y
        }
        lappend points [$box xMax] $y
    }
    return $points
}

# Build a cluster or group at a place and take its box out of the free rows
proc spare::add {name layout width rows x y clock} {
    variable row_height
    variable gate_count
    variable flop_count
    lassign [spare::build $name $layout $x $y $clock] gates flops cells
    incr gate_count $gates
    incr flop_count $flops
    spare::join_region $cells $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]
    spare::occupy $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]
    return [list [expr {$x + $width / 2.0}] [expr {$y + $rows * $row_height / 2.0}]]
}

proc spare::place_clusters {} {
    variable pitch_x
    variable pitch_y
    variable reach
    variable cluster_rows
    variable row_height
    variable ring_flops
    variable ring_rows
    variable tie_master
    variable gate_count 0
    variable flop_count 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step_x [expr {$pitch_x * $dbu}]
    set step_y [expr {$pitch_y * $dbu}]
    set limit [expr {$reach * $dbu}]

    # Place the ring clock's flops just below the ring node's fence, with a tie cell of their own
    set region [$block findRegion ring_node_fence]
    if {$region eq "NULL"} {
        error "spare_cells.tcl: no ring_node_fence"
    }
    set fence [lindex [$region getBoundaries] 0]
    set cells [list [list tie $tie_master 0]]
    for {set n 0} {$n < $ring_flops} {incr n} {
        lappend cells [list flop SDFHx1_ASAP7_75t_L $n]
    }
    if {$spare::ties eq "by_input"} {
        set cells [concat [lrange $cells 1 end] [spare::own_ties $cells]]
    }
    lassign [spare::arrange $cells $ring_rows] ring_width ring_layout
    set place [spare::nearest $ring_width $ring_rows [expr {([$fence xMin] + [$fence xMax]) / 2.0}] \
        [expr {[$fence yMin] - $ring_rows * $row_height / 2.0}] $limit]
    if {![llength $place]} {
        error "spare_cells.tcl: no place for the ring clock's spare flops below the ring node's fence"
    }
    lassign $place x y
    spare::add ring $ring_layout $ring_width $ring_rows $x $y ring_clk
    puts [format "spare_cells.tcl: %d spare flops of ring_clk at %.3f %.3f um" $ring_flops [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Place the lattice, each point at its nearest free place within half a pitch
    lassign [spare::arrange [spare::cluster_cells] $cluster_rows] width layout
    set centers {}
    set lattice_row 0
    for {set y_point [expr {[$core yMin] + $step_y / 4.0}]} {$y_point < [$core yMax]} {set y_point [expr {$y_point + $step_y}]} {
        set x_point [expr {[$core xMin] + $step_x / 4.0 + ($lattice_row % 2) * $step_x / 2.0}]
        for {} {$x_point < [$core xMax]} {set x_point [expr {$x_point + $step_x}]} {
            set place [spare::nearest $width $cluster_rows $x_point $y_point [expr {$step_y / 2.0}]]
            if {[llength $place]} {
                lassign $place x y
                lappend centers {*}[spare::add [expr {[llength $centers] / 2}] $layout $width $cluster_rows $x $y clk]
            }
        }
        incr lattice_row
    }
    set lattice [expr {[llength $centers] / 2}]

    # Distance from each sample to its nearest cluster
    set points [spare::samples]
    set distances {}
    foreach {sample_x sample_y} $points {
        set nearest Inf
        foreach {center_x center_y} $centers {
            set nearest [expr {min($nearest, abs($sample_x - $center_x) + abs($sample_y - $center_y))}]
        }
        lappend distances $nearest
    }

    # Add clusters where the rows are still out of reach. Each goes to the free place within
    # reach of the farthest sample that brings the most samples within reach.
    set candidate_step [expr {round(2.0 * $dbu)}]
    while {1} {
        set worst -1
        set index 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $limit} {
            break
        }
        set worst_x [lindex $points [expr {2 * $worst_index}]]
        set worst_y [lindex $points [expr {2 * $worst_index + 1}]]
        set uncovered {}
        foreach {sample_x sample_y} $points distance $distances {
            if {$distance > $limit && abs($sample_x - $worst_x) + abs($sample_y - $worst_y) <= 2 * $limit} {
                lappend uncovered $sample_x $sample_y
            }
        }
        set best {}
        set best_count 0
        for {set dy [expr {-$limit}]} {$dy <= $limit} {set dy [expr {$dy + $candidate_step}]} {
            for {set dx [expr {-$limit + abs($dy)}]} {$dx <= $limit - abs($dy)} {set dx [expr {$dx + $candidate_step}]} {
                set place [spare::nearest $width $cluster_rows [expr {$worst_x + $dx}] [expr {$worst_y + $dy}] $candidate_step]
                if {![llength $place]} {
                    continue
                }
                lassign $place x y
                set center_x [expr {$x + $width / 2.0}]
                set center_y [expr {$y + $cluster_rows * $row_height / 2.0}]
                if {abs($center_x - $worst_x) + abs($center_y - $worst_y) > $limit} {
                    continue
                }
                set count 0
                foreach {sample_x sample_y} $uncovered {
                    if {abs($sample_x - $center_x) + abs($sample_y - $center_y) <= $limit} {
                        incr count
                    }
                }
                if {$count > $best_count} {
                    set best [list $x $y]
                    set best_count $count
                }
            }
        }
        if {![llength $best]} {
            error [format "spare_cells.tcl: no free place within %.1f um of the row point %.1f %.1f um" \
                $reach [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}]]
        }
        lassign [spare::add [expr {[llength $centers] / 2}] $layout $width $cluster_rows {*}$best clk] center_x center_y
        lappend centers $center_x $center_y
        set distances [lmap {sample_x sample_y} $points distance $distances {
            expr {min($distance, abs($sample_x - $center_x) + abs($sample_y - $center_y))}
        }]
    }

    set count [expr {[llength $centers] / 2}]
    puts [format "spare_cells.tcl: %d clusters of %.2f by %.2f um, %d on the lattice of %.0f by %.0f um and %d where rows were out of reach" \
        $count [expr {double($width) / $dbu}] [expr {double($cluster_rows * $row_height) / $dbu}] $lattice $pitch_x $pitch_y [expr {$count - $lattice}]]
    puts [format "spare_cells.tcl: %d spare gates and %d spare flops, every row point within %.1f um of a cluster's center" \
        $gate_count $flop_count [expr {$worst / $dbu}]]
}

# Pair the revision tie cells first, so that no cluster takes their places
spare::free_rows
spare::pair_revision_ties
spare::place_clusters
global_connect

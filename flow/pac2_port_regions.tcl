# Port register fences and the vertex entry region of pac2

# Fence the registers of each port group into a strip that ends 10 um from its pins' edge of the
# die, as pac does (flow/port_regions.tcl). The vertex port of pac2 registers the link in its
# arrival bank alone, so only that bank and vtx_ready stand in the vertex port's fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set depth [expr {int(10.0 * $dbu)}]

# Span of a group of pins along its edge, in database units
proc pin_span {block patterns} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                foreach value [list [$box yMin] [$box yMax]] {
                    if {$low eq "" || $value < $low} { set low $value }
                    if {$high eq "" || $value > $high} { set high $value }
                }
            }
        }
    }
    if {$low eq ""} {
        error "pac2_port_regions.tcl: no pin matches $patterns"
    }
    return [list $low $high]
}

# Instances whose names match a pattern, registers alone or every cell
proc members {block patterns registers_only} {
    set found {}
    foreach inst [$block getInsts] {
        if {$registers_only && ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Put instances into a region of one or more boxes, of a type: EXCLUSIVE keeps all other cells out
proc region {block name type boxes instances} {
    if {![llength $instances]} {
        error "pac2_port_regions.tcl: no instance for $name"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        puts [format "pac2_port_regions.tcl: %d cells in %s, x %.2f to %.2f, y %.2f to %.2f um" [llength $instances] $name \
            [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
            [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
    }
}

proc fence {block name box patterns} {
    region $block $name EXCLUSIVE [list $box] [members $block $patterns 1]
}

# Heights that split each side edge: the attribute bus between the two links
lassign [pin_span $block {attr_in_data*}] attribute_low attribute_high
lassign [pin_span $block {slot_*}] slot_low slot_high
set west_low [$core xMin]
set west_high [expr {[$die xMin] + $depth}]
set east_low [expr {[$die xMax] - $depth}]
set east_high [$core xMax]

# West edge: vertex link below the bus, the bus's stage 1, the slot stream above it
fence $block vertex_port_fence [list $west_low [$core yMin] $west_high $attribute_low] \
    {u_vtx_port.arrival_* u_vtx_port.vtx_ready*}
fence $block attribute_stage1_fence [list $west_low $attribute_low $west_high $slot_low] {u_attr_pipe.stage1_data*}
fence $block slot_port_fence [list $west_low $slot_low $west_high [expr {$slot_high + $depth}]] {u_slot_port.*}

# East edge: setup link below the bus, the bus's stage 2
fence $block setup_port_fence [list $east_low [$core yMin] $east_high $attribute_low] {u_setup_port.*}
fence $block attribute_stage2_fence [list $east_low $attribute_low $east_high $attribute_high] {u_attr_pipe.stage2_data*}

# North edge: the ring node under the ring pins
set ring_low {}
set ring_high {}
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$ring_low eq "" || [$box xMin] < $ring_low} { set ring_low [$box xMin] }
        if {$ring_high eq "" || [$box xMax] > $ring_high} { set ring_high [$box xMax] }
    }
}
fence $block ring_node_fence [list [expr {$ring_low - $depth}] [expr {[$die yMax] - $depth}] \
    [expr {$ring_high + $depth}] [$core yMax]] {u_ring_node.*}

# Logic that drives the data inputs of a set of cells, back to registers and ports
proc fan_in {cells} {
    set found [dict create]
    foreach inst $cells {
        dict set found [$inst getName] $inst
    }
    set pending $cells
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getBTerms]]} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                set master [$source getMaster]
                if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]
                    || [dict exists $found [$source getName]]} {
                    continue
                }
                dict set found [$source getName] $source
                lappend pending $source
            }
        }
    }
    return [dict values $found]
}

# Vertex entry region: the vertex port's head and tail entries and their logic, and the intake's
# two guard-band multipliers with the decode of w that feeds them from the head entry, stand
# beside the vertex port's fence. On a 253 um die the paths from the head entry through the
# multipliers missed by 62 ps where the placer spread them over the intake. The region is one box
# in the center band above the vertex cache, from the west edge of the cache's first pin
# channel, 40 um wide and as high as its cells need at the density below. The strip between it
# and the fence stays free for the link's input buffers, which sat up to 40 um from their pins
# when the region took that strip too. Repair buffers on its members' nets join it, and the
# legalizer keeps every other cell out, as of a fence. Placement trials at 55, 65 and 75%
# density gave the least negative slack at 65%.
set entry_density 0.65
set entry_width [expr {int(40.0 * $dbu)}]
set multipliers [members $block {u_intake.u_mul_guard_x.* u_intake.u_mul_guard_y.*} 0]
set entry [concat [fan_in $multipliers] [members $block {u_vtx_port.*} 0]]
set entry_cells [dict create]
set entry_area 0.0
foreach inst $entry {
    set name [$inst getName]
    if {[string match u_vtx_port.arrival_* $name] || [string match u_vtx_port.vtx_ready* $name]
        || [dict exists $entry_cells $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    dict set entry_cells $name $inst
    set master [$inst getMaster]
    set entry_area [expr {$entry_area + double([$master getWidth]) * [$master getHeight]}]
}
set entry_cells [dict values $entry_cells]

# Top of the vertex cache and the west edge of its first pin channel
set cache_west {}
set cache_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_vertex_cache.* [$inst getName]]} {
        set box [$inst getBBox]
        if {$cache_west eq "" || [$box xMin] < $cache_west} { set cache_west [$box xMin] }
        set cache_top [expr {max($cache_top, [$box yMax])}]
    }
}
if {$cache_west eq ""} {
    error "pac2_port_regions.tcl: no vertex cache macro found"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == $cache_west} {
        set cache_west [$box xMin]
    }
}

# Start the box on a row edge, so that no row straddles it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr {[$core yMin] + int(ceil(double($cache_top - [$core yMin]) / $row_height)) * $row_height}]
set band_height [expr {int(ceil($entry_area / $entry_density / $entry_width / $row_height)) * $row_height}]
set band [list $cache_west $bottom [expr {$cache_west + $entry_width}] [expr {$bottom + $band_height}]]
puts [format "pac2_port_regions.tcl: vertex entry cells of %.1f um2 at %.0f%% density" \
    [expr {$entry_area / $dbu / $dbu}] [expr {100 * $entry_density}]]
region $block vertex_entry_region INCLUSIVE [list $band] $entry_cells

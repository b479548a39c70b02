# Port register fences of pac2

# Fence the registers of each port group into a strip that ends 10 um from its pins' edge of the
# die, as pac does (flow/port_regions.tcl). The vertex port of pac2 registers the link in its
# arrival bank alone, so only that bank and vtx_ready stand in the vertex port's fence. The
# intake's guard-band multipliers get no region beside the port: they start from the port's
# decoded w register, and a region there left the placed intake and clip lanes slower and the
# clock tree later.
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

# Fence the registers whose names match a pattern into a box
proc fence {block name box_list patterns} {
    lassign $box_list x_low y_low x_high y_high
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "pac2_port_regions.tcl: no register matches $patterns for $name"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "pac2_port_regions.tcl: %d registers in %s, x %.2f to %.2f, y %.2f to %.2f um" $count $name \
        [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
        [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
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

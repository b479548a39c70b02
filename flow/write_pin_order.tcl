# Pin order file from the outline and the macro row plan

# Outline of the synthesized design, with the kit's rows and tracks
set outline [dict create]
set stream [open $::env(OUTLINE_MK)]
while {[gets $stream line] >= 0} {
    if {[regexp {^export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$} $line -> name value]} {
        dict set outline $name [string trim $value]
    }
}
close $stream
if {![dict exists $outline DIE_AREA] || ![dict exists $outline CORE_AREA]} {
    error "write_pin_order.tcl: $::env(OUTLINE_MK) gives no DIE_AREA or CORE_AREA"
}
read_db $::env(PIN_ORDER_ODB)
initialize_floorplan -die_area [dict get $outline DIE_AREA] -core_area [dict get $outline CORE_AREA] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
if {[info exists ::env(ROWS_TCL)] && $::env(ROWS_TCL) ne ""} {
    source $::env(ROWS_TCL)
} else {
    source [file join [file dirname [info script]] rows.tcl]
}

namespace eval pins {
    # Pins stand in slots that alternate between the edge's two layers, so each layer's pins
    # are 0.192 um apart. The attribute pins use M6 alone, one every 0.192 um. A design may
    # give the setup link wider slots (PIN_ORDER_SETUP_SLOT).
    variable slot 0.096
    variable attribute_slot 0.192
    variable setup_slot $slot
    if {[info exists ::env(PIN_ORDER_SETUP_SLOT)] && $::env(PIN_ORDER_SETUP_SLOT) ne ""} {
        set setup_slot $::env(PIN_ORDER_SETUP_SLOT)
    }
}

# List a bus from its highest bit down
proc pins::bus {name high} {
    set bits {}
    for {set i $high} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Place pins one slot apart along an edge, from a start position in the given direction
proc pins::place {edge pins layers start direction slot} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set index 0
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "write_pin_order.tcl: the design has no port $pin"
        }
        set along [expr {$start + $direction * ($index + 0.5) * $slot}]
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    set end [expr {$start + $direction * $index * $slot}]
    puts "write_pin_order.tcl: [llength $pins] pins on the $edge edge from [format %.3f $start] to [format %.3f $end] um on [join $layers {, }]"
    return $end
}

# Center band between the macro rows, in die coordinates. A group with an inset stands that far
# in from its core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [rows::plan]
set band_bottom [expr {double([$core yMin]) / $dbu}]
set band_top [expr {double([$core yMax]) / $dbu}]
foreach group [dict keys $plan] {
    if {[string match *_gap $group]} {
        continue
    }
    lassign [dict get $plan $group] row macros - inset
    if {$inset eq ""} {
        set inset 0.0
    }
    foreach inst $macros {
        set height [expr {$inset + double([[$inst getMaster] getHeight]) / $dbu}]
        if {$row eq "south"} {
            set band_bottom [expr {max($band_bottom, double([$core yMin]) / $dbu + $height)}]
        } else {
            set band_top [expr {min($band_top, double([$core yMax]) / $dbu - $height)}]
        }
    }
}
puts "write_pin_order.tcl: center band from [format %.3f $band_bottom] to [format %.3f $band_top] um"

# Both attribute buses span the same heights, centered on the band, bit 319 at the north end
set attribute_high [expr {($band_bottom + $band_top + 320 * $pins::attribute_slot) / 2}]

# West edge: slot stream above the attribute bus, vertex link below it
pins::place west [concat slot_valid slot_ready [pins::bus slot_data 31]] {M4 M6} \
    [expr {$attribute_high + 34 * $pins::slot}] -1 $pins::slot
set low [pins::place west [pins::bus attr_in_data 319] M6 $attribute_high -1 $pins::attribute_slot]
pins::place west [concat vtx_valid vtx_ready [pins::bus vtx_data 287]] {M4 M6} $low -1 $pins::slot

# East edge: attribute bus, then the setup link below it
set low [pins::place east [pins::bus attr_out_data 319] M6 $attribute_high -1 $pins::attribute_slot]
pins::place east [concat setup_valid setup_ready [pins::bus setup_data 223]] {M4 M6} $low -1 $pins::setup_slot

# North edge: clock, resets and ring, centered in the gap between the north groups, where the
# clock root and the ring's port registers sit
set north_pins [concat clk rst_n ring_clk ring_rst_n ring_in_valid [pins::bus ring_in_data 47] \
    ring_out_valid [pins::bus ring_out_data 47]]
lassign [dict get $plan north_gap] gap_west gap_east
pins::place north $north_pins {M5 M7} \
    [expr {($gap_west + $gap_east - [llength $north_pins] * $pins::slot) / 2}] 1 $pins::slot

# South edge: scan, centered in the gap between the south groups
set south_pins [concat scan_en [pins::bus scan_in 15] [pins::bus scan_out 15]]
lassign [dict get $plan south_gap] gap_west gap_east
pins::place south $south_pins {M5 M7} \
    [expr {($gap_west + $gap_east - [llength $south_pins] * $pins::slot) / 2}] 1 $pins::slot

# Interface of each pin, by its port name
proc pins::interface {name} {
    foreach {pattern interface} {
        slot_* slot_stream vtx_* vertex_link setup_* setup_link attr_in_* attribute_bus_in
        attr_out_* attribute_bus_out ring_in_* ring ring_out_* ring scan_* scan
        clk clock_reset ring_clk clock_reset rst_n clock_reset ring_rst_n clock_reset
    } {
        if {[string match $pattern $name]} {
            return $interface
        }
    }
    error "write_pin_order.tcl: no interface for the port $name"
}

# Write each edge from its start: the north end of the west and east edges, the west end of the
# north and south edges
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "write_pin_order.tcl: the port [$bterm getName] has no place"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set along [expr {$edge in {west east} ? -$y : $x}]
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}
set out [open $::env(PIN_ORDER_OUT) w]
puts $out "# Paikauhale-PAC pin order, the source of the pin placement (flow/pins.tcl)"
puts $out "# Written by flow/write_pin_order.tcl (make pin-order) from the outline in $::env(OUTLINE_MK) and"
puts $out "# the macro row plan. flow/check_pins.py compares each build's pin list and LEF with it."
puts $out "# One line a signal pin. Each edge is in order from its start: the north end of the west and"
puts $out "# east edges, the west end of the north and south edges. x_um and y_um are the center of the"
puts $out "# pin shape in die coordinates (origin at the die's lower left corner), in um."
puts $out [join {# interface edge order pin direction layer x_um y_um} "\t"]
foreach edge {west east north south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row - - name direction layer x y
        puts $out [join [list [pins::interface $name] $edge [incr order] $name $direction $layer $x $y] "\t"]
    }
}
close $out
puts "write_pin_order.tcl: [llength $rows] pins written to $::env(PIN_ORDER_OUT)"

# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set order_file [file join [file dirname [info script]] pac_pin_order.tsv]
if {[info exists ::env(PIN_ORDER_PATH)] && $::env(PIN_ORDER_PATH) ne ""} {
    set order_file $::env(PIN_ORDER_PATH)
}
set columns {interface edge order pin direction layer x_um y_um}

# Place each pin of the pin order file at its position
set placed [dict create]
set edge_count [dict create]
set number 0
set stream [open $order_file]
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
        error "pins.tcl: $order_file line $number has [llength $fields] columns, not [llength $columns]"
    }
    lassign $fields interface edge order pin direction layer x y
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
        error "pins.tcl: $order_file line $number names $pin, which is no port of the design"
    }
    if {[dict exists $placed $pin]} {
        error "pins.tcl: $order_file line $number places $pin again, after line [dict get $placed $pin]"
    }
    if {$direction ne [string tolower [$bterm getIoType]]} {
        error "pins.tcl: $order_file line $number gives $pin as $direction, the design as [string tolower [$bterm getIoType]]"
    }
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        error "pins.tcl: $order_file line $number has no position in um for $pin: '$x' '$y'"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary

    # Check that the pin stands exactly there, since place_pin moves a pin onto the nearest track
    # and the nearest edge
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$center ne [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        error "pins.tcl: $order_file line $number puts $pin at $x $y um, which place_pin moved to\
            [lmap value $center { format %.3f [expr {double($value) / $dbu}] }] um"
    }
    switch $edge {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        default { error "pins.tcl: $order_file line $number has the edge '$edge', none of west, east, north, south" }
    }
    if {!$on_edge} {
        error "pins.tcl: $order_file line $number puts $pin at $x $y um, which is not on the $edge edge"
    }
    dict set placed $pin $number
    dict incr edge_count $edge
}
close $stream
dict for {edge count} $edge_count {
    puts "pins.tcl: $count pins on the $edge edge"
}

# Check that every signal port has its line
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins.tcl: $order_file has no line for [llength $missing] of the design's ports: [lrange $missing 0 9]"
}
puts "pins.tcl: [dict size $placed] pins placed from $order_file"

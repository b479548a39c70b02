# Macro row plan

namespace eval rows {
    # Pin channel before each macro, and the rows kept west of the first channel and east of a
    # group that does not end at the core edge: rows beside a macro need 14 um to get a tap,
    # and port registers lie within 10 um of their pins
    variable channel 6.0
    variable edge_stub 15.0
    variable least_gap 14.0
}

# The macros of one group, by master and instance path, in bank order
proc rows::group {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "rows.tcl: no $master under $pattern"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Width of a group with its channels, in microns
proc rows::width {macros} {
    variable channel
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width 0.0
    foreach inst $macros {
        set width [expr {$width + $channel + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    return $width
}

# Each group's macros and its span from the first channel's west edge to the last macro's east
# edge, in die coordinates. The south row has the vertex cache beside the intake at the west
# and the reorder queue beside the output merge at the east. The north row has the clip queue
# beside the classifier at the west and the polygon buffer beside the clip lanes, flush with
# the core's east edge. The gap in each row takes the north or south pins.
proc rows::plan {} {
    variable edge_stub
    variable least_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west [expr {double([$core xMin]) / $dbu}]
    set east [expr {double([$core xMax]) / $dbu}]

    set vertex_cache [rows::group fakeregfile_128x64 *u_vertex_cache*]
    set reorder_queue [rows::group fakeregfile_128x64 *u_reorder*]
    set clip_queue [rows::group fakeregfile_64x64 *u_clip_queue*]
    set polygon_buffer [rows::group fakeregfile_32x46 *u_polygon_buffer*]

    set plan [dict create]
    dict set plan vertex_cache [list south $vertex_cache [expr {$west + $edge_stub}]]
    dict set plan reorder_queue [list south $reorder_queue [expr {$east - $edge_stub - [rows::width $reorder_queue]}]]
    dict set plan clip_queue [list north $clip_queue [expr {$west + $edge_stub}]]
    dict set plan polygon_buffer [list north $polygon_buffer [expr {$east - [rows::width $polygon_buffer]}]]

    # Check the gaps between the groups of each row
    foreach {row first second} {south vertex_cache reorder_queue north clip_queue polygon_buffer} {
        lassign [dict get $plan $first] - macros start
        set gap [expr {[lindex [dict get $plan $second] 2] - $start - [rows::width $macros]}]
        if {$gap < $least_gap} {
            error "rows.tcl: the $row row leaves [format %.2f $gap] um between its groups"
        }
        dict set plan ${row}_gap [list [expr {$start + [rows::width $macros]}] [lindex [dict get $plan $second] 2]]
    }
    return $plan
}

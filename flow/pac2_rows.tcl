# Macro row plan of pac2

namespace eval rows {
    # Pin channel before each macro column, and the rows kept west of the first channel and east
    # of a group that does not end at the core edge, as in pac's plan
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
        error "pac2_rows.tcl: no $master under $pattern"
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

# Each group's row, macros, west edge of its first channel in die coordinates, and inset from its
# core edge in um: none for a group flush with the edge. The south row has the vertex cache beside
# the intake at the west and the reorder queue beside the output merge at the east, with the
# polygon buffer's bank 1 between them, its last macro against the reorder queue's first channel.
# The north row has the clip queue beside the classifier at the west and bank 0 of the polygon
# buffer at the east. Each bank is one row of macros with a pin channel each, because two tiers
# that share a channel a column left that channel and the mouths below it short of tracks. The
# gap in each row takes the north or south pins.
proc rows::plan {} {
    variable edge_stub
    variable least_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west [expr {double([$core xMin]) / $dbu}]
    set east [expr {double([$core xMax]) / $dbu}]

    set vertex_cache [rows::group fakeregfile_128x64 u_vertex_cache.*]
    set reorder_queue [rows::group fakeregfile_128x64 u_reorder.*]
    set clip_queue [rows::group fakeregfile_64x64 u_clip_queue.*]
    set polygon_bank0 [rows::group fakeregfile_32x46 u_clipper.u_polygon_buffer.*]
    set polygon_bank1 [rows::group fakeregfile_32x46 u_clipper.gen_second_bank.u_polygon_buffer.*]
    if {[llength $polygon_bank0] != [llength $polygon_bank1]} {
        error "pac2_rows.tcl: the polygon buffer's banks have [llength $polygon_bank0] and [llength $polygon_bank1] macros"
    }

    set plan [dict create]
    dict set plan vertex_cache [list south $vertex_cache [expr {$west + $edge_stub}] 0.0]
    set reorder_start [expr {$east - $edge_stub - [rows::width $reorder_queue]}]
    dict set plan reorder_queue [list south $reorder_queue $reorder_start 0.0]
    dict set plan polygon_buffer_bank1 [list south $polygon_bank1 [expr {$reorder_start - [rows::width $polygon_bank1]}] 0.0]
    dict set plan clip_queue [list north $clip_queue [expr {$west + $edge_stub}] 0.0]
    dict set plan polygon_buffer [list north $polygon_bank0 [expr {$east - [rows::width $polygon_bank0]}] 0.0]

    # Check the gaps between the groups of each row: the pin gap of at least the least gap, and
    # no overlap where bank 1 meets the reorder queue
    foreach {row first second least} {south vertex_cache polygon_buffer_bank1 least north clip_queue polygon_buffer least
            south polygon_buffer_bank1 reorder_queue none} {
        lassign [dict get $plan $first] - macros start
        set gap [expr {[lindex [dict get $plan $second] 2] - $start - [rows::width $macros]}]
        set floor [expr {$least eq "least" ? $least_gap : -1e-6}]
        if {$gap < $floor} {
            error "pac2_rows.tcl: $first and $second leave [format %.2f $gap] um between them"
        }
        if {$least eq "least"} {
            dict set plan ${row}_gap [list [expr {$start + [rows::width $macros]}] [lindex [dict get $plan $second] 2]]
        }
    }
    return $plan
}

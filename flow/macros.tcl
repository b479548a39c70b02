# Macro placement

source [file join [file dirname [info script]] rows.tcl]

# Place a group in a row from the west edge of its first channel, each macro behind its pin
# channel at the row's pitch, snapped down to the site grid, and block the channel for cells
proc place_group {row macros start} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set channel $rows::channel
    set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    set index 0
    foreach inst $macros {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set x [expr {floor(($start + $channel + $index * ($channel + $width)) / $site + 1e-6) * $site}]

        # North row hangs from the core's north edge, mirrored so that clock pins face the centre
        if {$row eq "north"} {
            set y [expr {double([$core yMax]) / $dbu - $height}]
            set orientation MX
        } else {
            set y [expr {double([$core yMin]) / $dbu}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        odb::dbBlockage_create $block \
            [expr {round(($x - $channel) * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x * $dbu)}] [expr {round(($y + $height) * $dbu)}]
        puts "macros.tcl: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
        incr index
    }
}

# Place the four groups
set plan [rows::plan]
foreach group {vertex_cache reorder_queue clip_queue polygon_buffer} {
    place_group {*}[dict get $plan $group]
}

# Every macro must belong to a group
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macros.tcl: [$inst getName] of [[$inst getMaster] getName] belongs to no group"
    }
}

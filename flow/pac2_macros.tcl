# Macro placement of pac2

source [file join [file dirname [info script]] pac2_rows.tcl]

# Shift a macro's origin by less than a track so that its pins lie on the tracks of their layer
# and midway between two tracks of the layer above, away from the core edge, as pac's placement
# does (flow/macros.tcl gives the reason)
proc snap_to_pin_tracks {master x y orientation upward} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set layer [$shape getTechLayer]
    set pin_x [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}]
    if {$orientation eq "MX"} {
        set pin_y [expr {$y + [$master getHeight] - ([$shape yMin] + [$shape yMax]) / 2}]
    } else {
        set pin_y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set off [expr {($pin_y - $origin) % $step}]
    set y [expr {$upward ? $y + ($step - $off) % $step : $y - $off}]
    set above [[$layer getUpperLayer] getUpperLayer]
    lassign [[$block findTrackGrid $above] getGridPatternX 0] origin count step
    set x [expr {$x - ($pin_x - $origin - $step / 2) % $step}]
    return [list $x $y]
}

# Place a group in a row from the west edge of its first channel, each macro behind its pin
# channel with its pins on tracks, and block the channel for cells
proc place_group {row macros start inset} {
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
            set y [expr {[$core yMax] - [$master getHeight]}]
            set orientation MX
        } else {
            set y [$core yMin]
            set orientation R0
        }
        lassign [snap_to_pin_tracks $master [expr {round($x * $dbu)}] $y $orientation [expr {$row eq "south"}]] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        odb::dbBlockage_create $block \
            [expr {round(($x - $channel) * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x * $dbu)}] [expr {round(($y + $height) * $dbu)}]
        puts "pac2_macros.tcl: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
        incr index
    }
}

# Place the groups
set plan [rows::plan]
foreach group {vertex_cache polygon_buffer_bank1 reorder_queue clip_queue polygon_buffer} {
    place_group {*}[dict get $plan $group]
}

# Every macro must belong to a group, and no two macros may overlap
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "pac2_macros.tcl: [$inst getName] of [[$inst getMaster] getName] belongs to no group"
        }
        lappend macros $inst
    }
}
foreach one $macros {
    set box [$one getBBox]
    foreach other $macros {
        set second [$other getBBox]
        if {$one ne $other && [$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
            [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            error "pac2_macros.tcl: [$one getName] overlaps [$other getName]"
        }
    }
}
puts "pac2_macros.tcl: [llength $macros] macros placed"

# Detailed routing set-up

# Block the M5 track just behind each register file's pins. The macro's M4 supply rails start
# 24 nm behind its pins, so a via on that track reaches them with its M4 enclosure, while a via
# on the track in front of a pin, or a wire on M4, meets the pin alone. The strip is one track
# wide, so it asks no more than minimum spacing of the wires beside it.
set block [ord::get_db_block]
set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set above [[[$shape getTechLayer] getUpperLayer] getUpperLayer]
    lassign [[$block findTrackGrid $above] getGridPatternX 0] origin count step
    set center [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
    set track [expr {$center + $step - ($center - $origin) % $step}]
    set half [expr {[$above getWidth] / 2}]
    odb::dbObstruction_create $block $above [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]
    incr strips
}
puts "route_setup.tcl: $strips register files with the $step-unit track behind their pins blocked"

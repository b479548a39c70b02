# Tap and end cap cells

# Cut the rows one site row clear of the macros. Row pieces under 14 um would get no tap in
# reach, so they are dropped.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.27 \
    -halo_width_y 0.27 \
    -row_min_width 14

# Cut the rows at each pin channel too, which carries wires only. A macro halo can't do it,
# because it would be as wide on the east side, so the channel's blockage marks the cut, and
# the tap cells that fell into it go with it.
proc cut_rows_at_channels {} {
    set block [ord::get_db_block]
    set cut_rows 0
    set removed 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        foreach inst [$block getInsts] {
            set type [[$inst getMaster] getType]
            if {![string match CORE_WELLTAP $type] && ![string match ENDCAP* $type]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
                [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        foreach row [$block getRows] {
            set bounds [$row getBBox]
            if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] ||
                [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} {
                continue
            }
            set site [$row getSite]
            set step [$row getSpacing]
            set name [$row getName]
            set orient [$row getOrient]
            set y [$bounds yMin]
            set west_sites [expr {([$box xMin] - [$bounds xMin]) / $step}]
            set east_start [expr {[$bounds xMin] + int(ceil(double([$box xMax] - [$bounds xMin]) / $step)) * $step}]
            set east_sites [expr {([$bounds xMax] - $east_start) / $step}]
            set west_start [$bounds xMin]
            odb::dbRow_destroy $row
            if {$west_sites > 0} {
                odb::dbRow_create $block ${name}_west $site $west_start $y $orient HORIZONTAL $west_sites $step
            }
            if {$east_sites > 0} {
                odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
            }
            incr cut_rows
        }
    }
    puts "tapcell.tcl: $cut_rows rows cut at the pin channels, $removed tap cells removed there"
}

cut_rows_at_channels

# Hand-off views of the routed block

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set out $::env(VIEW_DIR)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "pac"}]

# Netlist without the physical cells: taps, fillers and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$name.v

# Abstract: pins, and the layers from M1 to M8 blocked over the outline. The chip's M9 straps
# may cross the block on the tracks of its M9 pins, so M9 and the layers below M1 are left out.
write_abstract_lef -bloat_occupied_layers $out/$name.lef.full
set in [open $out/$name.lef.full]
set lef [open $out/$name.lef w]
set in_obstruction 0
set keep 1
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [regexp {^M[1-8]$} $layer]
    }
    if {$keep} {
        puts $lef $line
    }
}
close $in
close $lef
file delete $out/$name.lef.full

# Pin order: each edge from its start (north end of the side edges, west end of the others)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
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
set pins [open $out/$name.pins w]
puts $pins "# Paikauhale-PAC pin order. One line a signal pin, each edge in order from its start: the"
puts $pins "# north end of the west and east edges, the west end of the north and south edges. Columns:"
puts $pins "# edge, position on the edge from 1, pin, direction, layer, x and y of the pin's center in um."
foreach edge {west east north south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row - - name direction layer x y
        puts $pins [join [list $edge [incr order] $name $direction $layer $x $y] "\t"]
    }
}
close $pins
puts "write_views.tcl: netlist, abstract and [llength $rows] pins written to $out"

# Grid resistance by layer

# Drop at each macro with the whole grid, then with one layer or via level at a thousandth of its
# resistance at a time. The fall in a macro's drop is that level's share of the grid resistance
# between the M9 straps and the macro, at the workload's cell powers.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Build another grid on the same placement where one is given. The placement's signal wires stay,
# and only the supply nets' own shapes are replaced.
if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    source $::env(GRID_PDN)
    pdngen
    puts "grid_resistance.tcl: grid of $::env(GRID_PDN) built on the layout"
}

# Sheet resistance of each metal from the platform's wire settings (kilohms a micron at the
# layer's minimum width) and each via's resistance a cut. The platform gives M8 and M9 none, so
# they take M7's sheet resistance, as the layers of one thickness in the kit's rules.
array set ohms {}
set settings [open $::env(GRID_LAYER_RC)]
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [$tech findLayer $name]
        set ohms($name) [expr {$kilohms * 1000.0 * [$layer getWidth] / $dbu}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set ohms($name) [expr {$kilohms * 1000.0}]
    }
}
close $settings
foreach name {M8 M9} {
    set ohms($name) $ohms(M7)
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![info exists ohms($name)]} {
        error "grid_resistance.tcl: no resistance for $name in $::env(GRID_LAYER_RC)"
    }
    [$tech findLayer $name] setResistance $ohms($name)
}

# Cell powers from sign-off's power table, and each register file's own power on top
set table [open $::env(GRID_POWER)]
gets $table header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
    error "grid_resistance.tcl: $::env(GRID_POWER) is not a power table by instance"
}
set powered 0
set total 0.0
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[string match fakeregfile_* [lindex $fields 1]]} {
        set watts [expr {$watts + $::env(GRID_MACRO_WATTS)}]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "grid_resistance.tcl: $name of the power table is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    incr powered
}
close $table
if {$powered != [llength [$block getInsts]]} {
    error "grid_resistance.tcl: the power table gives $powered of [llength [$block getInsts]] instances"
}
puts "grid_resistance.tcl: $powered instances, [format %.2f [expr {$total * 1e3}]] mW"

# Sources along every M9 strap of the net and its M9 pins, a point every strap width, as the
# chip's grid above would feed them
set supply $::env(GRID_SUPPLY)
set net [$block findNet VDD]
set sources [open sources.csv w]
set points 0
set straps {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps $box
        }
    }
}
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps $box
            }
        }
    }
}
set seen {}
foreach box $straps {
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $seen $key]} {
        continue
    }
    dict set seen $key 1
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    for {set y [expr {[$box yMin] / double($dbu) + $width / 2}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + $width}]} {
        puts $sources "$x, $y, $width, $supply"
        incr points
    }
}
close $sources
if {$points == 0} {
    error "grid_resistance.tcl: VDD has no M9 strap"
}
puts "grid_resistance.tcl: $points source points on the M9 straps"

# Worst drop at each macro and at the standard cells, from the voltage file of one solution
proc solve {label} {
    analyze_power_grid -net VDD -vsrc sources.csv -voltage_file voltage.csv
    set stream [open voltage.csv]
    gets $stream header
    set worst() 0.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ","] inst terminal layer x y volts
        set inst [string map {\\ {}} $inst]
        set drop [expr {$::env(GRID_SUPPLY) - $volts}]
        set key [expr {[string match *u_macro $inst] ? $inst : ""}]
        if {![info exists worst($key)] || $drop > $worst($key)} {
            set worst($key) $drop
        }
    }
    close $stream
    puts "grid_resistance.tcl: $label solved, worst cell drop [format %.3f [expr {$worst() * 1e3}]] mV"
    return [array get worst]
}

set levels [split $::env(GRID_LEVELS) " "]
array set base [solve whole]
set results {}
foreach level $levels {
    [$tech findLayer $level] setResistance [expr {$ohms($level) / 1000.0}]
    lappend results $level [solve $level]
    [$tech findLayer $level] setResistance $ohms($level)
}

# One row a macro and one for the standard cells: drop in mV with the whole grid and the fall in
# drop with each level at a thousandth
set report [open $::env(GRID_REPORT) w]
puts $report "instance\tdrop_mV\t[join [lmap level $levels { string cat $level _mV }] \t]"
foreach key [lsort -dictionary [array names base]] {
    set row [list [expr {$key eq "" ? "cells" : $key}] [format %.3f [expr {$base($key) * 1e3}]]]
    foreach {level solution} $results {
        lappend row [format %.3f [expr {($base($key) - [dict get $solution $key]) * 1e3}]]
    }
    puts $report [join $row \t]
}
close $report
puts "grid_resistance.tcl: [array size base] rows written to $::env(GRID_REPORT)"

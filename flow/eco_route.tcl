# Metal-only ECO route in a scratch session

# Read the kit and the start layout. The start is read as DEF, since reading its database in
# this session crashes.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# Block again what the flow's routing set-up blocks, which the final DEF no longer holds
source $::env(ECO_ROUTE_SETUP)

# Apply the plan's connections: instance, pin and new net, or no net to leave the pin open
set changed {}
set added {}
set lost {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign [split $line "\t"] inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_route.tcl: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_route.tcl: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict set lost [$old getName] 1
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            dict set added $net_name 1
        }
        $iterm connect $net
        dict set changed $net_name 1
    }
}
close $plan
puts "eco_route.tcl: [dict size $changed] changed nets, [dict size $added] of them new"

# Every changed net must be a signal net off the held layers, so that routing it again changes
# nothing above the route's top layer
set top_layer [[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wired {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
        error "eco_route.tcl: changed net $name is special or of type [$net getSigType]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    dict set wired $name 1
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            error "eco_route.tcl: changed net $name has wiring on [$layer getName], above $::env(ECO_TOP_LAYER)"
        }
    }
}

# Hold every other net, clock nets included, as special wiring with its own shapes. The router
# moves any regular wire that is in its way, whatever its wire type or dont_touch say.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route.tcl: $held nets held as special wiring, $shapes shapes"

# Route the changed nets on the ECO's layers alone. A net that lost a pin is routed afresh, since
# its old wiring still reaches that pin, and one that only gained pins keeps its wiring and gets
# a branch.
dict for {name -} $wired {
    if {[dict exists $lost $name]} {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
}
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) \
    -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) 0.25
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(ECO_REPORT_DIR)/eco_route_check.rpt -verbose 0
set check [open $::env(ECO_REPORT_DIR)/eco_route_check.rpt]
set violations [regexp -all {violation type} [read $check]]
close $check
puts "eco_route.tcl: $violations router violations left"

# Check each changed net's new wiring: routed if it has two pins or more, and below the top layer
set report [open $::env(ECO_CHANGED) w]
set faults 0
dict for {name -} $changed {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    set wire [$net getWire]
    set layers {}
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            dict set layers [$layer getName] 1
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                puts "eco_route.tcl: $name has new wiring on [$layer getName]"
                incr faults
            }
        }
        dict set wired $name 1
    } elseif {$pins > 1} {
        puts "eco_route.tcl: $name with $pins pins has no wiring"
        incr faults
    }
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set kind [expr {[dict exists $added $name] ? "new" : "changed"}]
    puts $report [join [list $name $kind $pins [format %.2f $length] [join [lsort [dict keys $layers]] ,]] "\t"]
    puts [format "eco_route.tcl: %-60s %-7s %2d pins %8.2f um  %s" $name $kind $pins $length [join [lsort [dict keys $layers]] ,]]
}
close $report
puts "eco_route.tcl: [dict size $wired] of the [dict size $changed] changed nets have wiring before or after the ECO"
if {$faults || $violations} {
    error "eco_route.tcl: $faults wiring faults and $violations router violations on the changed nets"
}

write_def $::env(ECO_ROUTED_DEF)
puts "eco_route.tcl: wrote $::env(ECO_ROUTED_DEF)"

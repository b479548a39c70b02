# Metal-only ECO plan on spare cells

# Read the start layout with the slow corner's views and its parasitics
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set min_slack $::env(ECO_MIN_SLACK)
set prefix $::env(ECO_NAME)
source $::env(ECO_DEFINITION)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_plan.tcl: no instance $name"
    }
    return $inst
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Highest routing layer that a net's wiring reaches, 0 for none
proc top_level_of {net} {
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    set level 0
    set wire [$net getWire]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc setup_slack {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] slack_max]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco_plan.tcl: [$inst getName] has no output"
}

set plan {}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Swap the output nets of each revision bit's two tie cells
foreach bit $revision_bits {
    set high [[find_inst $bit.u_high] findITerm H]
    set low [[find_inst $bit.u_low] findITerm L]
    set high_net [$high getNet]
    set low_net [$low getNet]
    foreach net [list $high_net $low_net] {
        if {$net ne "NULL" && [top_level_of $net] > $top_level} {
            error "eco_plan.tcl: revision net [$net getName] has wiring above $::env(ECO_TOP_LAYER)"
        }
    }
    lappend plan [list [[$high getInst] getName] H [net_name $low_net]]
    lappend plan [list [[$low getInst] getName] L [net_name $high_net]]
    set gap [distance [center [$high getInst]] [center [$low getInst]]]
    puts [format "eco_plan.tcl: revision bit %s: net %s moves from the low tie cell to the high one, %.2f um apart" \
        $bit [net_name $low_net] [expr {$gap / $microns}]]
}

# Cone of the register's next state, back to registers, ports and tie cells
set old [find_inst $register]
set cone {}
set todo [list [[$old findITerm D] getNet]]
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]] \
            || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend todo [$input getNet]
            }
        }
    }
}

# Functional loads of the register: every load of its QN but the scan chain's next flop and its
# own next-state logic, which stay with it
set old_output [$old findITerm QN]
set old_net [$old_output getNet]
set moved {}
foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $cone [$inst getName]]} {
        continue
    }
    lappend moved $iterm
}
if {![llength $moved]} {
    error "eco_plan.tcl: $register drives no functional load"
}
puts "eco_plan.tcl: $register has [dict size $cone] cells of next-state logic and [llength $moved] functional loads"

# Hold the register's paths, and those of the nets that the new logic taps, to the minimum setup
# slack, since spare gates cannot be buffered once the base layers are held
set slacks [list "$register D" [setup_slack $old D] "$register QN" [setup_slack $old QN]]
set signal_net {}
set points {}
foreach iterm $moved {
    lappend points [center [$iterm getInst]]
}
foreach {signal source} $inputs {
    lassign $source inst_name pin
    set inst [find_inst $inst_name]
    set net [[$inst findITerm $pin] getNet]
    dict set signal_net $signal [$net getName]
    lappend slacks "$signal ($inst_name $pin)" [setup_slack $inst $pin]
    lappend points [center $inst]
}
set low_slack 0
foreach {what slack} $slacks {
    puts [format "eco_plan.tcl: setup slack %7.1f ps at %s" $slack $what]
    if {$slack < $min_slack} {
        set low_slack 1
    }
}
if {$low_slack} {
    error "eco_plan.tcl: a path of the rebuilt register or a tapped net has less than $min_slack ps of setup slack"
}

# Nets that the ECO routes again must stay below the held layers
foreach net [concat [list $old_net] [lmap {signal name} $signal_net {$block findNet $name}]] {
    if {[top_level_of $net] > $top_level} {
        error "eco_plan.tcl: [$net getName] has wiring above $::env(ECO_TOP_LAYER); choose another register"
    }
}

# Place of the loads and the tapped registers, around which the spares are taken
set reference [centroid $points]

# Spare cells by cluster and kind. A gate is free while its output is open and every input is on
# its cluster's tie net, and a flop while its D is; either is taken only if the nets that it would
# change stay below the held layers.
set kinds {buf {^BUFx} inv {^INVx[12]_} nand2 {^NAND2x} nor2 {^NOR2x} aoi22 {^AOI22x} oai22 {^OAI22x}
    xor2 {^XOR2x} flop {^SDFHx}}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    dict set core_flops [get_full_name $cell] 1
}
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set free {}
set cluster_places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_.*)_[^_]+_[0-9]+$} $name -> cluster]} {
        continue
    }
    dict lappend cluster_places $cluster [center $inst]
    set master [[$inst getMaster] getName]
    set kind ""
    dict for {candidate pattern} $kinds {
        if {[regexp $pattern $master]} {
            set kind $candidate
            break
        }
    }
    if {$kind eq ""} {
        continue
    }
    set usable 1
    if {$kind eq "flop"} {
        set usable [expr {[on_tie [$inst findITerm D]] && [dict exists $core_flops $name]
            && [top_level_of [[$inst findITerm QN] getNet]] <= $top_level}]
        set tie [[$inst findITerm D] getNet]
    } else {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            set usable 0
        }
        set tie NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set usable [expr {$usable && [on_tie $iterm]}]
                set tie [$iterm getNet]
            }
        }
    }
    if {$usable && [top_level_of $tie] <= $top_level} {
        dict lappend free $kind $inst
    }
}
if {![dict size $cluster_places]} {
    error "eco_plan.tcl: the start layout has no spare cells"
}
set cluster_center {}
dict for {cluster places} $cluster_places {
    dict set cluster_center $cluster [centroid $places]
}
puts "eco_plan.tcl: [dict size $cluster_places] spare clusters, free spares: [join [lmap {kind insts} $free {format {%s %d} $kind [llength $insts]}] {, }]"

# Take the free spare of a kind in the cluster nearest a place
proc take_spare {kind reference} {
    global free cluster_center
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        error "eco_plan.tcl: no free spare of kind $kind"
    }
    set best ""
    foreach inst [dict get $free $kind] {
        regexp {^(spare_.*)_[^_]+_[0-9]+$} [$inst getName] -> cluster
        set cost [list [distance [dict get $cluster_center $cluster] $reference] [distance [center $inst] $reference]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] \
            || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $inst
            set best_cost $cost
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# Map the next-state logic onto spares near the loads. A gate that reads existing nets alone, such
# as a tap buffer, is taken near their drivers instead.
set flop [take_spare flop $reference]
set state_net [[$flop findITerm QN] getNet]
if {$state_net eq "NULL"} {
    dict set signal_net state ${prefix}_state
    lappend plan [list [$flop getName] QN ${prefix}_state]
} else {
    dict set signal_net state [$state_net getName]
}
set used_clusters {}
set mapped {}
foreach {signal kind pins} $gates {
    set drivers {}
    foreach {pin source} $pins {
        if {[dict exists $inputs $source]} {
            lappend drivers [center [find_inst [lindex [dict get $inputs $source] 0]]]
        } else {
            set drivers {}
            break
        }
    }
    set place [expr {[llength $drivers] ? [centroid $drivers] : $reference}]
    set spare [take_spare $kind $place]
    dict set signal_net $signal ${prefix}_$signal
    lappend mapped $signal $spare $pins
    regexp {^(spare_.*)_[^_]+_[0-9]+$} [$spare getName] -> cluster
    dict set used_clusters $cluster 1
    puts [format "eco_plan.tcl: %-10s %-6s on %s (%s), %.1f um from the loads, %.1f um from its place" $signal $kind \
        [$spare getName] [[$spare getMaster] getName] [expr {[distance [center $spare] $reference] / $microns}] \
        [expr {[distance [center $spare] $place] / $microns}]]
}
regexp {^(spare_.*)_[^_]+_[0-9]+$} [$flop getName] -> cluster
puts [format "eco_plan.tcl: state      flop   on %s (%s), %.1f um from the loads" [$flop getName] \
    [[$flop getMaster] getName] [expr {[distance [center $flop] $reference] / $microns}]]
puts "eco_plan.tcl: gates in [dict size $used_clusters] clusters ([join [dict keys $used_clusters] {, }]), flop in $cluster"

# Connections: gate inputs and outputs, the flop's D, and the register's loads onto the flop's QN
foreach {signal spare pins} $mapped {
    foreach {pin source} $pins {
        if {![dict exists $signal_net $source]} {
            error "eco_plan.tcl: gate $signal reads $source, which is neither an input, the state nor a gate"
        }
        lappend plan [list [$spare getName] $pin [dict get $signal_net $source]]
    }
    lappend plan [list [$spare getName] [[[output_iterm $spare] getMTerm] getName] [dict get $signal_net $signal]]
}
lappend plan [list [$flop getName] D [dict get $signal_net $next_state]]
foreach iterm $moved {
    lappend plan [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict get $signal_net state]]
}

set out [open $::env(ECO_PLAN) w]
foreach row $plan {
    puts $out [join $row "\t"]
}
close $out
puts "eco_plan.tcl: [llength $plan] connections written to $::env(ECO_PLAN)"

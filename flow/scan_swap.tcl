# Scan flop swap

# Replace each plain flop by the mux-D scan flop of the same drive. Both give on QN the
# complement of what they sampled, so D, CLK and QN keep their nets.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
        error "scan_swap.tcl: the port scan_en is missing or unconnected"
    }
    set enable [$enable_port getNet]

    set swapped 0
    set others {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> drive]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                lappend others "[$inst getName] ($master)"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]

        # Record the connections, then build the scan flop under the same name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }

    if {$swapped == 0} {
        error "scan_swap.tcl: the design has no flop to swap"
    }
    if {[llength $others]} {
        error "scan_swap.tcl: registers without a scan twin: [lrange $others 0 9]"
    }
    puts "scan_swap.tcl: $swapped flops swapped for scan flops, enable on [$enable getName]"
}

# Join the test enable of every clock gate that synthesis tied low to scan_en, so that shift
# clocks the registers behind every gate, and remove the tie cells left without a load
proc join_gate_test_enables {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set joined 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq "NULL"} {
            error "scan_swap.tcl: the clock gate [$inst getName] has no test enable"
        }
        if {[$net getName] eq [$enable getName]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![string match TIELO* [[$driver getMaster] getName]]} {
                    error "scan_swap.tcl: the test enable of [$inst getName] comes from [$driver getName], no tie-low cell"
                }
                dict set ties [$driver getName] $driver
            }
        }
        $test_enable disconnect
        $test_enable connect $enable
        incr joined
    }
    set removed 0
    dict for {name tie} $ties {
        set net [[$tie findITerm L] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "scan_swap.tcl: $joined clock gate test enables joined to [$enable getName], $removed tie cells removed"
}

swap_scan_flops
join_gate_test_enables

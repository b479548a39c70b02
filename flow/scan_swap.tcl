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

swap_scan_flops

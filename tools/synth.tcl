# Synthesis with gatesyn

# Settings from the make include
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}
set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
file mkdir $out $out/reports

# Libraries, the register files last so that the kit's ps and fF set the units
set_thread_count [setting SYNTH_THREADS]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS] {*}[setting SYNTH_MACRO_LIBS]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
flow_source [setting SYNTH_WIRE_RC]

# Tie cells and port buffers of the primary threshold
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the RTL under its own name and polarity, so that the netlist pairs with
# the RTL register by register and the placed tap cells keep their names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the units apart in names only, so the cells can be counted by unit
set_keep_hierarchy -all -across
set_flatten_separator .

# Sources; the register file models are not read, since the macros come from Liberty
# Defines of another configuration, such as a lane count, when the design file names them
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top -ignore_assertions {*}$defines {*}[setting SYNTH_SOURCES]
link_design $top

# Keep every clock gate that the RTL instantiates, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock gates in place of the enable multiplexers of register banks. Gates hold 11 to 32
# registers, so the tree builder puts a tree behind each, and none goes behind a gate of the
# RTL. The listed registers keep their multiplexers. Each gate's test enable is tied low here
# and joined to scan_en with the scan flops after the floorplan.
set ungated {}
set stream [open [setting SYNTH_UNGATED]]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(#|$)} $line]} {
        lappend ungated [string trim $line]
    }
}
close $stream
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits 11 -max_bits 32 -not_behind_gates -except $ungated
puts "synth.tcl: [llength $ungated] register patterns kept off the inferred clock gates"

# Build
synthesize -stages $out/synth_stages
report_results > $out/reports/synth_results.txt
report_results
report_cell_usage > $out/reports/synth_cells.txt
report_cell_usage -flat > $out/reports/synth_cells_flat.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# Parasitics of the routed block

# Read the kit's views and the final DEF
foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# Take each via's resistance from the platform's wire settings (in kilohms there), since the
# technology LEF gives its cut layers none
set settings [open $::env(SPEF_LAYER_RC)]
set vias 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $settings
if {$vias == 0} {
    error "write_spef.tcl: no via resistance in $::env(SPEF_LAYER_RC)"
}

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RCX_RULES)
write_spef $::env(SPEF_OUT)
puts "write_spef.tcl: parasitics of [llength [[ord::get_db_block] getNets]] nets written to $::env(SPEF_OUT), with $vias via resistances"

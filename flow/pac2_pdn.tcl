# Power grid of pac2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid as pac's, so that the M9 supply pins (1.6 um every 10.8 um) are pac's own
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Signal-layer straps, M5 at half the pitch of M6 for the rails under the densest logic
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0

# Power-only straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0

# Vias. V6 arrays take a cut pitch of 0.078 um and V8 arrays one of 0.114 um, since the
# generated arrays break the deck's V6 spacing and the GDS merge.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Vertex cache, clip queue and reorder queue: M5 straps across each macro's M4 rails, joined to
# the core's M6 straps
define_pdn_grid -name large_files -macro -cells {fakeregfile_(128x64|64x64)} -voltage_domains CORE \
    -orient {R0 MX} -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid large_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.5
add_pdn_connect -grid large_files -layers {M4 M5}
add_pdn_connect -grid large_files -layers {M5 M6}

# Polygon buffer files. Each draws the same 2 mW as a vertex cache file from a third of its
# area, and on layout P3 their M5 straps, M6 and M7 carried most of the drop between the M9
# straps and the file (4.9 mV against 1.0 mV at the larger files). M6 and M7 stand here at half
# the core's pitch, so that each M5 strap runs at most 1.35 um to an M6 strap and each M6 strap
# at most 1.35 um to an M7 strap.
define_pdn_grid -name small_files -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
    -orient {R0 MX} -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid small_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.5
add_pdn_stripe -grid small_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.863
add_pdn_stripe -grid small_files -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.65
add_pdn_connect -grid small_files -layers {M4 M5}
add_pdn_connect -grid small_files -layers {M5 M6}
add_pdn_connect -grid small_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid small_files -layers {M7 M8}

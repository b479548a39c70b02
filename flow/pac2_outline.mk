# Outline of pac2

# Written by flow/outline.py by the outline rule (53% at 1.6:1, scan flops counted) from pac2's
# first synthesized netlist, synth.v with sha256 18f7a947fd7a...
# 103057 cells of 16995.7 um2 with scan flops, 28 macros of 5128.5 um2
export DIE_AREA = 0 0 262.278 163.89
export CORE_AREA = 1.728 1.080 260.550 162.810
export OUTLINE_CELL_AREA = 22124.226

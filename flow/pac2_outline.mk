# Outline of pac2

# Written by flow/outline.py by the outline rule (53% at 1.6:1, scan flops counted) from pac2's
# synthesized netlist with the decode of w in the vertex port, synth.v with sha256 758d4570a019...
# 103258 cells of 17035.4 um2 with scan flops, 28 macros of 5128.5 um2
export DIE_AREA = 0 0 262.278 163.89
export CORE_AREA = 1.728 1.080 260.550 162.810
export OUTLINE_CELL_AREA = 22163.869

# Frozen outline, written by flow/outline.py from the synthesized netlist of the RTL of release
# 1.0 (commit 904aeb4) with the clock gates of release 1.1
# 65228 cells of 10945.4 um2 with scan flops, 21 macros of 4413.5 um2
export DIE_AREA = 0 0 219.078 136.89
export CORE_AREA = 1.728 1.080 217.350 135.810
export OUTLINE_CELL_AREA = 15358.897

# Frozen outline, written by flow/outline.py from the synthesized netlist of the RTL at commit e68b65c
# 68700 cells of 11416.2 um2 with scan flops, 21 macros of 4413.5 um2
export DIE_AREA = 0 0 222.534 139.05
export CORE_AREA = 1.728 1.080 220.806 137.970
export OUTLINE_CELL_AREA = 15829.627

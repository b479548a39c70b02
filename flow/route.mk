# Routing and finishing settings

# Routing. ASAP7 has no antenna rules, so antenna repair is left out.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_setup.tcl

# Hold repair of the routed database in mode shift
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/pac_shift.sdc

# Finishing: filler cells in every row gap, no metal density fill, and empty layouts for the
# register files, whose kit views have none
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_setup.tcl
export GDS_ALLOW_EMPTY = fakeregfile.*

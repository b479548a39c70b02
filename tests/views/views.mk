# Checks of the hand-off views

ifeq ($(origin corner_libs),undefined)
$(error tests/views/views.mk takes the kit's views and tools from flow.mk: include flow.mk first)
endif

# The views are checked where they stand and never rebuilt, so no rule here names them as
# prerequisites. Each script fails on a missing input instead.
VIEW_CHECK_DIR ?= build/viewcheck
VIEW_DESIGN ?= pac
export VIEW_DESIGN
VIEW_GDS ?= $(VIEW_DIR)/pac.gds
VIEW_LEF ?= $(VIEW_DIR)/pac.lef
VIEW_NETLIST ?= $(VIEW_DIR)/pac.v
VIEW_SPEF ?= $(VIEW_DIR)/pac.spef
VIEW_FUNC_SDC ?= $(VIEW_DIR)/pac_func_CORNER.sdc
VIEW_SHIFT_SDC ?= $(VIEW_DIR)/pac_shift_CORNER.sdc
VIEW_LIBERTY_SS ?= $(VIEW_DIR)/pac_SS.lib
VIEW_LIBERTY_FF ?= $(VIEW_DIR)/pac_FF.lib

# Sign-off's results for the same layout
VIEW_SIGNOFF_DIR ?= build/signoff/pac
VIEW_SIGNOFF_REPORT ?= $(VIEW_SIGNOFF_DIR)/report.json
VIEW_SIGNOFF_TIMING ?= $(VIEW_SIGNOFF_DIR)/timing

# Top constraints of the model check
VIEW_TOP_SDC ?= $(PROJECT_ROOT)/tests/views/top.sdc

# Tools and tolerances. OpenSTA times the netlist view because the layout tool counts an output
# delay from the reference register's early arrival in setup and its late one in hold, the reverse
# of sign-off, which put its output slacks about 30 ps below sign-off's (tools/README.rst).
STA ?= sta
VIEW_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_TIME_TOLERANCE ?= 5
VIEW_PIN_TOLERANCE ?= 0.005

# Run the three checks one after another, with make -k to see all of them when one fails. Each
# starts up to four timing sessions of its own, so leave -j out.
.PHONY: check-views check-views-top check-views-reload check-views-gds
check-views: check-views-top check-views-reload check-views-gds

# Block timing model in a top with a register on each link pin
check-views-top:
	@$(PYTHON) $(PROJECT_ROOT)/tests/views/check_top.py --layout-tool "$(LAYOUT_TOOL)" --sta "$(STA)" \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --block-lef $(VIEW_LEF) \
	    --netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) --sdc $(subst CORNER,SS,$(VIEW_FUNC_SDC)) --top-sdc $(VIEW_TOP_SDC) \
	    --corner SS=$(VIEW_LIBERTY_SS) --corner FF=$(VIEW_LIBERTY_FF) \
	    --kit-libraries "SS=$(call corner_libs,SS)" --kit-libraries "FF=$(call corner_libs,FF)" \
	    --signoff-facts SS=$(VIEW_SIGNOFF_TIMING)/func/SS/sta.tsv \
	    --signoff-facts FF=$(VIEW_SIGNOFF_TIMING)/func/FF/sta.tsv \
	    --signoff-report $(VIEW_SIGNOFF_REPORT) --tolerance $(VIEW_TIME_TOLERANCE) \
	    --out $(VIEW_CHECK_DIR)/top

# Netlist and parasitics timed again with the released constraints, one corner a session
check-views-reload:
	@$(PYTHON) $(PROJECT_ROOT)/tests/views/check_reload.py --sta "$(STA)" \
	    --netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) \
	    --mode func=$(VIEW_FUNC_SDC) --mode shift=$(VIEW_SHIFT_SDC) \
	    --kit-libraries "SS=$(call corner_libs,SS)" --kit-libraries "FF=$(call corner_libs,FF)" \
	    --signoff-timing $(VIEW_SIGNOFF_TIMING) --signoff-report $(VIEW_SIGNOFF_REPORT) \
	    --tolerance $(VIEW_TIME_TOLERANCE) --out $(VIEW_CHECK_DIR)/reload

# Top cell, outline and pin labels of the GDS against the LEF
check-views-gds:
	@$(PYTHON) $(PROJECT_ROOT)/tests/views/check_gds.py --gds $(VIEW_GDS) --lef $(VIEW_LEF) --cell $(VIEW_DESIGN) \
	    --layer-map $(VIEW_LAYER_MAP) --tolerance $(VIEW_PIN_TOLERANCE)

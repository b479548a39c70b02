# Synthesis and layout flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(PROJECT_ROOT)/tools/tools.mk

# The two-lane derivative pac2 builds beside pac with its own design file, settings, outline, pin
# order and scripts: make -f flow.mk PAC2=1 TARGET, or make pac2-TARGET. Any variable given on
# the command line, such as PAC_BUILD for a trial folder, still wins.
ifeq ($(PAC2),1)
PAC_BUILD ?= build/pac2
DESIGN_JSON ?= designs/pac2.json
SYNTH_TOP ?= pac2
DESIGN_NAME ?= pac2
FLOW_CONFIG ?= flow/pac2_config.mk
OUTLINE_MK ?= flow/pac2_outline.mk
PIN_ORDER ?= flow/pac2_pin_order.tsv
ROWS_TCL ?= flow/pac2_rows.tcl
# The setup link's pins in slots of 0.192 um, twice pac's, because its port nets overflowed the
# rows beside its pins on the east edge
PIN_ORDER_SETUP_SLOT ?= 0.192
FLOORPLAN_INPUTS ?= flow/floorplan_setup.tcl flow/pac2_rows.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/pac2_macros.tcl flow/tapcell.tcl flow/pac2_pdn.tcl
PLACE_INPUTS ?= flow/pac2_port_regions.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/wire_rc.tcl
CHECK_DESIGN ?= pac2
SPARE_TIES ?= by_input
SIGNOFF_CONFIG ?= signoff/pac2.toml
CTS_INPUTS ?= flow/pac2_cts_setup.tcl flow/pac2_cts_repair.tcl flow/pac2_clock_trunk.tcl
LAYOUT_CTS_OPTIONS := $(LAYOUT_CTS_OPTIONS_PAC2)
endif

.PHONY: pac2-%
pac2-%:
	$(MAKE) --no-print-directory -f $(FLOW_MK) PAC2=1 $*

FLOW_THREADS ?= 8
PAC_BUILD ?= build/pac
DESIGN_NAME ?= pac
PYTHON ?= python3

# Content stamps of the checkout's inputs. A stage depends on its inputs' stamps, and a stamp is
# rewritten only when its file's content changes, so a new checkout over a kept build reruns
# nothing. The stamps are brought up to date when make reads this file, at the end below.
STAMP_DIR = $(PAC_BUILD)/stamps
STAMPED_INPUTS :=
stamp = $(eval STAMPED_INPUTS += $(1))$(addprefix $(STAMP_DIR)/,$(1))

# Design sources in compile order; the register files come from the kit's views, not their models
DESIGN_JSON ?= design.json
RTL_LIST ?= rtl/files.f
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if "macro_models" not in f))'),$(shell grep -v -e '^\s*\#' -e macro_models $(RTL_LIST)))
RTL_DEFINES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))'))
FUNC_SDC = constraints/pac_func.sdc

# Kit views at the slow corner: flops in LVT, logic in all three thresholds
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS = $(foreach name,$(MACROS),$(KIT_LIBS)/$(name).lib)

# Views of one corner for the checks and the hand-off, every threshold; the register files have
# one typical view, which serves every corner
REPORT_CORNERS = slow typical fast
CORNER_slow = SS
CORNER_typical = TT
CORNER_fast = FF
corner_libs = $(foreach vt,LVT RVT SLVT,\
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach name,$(MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Cells kept out. Flops are LVT rising-edge cells with a scan twin, DFFHQx4 has none, and the
# kit bars its smallest sizes. Synthesis also leaves scan flops to the swap after the floorplan.
FLOP_DONT_USE = DFFHQx4_* DFFL* DFFASRHQN* SDFL* DHL* \
    $(foreach kind,DFF SDF DLL ICG,$(kind)*_ASAP7_75t_R $(kind)*_ASAP7_75t_SL)
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(FLOP_DONT_USE)
SYNTH_DONT_USE = $(LAYOUT_DONT_USE) SDF* DLL*

# Synthesis, with the registers that get no inferred clock gate
SYNTH_NETLIST = $(PAC_BUILD)/synth.v
UNGATED_REGISTERS = flow/ungated_registers.txt
SYNTH_TOP ?= pac
SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT_DIR=$(PAC_BUILD) SYNTH_THREADS=$(FLOW_THREADS) \
    SYNTH_SOURCES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L SYNTH_UNGATED=$(UNGATED_REGISTERS)

.PHONY: synth
synth: $(PAC_BUILD)/reports/unit_cells.txt

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) $(UNGATED_REGISTERS) $(patsubst $(PROJECT_ROOT)/%,%,$(SYNTHESIS_SCRIPT)) tools/tools.mk)
	mkdir -p $(PAC_BUILD)/reports
	$(SYNTH_ENV) $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) > $(PAC_BUILD)/synth.log 2>&1 \
	    || { tail -30 $(PAC_BUILD)/synth.log; exit 1; }
	$(call synthesis_log_check,$(PAC_BUILD)/synth.log) \
	    || { echo "flow.mk: synthesis found reads that can pass the end of an array"; rm -f $@; exit 1; }
	tail -12 $(PAC_BUILD)/synth.log

$(PAC_BUILD)/reports/unit_cells.txt: $(SYNTH_NETLIST) $(call stamp,flow/unit_cells.py)
	$(PYTHON) flow/unit_cells.py $< --liberty $(SLOW_CELL_LIBS) > $@
	cat $@

# Outline: 53% of a 1.6:1 core filled by the synthesized cells, as scan flops, and the macros.
# The layout takes the outline frozen at RTL freeze, so that a new synthesis cannot move it.
# The rule below still writes the outline of the current netlist, to compare with the frozen one.
OUTLINE_MK ?= flow/outline.mk

$(PAC_BUILD)/outline.mk: $(SYNTH_NETLIST) $(call stamp,flow/outline.py)
	$(PYTHON) flow/outline.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --output $@

# Layout stages, each kept as a database and a DEF in $(PAC_BUILD), with the settings and hook
# scripts that each stage reads
FLOW_CONFIG ?= flow/config.mk
FLOORPLAN_INPUTS ?= flow/floorplan_setup.tcl flow/rows.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS ?= flow/port_regions.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/wire_rc.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/$(FLOW_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) \
    OUTLINE_MK=$(abspath $(OUTLINE_MK)) \
    RESULTS_DIR=$(abspath $(PAC_BUILD)) LOG_DIR=$(abspath $(PAC_BUILD))/logs \
    REPORTS_DIR=$(abspath $(PAC_BUILD))/reports OBJECTS_DIR=$(abspath $(PAC_BUILD))/objects \
    OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    CTS_TOOL_OPTIONS="$(LAYOUT_CTS_OPTIONS)"
WRITE_DEF = ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

$(PAC_BUILD)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,$(FUNC_SDC) $(OUTLINE_MK))
	$(ORFS) do-yosys do-1_synth

# The pin order file is the block's pin order and the one source of the pin placement
PIN_ORDER ?= flow/pac_pin_order.tsv
ROWS_TCL ?= flow/rows.tcl
export PIN_ORDER_PATH = $(abspath $(PIN_ORDER))

# Write the pin order file again from the outline and the macro row plan, after a change of either
.PHONY: pin-order
pin-order: $(PAC_BUILD)/1_synth.odb
	PIN_ORDER_ODB=$(abspath $<) PIN_ORDER_OUT=$(abspath $(PIN_ORDER)) OUTLINE_MK=$(OUTLINE_MK) ROWS_TCL=$(ROWS_TCL) \
	    PIN_ORDER_SETUP_SLOT=$(PIN_ORDER_SETUP_SLOT) \
	    PLACE_SITE=asap7sc7p5t MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/write_pin_order.tcl > $(PAC_BUILD)/pin_order.log 2>&1 \
	    || { tail -20 $(PAC_BUILD)/pin_order.log; exit 1; }
	grep "write_pin_order.tcl:" $(PAC_BUILD)/pin_order.log

# Trial of another lane count to placement, with its outline derived by the freeze rule and a pin
# order written for that outline, and the placed timing at SS: make lane-trial LANES=2
TRIAL_BUILD = build/pac_lanes$(LANES)
TRIAL_VARS = PAC_BUILD=$(TRIAL_BUILD) DESIGN_JSON=designs/pac_lanes$(LANES).json FLOW_THREADS=$(FLOW_THREADS)
TRIAL_LAYOUT_VARS = $(TRIAL_VARS) OUTLINE_MK=$(TRIAL_BUILD)/outline.mk PIN_ORDER=$(TRIAL_BUILD)/pin_order.tsv

.PHONY: lane-trial
lane-trial:
	test -n "$(LANES)" -a -f designs/pac_lanes$(LANES).json
	$(MAKE) --no-print-directory $(TRIAL_VARS) synth $(TRIAL_BUILD)/outline.mk
	test -f $(TRIAL_BUILD)/pin_order.tsv || cp $(PIN_ORDER) $(TRIAL_BUILD)/pin_order.tsv
	$(MAKE) --no-print-directory $(TRIAL_LAYOUT_VARS) pin-order
	$(MAKE) --no-print-directory $(TRIAL_LAYOUT_VARS) TIMING_STAGE=3_place timing

$(PAC_BUILD)/2_floorplan.odb: $(PAC_BUILD)/1_synth.odb $(call stamp,$(OUTLINE_MK) $(FLOW_CONFIG) $(FLOORPLAN_INPUTS) $(wildcard $(PIN_ORDER)))
	$(ORFS) do-floorplan

$(PAC_BUILD)/3_3_place_gp.odb: $(PAC_BUILD)/2_floorplan.odb $(call stamp,$(PLACE_INPUTS))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PAC_BUILD)/3_place.odb: $(PAC_BUILD)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PAC_BUILD)/4_cts.odb: $(PAC_BUILD)/3_place.odb $(call stamp,flow/cts.mk flow/cts_setup.tcl flow/cts_repair.tcl tools/tools.mk $(CTS_INPUTS))
	$(ORFS) do-cts

$(PAC_BUILD)/5_1_grt.odb: $(PAC_BUILD)/4_cts.odb $(call stamp,flow/route.mk)
	$(ORFS) do-5_1_grt

$(PAC_BUILD)/5_3_fillcell.odb: $(PAC_BUILD)/5_1_grt.odb $(call stamp,flow/route_setup.tcl)
	$(ORFS) do-5_2_route do-5_3_fillcell

# Repair on the routed database: the router's last violations, and timing at both corners on
# extracted wires where it misses, then hold in mode shift
$(PAC_BUILD)/5_4_eco.odb: $(PAC_BUILD)/5_3_fillcell.odb $(call stamp,flow/route_eco.tcl)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep "route_eco.tcl:" $(PAC_BUILD)/logs/5_4_eco.log
	test -f $@

$(PAC_BUILD)/5_route.odb: $(PAC_BUILD)/5_4_eco.odb $(call stamp,flow/shift_hold.tcl constraints/pac_shift.sdc)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_5_shift > /dev/null
	grep "shift_hold.tcl:" $(PAC_BUILD)/logs/5_5_shift.log
	test -f $@
	cp $(PAC_BUILD)/5_4_eco.sdc $(PAC_BUILD)/5_route.sdc

$(PAC_BUILD)/6_final.odb: $(PAC_BUILD)/5_route.odb $(call stamp,flow/route.mk flow/final_setup.tcl)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PAC_BUILD)/6_final.gds: $(PAC_BUILD)/6_final.odb $(call stamp,flow/route.mk)
	$(ORFS) do-gds

$(PAC_BUILD)/%.def: $(PAC_BUILD)/%.odb
	$(WRITE_DEF)

.PHONY: floorplan place place-global cts grt route final gds
floorplan: $(PAC_BUILD)/1_synth.def $(PAC_BUILD)/2_floorplan.def
place-global: $(PAC_BUILD)/3_3_place_gp.def
place: $(PAC_BUILD)/3_place.def
cts: $(PAC_BUILD)/4_cts.def
grt: $(PAC_BUILD)/5_1_grt.def
route: $(PAC_BUILD)/5_route.def
final: $(PAC_BUILD)/6_final.odb
gds: $(PAC_BUILD)/6_final.gds

# Floorplan and scan targets on the placed design; cells clear of the keep-outs only once legalized
CHECK_DESIGN ?= pac
CHECK_ENV = CHECK_FLOORPLAN_DEF=$(PAC_BUILD)/2_floorplan.def CHECK_CONFIG=$(FLOW_CONFIG) CHECK_DESIGN=$(CHECK_DESIGN) \
    CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"

.PHONY: check-floorplan check-placed
check-floorplan: $(PAC_BUILD)/3_3_place_gp.def $(PAC_BUILD)/2_floorplan.def
	$(CHECK_ENV) CHECK_DEF=$< CHECK_LEGALIZED=0 openroad -python -no_init -exit flow/check_floorplan.py

check-placed: $(PAC_BUILD)/3_place.def $(PAC_BUILD)/2_floorplan.def
	$(CHECK_ENV) CHECK_DEF=$< openroad -python -no_init -exit flow/check_floorplan.py

# Hold buffer area and threshold mix of a stage's layout
CELLS_STAGE ?= 6_final

.PHONY: check-cells
check-cells: $(PAC_BUILD)/$(CELLS_STAGE).def
	$(PYTHON) flow/check_cells.py $< --lef $(CELL_LEFS) $(MACRO_LEFS)

# Spare cells of a stage's layout: counts by kind and clock, area share, reach of the clusters,
# tied inputs, open outputs, tree and chain of the spare flops, and the metal revision tie pairs
# at the revision that the layout carries
SPARES_STAGE ?= 6_final
SPARES_USED ?=
SPARES_REVISION ?= 0
SPARE_TIES ?= shared

.PHONY: check-spares
check-spares: $(PAC_BUILD)/$(SPARES_STAGE).def
	$(PYTHON) flow/check_spares.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --chains $(PAC_BUILD)/scan_chains.txt \
	    --revision $(SPARES_REVISION) --ties $(SPARE_TIES) $(if $(SPARES_USED),--used $(SPARES_USED))

# Clock gates of a stage's layout: share of flops behind a gate by unit, no gates in series, no
# listed register behind an inferred gate, and no gate without a tree that drives ten flops or fewer
GATING_STAGE ?= 6_final

.PHONY: check-gating
check-gating: $(PAC_BUILD)/$(GATING_STAGE).def
	$(PYTHON) flow/check_gating.py $< --ungated $(UNGATED_REGISTERS)

# Hold buffers of a stage's layout by the endpoints they serve
.PHONY: hold-classes
hold-classes: $(PAC_BUILD)/$(CELLS_STAGE).def
	$(PYTHON) flow/hold_classes.py $< --lef $(CELL_LEFS) $(MACRO_LEFS)

# The targets that sign-off does not measure, on the routed layout
.PHONY: check-final
check-final: $(PAC_BUILD)/6_final.odb $(PAC_BUILD)/2_floorplan.def
	$(PYTHON) flow/check_cells.py $(PAC_BUILD)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS)
	$(PYTHON) flow/check_gating.py $(PAC_BUILD)/6_final.def --ungated $(UNGATED_REGISTERS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares SPARES_STAGE=6_final
	$(CHECK_ENV) CHECK_DEF=$(PAC_BUILD)/6_final.def openroad -python -no_init -exit flow/check_floorplan.py
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_STAGE=6_final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins

# Constraints and taps on the placed design, in both modes
SIGNOFF_CONFIG ?= signoff/pac.toml

.PHONY: early
early: $(PAC_BUILD)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The flow that CI runs: through global placement, then the checks
.PHONY: flow-ci
flow-ci: synth check-floorplan early

# Placed timing at the slow corner, failing endpoints by unit
TIMING_STAGE ?= 3_place
TIMING_SLACK_LIMIT ?= 0
TIMING_PATH_COUNT ?= 10
TIMING_LIBS = $(SLOW_CELL_LIBS) $(foreach vt,RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)

.PHONY: timing
timing: $(PAC_BUILD)/$(TIMING_STAGE).odb
	TIMING_LIBS="$(TIMING_LIBS)" TIMING_ODB=$< TIMING_SDC=$(FUNC_SDC) TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT) TIMING_WIRE_RC=flow/wire_rc.tcl \
	    TIMING_PATH_COUNT=$(TIMING_PATH_COUNT) \
	    TIMING_CLOCKS_BUILT=$(if $(filter 1_% 2_% 3_%,$(TIMING_STAGE)),0,1) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/report_timing.tcl \
	    > $(PAC_BUILD)/reports/timing_$(TIMING_STAGE).txt 2>&1
	grep -A$$((30 + $(TIMING_PATH_COUNT))) "^report_timing:" $(PAC_BUILD)/reports/timing_$(TIMING_STAGE).txt | head -$$((30 + $(TIMING_PATH_COUNT)))

# The ten worst setup endpoints of sign-off's own table (func, SS), each path timed again on the
# final layout with its wire delays apart, and the endpoints near zero slack by unit
PATHS_COUNT ?= 10
PATHS_REPORT = $(PAC_BUILD)/reports/worst_paths_SS.txt
SIGNOFF_TIMING ?= build/signoff/$(DESIGN_NAME)/timing

.PHONY: worst-paths
worst-paths: $(PAC_BUILD)/6_final.odb $(PAC_BUILD)/views/$(DESIGN_NAME).spef
	$(PYTHON) flow/path_summary.py worst $(SIGNOFF_TIMING)/func/SS/sta.tsv --count $(PATHS_COUNT) --pins \
	    > $(PAC_BUILD)/reports/worst_endpoints.txt
	PATHS_LIBS="$(call corner_libs,SS)" PATHS_ODB=$< PATHS_SDC=$(FUNC_SDC) PATHS_SPEF=$(PAC_BUILD)/views/$(DESIGN_NAME).spef \
	    PATHS_CORNER=SS PATHS_ENDPOINTS=$(PAC_BUILD)/reports/worst_endpoints.txt \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/worst_paths.tcl > $(PATHS_REPORT) 2>&1 \
	    || { tail -20 $(PATHS_REPORT); exit 1; }
	$(PYTHON) flow/path_summary.py worst $(SIGNOFF_TIMING)/func/SS/sta.tsv --count $(PATHS_COUNT)
	$(PYTHON) flow/path_summary.py paths $(PATHS_REPORT) --type max --count $(PATHS_COUNT) --scale 1
	$(PYTHON) flow/path_summary.py near $(SIGNOFF_TIMING)/func/SS/sta.tsv --within 0.050

# Worst port slacks of each interface in sign-off's own tables (func, every corner), and the
# window that they leave between the block's mean clock arrival and its neighbors'
SIGNOFF_CORNERS = SS TT FF

.PHONY: port-window
port-window:
	$(PYTHON) flow/path_summary.py ports --setup $(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_TIMING)/func/$(corner)/sta.tsv) \
	    --hold $(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_TIMING)/func/$(corner)/sta.tsv)

# Clock arrivals at each corner, then latency by macro shape and flop group against the
# specification's insertion, skew and port-register limits
CLOCK_STAGE ?= 4_cts

# Mean core clock arrival at the flops at each corner that the chip balances its instances to,
# from release 1.0's clock report
CLOCK_REFERENCE = slow=261.2,typical=193.9,fast=156.1
CLOCK_TABLES = $(foreach corner,$(REPORT_CORNERS),$(PAC_BUILD)/reports/clock_$(CLOCK_STAGE)_$(corner).tsv)

$(PAC_BUILD)/reports/clock_$(CLOCK_STAGE)_%.tsv: $(PAC_BUILD)/$(CLOCK_STAGE).odb $(call stamp,flow/clock_arrivals.tcl $(FUNC_SDC))
	@CLOCK_LIBS="$(call corner_libs,$(CORNER_$*))" CLOCK_ODB=$< CLOCK_SDC=$(FUNC_SDC) CLOCK_CORNER=$* \
	    CLOCK_WIRE_RC=flow/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_ARRIVALS=$@ \
	    CLOCK_SPEF=$(if $(filter 6_%,$(CLOCK_STAGE)),$(PAC_BUILD)/6_final.spef) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/clock_arrivals.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

.PHONY: clock-report
clock-report: $(CLOCK_TABLES) flow/clock_report.py
	@$(PYTHON) flow/clock_report.py $(CLOCK_TABLES) $(if $(CLOCK_SOURCE),--source "$(CLOCK_SOURCE)") \
	    --reference $(CLOCK_REFERENCE) \
	    > $(PAC_BUILD)/reports/clock_$(CLOCK_STAGE).txt; \
	    status=$$?; cat $(PAC_BUILD)/reports/clock_$(CLOCK_STAGE).txt; exit $$status

# Delay of the core tree level by level at one corner, from each sink's clock path
BUDGET_CORNER ?= slow
$(PAC_BUILD)/reports/clock_budget_$(CLOCK_STAGE)_%.tsv: $(PAC_BUILD)/$(CLOCK_STAGE).odb $(call stamp,flow/clock_budget.tcl $(FUNC_SDC))
	@CLOCK_LIBS="$(call corner_libs,$(CORNER_$*))" CLOCK_ODB=$< CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_WIRE_RC=flow/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_BUDGET=$@ \
	    CLOCK_SPEF=$(if $(filter 6_%,$(CLOCK_STAGE)),$(PAC_BUILD)/6_final.spef) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/clock_budget.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

.PHONY: clock-budget
clock-budget: $(PAC_BUILD)/reports/clock_budget_$(CLOCK_STAGE)_$(BUDGET_CORNER).tsv flow/clock_budget.py
	@$(PYTHON) flow/clock_budget.py $< | tee $(PAC_BUILD)/reports/clock_budget_$(CLOCK_STAGE)_$(BUDGET_CORNER).txt

# Register file views for sign-off's power and drop runs, without internal or leakage power, so
# that each macro counts the specification's 2 mW alone. Their timing is the kit's.
POWER_VIEWS = $(foreach name,$(MACROS),$(PAC_BUILD)/power/$(name).lib)

$(PAC_BUILD)/power/%.lib: $(KIT_LIBS)/%.lib $(call stamp,flow/zero_macro_power.py)
	mkdir -p $(dir $@)
	$(PYTHON) flow/zero_macro_power.py $< --output $@

.PHONY: power-views
power-views: $(POWER_VIEWS)

# Grid resistance by layer at each macro: the drop with the whole grid and its fall with each
# level at a thousandth of its resistance, at the cell powers of a sign-off power table and the
# specification's 2 mW a register file. GRID_PDN builds another grid script on the same layout.
GRID_STAGE ?= 6_final
GRID_POWER_TABLE ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
GRID_LEVELS ?= M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4
GRID_PDN ?=
GRID_DIR = $(PAC_BUILD)/grid

.PHONY: grid-resistance
grid-resistance: $(PAC_BUILD)/$(GRID_STAGE).odb
	mkdir -p $(GRID_DIR)
	cd $(GRID_DIR) && GRID_ODB=$(abspath $<) GRID_POWER=$(abspath $(GRID_POWER_TABLE)) GRID_LEVELS="$(GRID_LEVELS)" \
	    GRID_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl GRID_MACRO_WATTS=0.002 GRID_SUPPLY=0.7 GRID_REPORT=levels.tsv \
	    GRID_PDN=$(if $(GRID_PDN),$(abspath $(GRID_PDN))) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/grid_resistance.tcl > grid.log 2>&1 \
	    || { tail -20 grid.log; exit 1; }
	grep "grid_resistance.tcl:" $(GRID_DIR)/grid.log
	column -t $(GRID_DIR)/levels.tsv

# Hand-off views of the routed block
VIEW_DIR = $(PAC_BUILD)/views
FINAL_ODB = $(PAC_BUILD)/6_final.odb
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS = $(VIEW_DIR)/$(DESIGN_NAME).gds $(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).spef $(VIEW_DIR)/$(DESIGN_NAME).pins \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(PAC_BUILD)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).pins &: $(FINAL_ODB) $(call stamp,flow/write_views.tcl)
	mkdir -p $(VIEW_DIR)
	VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_NAME=$(DESIGN_NAME) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/write_views.tcl > $(VIEW_DIR)/write_views.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/write_views.log; exit 1; }

# Parasitics from the final DEF by the open extractor (tools/README.rst gives the reason), with
# the kit's rules and the platform's via resistances
$(VIEW_DIR)/$(DESIGN_NAME).spef: $(PAC_BUILD)/6_final.def $(call stamp,flow/write_spef.tcl)
	mkdir -p $(VIEW_DIR)
	SPEF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SPEF_DEF=$< SPEF_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl \
	    SPEF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_OUT=$@ \
	    $(SPEF_TOOL) -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/write_spef.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; rm -f $@; exit 1; }
	tail -1 $@.log

# The timing views' constraints leave the clock ports undriven, because a driving cell there
# would be counted into every arc of the view
$(PAC_BUILD)/views_undriven_clocks.sdc: $(call stamp,$(FUNC_SDC))
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $(FUNC_SDC) > $@
	grep -q -- '-no_clocks' $@ || { echo "$@: no set_driving_cell on all inputs to change"; rm -f $@; exit 1; }

# Each corner's timing view, written in a session with that corner's views alone
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_ODB) $(VIEW_DIR)/$(DESIGN_NAME).spef $(PAC_BUILD)/views_undriven_clocks.sdc $(call stamp,flow/write_liberty.tcl)
	@VIEW_LIBS="$(call corner_libs,$*)" VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(PAC_BUILD)/views_undriven_clocks.sdc \
	    VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_NAME).spef VIEW_CORNER=$* VIEW_NAME=$(DESIGN_NAME) VIEW_LIBERTY=$@ \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/write_liberty.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	@echo "wrote $@"

# Each mode's constraints at each corner, resolved on the routed block so that they stand without
# the helper that places port delays at the mean clock arrival. That arrival, and with it the
# register that the port delays count from, moves with the corner, so each corner gets its own
# file, resolved by the open timer as sign-off resolves it (tools/README.rst gives the reason).
define constraints_rule
$$(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc: $$(PAC_BUILD)/6_final.def $$(VIEW_DIR)/$(DESIGN_NAME).spef $$(call stamp,constraints/pac_$(1).sdc flow/write_constraints.tcl)
	@VIEW_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS)" VIEW_LIBS="$$(call corner_libs,$(2))" \
	    VIEW_DEF=$$(PAC_BUILD)/6_final.def VIEW_SPEF=$$(VIEW_DIR)/$(DESIGN_NAME).spef VIEW_MODE_SDC=constraints/pac_$(1).sdc \
	    VIEW_SDC_OUT=$$@ $$(CONSTRAINTS_TOOL) -no_splash -no_init -threads $$(FLOW_THREADS) -exit \
	    flow/write_constraints.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; exit 1; }
	@echo "wrote $$@"
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call constraints_rule,$(mode),$(corner)))))

.PHONY: views handoff check-pins
views: $(VIEWS)

# Pins of the hand-off views against the pin order file
check-pins: $(VIEW_DIR)/$(DESIGN_NAME).pins $(VIEW_DIR)/$(DESIGN_NAME).lef
	$(PYTHON) flow/check_pins.py --order $(PIN_ORDER) --pins $(VIEW_DIR)/$(DESIGN_NAME).pins --lef $(VIEW_DIR)/$(DESIGN_NAME).lef

# Everything that goes to chip integration, and the views that sign-off's power run reads
handoff: views power-views

# Bring the stamps up to date.
# Under make -n no stamp is written, and the stamps of changed inputs count as out of date instead,
# so that a dry run names the stages that a run would redo and leaves the build as it was.
STAMP_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMPS_CHANGED := $(shell $(PYTHON) $(PROJECT_ROOT)/flow/stamps.py --dir $(STAMP_DIR) \
    $(if $(STAMP_DRY_RUN),--dry-run) $(sort $(STAMPED_INPUTS)))
ifneq ($(.SHELLSTATUS),0)
$(error flow.mk: the content stamps could not be brought up to date)
endif
.PHONY: $(STAMPS_CHANGED)

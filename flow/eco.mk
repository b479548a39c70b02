# Metal-only ECOs on the frozen layout

ifeq ($(origin corner_libs),undefined)
$(error flow/eco.mk takes the kit's views and tools from flow.mk: include flow.mk first)
endif

# The ECO, the frozen layout that it starts from, and its own build folder. The base is read and
# never written, so it may be the main build.
ECO ?= eco_a
ECO_BASE ?= $(PAC_BUILD)
ECO_BUILD ?= build/$(ECO)
ECO_DEFINITION = eco/$(ECO).tcl
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_CONFIG ?= signoff/pac_$(ECO).toml
ECO_THREADS ?= 4
ECO_START_DEF = $(ECO_BASE)/6_final.def
ECO_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# Sub-makes name the base and the ECO folder, since a sub-make with the ECO folder as PAC_BUILD
# would otherwise take it for the base
ECO_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(ECO_THREADS) TEST_THREADS=$(ECO_THREADS) \
    ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD)

# Spare gates cannot be buffered once the base layers are held, so the paths that an ECO changes
# need this much setup slack at SS on the base. Its nets are routed on M2 to M5 alone.
ECO_MIN_SLACK ?= 300
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M5

# Content stamps of the ECO's inputs, kept in its own folder by the scheme of flow.mk. The base's
# files are stamped where they exist and are never prerequisites, so that no ECO target can
# rebuild the frozen layout; a recipe that reads a missing one fails.
ECO_STAMP_DIR = $(ECO_BUILD)/eco_stamps
ECO_STAMPED :=
eco_stamp = $(eval ECO_STAMPED += $(1))$(addprefix $(ECO_STAMP_DIR)/,$(1))
eco_base_stamp = $(call eco_stamp,$(wildcard $(1)))
eco_need_base = @test -f $(1) || { echo "eco.mk: no $(1); build the base layout first"; exit 1; }

# Plan: the revision swap and the next-state logic mapped onto free spares near the loads, timed
# with the base's own parasitics
ECO_PLAN ?= $(ECO_BUILD)/plan.tsv
ECO_START_SPEF = $(ECO_BASE)/6_final.spef

$(ECO_BUILD)/plan.tsv: $(call eco_base_stamp,$(ECO_START_DEF) $(ECO_START_SPEF)) \
    $(call eco_stamp,$(ECO_DEFINITION) flow/eco_plan.tcl $(FUNC_SDC))
	$(call eco_need_base,$(ECO_START_SPEF))
	mkdir -p $(ECO_BUILD)/reports
	ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(call corner_libs,SS)" ECO_SDC=$(FUNC_SDC) \
	    ECO_START_DEF=$(ECO_START_DEF) ECO_SPEF=$(ECO_START_SPEF) ECO_DEFINITION=$(ECO_DEFINITION) \
	    ECO_NAME=$(ECO) ECO_MIN_SLACK=$(ECO_MIN_SLACK) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_PLAN=$@ \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_THREADS) flow/eco_plan.tcl > $(ECO_BUILD)/plan.log 2>&1 \
	    || { grep -e "eco_plan.tcl:" -e "Error" $(ECO_BUILD)/plan.log; rm -f $@; exit 1; }
	grep "eco_plan.tcl:" $(ECO_BUILD)/plan.log

# Route the changed nets in a scratch session, every other net held as special wiring
$(ECO_BUILD)/routed.def $(ECO_BUILD)/changed.tsv &: $(ECO_PLAN) $(call eco_base_stamp,$(ECO_START_DEF)) \
    $(call eco_stamp,flow/eco_route.tcl flow/route_setup.tcl)
	$(call eco_need_base,$(ECO_START_DEF))
	mkdir -p $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/routed.def
	ECO_LEFS="$(ECO_LEFS)" ECO_START_DEF=$(ECO_START_DEF) ECO_PLAN=$(ECO_PLAN) ECO_THREADS=$(ECO_THREADS) \
	    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_SETUP=flow/route_setup.tcl \
	    ECO_REPORT_DIR=$(ECO_BUILD)/reports \
	    ECO_CHANGED=$(ECO_BUILD)/changed.tsv ECO_ROUTED_DEF=$(ECO_BUILD)/routed.def \
	    $(LAYOUT_TOOL) -exit -no_init flow/eco_route.tcl > $(ECO_BUILD)/route.log 2>&1 \
	    || { grep -e "eco_route.tcl:" -e "Error" $(ECO_BUILD)/route.log; exit 1; }
	grep "eco_route.tcl:" $(ECO_BUILD)/route.log
	test -f $(ECO_BUILD)/routed.def

# Patched DEF: the base with the changed nets' wiring and connections spliced in
$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/routed.def $(ECO_BUILD)/changed.tsv $(call eco_base_stamp,$(ECO_START_DEF)) \
    $(call eco_stamp,flow/eco_splice.py)
	$(PYTHON) flow/eco_splice.py --start $(ECO_START_DEF) --routed $(ECO_BUILD)/routed.def \
	    --changed $(ECO_BUILD)/changed.tsv --output $@

# Database and parasitics of the patched layout, and the base's files that its checks read
$(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/6_final.spef &: $(ECO_BUILD)/6_final.def \
    $(call eco_stamp,flow/eco_database.tcl flow/wire_rc.tcl flow/final_setup.tcl)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$< ECO_ODB=$(ECO_BUILD)/6_eco.odb ECO_SPEF=$(ECO_BUILD)/6_final.spef \
	    ECO_LIBS="$(call corner_libs,SS)" ECO_WIRE_SETTINGS="flow/wire_rc.tcl flow/final_setup.tcl" \
	    ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_THREADS) flow/eco_database.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/6_eco.log; exit 1; }
	grep "eco_database.tcl:" $(ECO_BUILD)/6_eco.log

ECO_BASE_COPIES = 6_final.sdc scan_chains.txt 2_floorplan.def
$(addprefix $(ECO_BUILD)/,$(ECO_BASE_COPIES)): $(ECO_BUILD)/%: $(call eco_base_stamp,$(addprefix $(ECO_BASE)/,$(ECO_BASE_COPIES)))
	$(call eco_need_base,$(ECO_BASE)/$*)
	mkdir -p $(@D)
	cp $(ECO_BASE)/$* $@

# GDS streamed by the flow's own step where the patched DEF and its LEF paths are, with the
# base's cell and macro layouts. The step writes 6_final.gds beside its merged file. A DEF
# streamed from another folder loses its signal vias with warnings only, so the vias of the GDS
# are then counted against the DEF.
$(ECO_BUILD)/6_1_merged.gds: $(ECO_BUILD)/6_final.def $(call eco_stamp,flow/route.mk)
	rm -f $@ $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/objects/klayout.lyt
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/objects
	$(ORFS) RESULTS_DIR=$(abspath $(ECO_BUILD)) LOG_DIR=$(abspath $(ECO_BUILD))/logs \
	    REPORTS_DIR=$(abspath $(ECO_BUILD))/reports OBJECTS_DIR=$(abspath $(ECO_BUILD))/objects \
	    NUM_CORES=$(ECO_THREADS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	grep -e "WARN" -e "ERROR" -e "No orphan" $(ECO_BUILD)/gds.log | sort | uniq -c | sort -rn | head -20

$(ECO_BUILD)/reports/vias.txt: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_1_merged.gds $(call eco_stamp,flow/eco_vias.py)
	$(PYTHON) flow/eco_vias.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds --tech-lef $(TECH_LEF) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Slack through the changed nets at SS and FF, on the base and on the patched layout
ECO_PATH_CORNERS = SS FF
define eco_paths_rule
$$(ECO_BUILD)/reports/paths_$(1)_$(2).txt: $$(ECO_BUILD)/changed.tsv $(5) $$(call eco_stamp,flow/eco_paths.tcl $$(FUNC_SDC))
	ECO_LEFS="$$(ECO_LEFS)" ECO_LIBS="$$(call corner_libs,$(2))" ECO_SDC=$$(FUNC_SDC) ECO_DEF=$(4) ECO_SPEF=$(3) \
	    ECO_CHANGED=$$(ECO_BUILD)/changed.tsv $$(LAYOUT_TOOL) -exit -no_init -threads $$(ECO_THREADS) flow/eco_paths.tcl \
	    > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep "eco_paths.tcl:" $$@.log > $$@
endef
$(foreach corner,$(ECO_PATH_CORNERS),\
    $(eval $(call eco_paths_rule,base,$(corner),$(ECO_START_SPEF),$(ECO_START_DEF),$(call eco_base_stamp,$(ECO_START_SPEF))))\
    $(eval $(call eco_paths_rule,eco,$(corner),$(ECO_BUILD)/6_final.spef,$(ECO_BUILD)/6_final.def,$(ECO_BUILD)/6_final.spef)))
ECO_PATH_REPORTS = $(foreach layout,base eco,$(foreach corner,$(ECO_PATH_CORNERS),$(ECO_BUILD)/reports/paths_$(layout)_$(corner).txt))

# Sources of the ECO: a copy with its patches and its own design file, synthesized by the same
# script into the netlist that the patched layout is proved against
bench_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))')
ECO_SOURCE_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(call bench_files,$(DESIGN_JSON))

$(ECO_BUILD)/src/design.json: $(call eco_stamp,$(ECO_SOURCE_INPUTS) $(ECO_PATCHES) flow/eco_source.py)
	$(PYTHON) flow/eco_source.py --design $(DESIGN_JSON) --out $(ECO_BUILD)/src $(addprefix --patch ,$(ECO_PATCHES))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/src/design.json
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/src/design.json synth

# Views of the patched layout that sign-off and the project's checks read
.PHONY: eco eco-views
eco-views: $(ECO_BUILD)/6_eco.odb
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) FINAL_ODB=$(ECO_BUILD)/6_eco.odb power-views \
	    $(ECO_BUILD)/views/pac.v $(ECO_BUILD)/views/pac.lef $(ECO_BUILD)/views/pac.pins

eco: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_1_merged.gds $(ECO_BUILD)/reports/vias.txt $(ECO_BUILD)/6_eco.odb \
    $(ECO_BUILD)/6_final.spef $(addprefix $(ECO_BUILD)/,$(ECO_BASE_COPIES)) $(ECO_PATH_REPORTS) eco-synth eco-views
	@cat $(ECO_PATH_REPORTS)

# The project's checks of the final layout, and the scan shift and reset simulations, on the
# patched layout. Each runs on files made above and rebuilds no layout stage. The proofs against
# the patched RTL are sign-off's: the equivalence job of tools/ pairs the old register with the
# RTL's by name and finds no answer for its copy on the spare flop.
# Spares that the plan takes, which the spare check counts as used, and the metal revision that
# the patched RTL sets
$(ECO_BUILD)/used_spares.txt: $(ECO_PLAN)
	cut -f1 $< | grep '^spare_' | sort -u > $@

ECO_METAL_REVISION = $(shell sed -n 's/.*METAL_REVISION = 4.h\([0-9A-Fa-f]\);.*/\1/p' $(ECO_BUILD)/src/rtl/pac_pkg.sv 2>/dev/null)

.PHONY: eco-checks
eco-checks: eco $(ECO_BUILD)/used_spares.txt
	$(PYTHON) flow/check_cells.py $(ECO_BUILD)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS)
	test -n "$(ECO_METAL_REVISION)" || { echo "eco.mk: no metal revision in $(ECO_BUILD)/src/rtl/pac_pkg.sv"; exit 1; }
	$(PYTHON) flow/check_spares.py $(ECO_BUILD)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --chains $(ECO_BUILD)/scan_chains.txt --revision $$(printf %d 0x$(ECO_METAL_REVISION)) --used $(ECO_BUILD)/used_spares.txt
	$(PYTHON) flow/check_gating.py $(ECO_BUILD)/6_final.def --ungated $(UNGATED_REGISTERS)
	CHECK_FLOORPLAN_DEF=$(ECO_BUILD)/2_floorplan.def CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(ECO_LEFS)" \
	    CHECK_DEF=$(ECO_BUILD)/6_final.def openroad -python -no_init -exit flow/check_floorplan.py
	mkdir -p $(ECO_BUILD)/reports
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) CLOCK_STAGE=6_eco clock-report
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) FINAL_ODB=$(ECO_BUILD)/6_eco.odb check-pins
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) SIM_STAGE=6_eco TEST_BUILD=$(ECO_BUILD)/test scan-sim reset-sim

# The revision case of the ECO's testbench on the base's final netlist, where it must fail on the
# metal revision, and on the patched layout's, where it must pass
ECO_BENCH_FILES = $(ECO_BUILD)/src/rtl/pac_pkg.sv $(if $(wildcard $(ECO_BUILD)/src/design.json),$(call bench_files,$(ECO_BUILD)/src/design.json))
REVISION_EXPECT ?= pass

.PHONY: eco-revision eco-revision-run
eco-revision: $(ECO_BUILD)/src/design.json $(ECO_BUILD)/6_eco.odb
	$(ECO_MAKE) PAC_BUILD=$(ECO_BASE) STAMP_DIR=$(ECO_BUILD)/stamps_base SIM_STAGE=6_final \
	    TEST_BUILD=$(ECO_BUILD)/test_base REVISION_EXPECT=fail eco-revision-run
	$(ECO_MAKE) PAC_BUILD=$(ECO_BUILD) SIM_STAGE=6_eco TEST_BUILD=$(ECO_BUILD)/test \
	    REVISION_EXPECT=pass eco-revision-run

eco-revision-run: sim-models
	mkdir -p $(TEST_BUILD)/revision
	cd $(TEST_BUILD)/revision && { $(SIMULATE) $(abspath $(ECO_BENCH_FILES)) --top pac_tb +test=revision +seed=$(SIM_SEED); \
	    echo $$? > revision.status; } 2>&1 | tee revision.log
	@cd $(TEST_BUILD)/revision && if [ "$(REVISION_EXPECT)" = pass ]; then \
	    test "$$(cat revision.status)" = 0 && grep -q "^BENCH PASS" revision.log \
	        && echo "eco.mk: revision case passed on $(SIM_NETLIST), as it must"; \
	else \
	    grep -q "^BENCH FAIL" revision.log && grep -q "metal revision [0-9]*, expected [0-9]*$$" revision.log \
	        && echo "eco.mk: revision case failed on $(SIM_NETLIST) on its metal revision, as it must"; \
	fi

# The ECO and every check of it, then the whole sign-off of its own configuration
.PHONY: signoff-eco
ECO_SIGNOFF_FLAGS ?= --release

signoff-eco: eco-checks eco-revision
	$(SIGNOFF) run $(ECO_CONFIG) -D base=$(ECO_BASE) -D eco=$(ECO_BUILD) $(ECO_SIGNOFF_FLAGS)

# Bring the ECO's stamps up to date as flow.mk does for its own, when an ECO target is asked for
ifneq ($(filter eco eco-synth eco-views eco-checks eco-revision signoff-eco $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
ECO_STAMPS_CHANGED := $(shell $(PYTHON) $(PROJECT_ROOT)/flow/stamps.py --dir $(ECO_STAMP_DIR) \
    $(if $(STAMP_DRY_RUN),--dry-run) $(sort $(ECO_STAMPED)))
ifneq ($(.SHELLSTATUS),0)
$(error flow/eco.mk: the content stamps could not be brought up to date)
endif
.PHONY: $(ECO_STAMPS_CHANGED)
endif

# Scan, reset and equivalence checks of the netlists

TEST_BUILD ?= build/test
TEST_THREADS ?= 4

# Write a netlist from a layout database as it stands, without tap and filler cells. These
# checks never rebuild a layout stage, because the stages belong to flow.mk and another run of
# it may be working in the same folder, so the database is checked for and not made.
.PHONY: netlist-from-database
netlist-from-database:

$(TEST_BUILD)/netlists/%.v: netlist-from-database
	@test -f $(PAC_BUILD)/$*.odb || { echo "tests.mk: no $(PAC_BUILD)/$*.odb, run the layout to $* first"; exit 1; }
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
	    $(abspath $(PAC_BUILD))/$*.odb $(abspath $@) > $@.tcl
	$(LAYOUT_TOOL) -exit -no_init $@.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# Gate-level simulation of the final netlist, four-state and without delays
SIM_STAGE ?= 6_final
SIM_NETLIST ?= $(TEST_BUILD)/netlists/$(SIM_STAGE).v
SIM_SEED ?= 1
SIM_DEFINES ?=
SCAN_CHAINS ?= $(PAC_BUILD)/scan_chains.txt
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(wildcard $(PROJECT_ROOT)/rtl/macro_models/*.sv)
SIMULATE = $(SIMULATOR) sim -nospecify --threads $(TEST_THREADS) --build-threads $(TEST_THREADS) --timescale 1ns/1ps \
    $(addprefix -D,$(SIM_DEFINES)) -f $(abspath $(TEST_BUILD))/models/cells.f $(abspath $(SIM_NETLIST))

# Run a simulation, printing as it goes, and keep the simulator's exit code
define run_logged
	{ $(1); echo $$? > $(2).status; } 2>&1 | tee $(2); exit $$(cat $(2).status)
endef

.PHONY: sim-models scan-sim reset-sim
sim-models: $(SIM_NETLIST)
	mkdir -p $(TEST_BUILD)/models
	$(PYTHON) $(PROJECT_ROOT)/tests/models/cell_models.py --kit $(KIT_MODELS) --out $(TEST_BUILD)/models \
	    --filelist $(TEST_BUILD)/models/cells.f --netlist $(SIM_NETLIST) $(addprefix --extra ,$(MACRO_MODELS))

# Scan shift through every chain, with scan_en high and one tester clock
scan-sim: sim-models
	mkdir -p $(TEST_BUILD)/scan
	$(PYTHON) $(PROJECT_ROOT)/tests/scan/scan_chains.py $(SCAN_CHAINS) $(SIM_NETLIST) -o $(TEST_BUILD)/scan/scan_chains.svh
	cd $(TEST_BUILD)/scan && $(call run_logged,$(SIMULATE) $(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv -I . \
	    --top scan_shift_tb +seed=$(SIM_SEED),scan_sim.log)

# Both resets from x for RESET_NS, then no unknown control output
RESET_NS ?= 40
reset-sim: sim-models
	mkdir -p $(TEST_BUILD)/reset
	cd $(TEST_BUILD)/reset && $(call run_logged,$(SIMULATE) $(PROJECT_ROOT)/tests/reset/reset_x_tb.sv \
	    --top reset_x_tb +seed=$(SIM_SEED) +reset_ns=$(RESET_NS),reset_sim.log)

# Equivalence of the last netlist of the flow in CI with the RTL. The sources, libraries and
# synthesis stages are those of flow.mk, which must be included first.
EQUIVALENCE_STAGE ?= 3_3_place_gp
EQUIVALENCE_NETLIST ?= $(TEST_BUILD)/netlists/$(EQUIVALENCE_STAGE).v
EQUIVALENCE_BUDGET_S ?= 600
EQUIVALENCE_DIR ?= $(TEST_BUILD)/equivalence
EQUIVALENCE_TOP ?= $(or $(SYNTH_TOP),pac)

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST)
	@for source in $(RTL_FILES); do \
	    test ! -f $(PAC_BUILD)/$(EQUIVALENCE_STAGE).odb || test $(PAC_BUILD)/$(EQUIVALENCE_STAGE).odb -nt $$source \
	        || echo "tests.mk: $$source is newer than the layout database, which may not match it"; \
	done
	EQUIVALENCE_NETLIST=$(EQUIVALENCE_NETLIST) EQUIVALENCE_SOURCES="$(RTL_FILES)" \
	    EQUIVALENCE_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" EQUIVALENCE_HINTS=$(PAC_BUILD)/synth_stages \
	    EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	    EQUIVALENCE_TOP=$(EQUIVALENCE_TOP) EQUIVALENCE_DEFINES="$(RTL_DEFINES)" \
	    EQUIVALENCE_THREADS=$(TEST_THREADS) SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
	    $(PROJECT_ROOT)/tools/equivalence.sh

# Clip rate of the clip mixes over many draws on pac, pac2 and three lanes, each draw a run of the
# simulator: CLIP_DRAWS draws set each mix's bound and CLIP_CHECK_DRAWS further draws test it
# (tests/lanes/clip_draws.py writes the table)
CLIP_DRAWS ?= 2000
CLIP_CHECK_DRAWS ?= 4000
CLIP_DRAWS_JOBS ?= 14
CLIP_DRAWS_DIR ?= $(PROJECT_ROOT)/build/lanes/draws
CLIP_DRAWS_TABLE ?= $(PROJECT_ROOT)/runs/clip_draws.txt

.PHONY: clip-draws
clip-draws:
	$(PYTHON) $(PROJECT_ROOT)/tests/lanes/clip_draws.py --draws $(CLIP_DRAWS) --check-draws $(CLIP_CHECK_DRAWS) --jobs $(CLIP_DRAWS_JOBS) \
	    --out $(CLIP_DRAWS_DIR) --simulate "sh $(PROJECT_ROOT)/tools/clip_draws_sim.sh" --table $(CLIP_DRAWS_TABLE)

# Primitive assembly and clip unit

.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/pac.toml

include flow.mk
include tools/tests.mk
include tests/views/views.mk

.PHONY: all picture test model model-test unit-test cases bench mutants coverage lanes lanes-mutants ci ci-signoff signoff
.PHONY: pac2-bench pac2-coverage pac2-mutants pac2-unit pac2-ci-signoff pac2-flow-ci pac2-equivalence pac2-sim pac2-ci signoff-pac2

# Every result, from synthesis to the hand-off views
all: handoff

# Floorplan and routed pictures of the final layout, from its DEF
PICTURE_DEF ?= $(PAC_BUILD)/6_final.def
PICTURE_DIR ?= doc/images

picture: $(PICTURE_DEF) doc/scripts/floorplan_picture.py doc/scripts/layout_picture.tcl
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) doc/scripts/floorplan_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --output $(PICTURE_DIR)/pac_floorplan.png --width 1200
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(PICTURE_DIR)/pac_routed.png) PICTURE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit doc/scripts/layout_picture.tcl

# Reference model and unit tests
model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/test_pac_model.py

unit-test:
	sh tests/unit/fp/run.sh
	sh tests/unit/front/run.sh 1
	sh tests/unit/clipper/run.sh
	sh tests/unit/back/run.sh

test: model-test unit-test

# Testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Testbench, mutants and coverage by the sign-off command, each in its own folder
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# The testbench at two and three lanes and the clipper unit bench at one to three, against the
# listed misses, and coverage and mutants at three lanes without the workload run, whose clip
# figure fails there
lanes:
	$(PYTHON) tests/lanes/check_lanes.py --signoff $(SIGNOFF)

lanes-mutants:
	$(SIGNOFF) run signoff/pac_lanes3_function.toml --only coverage,mutants --out build/signoff/pac_lanes3_function

# The early sign-off reads the macros' power views, as the whole run does
early: power-views

# What CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci: model-test ci-signoff lanes lanes-mutants flow-ci equivalence pac2-ci

# The release: every view from a clean build, the project's own checks of the final layout and its
# views, then the whole sign-off under the release bars
signoff: handoff
	$(MAKE) check-final
	$(MAKE) scan-sim reset-sim
	$(MAKE) equivalence EQUIVALENCE_STAGE=6_final EQUIVALENCE_DIR=build/test/equivalence_final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release

# pac2, the two-lane derivative with a two-bank polygon buffer. Its testbench runs are pac's with
# PAC_TB_PAC2, which instantiates pac2 and expects its block code. Its goals are judged in a whole
# sign-off only, because the die-area goal needs the layout; each clip run fails above 5.0 itself.
PAC2_CONFIG = signoff/pac2.toml
PAC2_BUILD = build/pac2
SIGNOFF_JOBS ?=
PAC2_SIGNOFF = $(SIGNOFF) run $(PAC2_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

pac2-bench:
	$(PAC2_SIGNOFF) --only lock,design,bench --out build/signoff/pac2_bench

pac2-coverage:
	$(PAC2_SIGNOFF) --only coverage --out build/signoff/pac2_coverage

pac2-mutants:
	$(PAC2_SIGNOFF) --only mutants --out build/signoff/pac2_mutants

pac2-ci-signoff:
	$(PAC2_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/pac2_ci

# Clipper unit bench at two lanes and two buffer banks
PAC2_UNIT_DIR ?= build/unit/clipper_pac2

pac2-unit:
	LANES=2 BANKS=2 CLIPPER_TEST_DIR=$(PAC2_UNIT_DIR) sh tests/unit/clipper/run.sh

# Flow of pac2 in CI. PAC2_FLOW_VARS select pac2's design file, top, settings and build folder in
# flow.mk (its PAC2 switch), and PAC2_FLOW_CI names the flow target that takes pac2 through global
# placement, the floorplan check and the early sign-off. Point both here at flow.mk's own names for
# pac2 if they change. SIGNOFF_CONFIG is given because this file sets pac's before flow.mk is read.
PAC2_FLOW_VARS ?= PAC2=1 PAC_BUILD=$(PAC2_BUILD) SIGNOFF_CONFIG=$(PAC2_CONFIG)
PAC2_FLOW_CI ?= flow-ci
PAC2_MAKE = $(MAKE) --no-print-directory $(PAC2_FLOW_VARS) TEST_BUILD=$(PAC2_BUILD)/test SIM_DEFINES=PAC_TB_PAC2

pac2-flow-ci:
	$(PAC2_MAKE) $(PAC2_FLOW_CI)

# Equivalence of pac2's placed netlist with its RTL, and the scan shift and four-state reset
# simulations of its final layout
pac2-equivalence:
	$(PAC2_MAKE) equivalence

pac2-sim:
	$(PAC2_MAKE) scan-sim reset-sim

# Floorplan and routed pictures of pac2's final layout, by the scripts of the picture target
.PHONY: pac2-picture
PAC2_PICTURE_DEF ?= $(PAC2_BUILD)/6_final.def

pac2-picture: $(PAC2_PICTURE_DEF) doc/scripts/floorplan_picture.py doc/scripts/layout_picture.tcl doc/scripts/trunk_picture.py
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) doc/scripts/floorplan_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --output $(PICTURE_DIR)/pac2_floorplan.png --width 1200
	$(PYTHON) doc/scripts/trunk_picture.py $< --lef $(MACRO_LEFS) --output $(PICTURE_DIR)/pac2_trunk.png --width 1000
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(PICTURE_DIR)/pac2_routed.png) PICTURE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit doc/scripts/layout_picture.tcl

# What CI runs on every landing for pac2
pac2-ci: pac2-ci-signoff pac2-unit pac2-flow-ci pac2-equivalence

# Checks of pac2's hand-off views, against its last whole sign-off
PAC2_VIEWS = $(PAC2_BUILD)/views/pac2

.PHONY: pac2-check-views
pac2-check-views:
	$(MAKE) --no-print-directory PAC2=1 PAC_BUILD=$(PAC2_BUILD) check-views \
	    VIEW_GDS=$(PAC2_VIEWS).gds VIEW_LEF=$(PAC2_VIEWS).lef VIEW_NETLIST=$(PAC2_VIEWS).v VIEW_SPEF=$(PAC2_VIEWS).spef \
	    VIEW_FUNC_SDC=$(PAC2_VIEWS)_func_CORNER.sdc VIEW_SHIFT_SDC=$(PAC2_VIEWS)_shift_CORNER.sdc \
	    VIEW_LIBERTY_SS=$(PAC2_VIEWS)_SS.lib VIEW_LIBERTY_FF=$(PAC2_VIEWS)_FF.lib \
	    VIEW_SIGNOFF_DIR=build/signoff/pac2 VIEW_CHECK_DIR=build/viewcheck_pac2 VIEW_DESIGN=pac2

# pac2's release: its views from a clean build, the project's checks of its final layout, its
# simulations and equivalence, then its whole sign-off under the release bars at the 10 jobs
# whose memory was measured
PAC2_RELEASE_JOBS ?= 10

.PHONY: signoff-pac2
signoff-pac2:
	$(PAC2_MAKE) handoff
	$(PAC2_MAKE) check-final
	$(PAC2_MAKE) scan-sim reset-sim
	$(PAC2_MAKE) equivalence EQUIVALENCE_STAGE=6_final EQUIVALENCE_DIR=$(PAC2_BUILD)/test/equivalence_final
	$(SIGNOFF) run $(PAC2_CONFIG) -j $(PAC2_RELEASE_JOBS) --release

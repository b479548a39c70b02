# Primitive assembly and clip unit

.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/pac.toml

include flow.mk
include tools/tests.mk
include tests/views/views.mk
include flow/eco.mk

.PHONY: all picture test model model-test unit-test cases bench mutants coverage lanes lanes-mutants ci ci-signoff signoff

# Every result, from synthesis to the hand-off views
all: handoff

# Floorplan and routed pictures of the final layout, from its DEF
PICTURE_DEF ?= $(PAC_BUILD)/6_final.def
PICTURE_DIR ?= doc/images

picture: $(PICTURE_DEF) doc/scripts/floorplan_picture.py doc/scripts/layout_picture.tcl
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

ci: model-test ci-signoff lanes lanes-mutants flow-ci equivalence

# The release: every view from a clean build, the project's own checks of the final layout and its
# views, then the whole sign-off under the release bars
signoff: handoff
	$(MAKE) check-final
	$(MAKE) scan-sim reset-sim
	$(MAKE) equivalence EQUIVALENCE_STAGE=6_final EQUIVALENCE_DIR=build/test/equivalence_final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release

# ECO A on the final layout: the patched layout and its views, then every check of it and its own
# whole sign-off
.PHONY: eco-a signoff-eco-a
eco-a:
	$(MAKE) --no-print-directory ECO=eco_a eco

signoff-eco-a:
	$(MAKE) --no-print-directory ECO=eco_a signoff-eco

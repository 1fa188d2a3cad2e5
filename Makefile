# Lempa-DPE build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PATH_CORES ?= $(NUM_CORES)
TOP_CORES ?= $(NUM_CORES)

.PHONY: all ci test bench function model-test own-tests early floorplan-check signoff signoff-path signoff-top handoff clean

all: path-final path-views top-final

include flow/dpe_path.mk
include flow/dpe_top.mk
include flow/checks.mk
include flow/owncheck.mk
include flow/handoff.mk
include flow/overview.mk

SIGNOFF_OUT = build/signoff

# bench, coverage and mutants of both levels
function:
	signoff run signoff/dpe_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top
	signoff run signoff/dpe_path.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_path

bench:
	signoff run signoff/dpe_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top
	signoff run signoff/dpe_path.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_path

model-test:
	python3 -m pytest -q tests/test_model.py

own-tests:
	python3 -m pytest -q tests/test_own_checks.py tests/test_floorplan_check.py tests/test_cell_classes.py tests/test_handoff.py \
	  tests/test_top_views.py

# Constraints and taps of each level before routing. The top takes the
# partition's views from its globally placed database.
early: path-gpl-check
	$(MAKE) top-synth TOP_PARTITION_DB=$(PATH_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dpe_path.toml --early $(PATH_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early_path
	signoff run signoff/dpe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early_top

# the legalized partition, since global placement still overlaps the macros
floorplan-check: path-place
	openroad -no_init -exit -python scripts/check_floorplan.py \
	  --level dpe_path --odb $(PATH_RESULTS)/3_place.odb --config flow/dpe_path/config.mk

# the test command of continuous integration
ci: model-test own-tests function early floorplan-check xcheck

test: ci

# every level to GDS, then sign-off and the project's own checks
signoff-path: path-final path-views
	signoff run signoff/dpe_path.toml --out $(SIGNOFF_OUT)/dpe_path

signoff-top: top-final
	signoff run signoff/dpe_top.toml --out $(SIGNOFF_OUT)/dpe_top

signoff: signoff-path signoff-top check-own

clean:
	rm -rf build/*

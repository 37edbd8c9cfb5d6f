# Azov-HGE build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/hge_level.mk
include flow/azov_hge.mk

LEVEL_RESULTS = build/hge_level/results/asap7/hge_level/base
TOP_RESULTS = build/azov_hge/results/asap7/azov_hge/base

.PHONY: all model bench ci signoff views clean

all: views

# cycle model and its checks, outside CI
model:
	python3 model/test_model.py
	python3 model/cycle_model.py sweep
	python3 model/cycle_model.py run sustained
	python3 model/cycle_model.py run peak
	python3 model/cycle_model.py run latency --samples 2000

# testbenches on the RTL through the sign-off command
bench:
	signoff lock
	signoff run signoff/hge_level.toml -j 4 --only lock,design,bench --out build/bench/hge_level
	signoff run signoff/azov_hge.toml -j 4 --only lock,design,bench --out build/bench/azov_hge

# landing checks
ci:
	scripts/ci

# CI's short names for the placed partition and the synthesized top; the top
# reads the partition's abstract, so run hge_level-abstract first
.PHONY: level-place level-check top-synth
level-place: hge_level-place
level-check: hge_level-check
top-synth: azov_hge-synth

# both levels to GDS, then the sign-off command on each. Each step is a make of
# its own, because the abstract and the top's outline are read from the
# partition's databases when make parses the flow files.
signoff:
	$(MAKE) hge_level-final
	$(MAKE) hge_level-abstract
	$(MAKE) azov_hge-finish
	signoff lock
	status=0; \
	signoff run signoff/hge_level.toml -j 8 || status=1; \
	signoff run signoff/azov_hge.toml -j 8 || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# the project's own checks on the routed levels; each is seen to fail on its case in tests/cases
.PHONY: checks macro-rules reset-sim scan-shift flat-timing flat-timing-case
checks: macro-rules reset-sim scan-shift flat-timing

macro-rules:
	ITEMS=utilization ODB=$(LEVEL_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 2 scripts/macro_rules.tcl
	ODB=$(LEVEL_RESULTS)/6_final.odb openroad -exit -no_init -threads 2 scripts/macro_rules.tcl
	ITEMS=utilization ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 2 scripts/macro_rules.tcl
	ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_init -threads 2 scripts/macro_rules.tcl

reset-sim:
	scripts/reset_sim
	scripts/reset_sim --case tests/cases/reset_clock_stopped.args --out $(CURDIR)/build/reset_sim_stopped

scan-shift:
	scripts/scan_shift level
	scripts/scan_shift top

flat-timing:
	scripts/flat_timing --top build/signoff/azov_hge --level build/signoff/hge_level --out build/flat_timing

# the flat timing script must fail on a period it cannot meet
flat-timing-case:
	! scripts/flat_timing --modes shift --corners SS --sdc tests/cases/flat_timing_short_period.sdc --out build/flat_timing/short_period

# hand-off views of both levels
VIEWS = build/views
views:
	$(MAKE) hge_level-final
	$(MAKE) hge_level-abstract
	$(MAKE) azov_hge-finish
	mkdir -p $(VIEWS)
	for level in hge_level azov_hge; do \
	  results=build/$$level/results/asap7/$$level/base; \
	  for view in gds v spef; do cp $$results/6_final.$$view $(VIEWS)/$$level.$$view || exit 1; done; \
	  cp constraints/$${level}_*.sdc constraints/$${level}_common.tcl $(VIEWS)/ || exit 1; \
	done
	cp build/hge_level/abstract/hge_level.lef build/hge_level/abstract/hge_level_*.lib build/hge_level/abstract/hge_level_*.clock $(VIEWS)/

clean:
	rm -rf build/*

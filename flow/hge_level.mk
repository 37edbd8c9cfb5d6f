# hge_level flow targets

HGE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LEVEL_BUILD = $(HGE_ROOT)/build/hge_level

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command line. DFFHQx4 has no scan twin.
# SDFH stays usable, so that repair can still size the flops after the scan swap.
LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

LEVEL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HGE_ROOT)/flow/hge_level/config.mk \
	WORK_HOME=$(LEVEL_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(LEVEL_DONT_USE)'

.PHONY: hge_level-synth hge_level-floorplan hge_level-place hge_level-cts hge_level-route hge_level-final hge_level-abstract hge_level-check

hge_level-synth:
	$(LEVEL_ORFS) synth

hge_level-floorplan:
	$(LEVEL_ORFS) floorplan

hge_level-place:
	$(LEVEL_ORFS) place

hge_level-cts:
	$(LEVEL_ORFS) cts

hge_level-route:
	$(LEVEL_ORFS) route

hge_level-final:
	$(LEVEL_ORFS) finish

hge_level-abstract:
	$(LEVEL_ORFS) generate_abstract

# floorplan and scan targets on the placed database
hge_level-check: hge_level-place
	cd $(HGE_ROOT) && openroad -exit -no_init -threads 4 \
		-log $(LEVEL_BUILD)/check_floorplan.log \
		flow/hge_level/check_floorplan.tcl

# any other ORFS target, for example hge_level-orfs-do-3_3_place_gp
hge_level-orfs-%:
	$(LEVEL_ORFS) $*

# Azov-HGE top flow

FLOW_HOME ?= /opt/orfs/flow
AZOV_HGE_WORK := $(CURDIR)/build/azov_hge
AZOV_HGE_RESULTS := $(AZOV_HGE_WORK)/results/asap7/azov_hge/base
AZOV_HGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
AZOV_HGE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/azov_hge/config.mk \
  WORK_HOME=$(AZOV_HGE_WORK) \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(AZOV_HGE_DONT_USE)"

.PHONY: azov_hge-synth azov_hge-floorplan azov_hge-place azov_hge-cts azov_hge-route azov_hge-finish
azov_hge-synth:
	$(AZOV_HGE_ORFS) synth

azov_hge-floorplan:
	$(AZOV_HGE_ORFS) floorplan

azov_hge-place:
	$(AZOV_HGE_ORFS) place

azov_hge-cts:
	$(AZOV_HGE_ORFS) cts

azov_hge-route:
	$(AZOV_HGE_ORFS) route

azov_hge-finish:
	$(AZOV_HGE_ORFS) finish

# floorplan and scan targets of the placed top
.PHONY: azov_hge-check
azov_hge-check:
	CHECK_DB=$(AZOV_HGE_RESULTS)/3_place.odb \
	MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(CURDIR)/flow/azov_hge/config.mk) \
	openroad -exit -no_init -threads 4 $(CURDIR)/flow/azov_hge/check_floorplan.tcl

.PHONY: azov_hge-clean
azov_hge-clean:
	rm -rf $(AZOV_HGE_WORK)

# any other ORFS target, for example azov_hge-orfs-clean_floorplan
azov_hge-orfs-%:
	$(AZOV_HGE_ORFS) $*

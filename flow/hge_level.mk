# hge_level flow targets

HGE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LEVEL_BUILD = $(HGE_ROOT)/build/hge_level
LEVEL_RESULTS = $(LEVEL_BUILD)/results/asap7/hge_level/base
LEVEL_STAMPS = $(LEVEL_BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command line. DFFHQx4 has no scan twin.
# SDFH stays usable, so that repair can still size the flops after the scan swap. ICG stays out of repair's
# reach, while the clock gates that the RTL instantiates keep their cells.
LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

LEVEL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HGE_ROOT)/flow/hge_level/config.mk \
	WORK_HOME=$(LEVEL_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(LEVEL_DONT_USE)'

# Detailed routing and the final stage run on eight threads, pinned so that a rerun repeats exactly.
LEVEL_ROUTE_ORFS = $(LEVEL_ORFS) NUM_CORES=8

# stage inputs
LEVEL_CONFIG = $(HGE_ROOT)/flow/hge_level/config.mk
LEVEL_SDC = $(HGE_ROOT)/constraints/hge_level_func.sdc $(HGE_ROOT)/constraints/hge_level_common.tcl
LEVEL_RTL = $(HGE_ROOT)/rtl/hge_pkg.sv $(HGE_ROOT)/rtl/hge_level.sv $(wildcard $(HGE_ROOT)/rtl/lvl_*.sv) \
	$(HGE_ROOT)/rtl/sram_256x64.sv $(HGE_ROOT)/rtl/clock_gate.sv $(wildcard $(HGE_ROOT)/rtl/sync_2ff.sv)
LEVEL_HOOKS = $(HGE_ROOT)/flow/hge_level
LEVEL_COMMON = $(HGE_ROOT)/flow/common

# Each stage runs through scripts/stage_run, which compares the digest of its command and inputs with its
# stamp, so a stage reruns when the content of an input changes and never for a date alone. A later stage
# follows because its input is the database that changed. A stage whose product is gone runs again.
# Arguments: stamp, command, product, inputs.
define run_stage
	test -f $(3) || rm -f $(LEVEL_STAMPS)/$(1)
	$(HGE_ROOT)/scripts/stage_run $(LEVEL_STAMPS)/$(1) "$(2)" $(4)
endef

.PHONY: hge_level-synth hge_level-floorplan hge_level-place hge_level-cts hge_level-route hge_level-final
.PHONY: hge_level-prefinal hge_level-eco-parasitics hge_level-eco
.PHONY: hge_level-abstract hge_level-check

hge_level-synth:
	$(call run_stage,synth,$(LEVEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth,$(LEVEL_RESULTS)/1_synth.odb,\
		$(LEVEL_RTL) $(LEVEL_SDC) $(LEVEL_CONFIG))

hge_level-floorplan: hge_level-synth
	$(call run_stage,floorplan,$(LEVEL_ORFS) do-floorplan,$(LEVEL_RESULTS)/2_floorplan.odb,\
		$(LEVEL_RESULTS)/1_synth.odb $(LEVEL_SDC) $(LEVEL_CONFIG) \
		$(LEVEL_HOOKS)/macros.tcl $(LEVEL_HOOKS)/pdn.tcl $(LEVEL_HOOKS)/post_floorplan.tcl $(LEVEL_COMMON))

hge_level-place: hge_level-floorplan
	$(call run_stage,place,$(LEVEL_ORFS) do-place,$(LEVEL_RESULTS)/3_place.odb,\
		$(LEVEL_RESULTS)/2_floorplan.odb $(LEVEL_SDC) $(LEVEL_CONFIG) \
		$(LEVEL_HOOKS)/pins.tcl $(LEVEL_HOOKS)/post_global_place.tcl $(LEVEL_COMMON))

hge_level-cts: hge_level-place
	$(call run_stage,cts,$(LEVEL_ORFS) do-cts,$(LEVEL_RESULTS)/4_cts.odb,\
		$(LEVEL_RESULTS)/3_place.odb $(LEVEL_SDC) $(LEVEL_CONFIG) \
		$(LEVEL_HOOKS)/pre_cts.tcl $(LEVEL_HOOKS)/post_cts.tcl $(LEVEL_HOOKS)/clock_gates.tcl $(LEVEL_COMMON))

hge_level-route: hge_level-cts
	$(call run_stage,route,$(LEVEL_ROUTE_ORFS) do-route,$(LEVEL_RESULTS)/5_route.odb,\
		$(LEVEL_RESULTS)/4_cts.odb $(LEVEL_SDC) $(LEVEL_CONFIG) \
		$(LEVEL_HOOKS)/post_grt.tcl $(HGE_ROOT)/flow/azov_hge/collar_drive.tcl $(LEVEL_COMMON))

# Routed-database ECO
# The routed block is finished once without GDS, and the sign-off command extracts its parasitics. The ECO
# script reads them, swaps thresholds and adds cells where a path misses at any corner in any mode, and
# routes the changed nets on the routed database (flow/hge_level/eco.tcl). Its result takes the place of the
# fill stage's database, and the final stage writes the reports, views and GDS from it.
LEVEL_ECO = $(LEVEL_BUILD)/eco
LEVEL_ECO_SPEF = $(LEVEL_ECO)/signoff/parasitics
LEVEL_ECO_ORFS = $(LEVEL_ROUTE_ORFS) run RUN_SCRIPT=$(LEVEL_HOOKS)/eco.tcl ECO_INPUT=5_route.odb \
	ECO_SPEF_DIR=$(LEVEL_ECO_SPEF)

hge_level-prefinal: hge_level-route
	$(call run_stage,prefinal,$(LEVEL_ROUTE_ORFS) do-finish && mkdir -p $(LEVEL_ECO) && \
		cp $(LEVEL_RESULTS)/6_final.odb $(LEVEL_ECO)/6_prefinal.odb,$(LEVEL_ECO)/6_prefinal.odb,\
		$(LEVEL_RESULTS)/5_route.odb $(LEVEL_SDC) $(LEVEL_CONFIG))

# A run of one check never passes the whole sign-off, so its status is read from the report of the check.
hge_level-eco-parasitics: hge_level-prefinal
	$(call run_stage,eco_parasitics,sed -e 's|^odb = .*|odb = \"$(LEVEL_ECO)/6_prefinal.odb\"|' \
		-e 's|^gds = .*|gds = \"$(LEVEL_ECO)/6_prefinal.gds\"|' $(HGE_ROOT)/signoff/hge_level.toml \
		> $(LEVEL_ECO)/hge_level.toml && cd $(HGE_ROOT) && \
		{ signoff run $(LEVEL_ECO)/hge_level.toml -j 4 --only parasitics --out $(LEVEL_ECO)/signoff; true; } && \
		$(HGE_ROOT)/scripts/check_status $(LEVEL_ECO)/signoff/report.json parasitics,$(LEVEL_ECO_SPEF)/SS.spef,\
		$(LEVEL_ECO)/6_prefinal.odb $(HGE_ROOT)/signoff/hge_level.toml)

# The change and the route run as two sessions, so that the timing data is gone before the router starts.
hge_level-eco: hge_level-eco-parasitics
	$(call run_stage,eco,$(LEVEL_ECO_ORFS) ECO_PHASE=change RUN_LOG_NAME_STEM=5_4_eco_change && \
		$(LEVEL_ECO_ORFS) ECO_PHASE=route RUN_LOG_NAME_STEM=5_4_eco_route,$(LEVEL_RESULTS)/5_4_eco.odb,\
		$(LEVEL_RESULTS)/5_route.odb $(LEVEL_ECO_SPEF)/SS.spef $(LEVEL_ECO_SPEF)/TT.spef $(LEVEL_ECO_SPEF)/FF.spef \
		$(wildcard $(HGE_ROOT)/constraints/hge_level_*.sdc) $(LEVEL_SDC) $(LEVEL_CONFIG) $(LEVEL_HOOKS)/eco.tcl \
		$(LEVEL_COMMON))

hge_level-final: hge_level-eco
	$(call run_stage,final,cp $(LEVEL_RESULTS)/5_4_eco.odb $(LEVEL_RESULTS)/6_1_fill.odb && \
		cp $(LEVEL_RESULTS)/5_route.sdc $(LEVEL_RESULTS)/6_1_fill.sdc && \
		$(LEVEL_ROUTE_ORFS) do-6_final.sdc do-6_report do-gds,$(LEVEL_RESULTS)/6_final.gds,\
		$(LEVEL_RESULTS)/5_4_eco.odb $(LEVEL_SDC) $(LEVEL_CONFIG))

# Each corner's view is written in a session of its own, from the latest database that exists.
ABSTRACT_DIR = $(LEVEL_BUILD)/abstract
ABSTRACT_SOURCE ?= $(lastword $(basename $(notdir $(wildcard \
	$(LEVEL_RESULTS)/3_place.odb $(LEVEL_RESULTS)/4_cts.odb $(LEVEL_RESULTS)/5_route.odb $(LEVEL_RESULTS)/6_final.odb))))
ABSTRACT_COMMAND = test -n '$(ABSTRACT_SOURCE)' && for corner in WC BC TC; do \
	$(LEVEL_ORFS) run RUN_SCRIPT=$(LEVEL_HOOKS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_\$$corner \
	ABSTRACT_CORNER=\$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT_DIR) || exit 1; done

hge_level-abstract:
	$(call run_stage,abstract,$(ABSTRACT_COMMAND),$(ABSTRACT_DIR)/hge_level_TC.lib,\
		$(LEVEL_RESULTS)/$(ABSTRACT_SOURCE).odb $(LEVEL_SDC) $(LEVEL_CONFIG) $(LEVEL_HOOKS)/abstract.tcl)

# floorplan and scan targets on the placed database
hge_level-check: hge_level-place
	cd $(HGE_ROOT) && openroad -exit -no_init -threads 4 \
		-log $(LEVEL_BUILD)/check_floorplan.log \
		flow/hge_level/check_floorplan.tcl

# any other ORFS target, for example hge_level-orfs-do-3_3_place_gp; routing targets on eight threads
hge_level-orfs-do-5_%:
	$(LEVEL_ROUTE_ORFS) do-5_$*
hge_level-orfs-do-6_%:
	$(LEVEL_ROUTE_ORFS) do-6_$*
hge_level-orfs-%:
	$(LEVEL_ORFS) $*

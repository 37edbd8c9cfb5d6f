# hge_level partition

export HGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_FLOW = $(HGE_ROOT)/flow/hge_level

export DESIGN_NAME = hge_level
export DESIGN_NICKNAME = hge_level
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(HGE_ROOT)/rtl/hge_pkg.sv \
                       $(HGE_ROOT)/rtl/hge_level.sv \
                       $(sort $(wildcard $(HGE_ROOT)/rtl/lvl_*.sv)) \
                       $(HGE_ROOT)/rtl/sram_256x64.sv \
                       $(HGE_ROOT)/rtl/clock_gate.sv \
                       $(wildcard $(HGE_ROOT)/rtl/sync_2ff.sv)
export SDC_FILE = $(HGE_ROOT)/constraints/hge_level_func.sdc

# bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_FLOW)/post_floorplan.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/post_global_place.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# routing
# The flow's own repair after global routing stops on the held collar nets (ODB-0373). Slew, setup and hold
# are repaired in the hook instead, with the collar nets released inside an incremental route.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/post_grt.tcl

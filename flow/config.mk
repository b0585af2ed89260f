export DESIGN_NAME = dragontail_cdr
export DESIGN_NICKNAME = dragontail_cdr
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CROSSINGS_PER_WORD 6
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# sram macros
SRAM_NAMES = fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# synthesis
# Mapping is against the slow corner, which sets the clock. Adders are left to ABC instead of the kit's
# full-adder map, and synth skips its own quick ABC pass.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Register arrays are mapped to flops before synthesis, so that their flops keep the RTL's names and
# the netlist can be compared with the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl

# timing corners for the flow's repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export SETUP_SLACK_MARGIN = 0
# Two thirds of the endpoints under a 20 ps margin had positive hold slack at FF already, mostly scan
# shift paths of one wire (r08), so the margin is 10 ps and the ECO stage takes what extraction moves.
export HOLD_SLACK_MARGIN = 10

# floorplan
# flow/floorplan.py writes the outline and the macro row's halo here from the synthesized netlist
-include $(WORK_HOME)/dragontail_cdr/outline.mk
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export SCAN_CHAINS = 16

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

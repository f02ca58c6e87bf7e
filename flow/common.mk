# Serin-PPK flow settings shared by both levels

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAKERAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Repeatable runs
export OR_SEED = 7341

# Synthesis
# LVT comes first, so flops and clock buffers are LVT.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937
export SYNTH_MEMORY_MAX_BITS = 16384

# Timing corners
# The SRAM has one typical view, which serves every corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export PPK_MODE = flow

# Floorplan
export FOOTPRINT_TCL = $(PPK_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export TIE_SEPARATION = 10
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Port budgets follow the built tree, so the SDC is read again before timing repair.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# SLVT clock buffers take about a sixth off each level. With LVT buffers the lane's flops
# arrived 272 to 338 ps after its pin, which with the block's 230 ps to the pin leaves no room
# under the 595 ps insertion limit. Clusters of 40 sinks within 80 um, tried against the
# builder's own choice, made the lane 50 ps later, so the builder chooses.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

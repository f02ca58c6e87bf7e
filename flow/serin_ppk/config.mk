# serin_ppk flow settings

export DESIGN_NAME = serin_ppk
export DESIGN_NICKNAME = serin_ppk
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
# The lanes are hardened. Synthesis reads ppk_lane from its Liberty view, so its RTL is left out here.
export PPK_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(filter-out $(PPK_RTL)/ppk_lane.sv,$(sort $(wildcard $(PPK_RTL)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/serin_ppk.sdc
export PPK_SDC = $(SDC_FILE)
export PPK_LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/ppk_lane/views
export ADDITIONAL_LEFS = $(FAKERAM_LEF) $(PPK_LANE_VIEWS)/ppk_lane.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIB) $(PPK_LANE_VIEWS)/ppk_lane_slow.lib
export ADDITIONAL_GDS = $(PPK_LANE_VIEWS)/ppk_lane.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(PPK_LANE_VIEWS)/ppk_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(PPK_LANE_VIEWS)/ppk_lane_fast.lib

# Floorplan
export PPK_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export PPK_FLOORPLAN_TCL = $(PPK_FLOORPLAN_DIR)/serin_ppk.tcl
-include $(PPK_FLOORPLAN_DIR)/serin_ppk.mk
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Placement
export PLACE_DENSITY = 0.55
# The relay slices of lanes 0 and 3 go into the strip below their lanes' tx pins once placed
# (relay_place.tcl).
export PPK_RELAY_LANES = 0 3

# Timing repair
# Setup is repaired to 20 ps over zero at the clock tree: top-final-3 met setup there (0.0 ps)
# and came to sign-off at -134.2 ps.
export SETUP_SLACK_MARGIN = 20

# Clock tree
# The block builds its own root, lane branches and column trunk ahead of the tree builder.
export PPK_CLOCK_TRUNK = 1

# Routing
# Signals route up to M7, and M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock trunks take M6 and M7. Leaf nets, which clock flops and SRAMs, route like signals.
export MIN_CLK_ROUTING_LAYER = M6
# Channels carry lane 0's and lane 3's buses on vertical layers only (pre_global_route.tcl).
export PPK_VERTICAL_ADJUSTMENT = M3 0.15 M5 0.05 M7 0.05
# Clock nets route without the tree builder's non-default rules (pre_global_route.tcl).
export PPK_CLOCK_NDR_OFF = 1
# Buffers between which a net must go round a lane move into the strip (pre_global_route.tcl).
export PPK_LANE_CROSSINGS = 1
# Long repeater chains on paths under 60 ps of setup slack at placement are laid again before
# global routing (pre_global_route.tcl), and the flow's repair then runs at global-route
# parasitics. On top-place-8's global routing the chains took setup from -156.6 to -51.4 ps, and
# setup repair at global-route parasitics to -0.4 ps. (Without the chains, in top-route-3, that
# repair was still checking 57,000 nets after 20 minutes, so it had been left out.)
export PPK_GRT_CHAINS = 60
export SKIP_INCREMENTAL_REPAIR = 0

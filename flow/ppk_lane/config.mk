# ppk_lane flow settings

export DESIGN_NAME = ppk_lane
export DESIGN_NICKNAME = ppk_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
export PPK_RTL ?= $(PROJECT_ROOT)/rtl
# The top's own modules are left out, so that a change to them alone does not synthesize the lane again.
PPK_TOP_ONLY = serin_ppk ppk_codeword_skid ppk_fs_rx_port ppk_fs_tx_port ppk_inbound_xbar ppk_outbound_xbar ppk_top_regs
export VERILOG_FILES ?= $(filter-out $(PPK_TOP_ONLY:%=$(PPK_RTL)/%.sv),$(sort $(wildcard $(PPK_RTL)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ppk_lane.sdc
export PPK_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)

# Floorplan
# The outline comes from 53% utilization of the synthesized cell and SRAM area.
export PPK_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export PPK_FLOORPLAN_TCL = $(PPK_FLOORPLAN_DIR)/ppk_lane.tcl
-include $(PPK_FLOORPLAN_DIR)/ppk_lane.mk
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_lane.tcl
export PPK_UTILIZATION = 53

# Placement
export PLACE_DENSITY = 0.62

# Timing repair
# Setup is repaired to 20 ps over zero at the clock tree and global routing: lane-final-3 lost
# 13.5 ps between global routing (-1.6 ps) and detailed routing (-15.1 ps), and its ECO's
# placement estimates of changed nets came out 15.7 ps optimistic (lane-eco-4).
export SETUP_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Clock trunks take M5 and M6. Leaf nets, which clock flops and SRAMs, route like signals.
export MIN_CLK_ROUTING_LAYER = M5
# Global routing may end with a few overflowing tiles, which detailed routing clears. In
# lane-final-2, 60 extra iterations left 50 overflow units (34 on M6), all in tiles along the
# east edge beside the bank read data pins, and the stock arguments then stop the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The second attempt passed the first global route with 82 overflow units and then stopped
# in the repair's incremental reroute (GRT-0232), whose router advised adjustments of 0.10.
# M4 to M6 are 13 to 15% used across the lane, so they take 0.10 (pre_global_route.tcl).
export PPK_VERTICAL_ADJUSTMENT = M4 0.10 M5 0.10 M6 0.10

# Serin-PPK

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD ?= $(CURDIR)/build/flow
OPENROAD ?= openroad

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

# Keep DFFHQx4 out, since it has no scan twin. The platform sets DONT_USE_CELLS itself, so the list is given here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ppk_lane/config.mk WORK_HOME=$(BUILD)/ppk_lane
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/serin_ppk/config.mk WORK_HOME=$(BUILD)/serin_ppk PPK_LANE_VIEWS=$(LANE_VIEWS)
LANE_RESULTS = $(BUILD)/ppk_lane/results/asap7/ppk_lane/base
LANE_REPORTS = $(BUILD)/ppk_lane/reports/asap7/ppk_lane/base
LANE_LOGS = $(BUILD)/ppk_lane/logs/asap7/ppk_lane/base
TOP_RESULTS = $(BUILD)/serin_ppk/results/asap7/serin_ppk/base
TOP_REPORTS = $(BUILD)/serin_ppk/reports/asap7/serin_ppk/base
TOP_LOGS = $(BUILD)/serin_ppk/logs/asap7/serin_ppk/base
# The lane's views, which the top reads (LANE_VIEWS=... builds the top against another set)
LANE_VIEWS ?= $(BUILD)/ppk_lane/views

# Stage that the lane's views are written from (6_final once routed)
ABSTRACT_SOURCE ?= 6_final

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final lane-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final

lane-synth:
	$(LANE) synth

lane-floorplan: lane-synth
	python3 flow/floorplan/ppk_floorplan.py lane --reports $(LANE_REPORTS) --out $(BUILD)/ppk_lane/floorplan
	$(LANE) floorplan

lane-place: lane-floorplan
	$(LANE) place
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PPK_ODB=$(LANE_RESULTS)/3_place.odb PPK_REPORT=$(LANE_REPORTS)/placed_timing.txt \
	  PPK_CHECKS=$(LANE_REPORTS)/placed_checks.txt
	PPK_ODB=$(LANE_RESULTS)/3_place.odb PPK_IMAGE=$(BUILD)/ppk_lane/ppk_lane_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_layout.tcl

lane-cts: lane-place
	$(LANE) cts

lane-route: lane-cts
	$(LANE) route

# Timing ECO on the routed lane (flow/scripts/eco.tcl): transition, setup and hold repaired on
# parasitics extracted in a session of their own, every signal net routed again from its guide. 5_3_fillcell.odb keeps the routed
# database from before it, and the result becomes 5_route.odb, which the finish stage reads.
# Margins: setup is repaired to 25 ps and transitions to 80% of the limit, since lane-eco-4's
# estimates of changed nets came out 15.7 ps optimistic in setup and with 9 transition misses
# against 32 after extraction; hold to 10 ps without breaking setup (lane-eco-4 held +6.1 ps
# after routing with 5 ps, its estimate +6.2 ps).
# A second round repairs what the first left after its routing, on that routing's extraction:
# lane-final-4's first round ended at +19.4 ps setup and +4.8 ps hold with 19 pins over the
# transition limit, most of them at its own new buffers' inputs and at output ports. It routes
# every signal net again, as the first round does: routing only its 271 changed nets,
# lane-final-6's second round stopped five times with DRT-1231 (a scan pin without access,
# each time another flop's, in the router's third iteration) and ended in error after 85 min.
# The third and fourth rounds route every net again too (the third, routing only its 68
# changed nets, stopped the same way); a round that changes nothing routes nothing.
# Where the second round's routing ends with violations, the nets round them are routed again
# (flow/scripts/route_fix.tcl; lane-final-4's second round stopped at 9).
# A third round, transition only (no setup or hold margin), then routing round its violations
# again: lane-signoff-5 on the route fix passed slack and left 2 pins over the transition limit.
# The third round left no transition miss but setup at -3.7 ps, at its own new buffers; a
# fourth round sizes for setup only, to 10 ps, on the third's extraction.
# A fifth round repairs the fabric paths to the split north budget (480 ps at these pins in
# place of 420), on the fourth round's route fix: lane-final-6 had 36.7 ps of setup at SS at
# most on them (bf_ur_valid[3], then bf_pk_valid 53.2 ps, bf_up_ready 55.1 ps, bf_ur_valid[1]
# 59.3 ps, the outputs 61.3 ps and more). Setup to 15 ps, hold to 5 ps without breaking setup,
# every net routed again.
# A sixth round repairs transitions only (no setup or hold margin) on the fifth round's route
# fix, by sizing drivers up alone (PPK_ECO_SLEW_SIZE_ONLY), and routes every net again. In
# clean-rebuild-3 each earlier round mended its transition misses at its own estimates, partly
# with new buffers whose nets were timed on placement estimates, and the new routing brought
# two back: after the fifth round 99.8 ps at SS at the end of a 44 um net from a BUFx3_R to a
# halfway repeater of an earlier round, against 90 ps. A sized cell keeps its nets, whose
# routes change little when routed again. Routing only the changed nets, as the block's rounds
# do, stopped three times with DRT-1231 at scan pins of u_deliver.u_merge's flops with the
# violations rising (940, 378, then 1,761 after the third start), and was stopped after 45 min.
lane-eco: lane-route
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_14_fix.odb
	cp $(LANE_RESULTS)/5_14_fix.odb $(LANE_RESULTS)/5_route.odb
	cp $(LANE_RESULTS)/5_14_fix.sdc $(LANE_RESULTS)/5_route.sdc

$(LANE_RESULTS)/5_4_eco.odb: $(LANE_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl flow/scripts/extract_spef.tcl \
    flow/scripts/clock_sinks.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  PPK_EXTRACT_IN=5_3_fillcell.odb PPK_EXTRACT_SDC=5_1_grt.sdc PPK_EXTRACT_SPEF=$(LANE_RESULTS)/5_4_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  PPK_ECO_IN=5_3_fillcell.odb PPK_ECO_SDC=5_1_grt.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_4_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco.txt \
	  PPK_ECO_SETUP_MARGIN=25 PPK_ECO_HOLD_MARGIN=10 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SECOND_PASS=1 PPK_ECO_REROUTE_ALL=1 \
	  PPK_ECO_ACCESS_PINS='u_deliver.u_requests.entries?65??_DFF_P_/SE'

$(LANE_RESULTS)/5_5_eco.odb: $(LANE_RESULTS)/5_4_eco.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
	cp $(LANE_RESULTS)/5_4_eco_after.spef $(LANE_RESULTS)/5_5_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  PPK_ECO_IN=5_4_eco.odb PPK_ECO_SDC=5_4_eco.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_5_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco2.txt \
	  PPK_ECO_SETUP_MARGIN=25 PPK_ECO_HOLD_MARGIN=10 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SECOND_PASS=1 PPK_ECO_REROUTE_ALL=1 DETAILED_ROUTE_END_ITERATION=20

$(LANE_RESULTS)/5_6_fix.odb: $(LANE_RESULTS)/5_5_eco.odb flow/scripts/route_fix.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_6_fix \
	  PPK_FIX_IN=5_5_eco.odb PPK_FIX_SDC=5_5_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(LANE_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(LANE_RESULTS)/5_6_fix.spef PPK_FIX_REPORT=$(LANE_REPORTS)/route_fix.txt

$(LANE_RESULTS)/5_7_eco.odb: $(LANE_RESULTS)/5_6_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
	cp $(LANE_RESULTS)/5_6_fix.spef $(LANE_RESULTS)/5_7_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_7_eco \
	  PPK_ECO_IN=5_6_fix.odb PPK_ECO_SDC=5_6_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_7_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco3.txt \
	  PPK_ECO_SETUP_MARGIN=0 PPK_ECO_HOLD_MARGIN=0 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_REROUTE_ALL=1 DETAILED_ROUTE_END_ITERATION=20

$(LANE_RESULTS)/5_8_fix.odb: $(LANE_RESULTS)/5_7_eco.odb flow/scripts/route_fix.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_8_fix \
	  PPK_FIX_IN=5_7_eco.odb PPK_FIX_SDC=5_7_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(LANE_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(LANE_RESULTS)/5_8_fix.spef PPK_FIX_REPORT=$(LANE_REPORTS)/route_fix2.txt

$(LANE_RESULTS)/5_9_eco.odb: $(LANE_RESULTS)/5_8_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
	cp $(LANE_RESULTS)/5_8_fix.spef $(LANE_RESULTS)/5_9_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_9_eco \
	  PPK_ECO_IN=5_8_fix.odb PPK_ECO_SDC=5_8_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_9_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco4.txt \
	  PPK_ECO_SETUP_MARGIN=10 PPK_ECO_HOLD_MARGIN=0 PPK_ECO_HOLD_KEEP_SETUP=1 \
	  PPK_ECO_REROUTE_ALL=1 DETAILED_ROUTE_END_ITERATION=20

$(LANE_RESULTS)/5_10_fix.odb: $(LANE_RESULTS)/5_9_eco.odb flow/scripts/route_fix.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_10_fix \
	  PPK_FIX_IN=5_9_eco.odb PPK_FIX_SDC=5_9_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(LANE_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(LANE_RESULTS)/5_10_fix.spef PPK_FIX_REPORT=$(LANE_REPORTS)/route_fix3.txt

$(LANE_RESULTS)/5_11_eco.odb: $(LANE_RESULTS)/5_10_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
	cp $(LANE_RESULTS)/5_10_fix.spef $(LANE_RESULTS)/5_11_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_11_eco \
	  PPK_ECO_IN=5_10_fix.odb PPK_ECO_SDC=5_10_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_11_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco5.txt \
	  PPK_ECO_SETUP_MARGIN=15 PPK_ECO_HOLD_MARGIN=5 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SECOND_PASS=1 PPK_ECO_REROUTE_ALL=1 DETAILED_ROUTE_END_ITERATION=20

$(LANE_RESULTS)/5_12_fix.odb: $(LANE_RESULTS)/5_11_eco.odb flow/scripts/route_fix.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_12_fix \
	  PPK_FIX_IN=5_11_eco.odb PPK_FIX_SDC=5_11_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(LANE_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(LANE_RESULTS)/5_12_fix.spef PPK_FIX_REPORT=$(LANE_REPORTS)/route_fix4.txt

$(LANE_RESULTS)/5_13_eco.odb: $(LANE_RESULTS)/5_12_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
	cp $(LANE_RESULTS)/5_12_fix.spef $(LANE_RESULTS)/5_13_eco.spef
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_13_eco \
	  PPK_ECO_IN=5_12_fix.odb PPK_ECO_SDC=5_12_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(LANE_RESULTS)/5_13_eco.spef PPK_ECO_REPORT=$(LANE_REPORTS)/eco6.txt \
	  PPK_ECO_SETUP_MARGIN=0 PPK_ECO_HOLD_MARGIN=0 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SLEW_SIZE_ONLY=1 PPK_ECO_REROUTE_ALL=1 DETAILED_ROUTE_END_ITERATION=20

$(LANE_RESULTS)/5_14_fix.odb: $(LANE_RESULTS)/5_13_eco.odb flow/scripts/route_fix.tcl
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_14_fix \
	  PPK_FIX_IN=5_13_eco.odb PPK_FIX_SDC=5_13_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(LANE_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(LANE_RESULTS)/5_14_fix.spef PPK_FIX_REPORT=$(LANE_REPORTS)/route_fix5.txt

lane-final: lane-eco
	$(LANE) finish

# Write one corner a session, from an SDC without driving cells, then move each pin's setup
# and hold checks by what the derates take from them and make each a table over the pin's input
# transition (flow/scripts/view_derates.tcl, a session of its own), since write_timing_model
# leaves the derates out and times the checks from an ideal edge. The three corners run side by
# side, each in sessions of its own (view_derates.tcl takes about 14 minutes a corner on the
# routed lane).
# The views are written again only when their database or scripts change: written anew,
# they are newer than the block's synthesis, and the block's flow would start again from it.
lane-abstract: $(LANE_VIEWS)/written_$(ABSTRACT_SOURCE)

$(LANE_VIEWS)/written_$(ABSTRACT_SOURCE): $(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb flow/scripts/write_views.tcl \
    flow/scripts/view_derates.tcl
	mkdir -p $(LANE_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
	  ( $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner PPK_CORNER=$$corner \
	    PPK_ODB=$(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb PPK_SPEF=$(LANE_RESULTS)/$(ABSTRACT_SOURCE).spef \
	    PPK_VIEWS=$(LANE_VIEWS) PPK_TREE_BUILT=$(if $(filter 3_%,$(ABSTRACT_SOURCE)),0,1) && \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/view_derates.tcl RUN_LOG_NAME_STEM=view_derates_$$corner PPK_CORNER=$$corner \
	    PPK_ODB=$(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb PPK_SPEF=$(LANE_RESULTS)/$(ABSTRACT_SOURCE).spef \
	    PPK_VIEW_LIB=$(LANE_VIEWS)/ppk_lane_$$corner.lib PPK_VIEW_DERATE_REPORT=$(LANE_VIEWS)/ppk_lane_$$corner.derates.txt \
	    PPK_TREE_BUILT=$(if $(filter 3_%,$(ABSTRACT_SOURCE)),0,1) ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "lane-abstract: a corner's views failed"; exit 1; fi
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_VIEWS)/ppk_lane_synth.v
	$(if $(filter 6_final,$(ABSTRACT_SOURCE)),cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/ppk_lane.gds)
	touch $@

top-synth:
	$(TOP) synth

top-floorplan: top-synth
	python3 flow/floorplan/ppk_floorplan.py block --reports $(TOP_REPORTS) --out $(BUILD)/serin_ppk/floorplan \
	  --lane-lef $(LANE_VIEWS)/ppk_lane.lef --lane-netlist $(LANE_VIEWS)/ppk_lane_synth.v
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PPK_ODB=$(TOP_RESULTS)/3_place.odb PPK_REPORT=$(TOP_REPORTS)/placed_timing.txt \
	  PPK_CHECKS=$(TOP_REPORTS)/placed_checks.txt
	PPK_ODB=$(TOP_RESULTS)/3_place.odb PPK_IMAGE=$(BUILD)/serin_ppk/serin_ppk_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_layout.tcl

top-cts: top-place
	$(TOP) cts

top-route: top-cts
	$(TOP) route

# Timing ECO on the routed block: four rounds, each followed by routing round its violations again
top-eco: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_13_fix.odb
	cp $(TOP_RESULTS)/5_13_fix.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_13_fix.sdc $(TOP_RESULTS)/5_route.sdc

# The repeater chains that placement laid on failing paths are laid again
# (flow/scripts/rebuild_chains.tcl, paths under 10 ps of slack); setup is repaired to 20 ps,
# transitions to 80% of the limit, hold to 5 ps without breaking setup, and setup and hold
# again after the transition repair. Only the changed nets are routed again, and the nets
# round the router's last violations once more (flow/scripts/route_fix.tcl): at the lane that
# took 20 minutes a round, where routing every signal net again took 29 (lane-final-4), and
# top-final-3's full routing in its ECO had not ended when it was stopped. top-final-4: from
# +4.9 ps setup, +1.6 ps hold and 86 transition misses to +13.6 ps, +4.9 ps and none; its
# routing stayed at 316 violations, which the route fix (20,889 nets) took to 0, at +13.8 ps
# and +5.7 ps.
# PPK_ECO_ACCESS_PINS names the pin that top-final-3's ECO routing found without access (DRT-1231).
# Banks 1 and 7 get a delay buffer on their clock (PPK_ECO_SKEW_PINS). Since 61c0fc8 their pins
# face away from their lanes, and the chip enable,
# the OR of the lane's enable and the inbound crossbar's write, goes round the bank's south end:
# at global routing of top-final-5 (sta on 5_1_grt.odb with its global routes), bank 1's ce_in
# missed setup by 36.0 ps at SS and bank 7's had 12.1 ps, after the flow's repair (RSZ-0062),
# while their read data had 126.6 and 127.5 ps of setup room at SS and their inputs 18.3 and
# 31.3 ps of hold room at FF. top-final-4 (20 um channels) left the buffers out: its bank
# addresses had 46 ps of setup slack at placement. The buffer is a BUFx8_L: driving the bank's
# 25 fF clock pin (27 fF with its wire) from a 30 ps edge, it takes 49.6 ps at SS and 29.0 ps
# at FF with a 48 ps transition (sta on the kit's Liberty). top-final-3's BUFx2_R gives 116.6
# ps and 196 ps there, over the 60 ps clock transition limit: in top-final-5's first try of
# this round the clock pin rule (clock_sinks.tcl) then hung each bank's clock on a chain of 9
# or 10 repeaters, and bank 1's enable still missed by 22.7 ps before routing.
$(TOP_RESULTS)/5_4_eco.spef: $(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/extract_spef.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  PPK_EXTRACT_IN=5_3_fillcell.odb PPK_EXTRACT_SDC=5_1_grt.sdc PPK_EXTRACT_SPEF=$@

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_4_eco.spef flow/scripts/eco.tcl flow/scripts/rebuild_chains.tcl \
    flow/scripts/clock_sinks.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  PPK_ECO_IN=5_3_fillcell.odb PPK_ECO_SDC=5_1_grt.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef PPK_ECO_REPORT=$(TOP_REPORTS)/eco.txt PPK_ECO_CHAINS=10 \
	  PPK_ECO_SETUP_MARGIN=20 PPK_ECO_HOLD_MARGIN=5 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SECOND_PASS=1 DETAILED_ROUTE_END_ITERATION=20 \
	  PPK_ECO_SKEW_PINS='u_bank1.u_macro/clk u_bank7.u_macro/clk' PPK_ECO_SKEW_CELL=BUFx8_ASAP7_75t_L \
	  PPK_ECO_ACCESS_PINS='u_rx_port1.entry?278??_DFFE_PP_/SE'

$(TOP_RESULTS)/5_5_fix.odb: $(TOP_RESULTS)/5_4_eco.odb flow/scripts/route_fix.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_5_fix \
	  PPK_FIX_IN=5_4_eco.odb PPK_FIX_SDC=5_4_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(TOP_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(TOP_RESULTS)/5_5_fix.spef PPK_FIX_REPORT=$(TOP_REPORTS)/route_fix.txt

# Second round, on the route fix's extraction: setup to 15 ps, hold to 5 ps without breaking
# setup, transitions to 80% of the limit, and chains of three or more buffers on paths under
# 10 ps laid again. top-final-4's first round ran against views whose checks left the derates
# out; with the views' checks derated (view_derates.tcl), lane 3's tx_ready read about -35 ps
# in flat timing of that database. top-final-4's second round: from -28.8 ps setup and -8.0 ps
# hold to -8.2 ps and -7.3 ps after its route fix (no routing violation), lane 3's tx_ready
# met; left are the block's bf_up_ready and bf_pk_valid inputs into lanes 0 and 3 (setup) and
# bf_ur_port[1] into lanes 1 and 2 (hold), which repair_timing did not mend (RSZ-0062, RSZ-0064).
$(TOP_RESULTS)/5_6_eco.odb: $(TOP_RESULTS)/5_5_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl \
    flow/scripts/rebuild_chains.tcl
	cp $(TOP_RESULTS)/5_5_fix.spef $(TOP_RESULTS)/5_6_eco.spef
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  PPK_ECO_IN=5_5_fix.odb PPK_ECO_SDC=5_5_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(TOP_RESULTS)/5_6_eco.spef PPK_ECO_REPORT=$(TOP_REPORTS)/eco2.txt \
	  PPK_ECO_CHAINS=10 PPK_ECO_CHAIN_MIN=3 \
	  PPK_ECO_SETUP_MARGIN=15 PPK_ECO_HOLD_MARGIN=5 PPK_ECO_HOLD_KEEP_SETUP=1 PPK_ECO_SLEW_TARGET=0.8 \
	  PPK_ECO_SECOND_PASS=1 DETAILED_ROUTE_END_ITERATION=20

$(TOP_RESULTS)/5_7_fix.odb: $(TOP_RESULTS)/5_6_eco.odb flow/scripts/route_fix.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_7_fix \
	  PPK_FIX_IN=5_6_eco.odb PPK_FIX_SDC=5_6_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(TOP_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(TOP_RESULTS)/5_7_fix.spef PPK_FIX_REPORT=$(TOP_REPORTS)/route_fix2.txt

# Third round, on the second round's route fix, for the flat clk_core skew. Routed, lanes 0 and
# 3 (long branch stages) had their clock pins about 20 ps before lanes 1 and 2 (padded with
# stages beside the pin), against equal arrivals at the tree's placement estimate, and in flat
# timing of top-final-6's 5_7_fix their flops were the earliest sinks (362.6 ps early at SS).
# Each gets a BUFx12_L at its pin. The latest sinks were the flops behind
# g_codeword_skid[0].u_skid's head clock gate (551.8 ps), far from its leaf behind a BUFx8_SL
# that the transition repair added; that repeater is sized up. The lane clocks' delay takes
# hold at FF at the lanes' bf_up_ready below 0, which the resizer leaves at lane pins
# (RSZ-0064), so each gets a BUFx2_SL, as do the bf_ur_valid[3] pins of lanes 0 and 3 (-0.2
# and -1.3 ps at FF with the rest of the round). Judged before the round by make top-lane-pins on
# 5_7_fix (runs/top_final_6.rst).
$(TOP_RESULTS)/5_8_eco.odb: $(TOP_RESULTS)/5_7_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl \
    flow/scripts/eco_select.tcl
	cp $(TOP_RESULTS)/5_7_fix.spef $(TOP_RESULTS)/5_8_eco.spef
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_8_eco \
	  PPK_ECO_IN=5_7_fix.odb PPK_ECO_SDC=5_7_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(TOP_RESULTS)/5_8_eco.spef PPK_ECO_REPORT=$(TOP_REPORTS)/eco3.txt \
	  PPK_ECO_SKEW_PINS='u_lane0/clk_core=BUFx12_ASAP7_75t_L u_lane3/clk_core=BUFx12_ASAP7_75t_L' \
	  PPK_ECO_SIZE_DRIVERS='g_codeword_skid[0].u_skid.u_head_gate.u_icg/CLK=BUFx16f_ASAP7_75t_SL' \
	  PPK_ECO_HOLD_PINS='u_lane0/bf_up_ready u_lane1/bf_up_ready u_lane2/bf_up_ready u_lane3/bf_up_ready u_lane0/bf_ur_valid[3] u_lane3/bf_ur_valid[3]' \
	  PPK_ECO_HOLD_CELL=BUFx2_ASAP7_75t_SL \
	  PPK_ECO_SETUP_MARGIN=5 PPK_ECO_HOLD_MARGIN=2 PPK_ECO_HOLD_KEEP_SETUP=1 \
	  DETAILED_ROUTE_END_ITERATION=20

$(TOP_RESULTS)/5_9_fix.odb: $(TOP_RESULTS)/5_8_eco.odb flow/scripts/route_fix.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_9_fix \
	  PPK_FIX_IN=5_8_eco.odb PPK_FIX_SDC=5_8_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(TOP_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(TOP_RESULTS)/5_9_fix.spef PPK_FIX_REPORT=$(TOP_REPORTS)/route_fix3.txt

# Fourth round, on the third round's route fix. Lane 0's later clock left bank 1's enable at
# -11.2 ps at SS, which the third round's repair did not mend (RSZ-0062). Bank 1's clock gets a
# BUFx12_L (+15.4 ps at the pin in make top-lane-pins on 5_9_fix; a BUFx16f_SL gave +5.5 ps):
# with its first-round BUFx8_L the bank was clocked at 520.7 ps in flat timing, below the
# lanes' latest flops (540.5 ps), so the flat skew keeps its latest sink. The latest block sink
# of 5_9_fix, u_inbound_xbar.slot_index[29] (548.7 ps), hangs behind two repeaters far from its
# leaf; the one that drives it is sized up. Hold at FF in shift_eol then misses at bf_pk_valid
# of lanes 0 and 3 (-0.8 and -0.3 ps), which get a BUFx2_SL each.
$(TOP_RESULTS)/5_10_eco.odb: $(TOP_RESULTS)/5_9_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl \
    flow/scripts/eco_select.tcl
	cp $(TOP_RESULTS)/5_9_fix.spef $(TOP_RESULTS)/5_10_eco.spef
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_10_eco \
	  PPK_ECO_IN=5_9_fix.odb PPK_ECO_SDC=5_9_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(TOP_RESULTS)/5_10_eco.spef PPK_ECO_REPORT=$(TOP_REPORTS)/eco4.txt \
	  PPK_ECO_SKEW_PINS='u_bank1.u_macro/clk=BUFx12_ASAP7_75t_L' \
	  PPK_ECO_SIZE_DRIVERS='u_inbound_xbar.slot_index?29??_DFFE_PP_/CLK=BUFx16f_ASAP7_75t_SL' \
	  PPK_ECO_HOLD_PINS='u_lane0/bf_pk_valid u_lane3/bf_pk_valid' PPK_ECO_HOLD_CELL=BUFx2_ASAP7_75t_SL \
	  PPK_ECO_SETUP_MARGIN=3 PPK_ECO_HOLD_MARGIN=2 PPK_ECO_HOLD_KEEP_SETUP=1 \
	  DETAILED_ROUTE_END_ITERATION=20

$(TOP_RESULTS)/5_11_fix.odb: $(TOP_RESULTS)/5_10_eco.odb flow/scripts/route_fix.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_11_fix \
	  PPK_FIX_IN=5_10_eco.odb PPK_FIX_SDC=5_10_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(TOP_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(TOP_RESULTS)/5_11_fix.spef PPK_FIX_REPORT=$(TOP_REPORTS)/route_fix4.txt

# Fifth round, on the fourth round's route fix, judged on clean-rebuild-3's 6_final (its 5_11_fix
# with fill) with make flat-timing, make clock-insertion and a session that sized
# the cells in memory. Flat setup missed by 6.8 ps at the enables of banks 7 and 1 (lane 0's
# later clock, RSZ-0062), so each bank's clock gets one more BUFx12_L (+15.4 ps at bank 1's
# enable in the fourth round). The flat clk_core skew was 161.1 ps at SS, from
# g_codeword_skid[3].g_relay.u_relay.ready (565.3 ps): the register tree's leaves near the east
# end of the bus strip hang 160 um from their parent behind three buffers of the tree builder's
# net repair (BUFx6f and BUFx12f). Sizing those three and the two leaves to BUFx16f_SL took the
# latest sinks 9.5 ps earlier in that session (565.3 to 555.7 ps), with no change to setup or hold.
$(TOP_RESULTS)/5_12_eco.odb: $(TOP_RESULTS)/5_11_fix.odb flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl \
    flow/scripts/eco_select.tcl
	cp $(TOP_RESULTS)/5_11_fix.spef $(TOP_RESULTS)/5_12_eco.spef
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_12_eco \
	  PPK_ECO_IN=5_11_fix.odb PPK_ECO_SDC=5_11_fix.sdc PPK_ECO_ODB=$@ \
	  PPK_ECO_SPEF=$(TOP_RESULTS)/5_12_eco.spef PPK_ECO_REPORT=$(TOP_REPORTS)/eco5.txt \
	  PPK_ECO_SKEW_PINS='u_bank1.u_macro/clk=BUFx12_ASAP7_75t_L u_bank7.u_macro/clk=BUFx12_ASAP7_75t_L' \
	  PPK_ECO_SIZE_REPEATERS='g_codeword_skid?3?.g_relay.u_relay.ready?_DFF_P_/CLK=BUFx16f_ASAP7_75t_SL:4 g_codeword_skid?3?.g_relay.u_relay.spare_valid?_SDFF_PP0_/CLK=BUFx16f_ASAP7_75t_SL:1' \
	  PPK_ECO_SETUP_MARGIN=3 PPK_ECO_HOLD_MARGIN=2 PPK_ECO_HOLD_KEEP_SETUP=1 \
	  DETAILED_ROUTE_END_ITERATION=20

$(TOP_RESULTS)/5_13_fix.odb: $(TOP_RESULTS)/5_12_eco.odb flow/scripts/route_fix.tcl
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_13_fix \
	  PPK_FIX_IN=5_12_eco.odb PPK_FIX_SDC=5_12_eco.sdc PPK_FIX_ODB=$@ PPK_FIX_DRC=$(TOP_REPORTS)/eco_route_drc.rpt \
	  PPK_FIX_SPEF=$(TOP_RESULTS)/5_13_fix.spef PPK_FIX_REPORT=$(TOP_REPORTS)/route_fix5.txt

# Lane-pin timing of a block stage as sign-off times it, each corner and mode a session of its
# own on one thread, as routed and with LANE_PINS_SIZES (pin=master: the pin's driver sized) and
# LANE_PINS_SKEW (clock pins that get a BUFx8_L) applied in memory (lane_pins.tcl)
LANE_PINS_STAGE ?= 5_7_fix
LANE_PINS_SIZES ?=
LANE_PINS_SKEW ?=
.PHONY: top-lane-pins
top-lane-pins:
	pids=""; \
	for corner in slow fast; do for mode in func func_eol shift shift_eol; do \
	  $(TOP) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_pins.tcl RUN_LOG_NAME_STEM=lane_pins_$${corner}_$$mode \
	    PPK_CORNER=$$corner PPK_LANE_MODE=$$mode PPK_ODB=$(TOP_RESULTS)/$(LANE_PINS_STAGE).odb \
	    PPK_SPEF=$(TOP_RESULTS)/$(LANE_PINS_STAGE).spef PPK_SIZE_DRIVERS='$(LANE_PINS_SIZES)' PPK_SKEW_PINS='$(LANE_PINS_SKEW)' \
	    PPK_REPORT=$(TOP_REPORTS)/lane_pins_$${corner}_$$mode.txt > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(TOP_REPORTS)/lane_pins_*.txt; \
	if [ $$status -ne 0 ]; then echo "top-lane-pins: a session failed"; exit 1; fi

top-final: top-eco
	$(TOP) finish

# ---------------------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad

check-floorplan:
	$(OPENROAD) -python -exit flow/scripts/check_floorplan.py -- --level ppk_lane \
	  --db $(LANE_RESULTS)/3_place.odb --config flow/ppk_lane/config.mk \
	  --outline $(BUILD)/ppk_lane/floorplan/ppk_lane.mk --synth-reports $(LANE_REPORTS) \
	  --reports $(LANE_REPORTS) --logs $(LANE_LOGS)

# Expect the hand-made bad lane to fail on its flipped pack SRAM
check-floorplan-bad:
	mkdir -p $(BUILD)
	if $(OPENROAD) -python -exit flow/scripts/check_floorplan.py -- --level ppk_lane \
	  --db tests/cases/lane_bad_floorplan.def --config flow/ppk_lane/config.mk > $(BUILD)/check_floorplan_bad.log; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	cat $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL pack pair orientation" $(BUILD)/check_floorplan_bad.log

check-floorplan-top:
	$(OPENROAD) -python -exit flow/scripts/check_floorplan.py -- --level serin_ppk \
	  --db $(TOP_RESULTS)/3_place.odb --config flow/serin_ppk/config.mk \
	  --outline $(BUILD)/serin_ppk/floorplan/serin_ppk.mk --reports $(TOP_REPORTS) --logs $(TOP_LOGS)

# Expect the check to fail on a copy of the placed block with its westmost channel 20 um wide
check-floorplan-top-bad:
	mkdir -p $(BUILD)
	$(OPENROAD) -python -exit tests/floorplan/widen_channel.py -- --db $(TOP_RESULTS)/3_place.odb \
	  --out $(BUILD)/check_floorplan_top_bad.odb
	if $(OPENROAD) -python -exit flow/scripts/check_floorplan.py -- --level serin_ppk \
	  --db $(BUILD)/check_floorplan_top_bad.odb --config flow/serin_ppk/config.mk > $(BUILD)/check_floorplan_top_bad.log; then \
	  cat $(BUILD)/check_floorplan_top_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	cat $(BUILD)/check_floorplan_top_bad.log
	grep -q "^FAIL channel width" $(BUILD)/check_floorplan_top_bad.log

# ---------------------------------------------------------------------------
# Early sign-off and the CI flow
# ---------------------------------------------------------------------------

.PHONY: early flow-ci

# Judge the placed lane, and the synthesized top against the lane's views
LANE_SIGNOFF ?= signoff/ppk_lane.toml
TOP_SIGNOFF ?= signoff/serin_ppk.toml

early:
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.odb -j $(NUM_CORES)
	signoff run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_VIEWS) -j $(NUM_CORES)

# Build both levels to GDS, then run sign-off and the project's own hand-off checks
# signoff exits 0 on PASS and OPEN, so a pending item alone does not stop the target.
.PHONY: signoff signoff-runs

signoff:
	$(MAKE) --no-print-directory lane-final
	$(MAKE) --no-print-directory lane-abstract
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory signoff-runs

signoff-runs:
	status=0; \
	signoff run $(LANE_SIGNOFF) -j $(NUM_CORES) || status=1; \
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k scan-shift handoff check-floorplan-top check-floorplan-top-bad || status=1; \
	exit $$status

# Place the lane, synthesize the top and hold both to their constraints, from an empty folder
# CI has 15 cores, and the function checks take about 6 of them beside this.
CI_BUILD ?= $(BUILD)/ci
CI_CORES ?= 9
CI = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) NUM_CORES=$(CI_CORES)

flow-ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	@echo "flow-ci: lane synthesis and placement"
	$(CI) lane-place
	@echo "flow-ci: floorplan checks"
	$(CI) check-floorplan
	$(CI) check-floorplan-bad
	@echo "flow-ci: lane views"
	$(CI) lane-abstract ABSTRACT_SOURCE=3_place
	@echo "flow-ci: top synthesis"
	$(CI) top-synth
	@echo "flow-ci: early sign-off"
	$(CI) early
	@echo "flow-ci: passed"

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

include tests/tests.mk

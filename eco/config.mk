uoc_eco := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(uoc_eco)/../flow/config.mk

# The revision's stages run on 12 threads, the base's on 8 (flow/config.mk).
# Most of the revision's time is its three whole-block detailed routes, and
# make signoff runs it beside the base's checks, which are mostly single
# threaded, so the 15-core machine has the room. Routes repeat exactly only
# at the same count, so it is pinned here like the base's.
export NUM_CORES = 12

# The base's timing round 2 with its slew repair (flow/route.mk,
# eco_timing.tcl) is the base's alone. The
# revision runs the same stage twice (Makefile, target eco), and keeps the
# timing ECO with which r25 and r28 were built, since every cell that round
# adds counts against its 3% limit (r25 used 1,883 of 1,964); the revision
# mends slew in its own repair rounds (eco_repair.tcl).
undefine UOC_ECO_SLEW_REPAIR
unexport UOC_ECO_SLEW_REPAIR
UOC_ECO_ROUND2_ALWAYS = 0

# The ECO revision has its own port budgets, which flow.sdc takes from here.
export UOC_SDC_BASE = $(uoc_eco)/uoc_eco.sdc

# base database
UOC_ECO_START ?= $(WORK_HOME)/../flow/results/asap7/uoc/base/6_final.odb

# repair of the port paths
# A small setup margin is kept because the rerouted port nets come out a
# few picoseconds away from the estimate that repair works on. Hold is
# repaired to the timing ECO's 5 ps (UOC_ECO_HOLD_MARGIN, flow/route.mk).
export UOC_ECO_SETUP_MARGIN ?= 5
export UOC_ECO_PASSES ?= 10
# longest port-path net that repair leaves unsplit, in um: the moved buffers
# leave nets of about 127 um between the port registers and the pins
export UOC_ECO_MAX_WIRE ?= 100

# share of the nets, by slack, that the revision's fresh global route prefers
export UOC_ROUTE_CRITICAL_NETS ?= 10

# ECO on the routed database, written as the routed result of this variant
# The moved pins' nets are routed with the whole block, since on r14 and r19
# their own route stopped on DRT-1231 at scan and data pins that the ECO had
# not touched.
.PHONY: uoc-eco
uoc-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	test -f $(UOC_ECO_START)
	UOC_EXTRACT_ODB=$(UOC_ECO_START) UOC_EXTRACT_SPEF=$(RESULTS_DIR)/5_eco_before.spef \
	  $(OPENROAD_CMD) $(uoc_flow)/scripts/extract.tcl > $(LOG_DIR)/5_eco_extract.log 2>&1
	rm -f $(RESULTS_DIR)/5_eco_sized.odb $(RESULTS_DIR)/5_route.odb
	UOC_ECO_START=$(UOC_ECO_START) $(OPENROAD_CMD) $(uoc_eco)/eco.tcl > $(LOG_DIR)/5_eco.log 2>&1
	if test -f $(RESULTS_DIR)/5_eco_sized.odb; then \
	  UOC_ROUTE_STEM=5_eco UOC_ROUTE_SDC=5_eco_sized.sdc UOC_ROUTE_WHOLE=1 \
	  UOC_ROUTE_FRESH_GRT=1 UOC_ROUTE_CRITICAL_NETS=$(UOC_ROUTE_CRITICAL_NETS) \
	    $(uoc_flow)/scripts/eco_route_loop.sh "$(OPENROAD_CMD)" $(OPENROAD_EXE) $(uoc_flow)/scripts \
	    $(RESULTS_DIR) $(LOG_DIR) \
	  && cp $(RESULTS_DIR)/5_eco.odb $(RESULTS_DIR)/5_route.odb \
	  && cp $(RESULTS_DIR)/5_eco.sdc $(RESULTS_DIR)/5_route.sdc; \
	fi
	result=$$(ls $(RESULTS_DIR)/5_route.odb 2>/dev/null || echo $(RESULTS_DIR)/5_eco_placed.odb); \
	  UOC_ECO_RESULT=$$result $(OPENROAD_CMD) $(uoc_eco)/eco_report.tcl > $(LOG_DIR)/5_eco_report.log 2>&1
	grep -h '^eco:\|^port slack\|^worst slack\|^tns' $(LOG_DIR)/5_eco.log $(LOG_DIR)/5_eco_report.log

# slew repair on the routed revision's extraction (eco_repair.tcl), and a
# route of the changed nets; with nothing to repair the routed database
# stays as it is
# The whole block is routed again, with the clock nets' wires kept: on r25 a
# route of the changed nets alone stopped after 25 minutes on DRT-1231 at a
# line-builder register that the repair had not touched, as on r14 and r19.
# A net with a pin within UOC_ECO_FIX_MARGIN percent of the slew limit gets a
# repeater half-way along its route: on r24, 218 nets were over the limit
# and 316 within 10% of it, against about 365 cells left under the 3% limit.
export UOC_ECO_FIX_MARGIN ?= 5
export UOC_ECO_REPEATER ?= BUFx4_ASAP7_75t_L
# Output buffers farther from their pins than this, in um, move beside them.
# On the base (r19) the view check missed at FF on the outputs whose buffers
# stood 128 um and 73 um from their pins (ring_data_out and uq_uop[261]), and
# passed on miss_valid at 84 um; in the revision ring_data_out (127 um) is
# the only output other than uq_ beyond 100 um.
export UOC_ECO_OUTPUT_REACH ?= 100
# The stage runs twice, before and after the timing ECO's swaps (Makefile),
# each round with files of its own: on r25 the first round left 11 pins
# over the limit at SS (worst 352 ps), on nets that the listing had passed
# or on halves of split nets.
UOC_ECO_FIX_STEM ?= 5_eco_fix
export UOC_ECO_FIX_STEM
.PHONY: uoc-eco-repair
uoc-eco-repair:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	UOC_EXTRACT_ODB=$(RESULTS_DIR)/5_route.odb UOC_EXTRACT_SPEF=$(RESULTS_DIR)/$(UOC_ECO_FIX_STEM)_before.spef \
	  $(OPENROAD_CMD) $(uoc_flow)/scripts/extract.tcl > $(LOG_DIR)/$(UOC_ECO_FIX_STEM)_extract.log 2>&1
	rm -f $(RESULTS_DIR)/$(UOC_ECO_FIX_STEM)_sized.odb
	CORNERS='slow fast typ' $(OPENROAD_CMD) $(uoc_eco)/eco_repair.tcl > $(LOG_DIR)/$(UOC_ECO_FIX_STEM).log 2>&1
	grep '^eco_repair:' $(LOG_DIR)/$(UOC_ECO_FIX_STEM).log
	if test -f $(RESULTS_DIR)/$(UOC_ECO_FIX_STEM)_sized.odb; then \
	  UOC_ROUTE_STEM=$(UOC_ECO_FIX_STEM) UOC_ROUTE_WHOLE=1 CORNERS='slow fast typ' \
	    $(uoc_flow)/scripts/eco_route_loop.sh "$(OPENROAD_CMD)" $(OPENROAD_EXE) $(uoc_flow)/scripts \
	    $(RESULTS_DIR) $(LOG_DIR) \
	  && cp $(RESULTS_DIR)/$(UOC_ECO_FIX_STEM).odb $(RESULTS_DIR)/5_route.odb \
	  && cp $(RESULTS_DIR)/$(UOC_ECO_FIX_STEM).sdc $(RESULTS_DIR)/5_route.sdc; \
	fi

# threshold-voltage swaps of the drivers of the nets that are still near the
# slew limit after the repair's rounds (eco_slew_swaps.tcl), applied with
# every wire kept
export UOC_ECO_SWAP_MARGIN ?= 2
.PHONY: uoc-eco-slew-swaps
uoc-eco-slew-swaps:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	CORNERS='slow fast typ' $(OPENROAD_CMD) $(uoc_eco)/eco_slew_swaps.tcl > $(LOG_DIR)/5_5_eco_slew_swaps.log 2>&1
	grep '^eco_slew_swaps:' $(LOG_DIR)/5_5_eco_slew_swaps.log
	UOC_APPLY_IN=5_route.odb UOC_APPLY_SWAPS=5_5_eco_slew_swaps.tsv UOC_APPLY_OUT=5_5_eco_slew.odb \
	  CORNERS='slow fast typ' $(OPENROAD_CMD) $(uoc_flow)/scripts/eco_apply.tcl > $(LOG_DIR)/5_5_eco_slew_apply.log 2>&1
	grep '^eco_apply:' $(LOG_DIR)/5_5_eco_slew_apply.log
	cp $(RESULTS_DIR)/5_5_eco_slew.odb $(RESULTS_DIR)/5_route.odb

# placement targets with the micro-op bus on the east half
# flow/place.mk has already set the name to the placed database
UOC_PLACED_ODB = $(RESULTS_DIR)/6_final.odb
.PHONY: eco-check-placement eco-check-placement-bad
eco-check-placement:
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/placement_targets.py --queue-half east \
	  $(UOC_PLACED_ODB)

# the same check must fail on the base database, whose micro-op bus is on the west half
eco-check-placement-bad:
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/placement_targets.py --queue-half east \
	  $(UOC_ECO_START) > $(OBJECTS_DIR)/west_queue.log; test $$? -eq 1
	grep 'FAIL pins: uq_valid\[0\] is on the west half of the south edge' $(OBJECTS_DIR)/west_queue.log

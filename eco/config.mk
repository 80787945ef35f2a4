uoc_eco := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(uoc_eco)/../flow/config.mk

# The ECO revision has its own port budgets, which flow.sdc takes from here.
export UOC_SDC_BASE = $(uoc_eco)/uoc_eco.sdc

# base database
UOC_ECO_START ?= $(WORK_HOME)/../flow/results/asap7/uoc/base/6_final.odb

# repair of the port paths
# A small setup margin is kept because the rerouted port nets come out a
# few picoseconds away from the estimate that repair works on.
export UOC_ECO_SETUP_MARGIN ?= 5
export UOC_ECO_HOLD_MARGIN ?= 10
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

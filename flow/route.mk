uoc_route := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# clock tree
# The tree is built on SLVT BUFx12 alone, which takes about 40 ps off the
# insertion delay of an LVT tree, with no default rule on its roots,
# because repair after the tree can stop on ODB-0445 with them. cts_post.tcl
# puts its own double width and spacing rule on the trunk instead.
# Clusters of up to 30 sinks within 60 um take one level out of the trees
# below the clock gates, about 35 ps of insertion delay on the trial
# placement.
# Only the two clock roots get a tree. The clock gates are then sinks of
# the register tree and each drives its small group of registers directly,
# so a gate's clock arrives with the registers' and its enable keeps the
# whole cycle.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
	-sink_clustering_size 30 -sink_clustering_max_diameter 60 \
	-clk_nets {clk clk_ring}
export PRE_CTS_TCL = $(uoc_route)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(uoc_route)/scripts/cts_post.tcl

# The flow's own repair after the tree runs before the port budgets are
# taken from the built tree, so it is skipped and cts_post.tcl repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export UOC_CTS_SETUP_ROUNDS = 300

# Setup repair after the tree and at global route works the worst fifth of
# the failing endpoints for total slack; the rest share their paths, and each
# round retimes the whole block at both corners.
export TNS_END_PERCENT = 20

# ORFS has unset SDC_FILE by the time the hooks run
export UOC_SDC = $(root)/flow/sdc/flow.sdc

# clock gate copies
# Every clock gate is copied until each copy drives at most 24 registers
# within 40 um (width plus height), on the SLVT x4 gate, which drives such a
# group without a buffer.
export UOC_GATE_GROUP_SIZE = 24
export UOC_GATE_GROUP_SPAN = 40
export UOC_GATE_CELL = ICGx4_ASAP7_75t_SL
export UOC_GATE_ENABLE_BUFFER = BUFx12f_ASAP7_75t_L

# scan enable to the gates, in groups of up to 24 SE pins within 60 um
export UOC_SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export UOC_SCAN_ENABLE_GROUP = 24
export UOC_SCAN_ENABLE_SPAN = 60

# ring leaf groups, as wide as a tree cluster is
export UOC_RING_GROUP_SPAN = 30

# registers clocked 25 ps ahead of the mean after the tree get clock buffers
export UOC_EARLY_PS = 25

export UOC_SKEW_PS = 80
export UOC_INSERTION_PS = 350

# routing
# Signals use M2 to M7 and the clock M4 to M7. M2 and M3 carry the cells'
# pin access, so global route leaves more of their tracks free, which keeps
# detailed routing short.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(uoc_route)/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(uoc_route)/scripts/global_route_post.tcl
export UOC_GRT_SLEW_MARGIN = 35
export UOC_LAYER_ADJUSTMENT = M2 0.50 M3 0.35 M4 0.20 M5 0.20 M6 0.20 M7 0.20

# base slew fix (off unless UOC_BASE_SLEW_FIX=1 is given to make)
# Output buffers farther than UOC_OUTPUT_REACH (um, width plus height) from
# their pins move beside them before the global route
# (global_route_stage_pre.tcl); a clock leaf's registers farther than
# UOC_LEAF_REACH from its driver get a BUFx12 of their own (cts_post.tcl);
# slew is repaired again after the global route's last incremental route, at
# most UOC_GRT_SLEW_ROUNDS times (global_route_post.tcl); and the stage's
# stock repair, which global_route_post.tcl repeats on the final routes, is
# skipped. It is off because the ECO revision built on a base with it (r40)
# touched more cells than its 3% limit allows.
ifeq ($(UOC_BASE_SLEW_FIX),1)
export PRE_GLOBAL_ROUTE_TCL = $(uoc_route)/scripts/global_route_stage_pre.tcl
export UOC_OUTPUT_REACH = 20
export UOC_LEAF_REACH = 35
export UOC_GRT_SLEW_ROUNDS = 3
export SKIP_INCREMENTAL_REPAIR = 1
# a gate's copies take their enable from buffers amid compact groups of at
# most this many copies within this span (um, width plus height), fed from
# the gate's enable buffer (icg_clone.tcl)
export UOC_GATE_ENABLE_CLUSTER_SIZE = 8
export UOC_GATE_ENABLE_CLUSTER_SPAN = 40
endif

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final
# The stock report reads the SPEF once for every corner, so the hook reads
# it again per corner and reports each one.
export PRE_FINAL_REPORT_TCL = $(uoc_route)/scripts/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(uoc_route)/scripts/final_post.tcl

# timing eco
# A round of repair on the routed parasitics, written back as the routed
# database so that the final stage and the views take it. The parasitics
# are extracted in a session of their own, since a detailed route in the
# session that extracted saw a marker at nearly every via.
# Setup is repaired to zero and hold to 5 ps, since the parasitics are the
# extracted ones that sign-off reads.
export UOC_ECO_SETUP_ROUNDS = 200
export UOC_ECO_HOLD_MARGIN = 5

# A cell slowed for hold keeps at least this much setup slack through it.
export UOC_ECO_HOLD_SETUP_GUARD = 20

# Round 2 (eco_timing.tcl) repairs slew on the extracted parasitics first,
# and it runs even when the swaps meet setup and hold, so that a pin over
# the slew limit is mended; the timing ECO then runs a second time where
# its round 2 routed (uoc-eco-timing-again). These were part of the base
# slew fix until 24 December 2026: r42, built without them, lost 13.9 ps of
# setup in its round 2's route and kept 8 pins over the slew limit to
# sign-off, where r37 and r40, built with them, signed off.
export UOC_ECO_SLEW_REPAIR = 1
export UOC_ECO_SLEW_MARGIN = 10
UOC_ECO_ROUND2_ALWAYS = 1
UOC_ECO_AGAIN = 1

# Swaps between threshold-voltage twins first, faster ones for setup and
# then slower ones for hold, each made on the routed database with every
# wire kept. Sizing and hold buffers follow only where the swaps
# leave setup or hold unmet. Their nets, and those whose wires lie over
# their pins, are routed in a session of their own. A route that stops on
# DRT-1231 runs again with the wires of every signal net taken off (the
# clock nets keep theirs); if that stops too, the database with the swaps
# goes on and the log says so.
# Its sessions load the typical corner as well as the flow's two, because
# sign-off judges hold at all three: on r17 a scan input missed hold by
# 8.3 ps at TT alone, where the clock's insertion has grown more than the
# input's short path.
UOC_ECO_CORNERS = CORNERS='slow fast typ'
.PHONY: uoc-eco-timing
uoc-eco-timing:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	UOC_EXTRACT_ODB=$(RESULTS_DIR)/5_route.odb UOC_EXTRACT_SPEF=$(RESULTS_DIR)/5_4_eco_before.spef \
	  $(OPENROAD_CMD) $(uoc_route)/scripts/extract.tcl > $(LOG_DIR)/5_4_eco_extract.log 2>&1
	$(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_swaps.tcl > $(LOG_DIR)/5_4_eco_swaps.log 2>&1
	UOC_APPLY_IN=5_route.odb UOC_APPLY_SWAPS=5_4_eco_swaps.tsv UOC_APPLY_OUT=5_4_eco_swapped.odb \
	  $(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_apply.tcl > $(LOG_DIR)/5_4_eco_apply.log 2>&1
	$(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_hold.tcl > $(LOG_DIR)/5_4_eco_hold.log 2>&1
	UOC_APPLY_IN=5_4_eco_swapped.odb UOC_APPLY_SWAPS=5_4_eco_hold_swaps.tsv UOC_APPLY_OUT=5_4_eco_held.odb \
	  $(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_apply.tcl > $(LOG_DIR)/5_4_eco_apply_hold.log 2>&1
	cp $(RESULTS_DIR)/5_4_eco_held.odb $(RESULTS_DIR)/5_4_eco.odb
	cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/5_4_eco.sdc
	rm -f $(RESULTS_DIR)/5_4_eco_sized.odb $(RESULTS_DIR)/5_4_eco_cleared.odb
	if test "$(UOC_ECO_ROUND2_ALWAYS)" = 1 || ! grep -q 'eco_timing: setup met 1, hold met 1' $(LOG_DIR)/5_4_eco_hold.log; then \
	  $(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_timing.tcl > $(LOG_DIR)/5_4_eco.log 2>&1 \
	  && { test ! -f $(RESULTS_DIR)/5_4_eco_sized.odb \
	    || $(UOC_ECO_CORNERS) $(uoc_route)/scripts/eco_route_loop.sh "$(OPENROAD_CMD)" $(OPENROAD_EXE) $(uoc_route)/scripts \
	         $(RESULTS_DIR) $(LOG_DIR); } \
	  || { cp $(RESULTS_DIR)/5_4_eco_held.odb $(RESULTS_DIR)/5_4_eco.odb; \
	       echo "uoc-eco-timing: round 2 failed (see 5_4_eco.log and 5_4_eco_route.log), the swaps alone go on"; }; \
	fi
	cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb
	cp $(RESULTS_DIR)/5_4_eco.sdc $(RESULTS_DIR)/5_route.sdc

# The timing ECO again on its own result, where its round 2 routed: that
# route is not timed before the final stage, and on r36 it stopped on
# DRT-1231, routed the whole block again and left -4.95 ps of setup at
# sign-off (3 endpoints), where its repair had read +0.03 ps before it. The
# second pass runs its round 2 only where its swaps, made with every wire
# kept and timed on a new extraction, leave setup or hold unmet. The first
# pass's logs are renamed with _pass1 in their names.
.PHONY: uoc-eco-timing-again
uoc-eco-timing-again:
ifeq ($(UOC_ECO_AGAIN),1)
	if test -f $(RESULTS_DIR)/5_4_eco_sized.odb; then \
	  for log in $(LOG_DIR)/5_4_eco*.log; do \
	    case $$log in *_pass1.log) ;; *) mv $$log $${log%.log}_pass1.log ;; esac; \
	  done; \
	  $(MAKE) uoc-eco-timing UOC_ECO_ROUND2_ALWAYS=0; \
	else \
	  echo "uoc-eco-timing-again: round 2 did not route, so the timing ECO's result was timed with every wire"; \
	fi
else
	@echo "uoc-eco-timing-again: off (UOC_ECO_AGAIN is not 1)"
endif

# clock skew ECO (eco_skew.tcl), after the timing ECO: slower twins of the
# clock cells that drive the core clock's earliest sinks, made with every
# wire kept. r47's base signed off with 89 ps by the project's own measure
# (check/clock_targets.tcl) and 81 ps by sign-off's figure, against the
# 80 ps target. The stage aims 2 ps under the target, since sign-off's
# parasitics are its own. On r47 it swapped 22 cells (3 leaf buffers and 19
# clock-gate copies, all SLVT to RVT) and came to 78.9 ps, setup and hold
# unchanged: the last early sinks hang on a clock gate whose enable path
# missed setup by 31.7 ps with the slower twin, so it was left as it was.
export UOC_SKEW_TARGET_PS = 78
.PHONY: uoc-eco-skew
uoc-eco-skew:
	mkdir -p $(LOG_DIR)
	UOC_EXTRACT_ODB=$(RESULTS_DIR)/5_route.odb UOC_EXTRACT_SPEF=$(RESULTS_DIR)/5_5_skew_before.spef \
	  $(OPENROAD_CMD) $(uoc_route)/scripts/extract.tcl > $(LOG_DIR)/5_5_skew_extract.log 2>&1
	$(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_skew.tcl > $(LOG_DIR)/5_5_skew.log 2>&1
	grep '^eco_skew:' $(LOG_DIR)/5_5_skew.log
	UOC_APPLY_IN=5_route.odb UOC_APPLY_SWAPS=5_5_skew_swaps.tsv UOC_APPLY_OUT=5_5_skew.odb \
	  $(UOC_ECO_CORNERS) $(OPENROAD_CMD) $(uoc_route)/scripts/eco_apply.tcl > $(LOG_DIR)/5_5_skew_apply.log 2>&1
	grep '^eco_apply:' $(LOG_DIR)/5_5_skew_apply.log
	cp $(RESULTS_DIR)/5_5_skew.odb $(RESULTS_DIR)/5_route.odb

# hand-off views
UOC_VIEWS ?= $(WORK_HOME)/views
.PHONY: uoc-views
uoc-views:
	mkdir -p $(UOC_VIEWS) $(LOG_DIR)
	for corner in $(CORNERS); do \
	  CORNERS=$$corner UOC_VIEWS=$(UOC_VIEWS) $(OPENROAD_CMD) $(uoc_route)/scripts/views.tcl \
	    > $(LOG_DIR)/7_views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  CORNERS=slow UOC_VIEW_MODE=$$mode UOC_VIEWS=$(UOC_VIEWS) \
	    $(OPENROAD_CMD) $(uoc_route)/scripts/views_sdc.tcl > $(LOG_DIR)/7_views_$$mode.log 2>&1 || exit 1; \
	done
	$(OPENROAD_EXE) -python -exit $(uoc_route)/scripts/pin_table.py --table $(UOC_VIEWS)/uoc_pins.csv \
	  $(RESULTS_DIR)/6_final.odb
	cp $(GDS_FINAL_FILE) $(UOC_VIEWS)/uoc.gds

# Liberty against the routed design, each corner in its own pair of sessions
.PHONY: uoc-view-check uoc-view-check-bad
uoc-view-check:
	for corner in $(CORNERS); do \
	  for side in design liberty; do \
	    CORNERS=$$corner UOC_VIEWS=$(UOC_VIEWS) UOC_CHECK_SIDE=$$side UOC_CHECK_LIB=$(UOC_VIEWS)/uoc_$$corner.lib \
	      $(OPENROAD_CMD) $(uoc_route)/check/view_check.tcl > $(LOG_DIR)/7_view_check_$${corner}_$$side.log 2>&1 \
	      || { tail -n 20 $(LOG_DIR)/7_view_check_$${corner}_$$side.log; exit 1; }; \
	  done; \
	  grep 'view check at' $(LOG_DIR)/7_view_check_$${corner}_liberty.log; \
	done

# the same check must fail on a copy of the slow Liberty whose uq_valid[0] arcs are half again as long
uoc-view-check-bad:
	mkdir -p $(OBJECTS_DIR)/altered
	python3 $(uoc_route)/check/alter_liberty.py $(UOC_VIEWS)/uoc_slow.lib $(OBJECTS_DIR)/altered/uoc_slow.lib \
	  'uq_valid[0]' 1.5
	CORNERS=slow UOC_VIEWS=$(UOC_VIEWS) UOC_CHECK_SIDE=liberty UOC_CHECK_LIB=$(OBJECTS_DIR)/altered/uoc_slow.lib \
	  $(OPENROAD_CMD) $(uoc_route)/check/view_check.tcl > $(OBJECTS_DIR)/altered/view_check.log 2>&1; test $$? -eq 1
	grep 'FAIL view check: uq_valid\[0\]' $(OBJECTS_DIR)/altered/view_check.log

# clock targets
UOC_CHECK_ODB ?= $(RESULTS_DIR)/6_final.odb
UOC_CHECK_SPEF ?= $(RESULTS_DIR)/6_final.spef
.PHONY: uoc-clock-targets
uoc-clock-targets:
	UOC_CHECK_ODB=$(UOC_CHECK_ODB) UOC_CHECK_SPEF=$(UOC_CHECK_SPEF) \
	  $(OPENROAD_CMD) $(uoc_route)/check/clock_targets.tcl

# threshold-voltage share
UOC_VT_ODB ?= $(RESULTS_DIR)/3_place.odb
.PHONY: check-vt check-vt-bad
check-vt:
	$(OPENROAD_EXE) -python -exit $(uoc_route)/check/vt_share.py $(UOC_VT_ODB)

# the same check must fail on a copy with every cell that has an SLVT twin swapped to it
check-vt-bad:
	$(OPENROAD_EXE) -python -exit $(uoc_route)/check/make_slvt.py $(UOC_VT_ODB) $(OBJECTS_DIR)/all_slvt.odb
	$(OPENROAD_EXE) -python -exit $(uoc_route)/check/vt_share.py $(OBJECTS_DIR)/all_slvt.odb > $(OBJECTS_DIR)/all_slvt.log; test $$? -eq 1
	grep 'FAIL vt share' $(OBJECTS_DIR)/all_slvt.log

# parasitic correlation
# The estimate from the global route and the extraction of the detailed
# route, compared net by net and fitted per layer by rc_correlation.py.
UOC_RC_OUT ?= $(WORK_HOME)/rc_correlation
.PHONY: uoc-rc-correlation
uoc-rc-correlation:
	mkdir -p $(UOC_RC_OUT)
	UOC_RC_STEP=estimate UOC_RC_OUT=$(UOC_RC_OUT) $(OPENROAD_CMD) $(uoc_route)/scripts/rc_correlation.tcl > $(UOC_RC_OUT)/estimate.log 2>&1
	UOC_RC_STEP=extract UOC_RC_OUT=$(UOC_RC_OUT) $(OPENROAD_CMD) $(uoc_route)/scripts/rc_correlation.tcl > $(UOC_RC_OUT)/extract.log 2>&1
	python3 $(uoc_route)/check/rc_correlation.py $(UOC_RC_OUT) > $(UOC_RC_OUT)/rc_correlation.txt || (cat $(UOC_RC_OUT)/rc_correlation.txt; exit 1)
	cat $(UOC_RC_OUT)/rc_correlation.txt

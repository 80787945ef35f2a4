uoc_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# floorplan
# The outline is that of run r12 (die 258.93 um by 163.35 um, 42,296 um2),
# fixed since the specification's goal for the die area: the core no longer
# grows with the cells. outline.tcl prints the utilization that the scan
# netlist gives, and that with UOC_CELL_GROWTH for the clock tree, hold
# buffers and timing repair.
# The placed database must lie between UOC_UTILIZATION less
# UOC_UTILIZATION_MARGIN and UOC_UTILIZATION, since its cells grow later.
export UOC_UTILIZATION = 56
export UOC_UTILIZATION_MARGIN = 4
export UOC_CELL_GROWTH = 0.20
export UOC_CORE_WIDTH = 254.610
export UOC_CORE_HEIGHT = 159.030
export UOC_ASPECT = 1.6
export UOC_CORE_MARGIN = 2.16
# A pair channel holds about 475 um2 of read registers and select gates in
# about 1,000 um2 of rows, so it is capped at 55%. The east band holds only
# the ring and the scan ports' buffers. The SRAM rows stand about 12 um
# apart so that read data can cross to the stage C logic on M2 and M4, and
# not only on M6, the one horizontal layer over an SRAM.
export UOC_CHANNEL_WIDTH = 15
export UOC_CHANNEL_DENSITY = 0.55
export UOC_EAST_BAND = 6.48
export UOC_CENTRE_GAP = 12
export PRE_FLOORPLAN_TCL = $(uoc_flow)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(uoc_flow)/scripts/floorplan.tcl

# macro placement and taps
# floorplan.tcl fixes the SRAMs, so the macro placer finds nothing to move.
# Rows beside the SRAMs are cut 2 um away from them. Rows of 4 to 11 um are
# left in the bands and channels, and each still gets a tap at both ends
# because the platform's endcap is the tap cell.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(uoc_flow)/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(uoc_flow)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(uoc_flow)/scripts/channels_soft.tcl
export POST_DETAIL_PLACE_TCL = $(uoc_flow)/scripts/place_checks.tcl

# global placement
# The flow stops here on a macro that overlaps or leaves its row grid, or a
# supply grid in pieces. check_placement and the full grid check need legal
# row cells, so they run again after detailed placement.
UOC_GLOBAL_PLACED_ODB ?= $(RESULTS_DIR)/3_3_place_gp.odb
.PHONY: check-global-place check-global-place-bad
check-global-place:
	UOC_GLOBAL_PLACED_ODB=$(UOC_GLOBAL_PLACED_ODB) $(OPENROAD_CMD) $(uoc_flow)/check/global_place.tcl

# the same check must fail on a copy with an SRAM moved onto its neighbour,
# and on one with the vias of an SRAM's grid removed
check-global-place-bad:
	mkdir -p $(OBJECTS_DIR)
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/break_macro.py move \
	  $(UOC_GLOBAL_PLACED_ODB) $(OBJECTS_DIR)/moved_sram.odb 'g_way[1].u_data_a/u_ram' 20
	UOC_GLOBAL_PLACED_ODB=$(OBJECTS_DIR)/moved_sram.odb $(OPENROAD_CMD) $(uoc_flow)/check/global_place.tcl \
	  > $(OBJECTS_DIR)/moved_sram.log 2>&1; test $$? -eq 1
	grep 'DPL-0005.*Overlap check failed' $(OBJECTS_DIR)/moved_sram.log
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/break_macro.py unvia \
	  $(UOC_GLOBAL_PLACED_ODB) $(OBJECTS_DIR)/sram_vias.odb 'g_way[1].u_data_a/u_ram'
	UOC_GLOBAL_PLACED_ODB=$(OBJECTS_DIR)/sram_vias.odb $(OPENROAD_CMD) $(uoc_flow)/check/global_place.tcl \
	  > $(OBJECTS_DIR)/sram_vias.log 2>&1; test $$? -eq 1
	grep 'PSM-0039.*Unconnected instance g_way.*u_data_a/u_ram/VDD' $(OBJECTS_DIR)/sram_vias.log

# placement targets
UOC_PLACED_ODB ?= $(RESULTS_DIR)/3_place.odb
.PHONY: check-placement check-placement-bad
check-placement:
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/placement_targets.py $(UOC_PLACED_ODB)

# the same check must fail on a copy of the database with one pin moved
check-placement-bad:
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/move_pin.py \
	  $(UOC_PLACED_ODB) $(OBJECTS_DIR)/moved_pin.odb 'uq_valid[0]'
	$(OPENROAD_EXE) -python -exit $(uoc_flow)/check/placement_targets.py \
	  $(OBJECTS_DIR)/moved_pin.odb > $(OBJECTS_DIR)/moved_pin.log; test $$? -eq 1
	grep 'FAIL pins: uq_valid\[0\] is on the east half of the south edge' $(OBJECTS_DIR)/moved_pin.log

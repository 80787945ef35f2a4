scan_shift_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
scan_shift_work := $(scan_shift_root)/build/sims/scan_shift
scan_shift_tests := $(scan_shift_root)/tests/scan_shift
FLOW_HOME ?= /opt/orfs/flow

# a placed database and the chain table that the same run wrote
SCAN_ODB ?= $(scan_shift_root)/build/flow/results/asap7/uoc/base/3_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.tsv

# simulate a netlist, leaving the log in $(scan_shift_work)/$(2).log
define scan_shift_run
	iverilog -g2012 -I $(scan_shift_work) -s uoc_scan_shift_tb -o $(scan_shift_work)/$(2).vvp \
	  $(scan_shift_tests)/uoc_scan_shift_tb.sv $(scan_shift_root)/tb/uoc_tb_pkg.sv $(1) \
	  $(scan_shift_work)/asap7_cells.v $(scan_shift_root)/tb/fakeram7_64x256.sv \
	  2> $(scan_shift_work)/$(2).build.log || { cat $(scan_shift_work)/$(2).build.log; exit 1; }
	cd $(scan_shift_work) && timeout 900 vvp -n $(2).vvp > $(2).log; echo $$? > $(2).status
	tail -n 30 $(scan_shift_work)/$(2).log
endef

.PHONY: scan-shift scan-shift-bad scan-shift-swapped scan-shift-cut scan-shift-inputs

scan-shift-inputs:
	mkdir -p $(scan_shift_work)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(scan_shift_work)/placed.v \
	  openroad -no_init -no_splash -exit $(scan_shift_tests)/write_netlist.tcl > $(scan_shift_work)/netlist.log
	python3 $(scan_shift_tests)/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(scan_shift_work)/asap7_cells.v
	python3 $(scan_shift_tests)/chains.py $(SCAN_CHAINS) $(scan_shift_work)/chains.svh

scan-shift: scan-shift-inputs
	$(call scan_shift_run,$(scan_shift_work)/placed.v,good)
	test "$$(cat $(scan_shift_work)/good.status)" -eq 0
	grep -q '^SCAN-SHIFT PASS' $(scan_shift_work)/good.log

# The same check must fail on a netlist copy with positions 100 and 101 of chain 3
# swapped, which keeps the chain's length, and on one with chain 9 cut at 300.
scan-shift-bad: scan-shift-swapped scan-shift-cut

scan-shift-swapped: scan-shift-inputs
	python3 $(scan_shift_tests)/break_chain.py swap $(scan_shift_work)/placed.v $(SCAN_CHAINS) $(scan_shift_work)/swapped.v 3 100
	$(call scan_shift_run,$(scan_shift_work)/swapped.v,swapped)
	test "$$(cat $(scan_shift_work)/swapped.status)" -ne 0
	grep -q '^SCAN-SHIFT FAIL: 0 broken chains' $(scan_shift_work)/swapped.log
	grep -q '^chain 3 position 100 ' $(scan_shift_work)/swapped.log

scan-shift-cut: scan-shift-inputs
	python3 $(scan_shift_tests)/break_chain.py cut $(scan_shift_work)/placed.v $(SCAN_CHAINS) $(scan_shift_work)/cut.v 9 300
	$(call scan_shift_run,$(scan_shift_work)/cut.v,cut)
	test "$$(cat $(scan_shift_work)/cut.status)" -ne 0
	grep -q '^SCAN-SHIFT FAIL: 1 broken chains' $(scan_shift_work)/cut.log
	grep -q '^chain 9: scan_out' $(scan_shift_work)/cut.log

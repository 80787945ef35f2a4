four_state_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
four_state_work := $(four_state_root)/build/sims/four_state
FOUR_STATE_RTL ?= $(four_state_root)/rtl

four_state_design := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(four_state_root)/design.json"))["files"]))')

# testbench first, since its timescale carries over to the files without one
four_state_sources = $(four_state_root)/tests/four_state/uoc_four_state_tb.sv \
	$(four_state_root)/tb/uoc_tb_pkg.sv \
	$(patsubst rtl/%,$(1)/%,$(four_state_design)) \
	$(four_state_root)/tb/sim/kit_cells.sv \
	$(four_state_root)/tb/fakeram7_64x256.sv

# build and run, leaving the log in $(four_state_work)/$(2).log
define four_state_run
	mkdir -p $(four_state_work)
	iverilog -g2012 -s uoc_four_state_tb -o $(four_state_work)/$(2).vvp $(call four_state_sources,$(1)) \
	  2> $(four_state_work)/$(2).build.log || { cat $(four_state_work)/$(2).build.log; exit 1; }
	cd $(four_state_work) && timeout 300 vvp -n $(2).vvp > $(2).log; echo $$? > $(2).status
	cat $(four_state_work)/$(2).log
endef

.PHONY: four-state four-state-bad

four-state:
	$(call four_state_run,$(FOUR_STATE_RTL),good)
	test "$$(cat $(four_state_work)/good.status)" -eq 0
	grep -q '^FOUR-STATE PASS' $(four_state_work)/good.log
	! grep -q '^ERROR:' $(four_state_work)/good.log

# the same check on a copy whose miss_valid register has lost its reset
four-state-bad:
	rm -rf $(four_state_work)/bad_rtl
	mkdir -p $(four_state_work)
	cp -r $(FOUR_STATE_RTL) $(four_state_work)/bad_rtl
	sed -i "s/miss_valid <= 1'b0;/miss_valid <= miss_valid;/" $(four_state_work)/bad_rtl/uoc_miss_queue.sv
	grep -q 'miss_valid <= miss_valid;' $(four_state_work)/bad_rtl/uoc_miss_queue.sv
	$(call four_state_run,$(four_state_work)/bad_rtl,bad)
	test "$$(cat $(four_state_work)/bad.status)" -ne 0
	grep -q '^FOUR-STATE FAIL' $(four_state_work)/bad.log
	grep -q ': miss_valid is unknown' $(four_state_work)/bad.log

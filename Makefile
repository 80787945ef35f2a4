FLOW_HOME ?= /opt/orfs/flow
WAYS ?= 4

work := $(CURDIR)/build/flow
results := $(work)/results/asap7/uoc/base

# The platform's own list is repeated here, because a value on the command line replaces it.
# DFFHQx4 is added since it has no scan twin, and the RVT and SLVT flops so that repair keeps every flop LVT.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(work) \
	WAYS=$(WAYS) DONT_USE_CELLS='$(dont_use)'

.PHONY: power-sources bench-assertions synth floorplan place cts route eco-timing final views clock-targets signoff clean

synth floorplan place cts route:
	mkdir -p $(work)
	$(orfs) $@

eco-timing:
	$(orfs) route
	$(orfs) uoc-eco-timing

final:
	$(orfs) finish

views:
	$(orfs) finish
	$(orfs) uoc-views

clock-targets:
	$(orfs) uoc-clock-targets

# The whole flow from an empty work folder, then sign-off and the project's own checks.
signoff:
	rm -rf $(work)
	$(MAKE) synth floorplan place cts route eco-timing final views
	$(MAKE) power-sources
	git diff --exit-code signoff/uoc_power.toml
	$(orfs) check-placement UOC_PLACED_ODB=$(results)/6_final.odb
	$(orfs) check-vt UOC_VT_ODB=$(results)/6_final.odb
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift SCAN_ODB=$(results)/6_final.odb
	$(MAKE) clock-targets
	openroad -python -exit flow/check/channel_report.py $(results)/6_final.odb
	signoff run signoff/uoc.toml

# the RTL's own assertions, which the sign-off bench build leaves out
bench-assertions:
	python3 tb/sim/run_assertions.py

# CI
# CI stops the flow at global placement, whose database already holds the
# stitched scan chains, and runs the checks of the sources beside the flow.
# The flow's thread count is pinned for the 15-core CI machine, so that every
# CI run places alike, and it is not the sign-off flow's count.
CI_CORES := 12
global_placed := $(results)/3_3_place_gp.odb
ci_checks := ci-sources ci-assertions ci-four-state ci-global-place ci-early ci-placement ci-vt ci-scan-shift
.PHONY: ci ci-flow $(ci_checks)

# the checks run side by side, each one's output kept together
ci:
	$(MAKE) -j 8 --output-sync=target $(ci_checks)

ci-sources:
	signoff run signoff/uoc.toml --only lock,design,bench,coverage,mutants

ci-assertions: bench-assertions

ci-four-state:
	$(MAKE) -f tests/four_state/four_state.mk four-state four-state-bad

# The leading + marks the flow as a recursive make, so that its output is
# shown as it runs rather than held until it ends.
ci-flow:
	mkdir -p $(work)
	+$(orfs) -j1 NUM_CORES=$(CI_CORES) $(global_placed)
	$(orfs) check-global-place UOC_GLOBAL_PLACED_ODB=$(global_placed)

ci-global-place: ci-flow
	$(orfs) check-global-place-bad UOC_GLOBAL_PLACED_ODB=$(global_placed)

ci-early: ci-flow
	signoff run signoff/uoc.toml --early $(global_placed)

ci-placement: ci-flow
	$(orfs) check-placement check-placement-bad UOC_PLACED_ODB=$(global_placed)

ci-vt: ci-flow
	$(orfs) check-vt check-vt-bad UOC_VT_ODB=$(global_placed)

ci-scan-shift: ci-flow
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift scan-shift-bad SCAN_ODB=$(global_placed)

# supply feed points, from the floorplan's M7 straps
power-sources:
	openroad -python -exit flow/scripts/power_sources.py $(results)/2_floorplan.odb signoff/uoc_power.toml

clean:
	rm -rf $(work)

FLOW_HOME ?= /opt/orfs/flow
WAYS ?= 4

work := $(CURDIR)/build/flow
results := $(work)/results/asap7/uoc/base

# The platform's own list is repeated here, because a value on the command line replaces it.
# DFFHQx4 is added since it has no scan twin, and the RVT and SLVT flops so that repair keeps every flop LVT.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(work) \
	WAYS=$(WAYS) DONT_USE_CELLS='$(dont_use)'

.PHONY: test-eco-route-guides power-sources bench-assertions synth floorplan place cts route eco-timing final views view-check rc-correlation clock-targets signoff clean
.PHONY: power-sources-same base-check-placement base-check-vt base-scan-shift base-channels base-signoff
.PHONY: eco eco-sdc eco-count eco-count-bad eco-views eco-view-check eco-clock-targets eco-check-placement eco-check-vt eco-scan-shift eco-signoff

synth floorplan place cts route:
	mkdir -p $(work)
	$(orfs) $@

eco-timing:
	$(orfs) route
	$(orfs) uoc-eco-timing
	$(orfs) uoc-eco-timing-again
	$(orfs) uoc-eco-skew

final:
	$(orfs) finish

views:
	$(orfs) finish
	$(orfs) uoc-views

# Liberty against the routed design at each corner, then on an altered Liberty that must fail
# The bad-input run reads the design side that the check writes, so the two
# run one after the other, even under make -j (on r25 they ran side by side
# and the bad-input run found no design figures), and the bad-input run
# also follows a check that failed.
view-check:
	status=0; $(orfs) uoc-view-check || status=1; $(orfs) uoc-view-check-bad || status=1; exit $$status

rc-correlation:
	$(orfs) uoc-rc-correlation

# The ECO route's guide keeping on ORFS's example design gcd, with a bad
# input that must fail (about 45 minutes; not part of CI or make signoff)
test-eco-route-guides:
	tests/eco_route_guides/run.sh $(CURDIR)/build/eco_route_guides

clock-targets:
	$(orfs) uoc-clock-targets

# The whole flow from an empty work folder for both revisions, then the
# project's own checks and sign-off of each. A failing check does not stop
# the others, and the target fails at the end if any of them failed.
base_checks := power-sources-same base-check-placement base-check-vt base-scan-shift clock-targets \
	view-check base-channels base-signoff

# The base's checks and the ECO revision, which starts from the base's final
# database, run side by side.
signoff:
	rm -rf $(work) $(eco_work)
	$(MAKE) synth floorplan place cts route eco-timing final views
	$(MAKE) -j 2 signoff-base-checks signoff-eco

.PHONY: signoff-base-checks signoff-eco
signoff-base-checks:
	status=0; \
	for target in $(base_checks); do \
	  $(MAKE) $$target || { status=1; echo "make signoff: $$target failed"; }; \
	done; \
	exit $$status

# The revision's checks run side by side once it is built; the view check
# follows the views that it reads.
signoff-eco:
	status=0; \
	$(MAKE) eco || { status=1; echo "make signoff: eco failed"; }; \
	$(MAKE) -k -j 4 $(addprefix signoff-,$(eco_checks_parallel)) || status=1; \
	exit $$status

eco_checks_parallel := eco-count eco-count-bad eco-check-placement eco-check-vt eco-scan-shift eco-clock-targets eco-views eco-signoff
.PHONY: $(addprefix signoff-,$(eco_checks_parallel))
$(addprefix signoff-,$(eco_checks_parallel)): signoff-%:
	$(MAKE) $* || { echo "make signoff: $* failed"; exit 1; }
	if test $* = eco-views; then $(MAKE) eco-view-check || { echo "make signoff: eco-view-check failed"; exit 1; }; fi

power-sources-same: power-sources
	git diff --exit-code signoff/uoc_power.toml

base-check-placement:
	$(orfs) check-placement UOC_PLACED_ODB=$(results)/6_final.odb

base-check-vt:
	$(orfs) check-vt UOC_VT_ODB=$(results)/6_final.odb

base-scan-shift:
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift SCAN_ODB=$(results)/6_final.odb

base-channels:
	openroad -python -exit flow/check/channel_report.py $(results)/6_final.odb

base-signoff:
	signoff run signoff/uoc.toml --record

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

# ECO revision on the base's routed database
eco_work := $(CURDIR)/build/eco
eco_results := $(eco_work)/results/asap7/uoc/eco
UOC_ECO_START ?= $(results)/6_final.odb

orfs_eco = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk WORK_HOME=$(eco_work) \
	FLOW_VARIANT=eco WAYS=$(WAYS) DONT_USE_CELLS='$(dont_use)' UOC_ECO_START=$(UOC_ECO_START)

# do-finish and do-gds run in calls of their own: under make signoff's -j 2
# one call ran them side by side, and the GDS merge found no 6_final.def
# yet (r40)
eco: eco-sdc
	mkdir -p $(eco_work)
	$(orfs_eco) uoc-eco
	$(orfs_eco) uoc-eco-repair
	$(orfs_eco) uoc-eco-timing
	$(orfs_eco) uoc-eco-repair UOC_ECO_FIX_STEM=5_eco_fix2
	$(orfs_eco) uoc-eco-timing
	$(orfs_eco) uoc-eco-slew-swaps
	$(orfs_eco) do-finish
	$(orfs_eco) do-gds
	$(MAKE) eco-count

# the revision's constraints differ from the base's in the window budgets alone
eco-sdc:
	mkdir -p $(eco_work)
	sed '/^# prediction windows/,/^$$/d' flow/sdc/uoc.sdc > $(eco_work)/uoc_rest.sdc
	sed '/^# prediction windows/,/^$$/d' eco/uoc_eco.sdc | diff $(eco_work)/uoc_rest.sdc -

eco-count:
	openroad -python -exit eco/count_changes.py --list $(eco_results)/eco_cells.txt \
	  $(UOC_ECO_START) $(eco_results)/6_final.odb

# the count must fail on a copy of the base with 4% of its cells moved
eco-count-bad:
	mkdir -p $(eco_work)
	openroad -python -exit eco/shift_cells.py $(UOC_ECO_START) $(eco_work)/shifted.odb 4
	openroad -python -exit eco/count_changes.py $(UOC_ECO_START) $(eco_work)/shifted.odb \
	  > $(eco_work)/shifted.log; test $$? -eq 1
	grep 'FAIL eco changes' $(eco_work)/shifted.log

eco-views:
	$(orfs_eco) uoc-views

eco-view-check:
	status=0; $(orfs_eco) uoc-view-check || status=1; $(orfs_eco) uoc-view-check-bad || status=1; exit $$status

eco-clock-targets:
	$(orfs_eco) uoc-clock-targets

eco-check-vt:
	$(orfs_eco) check-vt UOC_VT_ODB=$(eco_results)/6_final.odb

# the chains are the base's, which the ECO keeps; the work folder is the
# revision's own, since make signoff runs the base's scan shift beside it
eco-scan-shift:
	$(MAKE) -f tests/scan_shift/scan_shift.mk scan-shift SCAN_ODB=$(eco_results)/6_final.odb \
	  SCAN_CHAINS=$(results)/scan_chains.tsv scan_shift_work=$(eco_work)/scan_shift

eco-check-placement:
	$(orfs_eco) eco-check-placement eco-check-placement-bad

eco-signoff:
	signoff run signoff/uoc_eco.toml --record

FLOW_HOME ?= /opt/orfs/flow
WAYS ?= 4

work := $(CURDIR)/build/flow
results := $(work)/results/asap7/uoc/base
placed := $(results)/3_3_place_gp.odb

# The platform's own list is repeated here, because a value on the command line replaces it.
# DFFHQx4 is added since it has no scan twin, and the RVT and SLVT flops so that repair keeps every flop LVT.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(work) \
	WAYS=$(WAYS) DONT_USE_CELLS='$(dont_use)'

.PHONY: synth floorplan place ci ci-flow clean

synth floorplan place:
	mkdir -p $(work)
	$(orfs) $@

ci-flow:
	mkdir -p $(work)
	$(orfs) $(placed)

ci:
	mkdir -p $(work)
	signoff run signoff/uoc.toml --only lock,design,bench
	$(MAKE) ci-flow
	signoff run signoff/uoc.toml --early $(placed)
	$(orfs) vars
	. $(work)/objects/asap7/uoc/base/vars.sh && \
	openroad -exit -no_init -threads 4 -python flow/check/placement_targets.py $(placed)

clean:
	rm -rf $(work)

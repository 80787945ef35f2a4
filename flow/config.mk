root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# design
export DESIGN_NAME = uoc
export PLATFORM = asap7
export NUM_CORES = 8
export VERILOG_FILES = $(root)/rtl/uoc_pkg.sv $(filter-out %/uoc_pkg.sv,$(sort $(wildcard $(root)/rtl/*.sv)))
export SDC_FILE = $(root)/flow/sdc/flow.sdc
# ORFS copies the SDC into its results folder, so flow.sdc finds the
# sign-off constraints by this path
export UOC_SDC_BASE = $(root)/flow/sdc/uoc.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# libraries
# LVT comes first because the first flavour gives the flops, clock buffers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# the platform defaults to the fast corner, so synthesis is pointed at the slow one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner, which only the timing ECO loads (see route.mk)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export WAYS ?= 4
export VERILOG_TOP_PARAMS = WAYS $(WAYS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(root)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# timing repair
# Hold is repaired 15 ps past zero, because the flow times estimated parasitics.
# Extraction took the worst hold of r14 from +20.0 to +10.3 ps, and 99% of
# r13's endpoints lost less than 17.6 ps; the timing ECO repairs the rest on
# the extracted parasitics.
export HOLD_SLACK_MARGIN = 15

# Slew and capacitance are repaired 20% inside the Liberty limits, since
# routed wires load the nets more than the estimate (r12 ended with SE pins
# of the clock gates at 393 ps against 320).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

include $(root)/flow/place.mk
include $(root)/flow/route.mk

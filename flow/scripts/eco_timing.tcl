# Round 2 of the timing ECO: sizing and hold buffers on the database with
# the swaps of eco_swaps.tcl and eco_hold.tcl, and the changed nets routed
# again.
# Rebuffering, buffer removal and gate cloning are left out: in a fresh
# session the resizer builds a net's buffer tree from global routes that the
# incremental router does not hold (RSZ-0074 on r14, and a segmentation fault
# in the buffer removal's slew estimate). In the base, a slew repair comes
# first (below); the ECO revision leaves it out (eco/config.mk).
set eco_database 5_4_eco_held.odb
source [file join [file dirname [info script]] eco_load.tcl]
report_eco "after threshold-voltage swaps"

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_states.tcl]

remove_fillers
set before [cell_states]
set connections [net_pins]
global_route -start_incremental
if {[info exists ::env(UOC_ECO_SLEW_REPAIR)]} {
  # the base's timing ECO only (flow/route.mk)
  # On r33 the routed extraction left one pin over the slew limit at SS
  # (place13633/A, 332.9 ps: a placement repeater's net detoured to 198 um
  # round the SRAMs), which the swaps cannot mend, so slew is repaired on
  # the extracted parasitics first. On r34 this put 8 buffers on 8 nets and
  # sign-off found none of those nets over the limit.
  # Setup repair with buffering was tried there too (r34, not kept): the
  # SPEF holds no parasitics for the nets that a new buffer makes, so the
  # resizer timed them without wires and saw +6.0 ps, while two BUFx2 that
  # it chained at the driver to split off four gate copies 90 um away gave
  # -170.1 ps at sign-off.
  repair_design -verbose -slew_margin $::env(UOC_ECO_SLEW_MARGIN) -cap_margin $::env(UOC_ECO_SLEW_MARGIN)
}
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(UOC_ECO_SETUP_ROUNDS) -verbose
repair_timing -hold -hold_margin $::env(UOC_ECO_HOLD_MARGIN) -verbose
report_eco "after round 2's repair, on the changed nets' estimates"
puts "eco_timing: round 2, [sta::max_slew_violation_count] pins over the slew limit on the estimates"

# only new and resized cells are legalized, and the nets of the touched
# cells and their row neighbours lose their wires (eco_legalize.tcl)
source [file join [file dirname [info script]] eco_legalize.tcl]
eco_legalize $before
set touched [eco_touched_cells $before]
set cleared [eco_clear_touched $touched $connections]
puts "eco_timing: [llength $touched] cells added, moved or resized; $cleared nets lose their wires"
global_route -end_incremental


# The global router's callbacks take the wires off every net whose cell the
# resizer changed, even for a swap between twins, so whatever has no wires
# now is routed again; with none, the database is written as it is.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco_timing: $unwired nets without wires"
if {$unwired == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# the route runs in sessions of its own, after eco_clear_pins.py
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_sized.odb

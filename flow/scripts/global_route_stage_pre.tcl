# The global-route stage's hook when the base slew fix is on
# (UOC_BASE_SLEW_FIX=1, flow/route.mk): the layer settings of
# global_route_pre.tcl, which the ECO routes also source, and then the
# output buffers beside their pins.
source [file join [file dirname [info script]] global_route_pre.tcl]

# output buffers beside their pins
# The placement left 125 of the 725 output buffers more than 20 um from
# their pins on r21 (ring_data_out's 127 um, uq_uop[261]'s 72 um), and the
# hand-off Liberty leaves the wire after a buffer out of its arcs (the
# view check's misses at FF on r19, see output_buffers.tcl). They move
# beside their pins before the global route, with every other cell locked
# in the legalization; the longer nets that now lead to them are repaired
# in global_route_post.tcl.
source [file join [file dirname [info script]] eco_states.tcl]
source [file join [file dirname [info script]] eco_legalize.tcl]
source [file join [file dirname [info script]] output_buffers.tcl]
set output_before [cell_states]
move_output_buffers $::env(UOC_OUTPUT_REACH) {} global_route_pre
eco_legalize $output_before
report_output_reach global_route_pre

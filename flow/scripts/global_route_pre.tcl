# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# layer adjustments
foreach {layer adjustment} $::env(UOC_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock wire at M5
set_wire_rc -clock -layer M5

# output buffers beside their pins
# The placement left 125 of the 725 output buffers more than 20 um from
# their pins on r21 (ring_data_out's 127 um, uq_uop[261]'s 72 um), and the
# hand-off Liberty leaves the wire after a buffer out of its arcs (the
# view check's misses at FF on r19, see output_buffers.tcl). They move
# beside their pins before the global route, with every other cell locked
# in the legalization, and the stage's repair after the global route buffers
# the longer nets that now lead to them.
source [file join [file dirname [info script]] eco_states.tcl]
source [file join [file dirname [info script]] eco_legalize.tcl]
source [file join [file dirname [info script]] output_buffers.tcl]
set output_before [cell_states]
move_output_buffers $::env(UOC_OUTPUT_REACH) {} global_route_pre
eco_legalize $output_before
report_output_reach global_route_pre

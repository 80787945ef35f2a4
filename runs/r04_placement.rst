r04 and r05: placement of the restructured RTL
==============================================

Commit 73a480e through detailed placement with the project's floorplan,
power grid, scan swap and stitch (17 chains, 9,647 flops) and placement
settings, 4 threads.

======================================  ==========
Figure                                  Value
======================================  ==========
standard cells after synthesis          45,613
core                                    253.7 x 158.5 um
die                                     258.0 x 162.8 um
utilization after detailed placement    54%
worst setup slack, slow corner          -76.6 ps
total negative slack                    -2.93 ns
======================================  ==========

The worst path (from the report of the detailed placement stage) runs from a
read register of data SRAM B of way 3 through the 64-bit parity tree of a
micro-op (270 ps), the per-way decision of the target check and the stage C
leave decision to the issue pointer of the window queue::

    u_aligner/g_read[3].read_b[113]$_DFF_P_/QN   118.9
    uop_error[23] (net)                          388.8
    c_leave (net)                                880.0
    u_window_queue/issue[0]$_SDFF_PN0_/D        1194.6   slack -76.6

This is the hold decision that the specification lists under known
limitations. r05 is one round of ``repair_timing -setup`` on the r04
database with ideal clocks (``flow/check/placed_timing.tcl``): 14 buffers
removed and 30 cells resized took the worst slack to +0.3 ps and the total
to 0. The tightest endpoints are then the enables of the read-register clock
gates (+0.3 ps) and the address pins of the SRAMs of ways 2 and 3 (+5.5 ps).
The clock gates' enables will lose the clock tree's early arrival at the
gates, so they are the first paths to watch after the tree.

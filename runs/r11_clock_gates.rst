r11: clock gates at the leaves
==============================

Cause
-----

After the tree of r09 nearly every register sat behind one of 40 clock gates,
each of which drove up to 789 registers across the block through a subtree
of its own. The tree builder clocked each gate like a macro with that
subtree's delay, about 200 ps ahead of its registers, and the enables of the
read-register gates, driven by the late stage C hold decision, lost that
time. The mean register arrival was 421 ps against the 350 ps target.

Trials on the r09 placement
---------------------------

Three trees were built on the r09 placement (commit 16f9b28) and judged
before repair, with placement parasitics at SS.

===============================================  ==============  ==============
Tree                                             WNS before      mean register
                                                 repair (ps)     arrival (ps)
===============================================  ==============  ==============
r09: 40 gates, trees below them                  -284.7          421
gates copied to groups of 24, trees below them   -556.2          381
copies driving their registers, roots only       -466.5          337
as above, one enable buffer amid each gate's     -297.7          337
copies
===============================================  ==============  ==============

Copying the gates alone made things worse, because the tree builder still
put two levels of buffers under each copy, and the resizer strung the
enable of the 140 read-register copies through five buffers (about 440 ps).
Building the tree for the two clock roots only (``-clk_nets``) left each copy
driving its registers directly, so its clock pin arrives with them, and one
buffer per gate amid its copies cut the enable fan-out to about 230 ps. The
first 210 ps of the worst path was still the slot parity tree in stage C.

Full run on commit c20d636
--------------------------

The flow of commit b7e7d37 (copies, SLVT BUFx12 tree, early-register buffers,
scan chains reordered by clock net) ran on the RTL of commit c20d636, in
which a lookup into an idle unit goes ahead of fill writes.

====================================  ===============
Figure (SS, estimated parasitics)     r11
====================================  ===============
WNS after detailed placement          -128.4 ps
TNS after detailed placement          -8.99 ns
mean register clock arrival           287.1 ps
SRAM clock pins                       282.5 to 290.3 ps
registers given an early buffer       83
scan hops between clock nets          6,217 before, 1,582 after
WNS before repair                     -384.2 ps
WNS after 300 setup rounds            -66.5 ps, 132 endpoints
hold endpoints before hold repair     10,350 (20 ps margin), worst -75.7 ps
====================================  ===============

The worst path before repair ran from the miss queue's pointers through the
outstanding compare, the new idle-lookup grant and the line builder's merge
to the enables of its write-register gates::

    u_miss_queue/tail[3]$_SDFF_PN0_/QN      359.1
    u_array_ctrl/_0709_/Y (OR3x1)            568.1
    u_line_builder/_36049_/Y (OA21x2)        892.6
    u_line_builder/_31261_/Y (INVx1)        1418.6
    u_line_builder/_37900__copy67/ENA       1731.2   slack -371.7

The run was stopped in hold repair. It led to three RTL changes: the miss
queue keeps its outstanding flag as a register, the line builder's merge
takes a grant that assumes a write may be held back while the unit is idle
(commit ce0baf2), and parity is checked in stage R (commit 08b1084), which
takes the slot parity tree off the redirect loop and the hold decision.

Not checked in this run: global routing and anything after it.

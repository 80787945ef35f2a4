r10: parity checked in stage R, tried and not taken
===================================================

Cause
-----

After the clock tree of r09 the worst setup endpoints are the enables of the
read registers' clock gates. The stage C hold decision that drives them
waited, in r04 and r08, for the parity trees of the micro-ops (a 65-input
XOR of about 270 ps) before the per-way delivery and leave decisions. The
gates sit near the top of the clock tree, about 200 ps ahead of their
registers, so their enables lose that much of the cycle.

Trial
-----

A copy of the RTL computed every parity error bit from the SRAM outputs in
stage R and registered it with the read data, and split the nine read-register
clock gates into 71 gates of up to 32 bits. The change was reviewed as a
change of the pipeline by a reviewer who saw only the requirements and the
changed plan. The review found no fault that the design does not already
handle (a window keeps its configuration for all its lines, only micro-ops
below the count and valid slots are checked, a line clear is dropped after
any write to its set) and one loss: the parity trees would take their inputs
only from SRAM outputs, which scan cannot control. The bench (11 runs) and
the assertion runs passed on the copy.

=============================================  =========  =========
Figure (SS, placement parasitics)              r08        r10
=============================================  =========  =========
worst slack after detailed placement           -53.8 ps   -98.8 ps
total negative slack                           -3.79 ns   -3.07 ns
hold decision (``c_hold``) arrival, repaired   925 ps     854 ps
``c_hold`` to the gate enables                 155 ps     206 ps
gate enables after a trial tree, unrepaired    -312 ps    -208 ps
standard cells after synthesis                 45,613     45,980
=============================================  =========  =========

Decision
--------

The hold decision came only about 70 ps earlier, because its next longest
path (the frozen configuration, the way enables, the tag match and the hit
vector) is nearly as long, and the fan-out to 71 gates took part of the gain
back. The tree builder still put one level under each 32-bit gate. With the
enables still about 200 ps late after the tree, the change does not pay for
a pipeline change and a loss of scan coverage, so it was not taken. The
RTL stays as in commit 16f9b28. The gates' place in the clock tree (cloned
to the leaves, or the tree balanced so that gates sit low) and a hold
decision that does not wait for the way enables are the next steps.

Later
-----

With the clock gates copied to the leaves (run r11), the fan-out that took
back part of the gain went away, and the slot parity tree stood at the head
of both the redirect loop and the hold decision. Parity in stage R was then
taken, with one clock gate per SRAM as before (commit 08b1084), and the
placed slack of run r12 was -28.6 ps against -128.4 ps in r11.

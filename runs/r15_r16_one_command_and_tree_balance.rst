r15 and r16: the one command, and tree buffers balanced by their registers
==========================================================================

r15: ``make signoff`` from a clean clone
----------------------------------------

Run r15 is ``make signoff`` on a clean clone of commit 90bc974 with an empty
``build`` folder. Before it reached the timing ECO, ``eco_timing.tcl`` alone
was brought up to commit 96551e9 in its checkout. Synthesis, floorplan,
placement, the tree stage and global route ran as the one command, without a
stop. Its placed database is byte for byte that of r14 (the same MD5,
3cd8fda0...), so the flow is repeatable at its pinned thread count, and r14
and r15 differ only in the hold cells of the tree stage (HB4xp67 in r14, the
platform's buffers from commit 109fe76 on).

r15 was stopped by hand after global route, because its remaining stages
(detailed route, timing ECO, final, views, checks, sign-off and the ECO
revision) could not end inside the session. So the single command has run
to global route, not to the end.

===================================  ===========  ===========
Figure (SS, estimated parasitics)    r14          r15
===================================  ===========  ===========
setup after the tree's 300 rounds    -62.8 ps     -62.8 ps
hold after the tree's repair         -10.8 ps     -41.5 ps
hold cells after the tree            9,163        6,567
setup after global route's repair    -3.2 ps      -21.4 ps
hold after global route's repair     +20.0 ps     +20.0 ps
hold cells added at global route     n/a          3,121
global route overflow                0            0
design area after global route       23,021 um2   23,115 um2
                                     (routed)     (57%)
===================================  ===========  ===========

r16: tree buffers balanced by the registers below them
------------------------------------------------------

The routed database of r13 showed where the clock skew comes from. The 788
gate copies' clock pins arrived from 228 to 296 ps at SS (extracted),
grouped by the 198 tree buffers that drive them: the late ones sit in the
top middle of the die. A copy adds 18 to 42 ps of its own. The registers
arrived from 248.1 to 339.9 ps, 92 ps against the 80 ps target, and most
of the early and the late registers alike are behind copies (846 of the
1,031 earliest, 240 of the 259 latest). The tree builder balances the
copies' clock pins, not the registers behind them, and the early-register
step of the tree stage moves single registers only.

The tree stage now judges each tree buffer that clocks registers, directly
or through copies, by the latest register below it; a buffer whose
registers all come 35 ps or more ahead of the block's latest gets a BUFx4
in front of its input, in up to three passes (commit 334ddce). r16 ran the
flow's stages from the tree on, on r15's placed database.

::

    cts_post: 147 of 215 tree buffers delayed, their registers more than 35 ps ahead of the latest at 326.4 ps
    cts_post: 43 of 215 tree buffers delayed, their registers more than 35 ps ahead of the latest at 326.4 ps
    cts_post: 10 of 215 tree buffers delayed, their registers more than 35 ps ahead of the latest at 326.4 ps
    cts_post: register arrivals min 275.2, 1% 283.2, median 300.1, 99% 318.2, max 326.4 ps

===================================  ===================  ===================
Figure (SS, estimated parasitics)    r15                  r16
===================================  ===================  ===================
register arrivals after the tree     261.0 to 326.4 ps    275.2 to 326.4 ps
1% to 99% of the arrivals            266.1 to 319.9 ps    283.2 to 318.2 ps
mean register arrival                285.6 ps             300.2 ps
setup after the tree's 300 rounds    -62.8 ps             -76.5 ps
hold after the tree's repair         -41.5 ps             -29.4 ps
hold cells after the tree            6,567                10,681
setup after global route's repair    -21.4 ps             -13.7 ps
hold after global route's repair     +20.0 ps             +20.0 ps
hold cells added at global route     3,121                2,648
design area after global route       23,115 um2           23,056 um2
===================================  ===================  ===================

The spread of the arrivals fell from 65 to 51 ps on the estimate. The cost
is in the tree stage's setup (the launching registers of the gate enables
now come later) and in its hold cells, 4,114 more. r16 was stopped after
global route for the same reason as r15, so its routed skew is not measured.

The balancing was taken out again (commit 65a2e3b) on the tree stage's
figures, before r16's global route had ended. While r16 ran,
r14's routed database, whose tree stage is r15's (the same register
arrivals after the tree), met the skew target on extraction: 71 ps, from
247.3 to 318.5 ps, with 318 ps of insertion (``make clock-targets`` on
r14's final database). The frozen RTL's gate groups differ from r13's, and
the 92 ps of r13 does not carry over. The commit's reason, that the extra
hold cells would count against utilization, did not hold at global route:
r16 then had 59 um2 less design area than r15 (23,056 against 23,115 um2)
and 7.7 ps better setup (-13.7 against -21.4 ps), with 3,641 more hold
cells in all. So the balancing is out of the flow on the tree stage's
figures alone, and which of the two trees is better is still open: it is
to be judged at detailed route, where neither run got.

Not done
--------

Detailed route, the timing ECO, sign-off and the own checks of r15 and r16.

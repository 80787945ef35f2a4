r21: make signoff as one command, and the ECO revision's port buffers
=====================================================================

``make signoff`` from a clean clone
-----------------------------------

Run r21 is ``make signoff`` in a fresh clone of commit 4f3dbb4 with an
empty ``build`` folder (work folder r21, 8 threads), started at 12:09 UTC.
It ran every stage of the base from synthesis to GDS and the views, the
timing ECO stage included, then the base's own checks and sign-off beside
the ECO revision. At 13:45 and at 13:54, while the base was in detailed
routing, the clone was advanced to 26a2758 and then to d7b031b: those
commits change only the ECO revision's route scripts and ``eco/eco.tcl``,
which the base had not yet used, so every base stage ran on the same
content as at 4f3dbb4 (and as at fd62b5d for synthesis to routing).

======================================  ==============  ===========
Stage                                   Ended (UTC)     Minutes
======================================  ==============  ===========
synthesis                               12:12           3
floorplan and placement                 12:26           14
clock tree and repair                   12:50           24
global route and repair                 13:37           47
detailed route (0 violations)           14:22           45
timing ECO (17 swaps, no round 2)       14:30           8
final report and GDS                    14:38           8
views of the base                       14:42           4
======================================  ==============  ===========

The routed database ``5_2_route.odb`` has the same MD5 sum as r19's, so the
committed flow rebuilds r19 exactly at 8 threads, and every figure of the
base below equals r19's. ``runs/signoff.csv``, written again with
``--record``, is unchanged.

Base checks (the loop ``signoff-base-checks``):

==========================  ======  =============================================
Check                       Result  Figure
==========================  ======  =============================================
power-sources-same          pass    the feed points equal the committed list
base-check-placement        fail    utilization 56.4% against 56% (pending)
base-check-vt               pass    SLVT 11,285 of 59,910 cells, 18.8%
base-scan-shift             pass    17 chains shift with the chain table
clock-targets               pass    skew 72 ps, insertion 316 ps
view-check                  fail    0 misses at SS, 2 at FF (pending, as r19)
base-channels               pass
base-signoff                pass    SIGNOFF PASS uoc: 28 passed
==========================  ======  =============================================

``signoff run signoff/uoc.toml --record`` (signoff 1.6d): every group
passed, DRC in 943 s, 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.

The ECO half of the same command ran the scripts of d7b031b, whose route
had already failed on r19's base (run r23 below). It was stopped at 15:34
during detailed routing, and the revision's checks then failed for want of
its database, so ``make signoff`` ended with status 1 after the base had
passed. The revision was then run again in the same work folder with
``make signoff-eco`` at commit 8307bc0 (below).

The ECO revision's port buffers
-------------------------------

On r19's first revision (0624de4) the ``uq_`` output buffers stayed at the
old pins and drove about 127 um east to the moved pins; the routed nets ran
up to 390 um (``uq_uop[66]``: 165 um on M5, up to 85 um north of the edge
and back), since the incremental global route had given the 545 moved nets
only the room that the other nets' fixed routes left. Output setup missed
by 75.3 ps.

From 4f3dbb4 ``eco/eco.tcl`` moves each ``uq_`` port's buffer to the first
row under its new pin, and splits every port-path net over 100 um. On r19's
final database: 545 buffers moved, repair found 395 slew violations and 574
long wires, inserted 677 buffers and resized 333 cells; 1,555 cells added,
moved or resized (limit 1,964). Port slack on placement parasitics: ``uq_``
outputs +89.2 ps, ``pw_`` inputs +107.5 ps, ``redir_`` outputs +120.3 ps.
The three routes below start from that same database (work folder e21,
r19's base).

========  =======  ===========================================  ==============  ============  ==========
Run       Commit   Guides for the whole-block detailed route    ``uq_`` out     ``pw_`` in    worst setup
========  =======  ===========================================  ==============  ============  ==========
r22       4f3dbb4  fresh global route                           -106.1 (1)      -5.1 (1)      -239.7
r23       26a2758  base's guides, incremental for changed nets  -1,100.6 (195)  -51.3 (13)    -1,100.6
r21       8307bc0  fresh, 10% critical nets, resistance-aware   see below
========  =======  ===========================================  ==============  ============  ==========

Slack in ps at SS on extracted parasitics after detailed routing (0
violations in r22 and r23), with the number of failing ports.

r22's fresh global route made 1,048,340 um of global wire (base 931,144 um)
and 928,312 um after detailed routing. Its worst path ended at the clock
gates' enables in ``u_aligner/g_read[2].u_gate_b`` (-239.7 ps, TNS
-33.9 ns): 118.2 ps of wire into ``u_target_check/wire25987`` and 143.6 ps,
with 430 ps of slew, from the enable buffer to 18 gate copies. Threshold-voltage
swaps (393 cells) took it to -165.9 ps only.

r23 kept the base's guides and gave the changed nets those of the
incremental global route: the register-to-pin paths detoured again, with
810 ps of wire delay on one segment of ``uq_uop[77]``'s path.

Judged at global route on the same database, on global-route parasitics
(``estimate_parasitics -global_routing``), each in its own session:

=================================================  ==========  ==========  ============  ============
Global route                                       worst (ps)  TNS (ns)    ``uq_`` out   ``pw_`` in
=================================================  ==========  ==========  ============  ============
fresh                                              -173.5      -2.74       +50.1         -9.7
fresh, ``-critical_nets_percentage 10
-resistance_aware``                                +7.5        0.00        +50.5         +116.0
=================================================  ==========  ==========  ============  ============

These two sessions loaded ``5_eco_sized.sdc``, which ``eco/eco.tcl`` wrote
after its port-path repair had declared every other path false (see below),
so they timed the port paths and the port inputs' capture registers alone.
The second route is what commit 8307bc0 runs for the revision's
whole-block route.

The revision in r21
-------------------

``make signoff-eco`` at 8307bc0 in work folder r21 (started 15:36 UTC, on
r21's base, which equals r19's) ran ``eco/eco.tcl`` with the same figures
as on r19 (545 buffers moved, 1,555 cells touched), then the whole-block
route: the fresh global route with ``-critical_nets_percentage 10
-resistance_aware`` made 1,025,587 um of global wire with no overflow
(about 17 minutes), and detailed routing of 62,252 nets, with the 1,199
clock nets' wires kept, ended with 0 violations and 910,117 um of wire
(16:11 to 17:00, 8 threads).

Extracted at SS (``eco/eco_report.tcl``):

===========  ========  ========
Ports        setup     hold
===========  ========  ========
uq\_ out     +23.7     +68.7
uq\_ in      +250.9    +106.8
pw\_ in      +97.3     +28.3
pw\_ out     +424.5    +35.2
redir\_ out  +128.3    +22.8
===========  ========  ========

Every port budget is met. Internal setup is not: -181.9 ps, TNS -18.7 ns,
worst at ``u_aligner/g_read[1].u_gate_b/u_icg_copy7/ENA``. The enable net
from ``u_aligner/place11040`` to the four gate groups' enable buffers runs
on 224 um of M7 (its guides 231 um of M7), against 23 um of M7 in the
base; it carries 69.9 fF, and 247 ps pass from that buffer's output to the
next. The threshold-voltage swaps (297 cells) took setup to -126.4 ps, hold
+3.7 ps, and the second round (sizing on the extracted parasitics, 41 cells,
then a route of the changed nets) started at about 17:05.

Cause
~~~~~

The route session loaded ``5_eco_sized.sdc``, and ``eco/eco.tcl`` wrote it
after its repair had set false paths from every input but the ``uq_`` and
``pw_`` ones and to every endpoint but the port paths' (a session on
``5_eco_cleared.odb`` with that file finds no path to the clock gate above;
the file holds five false-path commands against the routed revision's
three). So the critical-net global route ranked the nets by the port paths
alone, and the gates' enable net was not among the nets it preferred. The
same held for the two judging sessions above.

Commit 16128fa writes the route's constraints before the repair. Judged
again at global route on r21's revision database with the full constraints
(``5_route.sdc`` of the routed revision, from a clean session), 2 threads:

=================================================  ==========  ==========  ============  ============  =============
Global route                                       worst (ps)  TNS (ns)    ``uq_`` out   ``pw_`` in    gate enable
=================================================  ==========  ==========  ============  ============  =============
fresh                                              -433.2      -67.81      +27.4         +32.1         -135.6
fresh, ``-critical_nets_percentage 10
-resistance_aware``                                +1.9        0.00        +76.1         +30.8         +87.3
=================================================  ==========  ==========  ============  ============  =============

"Gate enable" is ``u_aligner/g_read[1].u_gate_b/u_icg_copy7/ENA``. Run
r24's own global route at 8 threads made 1,017,343 um of wire, the same as
the second judging session at 2 threads, so that session's figures are
those of r24's global route. (With the old constraints, a judging session
at 2 threads made 1,023,741 um against 1,025,587 um in r21's route at 8;
the cause of that difference was not found.) Run r24 (work folder r24, on r21's
base) is the revision at 16128fa, started at 17:38 UTC with ``make
signoff-eco``. Its detailed route ended at about 19:10 with 0 violations.
Extracted at SS (``eco/eco_report.tcl``): worst setup -36.7 ps, TNS
-0.22 ns, hold +5.7 ps; ``uq_`` outputs +12.3 ps, ``pw_`` inputs +11.8 ps,
``redir_`` outputs +100.1 ps, every port budget met. The timing ECO's swaps
took 44 cells and gave +0.3 ps of setup, TNS 0, and +5.7 ps of hold at SS,
TT and FF, with no second round. The revision's checks then ran side by
side (``make -k -j 4``): 1,599 of 65,482 base cells touched (2.44%, limit
1,964), and the count fails on the 4% copy; skew 71 ps and insertion
320 ps; the placement targets find the ``uq_`` pins on the east half and
fail only on utilization (56.6%); the view check fails at SS on
``ring_data_out`` (8.7 ps against 8.5 allowed, the base's output buffer far
from its pin). ``signoff run signoff/uoc_eco.toml --record`` (signoff
1.6d): frozen, DRC, LVS, IR drop, power, routing, equivalence, gate-level
simulation, crossings, coverage and corners passed; internal setup passed
(its pending row is to be removed); output setup missed by 7.9 ps at one
port (``uq_uop[81]``, 1 of 725 endpoints); signal slew missed at 343 pins
at SS (worst ``output938/A`` 713 ps, ``place13762/A`` 680 ps), 90 at TT
and 59 at FF, in both modes: long nets into moved port buffers and
repeaters that the repair on placement parasitics left unsplit. The tool's
last line::

    SIGNOFF FAIL uoc_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

The slack group failed also because the pending row for internal setup had
nothing left under it; that row is removed. r21's
own second round was stopped at 18:15 to free the cores, and its figures
are not recorded.

r40: both revisions with the base slew fix, from one command
============================================================

r40 is ``make signoff UOC_BASE_SLEW_FIX=1`` in a clean clone of d08bb4b
with an empty ``build`` folder (``/var/cache/uoc-r40``), started at 05:07
UTC on 23 December 2026, the base on 8 threads and the ECO revision on 12.
d08bb4b is ead428f with the ECO routes' guide keeping
(``eco_restore_guides`` in ``flow/scripts/eco_route.tcl``): before this
commit, a route of a few changed nets saved the database without the
guides of the nets that kept their wires, which on r38 left the ECO
revision's next whole-block route without guides. The same change was
tested on ORFS's example design gcd (``make test-eco-route-guides``, 943ee74:
no wired net without guides after the route and once the database was read
back; 426 of 431 without guides with the restore turned off, the bad
input, which the test must and did reject).

The base
--------

Placement ended at 05:20, the tree stage at 05:36, global route at 06:05,
detailed route (34.6 minutes) at 06:44, the timing ECO's two passes and the
final stage at 07:46 UTC. The placed and tree databases have the MD5 sums of
r33's, r35's and r36's (03ab6b63... and 5c950c7e...); every figure below
that r36 also has is the same as r36's (r36 to r39 record), so this run
repeated r36's global route, where r36 had not repeated r35's. The final
database's MD5 sum is 8370ce73....

=========================================  ============================
Figure                                     r40, base
=========================================  ============================
global route and repair, setup / hold      -6.25 / +11.53 ps
slew rounds after the last route           11 pins, then 0
routed, extracted, setup / hold            -17.62 / +0.04 ps
timing ECO, first pass                     18 swaps, 5 for hold: +0.03 /
                                           +3.37 ps; round 2, 10 cells,
                                           its route stopped on DRT-1231 at
                                           ``u_line_builder/next_line[680]``'s
                                           SE pin, then the whole block
                                           (30.7 minutes)
timing ECO, second pass                    extracted -4.95 / +3.37 ps; 2
                                           swaps and 3 for hold: +4.36 /
                                           +5.13 ps; no round 2
sign-off setup / hold                      +4.36 / +6.34 ps
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         64 / 310 ps
SLVT share                                 18.4% (11,102 of 60,210)
utilization                                56.6% (fails, pending)
hold cells (own channel report)            8,058
wire / power / cell area (sign-off)        794,164 um / 55.07 mW /
                                           8,733.55 um2
=========================================  ============================

The tool's last line (``signoff run signoff/uoc.toml --record``, signoff
1.6d, in r40's clone)::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: the supply feed points (unchanged), the SLVT share, the scan
shift through all 17 chains (9,657 flops), the clock targets, the view check
with its altered Liberty failing as it must, and the channel report passed;
the placement targets failed on utilization only (56.6% against 56%), so
``make signoff-base-checks`` reported one failure.

The ECO revision
---------------

The revision started at 07:54 UTC on r40's base, on 12 threads, beside the
base's checks. Figures from its logs, its own checks and sign-off:

=========================================  ============================
Figure                                     r40, ECO revision
=========================================  ============================
``eco.tcl``                                545 ``uq_`` pins moved east by
                                           127.3 um, 1,558 cells added,
                                           moved or resized
first whole-block route, extracted         -38.16 / -2.54 ps (``uq_``
                                           outputs -38.2 ps, ``pw_``
                                           inputs -7.9 ps, ``redir_``
                                           outputs +88.1 ps)
first slew repair                          287 repeaters (r38: 306, r25:
                                           263); its route, extracted:
                                           -74.14 / -2.61 ps
timing ECO                                 149 swaps: -32.75 ps; 3 for
                                           hold; round 2, 7 cells, its
                                           route stopped on DRT-1231 at
                                           ``u_line_builder/head_line[72]``'s
                                           SI pin, then the whole block
second slew repair                         extracted +2.85 / +5.18 ps, 50
                                           repeaters; its whole-block route
                                           had the guides that the timing
                                           ECO's route kept (no fresh global
                                           route, unlike r38)
timing ECO, second time                    extracted -3.44 / +5.16 ps, 1
                                           swap: +2.99 ps; slew swaps: 1
cells touched (``make eco-count``)         2,051 of 65,782 (3.12%: 1,021
                                           added, 485 resized, 605 moved),
                                           limit 1,973: fails
sign-off setup / hold                      +2.99 / +5.35 ps
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         62 / 313 ps
SLVT share                                 18.4% (11,251 of 61,231)
utilization                                56.9% (fails)
wire / power / IR drop (sign-off)          906,304 um / 56.46 mW / 0.66%
=========================================  ============================

``make signoff`` ran the revision's ``do-finish`` and ``do-gds`` in one
ORFS call under its ``-j 2``, so the GDS merge started before
``6_final.def`` was written and failed; the views and the first sign-off
run then had no GDS (``SIGNOFF FAIL uoc_eco: 27 passed; failed: drc,
lvs``). 1babada runs the two in calls of their own. In r40's clone,
advanced to 1babada, ``/var/cache/r40-eco-finish.sh`` (not committed) ran
``do-gds``, ``make eco-views``, ``make eco-view-check`` and ``make
eco-signoff`` from 10:57 to 11:34 UTC on the unchanged final database:

    SIGNOFF PASS uoc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The port slack of the final revision (``eco/eco_report.tcl``) was not run;
sign-off's port checks passed. The revision fails two of the project's own
checks: the 3% limit and utilization. The cause of the first is the routes:
each whole-block route of the revision moves internal paths by tens of
picoseconds (-74.1 ps after the first repair's route, against -22.3 ps on
r25), and the 149 swaps that mend them take the count over. Routing only
the changed nets on the kept guides, now that the guides are kept, is the
next thing to try; it was not run.

Result
------

With the switch on, one ``make signoff`` from an empty folder builds a base
that passes sign-off and the view check, and an ECO revision that passes
sign-off but touches 3.12% of the base's cells against 3%. So the switch
stays off by default, and the pair on record stays r19's base and r25's
revision.

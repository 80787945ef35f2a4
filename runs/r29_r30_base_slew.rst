r29 and r30: the base's slew after the global route and the far clock sinks (branch, not on main)
=================================================================================================

After r27 (its own record) the output-buffer move needs two fixes in the
base before it can come back: slew repaired after the global route's last
step, and the one leaf whose far registers sit near the clock slew limit.
These runs try both on the branch ``base-output-buffers``; main keeps the
flow that rebuilds r19's base, because a base change also needs the ECO
revision rebuilt on it, and the two do not fit in one session (about 2.5
and 3.5 hours).

Changes (branch commits 245b56a and 3c9fc4a, on ef49aab, which applies 2ee3e23 again)
--------------------------------------------------------------------------------------

* ``cts_post.tcl``, far sinks of the leaves: the registers of a register
  tree leaf that stand more than ``UOC_LEAF_REACH`` (35 um, width plus
  height) from the leaf's driver move to a BUFx12 of their own at their
  centre, fed from the net that feeds their old leaf's driver. On r21's
  tree database, read at SS with the flow's M5 clock wire estimate, three
  leaves qualify (1, 4 and 2 registers); the four aligner registers of
  ``clknet_leaf_20_clk_regs`` went from 50.8 ps to 24.3 ps of clock slew
  and from 268.8 ps to 269.2 ps of arrival, and the spread of register
  arrivals stayed at 260.9 to 327.6 ps. A first version with a repeater
  half-way along the leaf wire (not kept) clocked them about 20 ps later
  and took the tree stage's spread from 65.5 ps to 74.9 ps, too near the
  80 ps skew limit.
* ``global_route_post.tcl``: after the last timing repair and its
  incremental route, while any pin stands over the slew limit, slew is
  repaired again with the stage's 35% margin and the changed nets are
  routed again, at most three times.
* The output-buffer move runs in the global-route stage's own hook
  (``global_route_stage_pre.tcl``); the ECO routes, which source the
  layer settings of ``global_route_pre.tcl``, no longer run it (on r27's
  ECO route it had run and moved nothing).
* r30 only (3c9fc4a): ``SKIP_INCREMENTAL_REPAIR = 1``, so that the
  stage's stock repair of slew and timing, which ``global_route_post.tcl``
  repeats on the final routes, does not run.

r29 (245b56a)
-------------

r29 (work folder r29, build folder ``/var/cache/uoc-r29``) restarted from
r21's placement (``3_place.odb``) at 04:53 UTC on 8 threads. The tree
stage split the three leaves as above, gave 139 early-register buffers
(r21: 144) and a spread of register arrivals of 262.2 to 327.6 ps (r21:
262.1 to 327.6 ps). The global-route stage moved the 125 output buffers
and then stopped at 05:37 in the stock repair's incremental route
(``GRT-0116``): one track of horizontal overflow in each of three GCells
near (177, 85.5) um, on the ``data_a_read`` nets between the SRAMs and the
aligner. Why the same stage passed on r27, whose tree had not been split,
was not read.

r30 (3c9fc4a)
-------------

r30 (work folder r30, build folder ``/var/cache/uoc-r30``) restarted from
r29's tree database at 05:45 UTC on 8 threads, with the stage's stock
repair skipped, and ran ``make route eco-timing final views`` and then the
base's checks (``make signoff-base-checks``) by 07:32 UTC.

=====================================  ==================  ==================
Figure                                 r21 (r19's result)  r30
=====================================  ==================  ==================
global route, before the post hook     -82.8 / +14.2 ps    -162.3 / -5.4 ps
global route and repair, setup / hold  -20.5 / +13.7 ps    -19.4 / +9.2 ps
slew rounds after the last route       (not in r21)        3 pins, then 0
routed, extracted, setup / hold        -19.5 / +6.3 ps     -25.5 / -4.6 ps
timing ECO                             17 swaps            82 swaps, 8 for hold
sign-off setup / hold                  +2.6 / +6.2 ps      +0.6 / +4.0 ps
pins over the signal slew limit (SS)   0                   0
worst clock pin slew at TT             57.8 ps             46.0 ps
aligner's far registers, slew at TT    57.2 to 57.8 ps     17.3 ps
view check, failures at SS / FF        0 / 2               0 / 0
clock skew / insertion (own check)     72 / 316 ps         69 / 314 ps
SLVT share                             18.8%               18.5%
utilization                            56.4%               56.4%
hold cells                             8,560               8,153
cells without fillers and taps         59,910              59,947
wire                                   792,812 um          790,874 um
power (estimate)                       55.04 mW            55.04 mW
=====================================  ==================  ==================

The slew rounds found 3 pins over the limit after the timing repair's
incremental route and none after one round. The timing ECO's swaps took
setup from -25.5 ps to +0.6 ps and its slower twins took hold from
-4.6 ps to +4.0 ps on the flow's extraction, so its second round did not
run. The worst clock pins at TT are now miss-queue registers at 46.0 ps
(read at TT on the final database and its SPEF, as for r27). The tool's
last line (``signoff run signoff/uoc.toml --record``, signoff 1.6d)::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed except utilization (56.4%, the pending row): the
view check with 0 failures at both corners (its altered Liberty failing
as it must), clock targets, SLVT share, scan shift and channels. The
figures that its ``--record`` wrote are not in ``signoff.csv``, which
keeps the base's figures of r19, the base that main builds.

Not yet run: the ECO revision on r30's base. ``make signoff-eco`` started
on it at 07:33 UTC (about 3.5 hours) and had not ended when this record
was written. Until it has run and passed, the branch stays off main,
because the ECO revision on main (r25) is an ECO of r21's base.

r28 (main, 0d2ebc2)
-------------------

Beside these, run r28 (work folder r28, a clean clone of 0d2ebc2 with
r21's base linked in) ran ``make signoff-eco`` from an empty ECO folder
in one command, 04:31 to 07:49 UTC: its ``uoc-eco`` result had r24's MD5
sum, its final database r25's (4be0117f...), and its checks r25's
figures: SIGNOFF PASS uoc_eco: 29 passed, 1,883 cells touched, view check
0 failures at SS and FF, scan shift passing, insertion 318 ps, SLVT
18.6%, utilization 56.7% failing as listed.

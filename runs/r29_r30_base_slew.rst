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
repair skipped. It had not ended when this record was written.

r27: the base's output buffers beside their pins, not kept
===========================================================

Run r27 (work folder r27, build folder ``/var/cache/uoc-r27``, a clean
clone of 2ee3e23) tried the fix that the base's view-check row in
``signoff/pending`` names: output buffers placed at their pins.

Cause
-----

The hand-off Liberty puts an output's load at its driver, so the wire
between an output buffer and its pin is not in the model's arc. On r19 the
view check missed at FF on ``ring_data_out`` (buffer 128 um from its pin)
and ``uq_uop[261]`` (73 um). Read on r21's final database (the same as
r19's), 125 of the 725 output buffers stood more than 20 um from their
pins, 62 more than 40 um and 2 more than 100 um.

Change (2ee3e23)
----------------

``flow/scripts/output_buffers.tcl`` moves every output buffer that stands
more than ``UOC_OUTPUT_REACH`` (20 um, width plus height) from its pin to
the core's edge beside the pin; in that commit the ECO revision's repair
(``eco/eco_repair.tcl``) called the same procedure in place of its own
copy, with the ``uq_`` ports left out. The base's global-route hook called
it before the global route, with every other cell locked in the legalization, so that
the stage's repair after the global route would buffer the longer nets
that now lead to the buffers. On r21's tree database the move took 125
buffers, the legalization displaced none by more than 0.54 um, and the
farthest output driver stood 19.8 um from its pin.

The refactored ``eco_repair.tcl`` was run on r26's first-round inputs
(r24's ``uoc-eco`` result and its extraction, 4 threads): its repair
database had the same MD5 sum as r25's and r26's (f3154943...), with the
same 263 repeaters and the one moved output buffer.

Run
---

r27 restarted from r21's tree database (``4_cts.odb``; synthesis,
floorplan, placement and tree scripts unchanged since r21's commit
4f3dbb4) and ran ``make route eco-timing final views`` and then the base's
checks (``make signoff-base-checks``), 02:39 to 04:23 UTC on 8 threads.

=====================================  ==================  ==================
Figure                                 r21 (r19's result)  r27
=====================================  ==================  ==================
global route and repair, setup / hold  -20.5 / +13.7 ps    +0.5 / +15.0 ps
routed, extracted, setup / hold        -19.5 / +6.3 ps     -29.7 / +0.2 ps
timing ECO                             17 swaps            18 swaps, 3 for hold
sign-off setup / hold                  +2.6 / +6.2 ps      +0.5 / +5.3 ps
pins over the signal slew limit (SS)   0                   11, worst 604 ps
pins over the clock slew limit (TT)    0 (57.8 ps)         2 (60.375 ps)
view check, failures at SS / FF        0 / 2               0 / 0
utilization                            56.4%               56.3%
hold cells                             8,560               8,004
cells without fillers and taps         59,910              59,598
wire                                   792,812 um          790,591 um
=====================================  ==================  ==================

The tool's last line::

    SIGNOFF FAIL uoc (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The view check passed at both corners (2,676 figures, 0 failures), and
skew (70 ps), insertion (315 ps), the SLVT share (18.7%) and the scan shift
passed; utilization failed as before. Sign-off failed on two classes:

* Signal slew: 11 pins at SS, all on nets of the placement's repair
  buffers and the aligner's port logic. The worst, ``place13302/A``, is at
  the end of a net from ``place13303`` that r27 routed 306.9 um long
  against 122.7 um straight; r21 routed the same net 144.4 um. The global
  route's own report after its last step already listed ten of them
  (worst 589.8 ps): the slew repair of ``global_route_post.tcl`` had left
  none over the limit, and the timing repair and incremental global route
  after it rerouted these nets round the SRAMs. Nothing in the base flow
  repairs slew after that step, so the misses reached sign-off; on r21
  that step had left none.
* Clock slew at TT: 60.375 ps against 60 ps at
  ``u_aligner/uq_br_valid[1]`` and ``uq_br_slot[4]``. Read on both final
  databases at TT, the four aligner registers at the far end of the leaf
  ``clknet_leaf_20_clk_regs`` (about 45 um from its BUFx12 driver, with 30
  sinks) are the only clock pins over 47 ps: 57.2 to 57.8 ps on r21, 59.6
  to 60.4 ps on r27. The tree is the same in both; only the route of
  that leaf net differs. r19's and r21's 57.8 ps passed by 2.2 ps.

Decision
--------

The move is reverted (0d2ebc2), so the committed flow again rebuilds
r19's database, which passed sign-off, and the ECO revision of r25 stays
an ECO of the base that the flow builds. What the base still needs before
the move can come back: a slew repair after the global route's last
timing repair, and a fix of the one leaf whose far registers sit near the
clock slew limit in every route.
Each base change also needs the ECO revision rebuilt on it (about
3.5 hours after the base), which did not fit in this session.

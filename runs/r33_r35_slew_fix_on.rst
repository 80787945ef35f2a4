r33 to r35: the base with the slew fix on, the gate copies' enable, SIGNOFF PASS
================================================================================

r33 (work folder r33, build folder ``/var/cache/uoc-r33``) is ``make
signoff UOC_BASE_SLEW_FIX=1`` in a clean clone of c556b6b with an empty
``build`` folder, started at 18:13 UTC on 8 threads. It was advanced to
05da517 before the ECO revision started (that commit changes only the run
table and the revision's thread count, ``eco/config.mk``). The base's stages
ended at about 20:05 UTC: synthesis, floorplan and placement in 22
minutes, the tree stage by 18:35, global route by 18:59, detailed route
(34.5 minutes) by 19:34, the timing ECO by 19:55, then the final stage and
views.

=========================================  ============================
Figure                                     r33
=========================================  ============================
tree stage: leaves split, registers        3 (4, 1 and 2 registers)
early-register buffers                     139
output buffers moved before global route   125
slew rounds after the last route           21 pins, then 0
global route and repair, setup / hold      -24.5 / +8.0 ps
routed, extracted, setup / hold            -19.1 / +2.5 ps
timing ECO swaps                           127 cells, then 10 for hold
after the swaps, setup                     -18.8 ps (24 endpoints)
round 2 (sizing and pin swaps)             -2.2 ps on the estimates
final stage, flow's extraction, SS         -20.3 ps, 1 pin over the
                                           slew limit (332.9 ps)
sign-off setup / hold                      -20.3 / +4.8 ps
sign-off signal slew (SS, both modes)      1 pin over: place13633/A,
                                           332.9 ps against 320 ps
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         64 / 311 ps
SLVT share                                 18.7% (11,193 of 59,994)
utilization                                56.4%
hold cells                                 8,101
wire                                       794,073 um
=========================================  ============================

The tool's last line (``signoff run signoff/uoc.toml --record``, signoff
1.6d, in r33's clone; ``runs/signoff.csv`` on main was not changed)::

    SIGNOFF FAIL uoc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other own check passed except utilization (the pending row): scan
shift through all 17 chains, clock targets, SLVT share, channels, and the
view check with no failure at either corner (its altered Liberty failing as
it must). The ECO revision on this base was stopped in its first stage at
20:10 UTC, once the final stage had shown the setup miss.

Causes, read on r33's final database with its SPEF at SS:

* Setup. All 23 failing endpoints are enable pins of copies of the line
  builder's read-register gate ``_38594``. Its enable leaves
  ``_29320`` at 1,020 ps and reaches the copies' pins at 1,312 ps: two
  placement buffers (``place11061``, ``place11060``, 37 and 57 ps), the
  gate's ``enable_buffer`` (65 ps) and two BUFx24 wire repeaters
  (``wire15765`` and ``wire15764``). ``wire15764``'s net reaches 18 copies
  from (32, 90) um to (146, 27) um with 343 um of wire (160 um of it on M3
  and M4) and 62.5 fF, so its far pins see 193 ps of slew, and the
  ICGx4's enable setup time is 62.6 ps there. The path is SLVT throughout,
  so the swaps could not help; sizing and pin swaps left -2.2 ps on the
  estimates and -20.3 ps once routed.
* Slew. ``place13633`` is a placement repeater on write data to way 0's
  ``data_a`` SRAM; the net from ``place13634`` (a BUFx3 at (205, 116) um,
  122 um away in a straight line) was routed with 198 um of wire, most of
  it on M6, round the SRAMs, 46.5 fF.

Change (f8b3a82, behind the switch): the timing ECO's second round
(``eco_timing.tcl``) first repairs slew on the extracted parasitics with a
10% margin, then repairs setup with buffering and load splitting allowed
(buffer removal and gate cloning stay out) at a 5 ps margin, then hold; and
with the switch on it runs even when the swaps meet setup and hold, so that
a pin over the slew limit is mended. Tried by hand on r33's database after
the swaps, before it was committed: 8 slew buffers and 3 load-splitting
buffers, +6.0 ps of setup and +5.1 ps of hold on the estimates, no pin over
the slew limit, and no crash.

r34 (f8b3a82 and 20c3b76): the second round with buffering, not kept
--------------------------------------------------------------------

r34 (work folder r34, a clean clone of f8b3a82, build folder
``/var/cache/uoc-r34``) took r33's build with the routed database before
the timing ECO (``5_3_fillcell.odb`` as ``5_route.odb``) and ran ``make
eco-timing final views UOC_BASE_SLEW_FIX=1`` and then the base's checks
and the ECO revision side by side, on 8 threads, from 20:20 UTC. It was
advanced to 20c3b76 before the revision started (the revision keeps the
timing ECO on record; ``eco/config.mk`` only).

* The swaps gave the same -18.8 ps as on r33. Round 2 inserted 8 slew
  buffers and 3 load-splitting buffers and resized 2 cells: +6.0 ps of
  setup and +5.1 ps of hold on the session's parasitics, no pin over the
  slew limit.
* The route of the changed nets stopped on ``DRT-1231`` at
  ``u_line_builder/next_line[363]$_DFF_P_/SI``, a scan pin that no change
  touched, so the route loop routed every signal net again on its guides
  (0 violations).
* The final stage read -170.1 ps: two BUFx2 (``split26694`` and
  ``split``) that the resizer had chained at ``wire15764``'s place to
  split off the four gate copies at (32 to 41, 85 to 92) um drove about
  90 um of wire, 58 and 98 ps, and those four enable pins were over the
  slew limit (326 to 328 ps). The session had the extracted SPEF loaded,
  which has no parasitics for the nets that a new buffer makes, so the
  resizer had timed them without wires.
* Sign-off (signoff 1.6d, in r34's clone)::

      SIGNOFF FAIL uoc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup -170.1 ps at ``u_line_builder/_38594__copy3/ENA`` (21 endpoints),
  hold +6.0 ps, 4 pins over the slew limit (the four enable pins). The
  slew buffers' 8 nets, among them ``place13633``'s, were not among the
  pins over the limit. View check 0 failures at SS and FF, skew 64 ps,
  insertion 311 ps, SLVT 18.7%, scan shift passing, 8,102 hold cells,
  utilization 56.4%.

The ECO revision on r34's base was stopped in its first route at 21:40.
The buffering was taken out of round 2 again (d3eaced); its slew repair
stays.

r35 (d3eaced): enable clusters for the gate copies
--------------------------------------------------

Change, behind the switch: ``icg_clone.tcl`` splits each gate's copies'
enable pins into compact groups by the same halving as the registers (at
most 8 copies within 40 um, width plus height) and gives each group a
BUFx12f amid it on a net of its own, fed from the gate's enable buffer,
so that every enable pin sees a short net and the long nets end at buffer
inputs. The timing ECO's second round keeps its slew repair and no longer
buffers for setup.

r35 (work folder r35, a clean clone of d3eaced, build folder
``/var/cache/uoc-r35``) took r33's placement and ran ``make cts route
eco-timing final views UOC_BASE_SLEW_FIX=1`` and then ``make
signoff-base-checks UOC_BASE_SLEW_FIX=1`` on 8 threads from 21:38 UTC.

* Tree stage: 37 gates with copies, their 773 gates in 286 enable groups.
  The stage's setup repair ended at -7.3 ps (r33: +1.6 ps) at
  ``u_line_builder/_38594__copy3/ENA`` on placement parasitics.
* Global route: the timing repair ended at -4.8 ps at
  ``_38594__copy16/ENA`` (r33: -23.8 ps) and the stage's checks read
  -9.2 ps after its incremental route; the slew rounds found 11 pins and
  then none, and the stage ended at -47.2 ps of setup and +7.7 ps of hold
  on the flow's parasitics (the path was not read).
* Routed and extracted: -8.7 ps of setup and +0.3 ps of hold. The swaps
  (46 cells) gave +1.7 ps, and 5 slower twins +3.5 ps of hold; round 2
  put 9 slew buffers on 9 nets (+1.7 / +5.4 ps on the session's
  parasitics) and its route of the changed nets ended with 0 violations.
* Final stage, flow's extraction at SS: +1.5 ps of setup, +5.8 ps of
  hold, no pin over the slew limit.

=========================================  ============================
Figure                                     r35
=========================================  ============================
sign-off setup / hold                      +1.5 / +5.8 ps
pins over the signal slew limit (SS)       0
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         63 / 309 ps
SLVT share                                 18.5% (11,127 of 60,200)
utilization                                56.6%
hold cells                                 8,053
wire                                       795,304 um
power (estimate)                           55.07 mW
=========================================  ============================

The tool's last line (``signoff run signoff/uoc.toml --record``, signoff
1.6d, in r35's clone, 23:44 UTC)::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed except utilization: scan shift through all 17
chains, clock targets, SLVT share, channels, and the view check with no
failure at SS or FF (its altered Liberty failing as it must). Utilization
is 56.6% against 56%, 0.2 points over r19's 56.4%: the 286 enable-group
buffers are BUFx12f. The figures that its ``--record`` wrote are not in
``signoff.csv``, which keeps r19's, the base that main builds by default.

What this leaves
----------------

With the switch on, the base now passes sign-off and the view check at
both corners, which is the fix that the pending ``view_check`` row waits
for. The switch stays off by default, because the ECO revision has not
been rebuilt on r35's base: ``make signoff`` on main still builds r19's
base and the revision of r25 and r28. The base's stages took about 2 hours
on 8 threads from an empty folder (r33), and the revision about 3.3 hours
on 8 threads (r28) before its thread count was raised to 12 (05da517), so
the two together still need most of a session. r35's base was built from
r33's placement, not from an empty folder in one command.

Not read: the path behind r35's -47.2 ps at the end of the global route,
after the slew rounds; the routed extraction (-8.7 ps) did not show it.

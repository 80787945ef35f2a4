r36 to r39: the slew fix from one command, and the ECO revision on its base
==========================================================================

This record covers the runs of 23 December 2026 (UTC): r38, the ECO
revision on r35's base; r36, ``make signoff UOC_BASE_SLEW_FIX=1`` from an
empty folder; r37, r36's routed base with the timing ECO's second pass; and
r39, the ECO revision on r37's base.

r38: the ECO revision on r35's base, first attempt
--------------------------------------------------

In r35's clone (``/var/cache/uoc-r35``, the revision under
``build/eco``), advanced to bf49c7d (which changes only documents and the
revision's comments since d3eaced), ``make signoff-eco UOC_BASE_SLEW_FIX=1``
started at 00:14 UTC on r35's base (its final database, MD5 sum
49280409...). The revision's stages ran as on r25 up to its second slew
repair: ``eco.tcl``, the whole-block route on a fresh global route, the
first repair (its route on the guides that the first route left), then the
timing ECO, whose swaps left hold at -0.33 ps, so that its round 2 ran and
routed 7 nets. The route of those 7 nets took the guides off the 62,848
nets that kept their wires (as every ECO route does before the router
starts), and the database was saved that way. The second slew repair
(58 repeaters for 62 pins over the limit) then routed the whole block with
the clock nets' wires kept: 62,790 of its 62,913 nets had no guides, the
incremental global route that gives unguided nets their guides gave 1,677
guides in all, and the detailed route ended after 4 minutes with 62,790
nets without wires (FLW-0125, ``5_eco_fix2_route.log``). On r25 and r28
the second repair's route ended; their logs were not read again for this,
and the likely difference is that their timing ECO's round 2 did not
route.

Fix (8550515): ``eco_route_run.tcl`` runs the fresh global route that the
revision's first route uses (the 10% most critical nets preferred, long
nets kept off the resistive layers) wherever more than half of the nets to
route have no guides. Where the nets to route have their guides, as in
every route that ended before, nothing changes.

r38, restarted (``/var/cache/r35-eco-restart.sh``, not committed) at the
second slew repair at 03:10 UTC with the fixed script, in the same clone,
and run to its checks and sign-off by 04:49 UTC:

=========================================  ============================
Figure                                     r38
=========================================  ============================
``eco.tcl``                                545 ``uq_`` pins moved east by
                                           127.3 um, 1,558 cells added,
                                           moved or resized
first slew repair                          408 pins over, 306 repeaters
                                           (r25: 263)
second slew repair                         62 pins over, 58 repeaters
its whole-block route                      62,790 of 62,913 nets without
                                           guides: a fresh global route
after that route, extracted, setup / hold  -85.28 / +0.19 ps
timing ECO swaps                           109 cells, then 3 for hold:
                                           +0.45 / +3.41 ps
slew swaps                                 155 pins over, 122 cells
cells touched against the base             2,205 of 65,772 (3.35%),
                                           limit 1,973: fails
sign-off setup / hold                      +3.8 / +3.4 ps
sign-off signal slew                       91 pins over at SS (worst
                                           ``eco_repeater_28727553/A``,
                                           582.4 ps), 55 at TT, 42 at FF
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         63 / 314 ps
SLVT share                                 18.7% (11,460 of 61,246)
utilization                                56.9%
wire / power (sign-off)                    914,900 um / 56.54 mW
=========================================  ============================

The tool's last line (``signoff run signoff/uoc_eco.toml --record`` in
r35's clone; ``runs/signoff.csv`` on main was not changed)::

    SIGNOFF FAIL uoc_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The own checks failed on the 3% limit and on utilization; the scan shift,
clock targets, SLVT share, view check and the placement check's bad input
passed. The fresh global route let the second repair's route end, but it
routed the whole block anew where r25's routes had followed the first
route's guides: setup fell to -85.3 ps and 155 pins went over the slew
limit, whose swaps took the revision past its 3% limit, and 91 pins stayed
over at sign-off. The cause is that the timing ECO's round 2 saves its
route without the guides of the nets that kept their wires; the fix still
to be written keeps those guides (records them before the route and puts
them back after it), so that a later whole-block route follows them as on
r25. The revision was not run again this session.

The same clone also ran ``signoff run signoff/uoc.toml --release`` on r35's
base at 00:29 UTC (the release bars of the tool, with ``signoff/pending``
as on main): ``SIGNOFF PASS uoc: 29 passed``. The project's own rows in
``signoff/pending`` (utilization, the view check) are not the tool's, so
the release bars do not read them; the release is still not signed off
while they stand. ``signoff run signoff/uoc.toml --record`` on r35's base
again at 04:11 gave ``SIGNOFF PASS uoc: 28 passed``, written to r35's
clone only.

r36: ``make signoff UOC_BASE_SLEW_FIX=1`` from an empty folder
-------------------------------------------------------------

r36 is ``make signoff UOC_BASE_SLEW_FIX=1`` in a clean clone of bf49c7d
with an empty ``build`` folder (``/var/cache/uoc-r36``), started at 00:14
UTC on 8 threads, beside r38 on 12. Synthesis to placement
took 10 minutes, the tree stage ended at 00:42, global route at 01:15,
detailed route (35.6 minutes) at 01:54. Its placed and tree databases have
the MD5 sums of r33's and r35's (03ab6b63... and 5c950c7e...). Its global
route did not repeat r35's: the two logs agree line for line up to the
hold slack after the stage's slew repair (-24.62 ps on r36, -24.63 ps on
r35), and the repairs then diverge. So a run from the same database on the
same thread count is not repeated bit for bit on this machine, and r36's
base is not r35's.

=========================================  ============================
Figure                                     r36 (r37 where it differs)
=========================================  ============================
early-register buffers, split leaves       139, 3
output buffers moved before global route   125 (the farthest then 19.8 um
                                           from its pin)
slew rounds after the last route           11 pins, then 0
global route and repair, setup / hold      -6.25 / +11.53 ps
routed, extracted, setup / hold            -17.62 / +0.04 ps
timing ECO swaps                           18 cells, then 5 for hold:
                                           +0.03 / +3.38 ps
round 2 (slew repair and sizing)           10 cells, 0 pins over the
                                           slew limit on the estimates
round 2's route                            stopped on DRT-1231 at
                                           ``u_line_builder/next_line[680]``'s
                                           SE pin, then the whole block
                                           again (28.9 minutes)
sign-off setup / hold                      -4.95 ps (3 endpoints, worst
                                           ``u_tag_compare/tag_row[208]`` to
                                           ``u_miss_queue/entry_start[7][1]``)
                                           / +6.34 ps; r37: +4.36 / +6.34 ps
view check, failures at SS / FF            0 / 0
clock skew / insertion (own check)         64 / 310 ps
SLVT share                                 18.4% (r37: 11,102 of 60,210)
utilization                                56.6%
hold cells (own channel report)            8,058
wire / power (sign-off)                    794,160 um / 55.07 mW
=========================================  ============================

The tool's last line for r36 (``signoff run signoff/uoc.toml --record`` in
r36's clone)::

    SIGNOFF FAIL uoc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause: round 2 of the timing ECO runs whenever the slew fix is on, and its
route is not timed before the final stage. On r35 it routed a few nets;
on r36 it stopped on DRT-1231 at a pin that round 2 had not touched, and
the fallback routed every signal net again, which moved the setup slack
from the +0.03 ps that the repair had read to -4.95 ps (the flow's own
extraction on the routed database read -4.95 ps, the same figure as
sign-off). r36's ECO revision was stopped at 03:19 UTC in its first route.

Fix (1ca9dfd, 922c635): with the slew fix on, ``make eco-timing`` runs the
timing ECO a second time (``uoc-eco-timing-again``) wherever its round 2
routed: a new extraction, swaps with every wire kept, and a round 2 only
where the swaps leave setup or hold unmet. The first pass's logs are
renamed ``*_pass1.log``.

r37: r36's routed base with the second pass
-------------------------------------------

r37 copied r36's ``build/flow`` (``/var/cache/uoc-r37``), deleted the final
stage's and the views' results, and ran ``uoc-eco-timing-again``, ``make
final views`` and ``make signoff-base-checks`` in a clean clone of 1ca9dfd
(``/var/cache/r37.sh``, not committed), 03:20 to 04:02 UTC. The second
pass's extraction read -4.95 / +3.37 ps; two swaps
(``u_target_check/place11547`` BUFx3 L to SL, ``u_tag_compare/_1693_``
AND4x1 R to SL) gave +4.36 / +3.37 ps, so its round 2 did not run. The
final stage's report read +4.36 ps at SS.

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed except utilization (56.6%, the pending row): the
supply feed points, the SLVT share, the scan shift through all 17 chains,
the clock targets (skew 64 ps, insertion 310 ps), the view check with no
failure at SS or FF (its altered Liberty failing as it must) and the
channel report. The log renaming of 922c635 came after r37's second pass,
which ran with copies instead (its first pass's logs stand twice).

r39: the ECO revision on r37's base
----------------------------------

``make signoff-eco UOC_BASE_SLEW_FIX=1`` in r37's clone, advanced to
922c635, started at 04:03 UTC on 12 threads (``/var/cache/uoc-r37-eco.log``).
It carries the fresh-global-route rule of 8550515 and so meets the same
cause as r38 wherever its timing ECO's round 2 routes. A restart of the
machine at about 05:05 UTC stopped it and removed every work folder under
``/var/cache`` (r35's, r37's and its own); its log was lost with them, and
it is not part of any figure here. Its successor is r40 (its own record).

Result
------

The base with the slew fix on, built by one command from an empty folder
(r36) and given the timing ECO's second pass on its routed database (r37),
passes sign-off (SIGNOFF PASS uoc: 28 passed, the view check with no
failure at SS or FF, utilization 56.6%); the second pass has not yet run
inside one ``make signoff`` from an empty folder. The ECO
revision on such a base does not pass yet (r38), so ``UOC_BASE_SLEW_FIX``
stays off by default and ``make signoff`` still builds the pair on record
(r19's base and r25's revision).

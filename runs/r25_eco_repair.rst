r25: the ECO revision's slew repair on its routed extraction
=============================================================

Run r25 (work folder r25, build folder linked to ``/var/cache/uoc-r25``,
base linked to r21's) continues run r24 from the stage that changed. r24's
``uoc-eco`` stage (``eco/eco.tcl`` and its whole-block route, commit
16128fa) is unchanged, so r25 starts from r24's routed result
(``5_eco.odb``, copied as ``5_route.odb``) and runs the new stage
``uoc-eco-repair``, then ``uoc-eco-timing``, the final stage, the
revision's checks and its sign-off, as ``make eco`` and ``make
signoff-eco`` order them.

Cause
-----

r24's sign-off failed on signal slew (343 pins over 320 ps at SS, worst
``output938/A`` at 713 ps) and on output setup at ``uq_uop[81]``
(-7.9 ps). Read on r24's final database with its extraction:

* 218 nets carry the 343 pins; 181 of them have two pins. Their drivers are
  the base's own cells (203, among them the base's repair buffers of the
  port paths, such as ``place13763``, and 56 ``INVx1`` of the aligner's port
  logic) and 15 cells that the port repair resized.
* They are routed 2 to 2.6 times their straight length (median 190 um; for
  ``net13757``, 268 um of wire between pins 129 um apart), round the SRAMs
  between the aligner and the moved pins, on every layer from M2 to M7.
  Its extraction reads 51.2 fF of wire and 7.3 kOhm, where the placement
  estimate that ``eco.tcl`` repairs on gives 22.3 fF; ``net932`` reads
  40.8 fF against 17.3 fF.
* ``eco.tcl`` splits a port-path net by its straight length (over 100 um),
  so these nets were left whole, and their wire alone gives more than
  320 ps of slew whatever drives them.
* The ``uq_uop[81]`` path runs through one of them (``place15219``, 38 fF
  at 257 ps, then an ``INVx2`` whose delay is 233 ps from that slew).

A first try repaired those nets with ``repair_design`` on a placement
estimate scaled to the extraction (2.12 times the wire values, from the
listed nets' extracted against estimated wire capacitance): 568 buffers and
64 resized cells in 292 nets, which with r24's 1,599 would pass the 3% limit
of 1,964 cells. It was stopped before its route and is not in the flow.

The stage
---------

``eco/eco_repair.tcl`` reads the extraction of the routed revision, lists
every net with a pin within 5% of the slew limit (304 ps) at any of the
three corners, and puts one ``BUFx4_ASAP7_75t_L`` on each, half-way along
its route (``eco/route_midpoints.py`` walks the net's wires), so that each
half carries half the wire. It also moves every output buffer that stands
over 100 um from its pin (other than the ``uq_`` ones, which ``eco.tcl``
has put under their pins) to the core's edge beside the pin, with a
repeater half-way on its input net: on the base the view check missed at FF
on the two outputs whose buffers stood 128 um and 73 um away and passed on
``miss_valid`` at 84 um, and r24's view check failed at SS on
``ring_data_out`` (8.7 ps against 8.5 allowed), 127 um away. The new cells
are legalized with every other cell locked, and the whole block is routed
again with the clock nets' wires kept.

Session figures (``5_eco_fix.log``)::

    eco_repair: slew limit 320.00, listing limit 304.0, 413 pins listed
    eco_repair: 262 nets over the listing limit
    eco_repair: output buffer output824 of ring_data_out moves from 127.3 um away to the core's edge beside its pin
    eco_repair: listed nets routed 49039 um against 24175 um straight from driver to farthest load (2.03 times)
    eco_repair: 263 repeaters
    eco_repair: 264 cells added, moved or resized (263 added); 1079 nets lose their wires

Legalization moved the new cells by 3 um on average and 25.9 um at most.

The first route of this stage (changed nets and the nets over their pins
only, 1,387 and 15,718 nets) stopped after 25 minutes on DRT-1231 at
``u_line_builder/head_line[123]/D``, a register that the repair had not
touched, as on r14 and r19; the fallback then routed the whole block and
ended with 45 clock nets without wires (FLW-0125). Those were the clock
nets of registers beside new repeaters, whose wires the clearing of
neighbours' nets (then in ``eco_timing.tcl``, now
``flow/scripts/eco_legalize.tcl``) had taken off, and which the router did
not route again. The clearing, and ``eco_clear_pins.py``, now keep every
clock net's wires, and the stage routes the whole block at once.

Round 1
-------

The whole-block route of round 1 (8 threads, guides of r24's global route
for the unchanged nets) ended with 0 violations after the seventh stubborn
iteration, 894,391 um of wire. The timing ECO's session then read, on the
new extraction at SS, -22.3 ps of setup (TNS -0.11 ns) and +4.8 ps of hold
(r24: -36.7 ps, -0.22 ns, +5.7 ps); 43 threshold-voltage swaps took setup to
+2.7 ps with TNS 0, so its second round did not run. Extracted again on the
final database (``eco/eco_report.tcl``), at SS:

=====================  ==========  ==========  =========  ==========
Ports                  Setup (ps)  Hold (ps)   Endpoints  r24 setup
=====================  ==========  ==========  =========  ==========
``uq_`` out            +55.4       +60.3       544        +12.3
``uq_`` in             +184.5      +152.3      1
``pw_`` in             +17.2       +27.2       867        +11.8
``pw_`` out            +419.8      +38.2       1
``redir_`` out         +100.9      +25.3       51         +100.1
=====================  ==========  ==========  =========  ==========

The revision's checks (``make -k -j 4``): 1,862 of 65,482 base cells
touched (2.84%, limit 1,964: 940 added, 376 resized, 605 moved), and the
count fails on the 4% copy; skew 68 ps and insertion 317 ps; the placement
targets find the ``uq_`` pins on the east half and fail only on utilization
(56.7%); the view check passes at SS and FF (2,676 figures, 0 failures;
``ring_data_out`` max -0.3 ps at SS, against 8.7 ps on r24). The view
check's bad-input run failed, because ``make -j`` ran it beside the check,
before the design figures that it reads were written; the Makefile now runs
them one after the other.

``signoff run signoff/uoc_eco.toml --record`` (signoff 1.6d) on round 1:
setup +2.7 ps and hold +4.8 ps over 46,299 endpoints, output setup met (its
pending row had nothing left under it), signal slew 11 pins over 320 ps at
SS in both modes (worst ``u_aligner/_08792_/A`` 352.1 ps and
``u_aligner/eco_repeater_1727284/A`` 345.0 ps), none at TT or FF; frozen,
DRC, LVS, IR drop, power, routing, equivalence, gate-level simulation,
crossings, coverage and mutants passed. The tool's last line::

    SIGNOFF FAIL uoc_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Round 2
-------

The stage's second run (``UOC_ECO_FIX_STEM=5_eco_fix2``), after the swaps,
listed 25 pins on 18 nets within 5% of the limit (routed 2,867 um against
1,752 um straight, 1.64 times) and put 18 repeaters on them; the whole
block was routed again, with 0 violations after the stubborn iterations.
The timing ECO then read +2.6 ps of setup and +4.6 ps of hold on the new
extraction and swapped nothing. 1,880 cells touched. Sign-off
(``--record``) on this database: setup, hold and every port budget met,
slew 2 pins over at SS in both modes (``u_aligner/eco_repeater_9127358/A``
at 344.6 ps and ``u_aligner/_06883_/Y`` at 335.5 ps: a net that round 1 had
split and round 2 had not listed, since on round 1's route its pins were under the listing limit of 304 ps),
every other group passed. The tool's last line::

    SIGNOFF OPEN uoc_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Each whole-block route moves the slew of nets near the limit by some tens of
picoseconds, so a third round of repeaters could leave other pins over. The
driver of that net, ``u_aligner/_06883_``, is an ``INVx1`` in RVT driving
21 fF. ``eco/eco_slew_swaps.tcl`` (commit 67635da) swaps the driver of
every net with a pin within 2% of the limit to its SLVT twin, which has the
same outline and pins, so every wire stays, and puts back any swap on a
failing hold path.

Slew swaps and the final database
---------------------------------

Session figures (``5_5_eco_slew_swaps.log``)::

    eco_slew_swaps: slew violations 2
    eco_slew_swaps: listing limit 313.6, 4 pins listed, 3 drivers
    eco_slew_swaps: swap u_aligner/_06883_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
    eco_slew_swaps: swap u_miss_queue/place14697 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
    eco_slew_swaps: swap place13571 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
    eco_slew_swaps: 3 cells swapped, slew violations 0

Setup (+2.6 ps) and hold (+4.6 ps) stayed as they were. The final stage then
wrote the GDS. Port slack on the final database, extracted at SS
(``eco/eco_report.tcl``), against the base's routed database timed with the
revision's budgets before any change (r24's ``5_eco.log``):

=====================  =============  ==========  ==========  =========
Ports                  Before (ps)    Setup (ps)  Hold (ps)   Endpoints
=====================  =============  ==========  ==========  =========
``uq_`` out            +346.2         +56.1       +60.2       544
``uq_`` in             +403.9         +177.0      +157.3      1
``pw_`` in             +62.6          +15.2       +27.9       867
``pw_`` out            +424.3         +422.2      +36.7       1
``redir_`` out         +199.4         +101.6      +24.3       51
=====================  =============  ==========  ==========  =========

(The ``uq_`` figures before are those of the old pin places; the pins moved
127.296 um east, to the far side of ways 2b and 3b from the aligner.)

The revision's own checks on the final database: 1,883 of 65,482 base cells
touched (2.88%, limit 1,964: 958 added, 379 resized, 605 moved), and the
count fails on the 4% copy (2,620 touched); skew 70 ps and insertion 318 ps
(limits 80 and 350); the view check passes at SS and FF (2,676 figures,
0 failures at each) and its bad-input run fails as it must (``uq_valid[0]``
+273.3 ps); the placement targets find the ``uq_`` pins on the east half and
fail only on utilization, 56.7% against 56% (r24: 56.6%; the base: 56.4%),
which stays pending with the base's.
Run by hand on the same database after the sign-off, and then added to the
revision's checks in the Makefile (``eco-check-vt``, ``eco-scan-shift``):
the SLVT share is 18.6% (11,331 of 60,868 cells, limit 35%), and a shift
through all 17 chains of its netlist, in the base's chain table, passes
(1,274 scan-out samples and 386,280 flop samples checked).

The first sign-off of the final database failed only because the pending
rows for slew had nothing left under them; with the rows removed,
``signoff run signoff/uoc_eco.toml --record`` (signoff 1.6d) measured
+2.6 ps of setup and +4.6 ps of hold over 46,299 endpoints, no pin over the
slew or load limits, clock skew 63.5 ps and clock slew 58.9 ps, 0.62% of IR
drop on the worst rail at 56.3 mW (an estimate: the SRAM power is the
figure given to sign-off), 895,661 um of wire, and passed DRC, LVS,
routing, equivalence to the frozen RTL and to the base's synthesis, the
frozen check (clock tree, outline, macros and pins, the 545 ``uq_`` pins
excepted), gate-level simulation, crossings, coverage and mutants. The
tool's last line::

    SIGNOFF PASS uoc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv`` under ``uoc_eco``.

Run r26 (work folder r26, build folder ``/var/cache/uoc-r26``, a clean
clone of 5f5e15c) started at 00:17 UTC from r24's ``uoc-eco`` result and
runs the later stages of ``make eco`` with the committed Makefile. By 01:10
its first repair round had made the same repair database (MD5 f3154943...
for ``5_eco_fix_sized.odb``) and, after its whole-block route at 8 threads,
the same routed database as r25 (MD5 f79f4a7e... for ``5_eco_fix.odb``),
and its timing ECO chose the same 43 swaps. Its second round, slew swaps,
final stage and GDS ended at 02:03 UTC with the same final database as
r25 (MD5 4be0117f... for ``6_final.odb``). The revision's checks then ran
side by side as ``make signoff`` runs them (``make -k -j 4`` of the
``signoff-eco-*`` targets) and gave r25's figures: eco changes 1,883 of
65,482 base cells touched (2.88%, limit 1,964) and the 4% copy failing as
it must, SLVT 11,331 of 60,868 cells, scan shift through every chain
passing, skew 70 ps and insertion 318 ps, the view check with 0 failures
at slow and fast (its altered Liberty failing as it must), and
``signoff run signoff/uoc_eco.toml --record``::

    SIGNOFF PASS uoc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``eco-check-placement`` failed on utilization alone (56.7% against 52 to
56%, the pending row), so the chain ended with exit status 2 at 02:16 UTC.
The figures that r26's ``--record`` wrote equal r25's, which
``signoff.csv`` holds.

Not run: the revision's later stages from an empty folder in one ``make
eco`` at 67635da. r25 ran them by hand, in the Makefile's order, from r24's
``uoc-eco`` result, whose scripts have not changed since 16128fa (except
``eco_clear_pins.py``, whose change is on a path that ``uoc-eco`` does not
take). Noticed and left: ``eco.tcl`` keeps its own copy of the wire
clearing that ``eco_legalize.tcl`` now holds, since changing it would have
meant rerunning ``uoc-eco``.

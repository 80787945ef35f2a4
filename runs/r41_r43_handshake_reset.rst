r41 to r47: the layout of the mended handshake outputs
=======================================================

The RTL of c946b96 holds ``pw_ready``, ``redir_valid``, ``miss_valid`` and
``uq_valid`` low from the assertion of ``rst_n``: each port is its register
ANDed with a copy of the core reset synchronizer's second stage, which
``rst_n`` sets asynchronously. The same change set times ``scan_en`` in the
sign-off mode ``shift`` and drops the ECO revision's hold margin that never
took effect, and neither of these is an input of the layout. The three runs
below lay out the base on that RTL. They ran in clean clones with their
``build`` folders under ``/var/cache`` on 24 December 2026 (UTC), the base
on 8 threads.

r41: a path that no layout meets
--------------------------------

r41 was ``make signoff`` at c5985d9, started at 22:01. At detailed placement
the flow's timing (every mode in one constraint set, ``scan_mode`` free)
had -238.5 ps at ``miss_valid``, on a path from the ``scan_mode`` pin
through the copy's bypass multiplexer and the new AND gate::

    Startpoint: scan_mode (input port clocked by clk)
    Endpoint: miss_valid (output port clocked by clk)
      470.00  470.00 v input external delay
      ...
      692.82 v u_core_reset/_5_/Y (AO21x2_ASAP7_75t_SL)   port_rst_n
      784.99 v _12_/Y (AND2x2_ASAP7_75t_SL)
      849.47 v miss_valid (out)
      611.00   data required time (530 ps output budget)
     -238.47   slack (VIOLATED)

The port budgets leave 141 ps between two pins on different edges, and
sign-off never times the path, since both of its modes hold ``scan_mode``
by case analysis. The run was stopped in the tree stage. b56cd0d takes the
copy out of the bypass: it drives the AND gates directly, and with
``rst_n`` held inactive in test mode it reads 1 from the second edge.

r42: the base at b56cd0d, from one command
------------------------------------------

r42 is ``make signoff`` at b56cd0d from an empty folder, started at 22:32.
Its clone was advanced to 0539f67, 7cbdc35 (bench and documents only) and
f6bce81 (the shift constraints, before its views) while it ran. Placement ended at 23:00, the tree stage at 23:28, global
route at 00:58 and detailed route at 02:05.

The small change to the netlist gave a placement that is harder to close
than r19's, at the same two paths: the redirect pre-read request from the
target check through array control to the SRAM address pins, and the
enables of the line builder's read-register gate copies, whose gating
check comes about 60 ps before the registers' edge.

=========================================  ============================  ============================
Figure (flow's parasitics unless marked)   r19 (RTL before the mend)     r42
=========================================  ============================  ============================
detailed placement, setup                  -57.1 ps, -2.39 ns            -155.8 ps, -6.80 ns
tree stage's setup repair                  0.0 ps                        -39.3 ps after 300 passes
hold cells at the tree stage               8,560 (15 ps margin)          9,972 (15 ps margin)
global route, stage's repair               n/a (r17: -22.3 ps)           -188.7 to -6.6 ps (46 min),
                                                                         1,315 hold cells
global route, final routes' hook           -82.8 to -20.5 ps             -137.5 to -37.8 ps, hold
                                                                         +14.5 ps, 11 pins over the
                                                                         slew limit
global route, overflow / wire              0 / n/a                       0 / 940,870 um
detailed route                             0 violations, 41 min          0 violations, 70 min
routed, extracted, setup / hold            -19.5 / +6.3 ps               -19.36 / -2.07 ps
                                                                         (-0.27 ns)
timing ECO swaps                           17, to +2.6 ps                37, to -13.05 / -2.07 ps
timing ECO round 2, on estimates           not run                       3 pin swaps, +2.14 /
                                                                         +5.55 ps, 8 pins over the
                                                                         slew limit; 124 nets
                                                                         routed again
=========================================  ============================  ============================

The tree stage's repair stopped at its 300 passes with 40 endpoints
failing, all of them at the gate copies' enable pins. The global route's
repair came to -6.6 ps, and the incremental routes after it moved long
nets of the repair buffers round the SRAM rows again, which is what the
base slew fix was written for (runs record r29 and r30): 11 pins over
320 ps and -37.8 ps after the hook. The switch is off in ``make signoff``,
so no slew repair follows the last route, and the timing ECO's round 2,
whose route nothing times (the second pass is also part of the switch),
ran.

The final stage (03:05) reports, on the extracted parasitics of the last
route::

    -26.94   slack (VIOLATED)   setup, SS, u_aligner/g_read[3].read_b[184] -> g_way[3].u_data_b/u_ram
     -2.37   slack (VIOLATED)   hold, FF, u_aligner/uq_addr[31] -> u_window_queue/entry_window[6][16]
    tns max -149.76
    place13457/A   320.00  465.78 -145.78 (VIOLATED)   and 7 more pins over the slew limit

The round-2 route took setup from -13.05 ps to -26.94 ps and hold from
-2.07 ps to -2.37 ps, as on r36, where the timing ECO's second pass (part
of the base slew fix) was added for this reason. The slew pins are the
repair buffers' long nets of the global route. With the switch off,
nothing mends either, so r42's base cannot pass sign-off.

Its views, the base's own checks and ``signoff run signoff/uoc.toml
--record`` (signoff 1.6d) ran from 03:08 UTC; the session's end stopped the
sign-off run after its ``rtl`` group (its ``drc`` group had not reported)
and the ECO revision in its first whole-block route. What they gave:

- placement targets: utilization 57.0%, outside 52 to 56%;
- clock targets: 9,650 sinks, skew 79 ps, insertion 320 ps (passed);
- view check at SS: 1 of 2,676 figures outside, ``ring_data_out`` max,
  Liberty 345.6 ps against 353.8 ps in the design (8.2 ps, 7.1 allowed);
  the altered Liberty failed as it must;
- sign-off ``crossings`` failed: ``reset/rst_n``, the first stage of the
  core reset synchronizer fed both its second stage and the copy
  (``u_core_reset.g_port.u_port``), where it must feed one flip-flop and
  nothing else. ``signoff --early`` in CI does not run this group. 3ecf723
  takes the copy out: the AND gates take the second stage's own output
  ahead of the ``scan_mode`` bypass;
- sign-off ``electrical`` failed on signal slew (8 pins at SS, worst
  ``place13457/A`` 465.8 ps), and ``slack`` on setup at SS (-26.9 ps, 16
  endpoints) and hold at FF (-2.4 ps, 1 endpoint), the figures of the final
  stage above;
- design, structure, bench, coverage, equiv, mutants (survivor 101, as
  before), gatesim, lvs, power, routing, ir and rtl passed.

r43: the base slew fix on r42's placement
-----------------------------------------

The base slew fix changes nothing before the tree stage, so r43 copied
r42's databases up to placement into its own folder and ran ``make cts
route eco-timing final views UOC_BASE_SLEW_FIX=1`` from 01:01, then the
base's checks and the ECO revision.

r43 ended the tree stage at -55.2 ps of setup (the gate copies' enable pins
again) and +11.4 ps of hold, with 9,274 hold cells. Its global route
stopped at 03:41 on GRT-0116: the stage's timing repair (43 minutes, hold
ending at -10.5 ps on a scan input, RSZ-0064) was followed by an incremental
route that left congestion. The congestion map was not read in this
session.

r44 and r45: the base at 3ecf723
--------------------------------

3ecf723 gates the four outputs with the core synchronizer's second stage
itself, so its first stage feeds one flip-flop only. r44 (``make signoff
UOC_BASE_SLEW_FIX=1``) and r45 (``make signoff``, the committed flow) started
side by side from empty folders at 04:05 UTC, each on 8 threads, in clean
clones of 3ecf723. The base slew fix changes nothing before the tree stage,
and the two placements are the same (-164.1 ps at detailed placement, on
the redirect pre-read's path from ``u_aligner/g_read[3].read_b[184]``
through the target check and array control to ``g_way[3].u_data_b``'s
address, with 144 ps of slew on the address net's placement buffers).

=========================================  ============================  ============================
Figure (flow's parasitics unless marked)   r44 (base slew fix on)        r45 (committed flow)
=========================================  ============================  ============================
detailed placement, setup                  -164.1 ps, -6.97 ns           the same
tree stage, setup / hold                   -26.3 / +13.8 ps,             -26.1 / +13.7 ps,
                                           5,460 hold cells              5,480 hold cells
global route, first estimate               -208.0 / -11.5 ps (no stage   the stage's own repair ran
                                           repair, by the switch)        (723 endpoints, 48 min) to
                                                                         -13.3 / +14.6 ps
hook's slew repair                         1,480 buffers, -200.5 ps      601 buffers, -12.5 / -1.4 ps
hook's timing repair                       -17.9 ps after it; -77.4 ps   +0.03 ps after it, 20 hold
                                           after its incremental route   cells; -1.2 / +14.2 ps after
                                                                         its incremental route
slew rounds (switch only)                  9 pins, then 0; -62.7 /      n/a; no pin over at the
                                           +9.2 ps                       estimate
global route, overflow / wire              0 / n/a                       0 / 944,398 um
=========================================  ============================  ============================

r44 was stopped at 07:09 in its detailed route: at -62.7 ps on the global
routes, the swaps of the timing ECO (r42: +6 ps; r45: +45 ps) were not
expected to close it. The same signal stopped r45's detailed route, since
both runs had been started from one shell and shared its process group.
r45 was started again from its saved global route at 07:39 (``make route
eco-timing final views``, then the base's checks and the ECO revision), on
the same 8 threads.

r45's detailed route took 63 minutes and ended with no violation (812,514
um of wire). On its extraction the timing ECO read -52.43 ps of setup (37
endpoints, -0.37 ns) and +2.41 ps of hold: the routed wires of the SRAM
address nets and the gate copies' enables are slower than their global
estimates, where r42 lost 18 ps from its last global route. 87
threshold-voltage swaps took setup to -7.73 ps (4 endpoints, the address
pins of ``g_way[3].u_data_a``); hold needed no cell. Round 2 then sized 1
cell and routed 14 nets again, with +10.33 ps of setup and +5.02 ps of
hold on their estimates. Its route was running when the machine was shut
down at about 09:15 UTC, and r45's folder under ``/var/cache`` did not
survive the restart, so r45 has no figure after round 2's repair and no
sign-off.

With the base slew fix off, nothing times round 2's route before the final
stage, where r42 lost 13.9 ps. 85132b4 therefore runs round 2 with its slew
repair and the timing ECO's second pass in every base, and leaves the rest
of the switch off.

r46: the base at 3ecf723 with the timing ECO of 85132b4
-------------------------------------------------------

r46 is ``make signoff`` from an empty folder in a clean clone of 7764b4d
(whose flow and RTL are those of 3ecf723), started at 09:21 UTC on 8
threads. Its clone was advanced to 85132b4 at 09:35, during synthesis;
that commit changes only the timing ECO's settings, which the run reads
after its detailed route.

r46 repeated r45 exactly as far as r45 had come: -164.12 ps at detailed
placement, -26.13 / +13.68 ps and 5,480 hold cells after the tree stage,
-1.21 / +14.22 ps and 944,398 um after the global route (11:47), no
violation after the detailed route (12:50), and in the timing ECO -52.43 /
+2.41 ps (-0.37 ns) on the routed extraction and -7.73 ps after the same 87
threshold-voltage swaps.

Its round 2, now with the slew repair, put 7 buffers on the 7 nets over the
slew limit on the extraction, resized 3 cells for setup and added 1 hold
buffer: +0.13 / +5.02 ps and no pin over the slew limit on the changed
nets' estimates. The route that followed took 66 nets with 436 pins and the
1,639 nets whose wires lay over those pins (1,705 nets). Its violations fell
to 4 by the 7th iteration, rose from the 34th, and the route ended after 49
minutes with 285 (end-of-line keep-out, end-of-line and spacing on M2 to
M4, and shorts). The flow took that database on as the routed result and
started the timing ECO's second pass on it. r46 was stopped at 14:13,
because a base with 285 routing violations cannot pass sign-off, and it has
no final stage, views or sign-off.

113f491 makes a route of the changed nets that ends with violations a
failed attempt (FLW-0127), after which the loop routes every signal net
again, as it does after DRT-1231.

r47: r46's routed database on the flow of 113f491
-------------------------------------------------

r47 runs ``make eco-timing final views``, then the base's checks and the
ECO revision, in a clean clone of 113f491 from 14:04 UTC, on 8 threads. Its
folder is a copy of r46's up to the detailed route, whose routed database
has r46's MD5 sum (1a8517ab...). The clone's files were dated back to 09:00
so that make does not build the stages before the timing ECO again; their
content is that of 7764b4d except for the two commits above, which act only
from the timing ECO on. Its timing ECO gave r46's figures line for line up
to round 2's repair, and its route of the same 1,705 nets gave r46's counts
after the first two iterations (13,641 and 409 violations), more slowly
(15 minutes for the second, against 10).

The machine was restarted at about 15:26 UTC, in that route, and r47's
folder under ``/var/cache`` survived; its clone did not. A new clone of
050beb2 (113f491 and two records) was made at the same path with its files
dated back to 09:00, and ``/work/r47-resume.sh`` (not committed) went on
from round 2's saved ``5_4_eco_sized.odb`` at 15:27: the route loop of
``uoc-eco-timing`` run on its own through ``make --eval``, with
``UOC_ROUTE_WHOLE=1``, then ``uoc-eco-timing-again``, ``make final views``
and ``make -j 2 signoff-base-checks signoff-eco``. ``UOC_ROUTE_WHOLE=1``
skips the first attempt, the route of the 1,705 nets that r46 had ended
with 285 violations from the same database; the second attempt of the
committed loop reads only the sized database, the list ``*`` and
``UOC_ROUTE_LAST_ATTEMPT=1``, as this one did, so its inputs are those of
113f491's second attempt.

r47's figures from there on, on 8 threads:

=========================================  ============================
Step                                       r47
=========================================  ============================
round 2's route, whole block               61,906 nets without wires,
                                           26,994 violations after the
                                           first iteration, 0 after the
                                           7th (78 minutes, to 16:54)
timing ECO, second pass, extracted         -2.69 / +5.78 ps (-6.15 ps of
                                           TNS), one endpoint pair at
                                           ``g_way[3].u_data_a``'s address
2 threshold-voltage swaps                  -1.68 ps (``addr_in[1]``)
its round 2                                1 slew buffer and 1 pin swap:
                                           +11.22 / +5.78 ps on the
                                           changed nets' estimates
its route                                  8 nets with 18 pins and 100
                                           nets over them; 1,029
                                           violations after the first
                                           iteration, 0 after the 3rd
                                           (23 minutes of detailed
                                           route, ended 17:42)
final stage (flow's constraints)           +2.19 ps at SS, hold +1.27 ps
                                           at FF, no pin over the slew
                                           limit
=========================================  ============================

The base's own checks on that database: utilization 56.5% (fails, 52 to
56%), SLVT share 18.5% (11,169 of 60,224 cells), scan shift through all 17
chains, view check 0 failures of 2,676 figures at SS and at FF (the
altered Liberty failed as it must), 7,907 hold cells, and the clock
targets: insertion 333 ps, skew 89 ps, over the 80 ps target (fails).
``signoff run signoff/uoc.toml --record`` gave::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.191 ps, hold +3.515 ps, clock slew 50.3 ps at TT, port skew
33.2 ps at SS and sign-off's clock skew figure 81.1 ps (a figure that it
records and does not judge). So the base passed sign-off and missed the
skew target by the project's measure and by sign-off's figure.

The final stage and the views ran from 17:42 to 18:01. The ECO revision
started on that base at 18:01; it was stopped at 18:49 in its first
whole-block route, since the base was to change.

The clock skew ECO
------------------

The 72 sinks that arrived more than 80 ps before the latest (332.8 ps at
``u_aligner/g_read[1].read_a[201]``) hang on 3 leaf buffers of the register
tree and on 14 clock-gate copies, all SLVT. A trial on the final database, with those 17 cells
given their RVT or LVT twins, read 78.8 ps (RVT) and 78.9 ps (LVT) with
setup unchanged at SS. fc7d867 makes this a stage after the timing ECO
(``uoc-eco-skew``, ``eco_skew.tcl``): the clock cells of the sinks more
than 78 ps before the latest get their next slower twin one at a time, on
the routed extraction at all three corners with every wire kept, and a swap
is undone when it makes its own sink the latest, costs setup below 0 or
hold below 5 ps, or gives a slew above the worst that a sink of the clock
had before (62.1 ps at SS).

A first version of the script compared slack in seconds against limits in
picoseconds and a slew limit of 55 ps at SS that undid the swap of
``clkbuf_leaf_20_clk_regs`` (61.2 ps); it stopped at 85.3 ps, and the
final stage that had started on it was stopped and its database put back.
The committed version gave, on r47's routed database::

    eco_skew: before: skew 89.0 ps (earliest 243.8, latest 332.8), setup 2.19 ps, hold 5.78 ps
    eco_skew: round 1, u_aligner/g_read\[2\].u_gate_b/u_icg_copy13 ICGx4_ASAP7_75t_SL -> ICGx4_ASAP7_75t_R undone: setup -31.68 ps
    eco_skew: after round 1: skew 78.9 ps (earliest 253.9, latest 332.8), setup 2.19 ps, hold 5.78 ps
    eco_skew: 22 clock cells swapped, skew 78.9 ps against a target of 78 ps
    eco_apply: 22 cells swapped, 0 nets without wires

22 cells (3 leaf buffers and 19 gate copies, SLVT to RVT). It stops at
78.9 ps rather than its 78 ps aim because the earliest remaining sinks
hang on a gate copy whose enable path then misses setup by 31.7 ps.

The final stage, views, the base's own checks and sign-off then ran again
on the swapped database (19:10 to 20:09 UTC); the ECO revision started
beside the checks at 19:30, on 12 threads.

=========================================  ============================
Figure (sign-off unless marked)            r47 after the skew ECO
=========================================  ============================
setup at SS                                +2.191 ps (``read_b[177]`` to
                                           ``g_way[3].u_data_a``
                                           ``addr_in[1]``)
hold at FF / TT / SS                       +3.511 / +9.257 / +16.217 ps
                                           (``scan_in[10]`` to a read
                                           register's SI)
clock skew, own check at SS                79 ps (253.9 to 332.8 ps)
sign-off's clock skew figure               72.2 ps
insertion delay, own check                 333 ps
port skew at SS                            32.8 ps (limit 58.8)
clock slew at TT                           50.3 ps (limit 60)
signal slew                                0 pins over; worst 280.3 ps
                                           at SS
SLVT share (own check)                     18.5% (11,147 of 60,224)
utilization (own check)                    56.5% (fails, 52 to 56%)
view check (own check)                     0 of 2,676 figures outside,
                                           at SS and at FF
scan shift (own check)                     17 chains pass
wire / vias                                810,836 um / 698,422
power / IR drop                            54.95 mW at TT / 0.59% (VDD)
DRC / LVS / routing                        pass (0 violations)
=========================================  ============================

``signoff run signoff/uoc.toml --record`` gave::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the base's rows of ``runs/signoff.csv``. ``make
signoff-base-checks`` failed on utilization alone. The layout picture of
the README is this final database.

r47 was built in pieces: r46's stages to the detailed route (7764b4d,
advanced to 85132b4), its timing ECO resumed on 113f491 after a restart,
and the skew stage of fc7d867 run on its result. One ``make signoff`` from
an empty folder at fc7d867 has not been run. By the reasoning above, its
round-2 route would first spend about 49 minutes on the 1,705 nets and then
route the whole block from r47's inputs; that is reasoned from the scripts,
not seen.

r47's ECO revision
------------------

The revision started at 19:30 UTC on r47's final base (after the skew ECO),
on 12 threads, with ``make signoff-eco`` in the r47 clone. ``eco.tcl``
gave::

    eco: 545 uq_ pins on M5 move east by 127.296 um
    eco: 545 uq_ port buffers move to the first row under their pins
    eco: 1553 cells added, moved or resized, 0 removed
    eco: 2048 nets lose their wires

The session ended in the fresh global route of its first whole-block route,
which stopped the run. The saved ``5_eco_sized.odb`` survived in
``/var/cache/uoc-r47``; the clone did not. At 21:12 UTC on 24 December a new
clone at the same path (cb3bee8, whose ``eco`` and ``flow`` files are those
of fc7d867), with its files dated back, resumed from that database: an
uncommitted script ran the route command of the ``uoc-eco`` recipe that
follows ``eco.tcl``, the recipe's report, and then the rest of ``make
eco`` in order, one ORFS call a stage. CI ran beside it for its first 23
minutes.

=========================================  ============================
Stage                                      r47, ECO revision
=========================================  ============================
first whole-block route                    fresh global route 52 min, 0
                                           overflow, 1,030,288 um;
                                           detailed route 74 min, 0
                                           violations
its extraction (``eco_report.tcl``, SS)    -11.21 / +2.66 ps, TNS
                                           -43.7 ps; ``uq_`` outputs
                                           -4.4 ps (1 of 544), ``pw_``
                                           inputs +38.2 ps, ``redir_``
                                           outputs +88.7 ps (r40:
                                           -38.16 / -2.54 ps)
first slew repair                          365 slew misses, 254 nets
                                           listed, 255 repeaters and
                                           ``ring_data_out``'s buffer
                                           moved 127.8 um to its pin
                                           (r40: 287 repeaters); its
                                           whole-block route 63 min, 0
                                           violations
timing ECO                                 -3.94 / +3.70 ps; 2 swaps
                                           (two ``AND2x2`` of the line
                                           builder, RVT to SLVT):
                                           +0.35 ps; no cell for the 3
                                           hold endpoints under the
                                           margin; no round 2
second slew repair                         15 slew misses, 24 nets, 24
                                           repeaters; its whole-block
                                           route 64 min, 0 violations
timing ECO, second time                    -32.55 / +3.25 ps; 23 swaps
                                           (21 in the window queue, 2
                                           in the array control, all to
                                           SLVT): +9.05 ps;
                                           no cell for the 3 hold
                                           endpoints under the margin
=========================================  ============================

The second timing ECO found -32.6 ps where the first had found -3.9 ps.
The second whole-block route moved internal paths by some tens of
picoseconds, as it did on r40. Here 23 swaps were enough to mend that.

The slew swaps found 1 pin over the limit and gave its driver
(``place13381``, ``BUFx3``) its SLVT twin, which left none. The final
stage and the GDS followed. Then
came the revision's checks and ``signoff run signoff/uoc_eco.toml
--record``, side by side as ``make signoff-eco`` orders them, from a second
uncommitted script in the same clone.

The revision's own checks, on its final database:

=========================================  ============================
Own check                                  r47, ECO revision
=========================================  ============================
cells touched (``make eco-count``)         1,858 of 65,796 base cells
                                           (2.82%, limit 1,973): pass;
                                           fails on the 4% copy, as it
                                           must
placement targets                          ``uq_`` pins on the east
                                           half; utilization 56.9%
                                           (fails, 52 to 56%)
SLVT share                                 18.3% (11,173 of 61,143)
scan shift                                 17 chains pass
clock targets                              skew 81 ps (fails, 80 ps);
                                           insertion 337 ps
view check                                 0 of 2,676 figures outside,
                                           at SS and at FF; fails on
                                           the altered slow model
=========================================  ============================

The clock tree is the base's, cell for cell (sign-off's ``frozen`` group
passed), and the base measured 79 ps. The revision's extraction puts the
latest sink 4 ps later (insertion 337 ps against 333 ps), so skew rises by
2 ps. The cause has not been read. The three whole-block routes placed
every signal wire again beside the kept clock wires, and the revision
cannot change the tree, so the skew ECO does not run there.

``signoff run signoff/uoc_eco.toml --record`` ended at 03:05 UTC on 25
December::

    SIGNOFF PASS uoc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the ``uoc_eco`` rows of ``runs/signoff.csv``. ``make -k -j 4``
of the checks failed on the two own checks above.

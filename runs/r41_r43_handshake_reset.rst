r41 to r43: the layout of the mended handshake outputs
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

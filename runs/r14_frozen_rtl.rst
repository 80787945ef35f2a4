r14: the frozen RTL through make signoff
========================================

Changes
-------

Run r14 is the first ``make signoff`` of the RTL frozen at commit 329b4e7,
with the flow of r13. It started from an empty work folder on a clean clone
at commit 8256d08.

Placement
---------

Placement gave -77.4 ps and -2.77 ns at SS, against -30.6 ps for the
earlier RTL on the same flow (r13). Synthesis now gives the line builder's
beat register two large clock gates of its own, one of 789 registers in 73
copies and one of 692 in 68, since the empty beat loads the stream fields
on ``fill_valid[0]`` or ``fill_last`` and the micro-op fields on
``fill_valid[0]`` alone.

Tree stage
----------

The tree stage stopped twice before it completed:

* ``repair_design`` after the scan reorder crashed with a segmentation
  fault in ``findFlatDbNet``. The reorder had destroyed three unloaded
  buffers in the database alone, and the timer's graph still held them.
  They are now removed with ``remove_buffers`` (commit 05dce02).
* ``remove_buffers`` then refused the netlist (EST-0104), since the scan
  chains had been restitched after the last parasitic estimate. An estimate
  now comes first (commit 56138dc).

Because of these stops the tree stage was run again by hand, and the rest of
``make signoff`` was run as its own targets from there, so r14 does not show
the single command.

::

    [ERROR EST-0104] inconsistent parasitics state
        final |  6 |  662 | 79 | 10 | 34 | +0.1% | -62.838 | -1347.8 | -2064.8 | 74 | u_line_builder/_38594__copy50/ENA
        final | 107 | 9163 |  0 | +4.2% | -10.784 | -31.867 | u_aligner/uq_uop[108]$_DFF_P_/SI

=======================================  ============  ============
Figure (SS, estimated parasitics)        r13           r14
=======================================  ============  ============
register clock arrivals before repair    263 to 345    261 to 326
WNS before repair                        -327.8 ps     -312.3 ps
WNS, TNS after 300 setup rounds          0.0 ps        -62.8 ps, -1.35 ns
hold cells (HB4xp67 and HB1xp67)         9,459         9,163
=======================================  ============  ============

The worst path after the tree, read on the tree stage's database, runs from
``u_tag_compare/entry_fail[1]`` through the way select to the aligner's
output register ``uq_uop[86]``. Two HB4xp67 hold cells lie on it, 94 ps
behind the start register and 228 ps in front of the end register, where
one drives a long wire at the slow corner. That path shows why the hold
cells were taken back out of the flow (commit 109fe76): their weak drive
costs setup wherever hold repair puts them on a wire.

Global route
------------

Global route found no overflow. Repair on its parasitics took setup from
the tree's -62.8 ps to -3.2 ps (4 endpoints, -11 ps in all) and hold to the
20 ps margin.

::

    Total          4528613       1400721           30.93%             0 /  0 /  0
        final |  14 | 242 | 68 | 6 | 41 | +0.0% | -3.238 | -3853.2 | -11.2 | 4 | u_line_builder/_38594__copy42/ENA
        final |   0 | 779 |  0 | +0.2% | 20.019 | 0.000 | u_line_builder/beat_uop[244]$_DFF_P_/D

Detailed route
--------------

Detailed route was run again from the global-route database after the
session of the tree stage ended, with the flow of commit fbea212 (only the
timing ECO script and records differ from 56138dc). It took 71 minutes on
eight threads, beside other runs, and ended with no markers: 22,556 after
the first iteration, then 3,640, 2,570, 116, 6 and 0. Wire length
802,469 um, 711,966 vias.

Routed, extracted
-----------------

On the parasitics that the timing ECO extracted from the routed database
(``5_4_eco_before.spef``), at SS: setup -31.6 ps and -0.26 ns, hold
+10.3 ps. The worst endpoints are again the line builder's gate enables
and the aligner's output registers, as after the tree.

The ECO revision's budgets (``pw_`` 590 ps in and out, ``redir_`` 620 ps
out) were timed on the routed base by the ECO script before it moved any
pin: the worst ``pw_`` input has +16.5 ps, the ``pw_`` output +391.9 ps and
the worst ``redir_`` output +159.6 ps, so the base meets them.

::

    port slack before   uq_ out     setup    219.2 ps,    0 of  544 failing  hold     35.4 ps,    0 of  544 failing
    port slack before   pw_ in      setup     16.5 ps,    0 of  867 failing  hold     43.5 ps,    0 of  867 failing
    port slack before   pw_ out     setup    391.9 ps,    0 of    1 failing  hold     55.0 ps,    0 of    1 failing
    port slack before   redir_ out  setup    159.6 ps,    0 of   51 failing  hold     30.0 ps,    0 of   51 failing

Timing ECO
----------

The stage was reworked on this database (commits 96551e9 to f11b939):

* Round 1, threshold-voltage swaps alone, took setup from -31.6 to -23.0 ps
  with 88 cells. A first try without the flow's dont-use list reached
  -7.2 ps, but 36 of its swaps put scan flops on SLVT, which the flow
  keeps LVT. Two swapped cells broke hold on short paths (hold fell from
  +10.3 to -14.2 ps); each now gets its old master back and is held, and
  hold stayed at +10.3 ps.
* Round 2, sizing and pin swaps on the same parasitics, took it to
  +0.85 ps with six cells sized up, one swapped and 13 pin swaps.
  Rebuffering stopped with RSZ-0074 and buffer removal with a
  segmentation fault, since the resizer builds their trees from global
  routes that an incremental global route in a fresh session does not
  hold, so both are left out.
* Its route stopped with DRT-1231 on a pin that no change touched
  (``u_miss_queue/entry_row[1][99]``, pin SE), the trap that the kit notes
  describe: with the old wires in place the router finds no access point
  for it. The route procedure now takes the wires off that cell's nets and
  routes again. Run again with it (commit f11b939), round 2 ended with 262
  nets to route, the route stopped on the same pin, and afterwards every
  net read back without wires (62,873), so the second attempt had the
  whole block to route. It was stopped by hand as it began, to give the
  machine to sign-off and CI, so there is no routed database after the
  timing ECO. The ECO revision's route, on the same base, got further
  with the same procedure: its second attempt ended its first iteration
  with 162 markers and was at 40% of the next one (2,265 markers) when it
  was stopped for the same reason.

Final database and own checks
-----------------------------

The final stage, views and own checks ran on the routed database without
the timing ECO (work folder r14e):

============================  =====================================  ======
Check                         Figure                                 Result
============================  =====================================  ======
clock targets (SS, routed)    skew 71 ps (247.3 to 318.5 ps),        pass
                              insertion 318 ps
SLVT share                    18.6% (11,146 of 60,013 cells)          pass
placement targets             utilization 56.7%, against 52 to 56%   fail
scan shift, 17 chains         every chain shifts                     pass
supply feed points            unchanged                              pass
============================  =====================================  ======

Sign-off
--------

``signoff run signoff/uoc.toml --record`` on the same final database
(signoff 1.6d, 44 minutes beside other runs): SIGNOFF FAIL, 23 checks
passed, gate-level simulation and the goals failed, setup, clock slew and
signal slew open on their pending rows.

::

    FAIL  gatesim      20 of 24 items passed, 1096 s
            fail synth/test=reset_ring: fails from seed2, seed3: BENCH FAIL, after: ERROR cycle 7903: no window accepted during a ring reset in traffic
            fail synth/test=flush: fails from seed3: BENCH FAIL, after: ERROR cycle 5760: 1 lines missing with line_dropped clear
    OPEN  electrical   7 of 13 items passed, 548 s
            fail slew/func/SS: 29 pins over; worst place13476/A 0.693 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 563 s
            fail setup/func/SS: -0.031626 ns (at least 0), u_tag_compare/c_window[32]$_DFF_P_/QN to u_aligner/uq_uop[317]$_DFF_P_/D; 25 of 22405 endpoints miss, by 0.263 ns in all
    OPEN  clocks       14 of 16 items passed, 2640 s
            fail slew/func/TT: 168.61 ps (at most 60), u_config_ring/u_status_sync/first_stage[1]$_SDFF_PN0_/CLK; 22 of 9661 pins over
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 42419 (at most 42300)
    SIGNOFF FAIL uoc (not signed off): 23 passed; failed: gatesim, goals; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* Gate-level simulation: the failing runs are sign-off's reseeded starts.
  The RTL bench fails the same way when its binary is run with
  ``+verilator+seed+2`` or ``+verilator+seed+3``. Traced with a port trace
  on copies of the RTL bench, both are bench faults. In ``reset_ring`` the
  ring reset comes 80 cycles after a cold start, when the window queue is
  full behind eight misses to one two-window loop, so ``pw_ready`` is low
  through the whole reset, as the interface allows (12 of 20 seeds fail;
  with 400 cycles of traffic first, all 20 pass). In ``flush`` an empty
  ``fill_last`` beat arrives in the ``pw_flush`` cycle; the unit drops it
  and the open line, as the interface's table of simultaneous requests
  requires, but the checker ends the stream before it takes the flush and
  still expects the line (seeds 3 and 8; with the checker taking the flush
  first, seeds 1 to 20 pass). Neither change is in the bench yet.
* Die area: the flow still sized the outline from the cells (die
  259.254 um by 163.620 um); it is fixed at r12's outline from commit
  7c5646c.
* The scan-enable pins of r12's slew row are gone; what misses now are the
  inputs of placement-stage buffers and one hold cell's output.
* DRC, LVS, IR drop, power, equivalence, crossings, coverage and mutants
  passed.

The view check (``make view-check``) failed at SS: 131 of 2,686 figures
outside 5 ps or 2%, mostly input setup and hold (``miss_ready`` about
20 ps, the ``pw_`` inputs about 10 ps, ``ring_shift`` hold 48 ps). Not
traced.

Not done
--------

Sign-off of r14, the timing ECO to its end, and the ECO revision on a
closed base.

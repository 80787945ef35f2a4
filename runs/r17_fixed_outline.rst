r17: the fixed outline, the ring's tree, slew on the final routes and a timing ECO without a route
=================================================================================================

Changes
-------

Run r17 is the frozen RTL (329b4e7) in the fixed outline of commit 7c5646c
(die 258.93 um by 163.35 um), through ``make synth floorplan place`` at
commit bc75895 and then ``make cts route eco-timing final views`` and the
project's own checks, in work folder r17. The flow scripts of each stage
were brought up to the commits below before that stage began, so a stage
ran with the scripts named in the table.

=====================  =======  ================================================
Stage                  Commit   Change that the stage ran with
=====================  =======  ================================================
synthesis, placement   bc75895  the outline fixed at r12's
clock tree             3010379  the ring's sinks grouped by place
                                (``ring_leaves.tcl``), hold margin 15 ps
global route           0a56f63  slew repaired again on the final global
                                routes (``global_route_post.tcl``, 35%)
detailed route         4537458  unchanged
=====================  =======  ================================================

Each change was tried first on a database of an earlier run, as below.

The ring's clock tree
---------------------

The ring's registers sit in two groups about 100 um apart: the
configuration ring near the middle of the block and the two ring-reset
flops by the ``clk_ring`` pin. The tree builder hung both groups on each of
its two leaf buffers, so each leaf net spanned the pair (r14: 168.6 ps at TT
against 60 ps). ``ring_leaves.tcl`` now groups the sinks by place within
30 um and gives each group one leaf buffer in its middle. On r15's tree
database, at the slow corner with placement parasitics, the ring's worst
clock slew went from 101.8 ps to 21.7 ps, with 21 registers on one leaf and
2 on the other. r17's tree stage made the same two groups.

Signal slew on the final global routes
--------------------------------------

The 29 slew misses of r14 at SS (up to 693 ps) are the inputs of placement
buffers whose nets cross an SRAM row: ``place13476/A`` is driven by a BUFx3
123 um away, and its routed wire is 318 um long on M2 to M7. r15 ended
global route with five such nets at up to 391 ps, after the stage's own slew
repair had run, because the setup and hold repair and their incremental
routes came later. ``global_route_post.tcl`` repairs slew once more, with a
35% margin, on the final global routes. On r17 it found 290 nets and added
418 buffers.

The timing ECO
--------------

``repair_timing`` in a session without the global router's state stops
with a segmentation fault in ``addDirtyNet`` (tried on r14), and with it the
router's callbacks take the wires off every net of a swapped cell. The stage
now chooses its threshold-voltage swaps in one session
(``eco_swaps.tcl``) and makes them in another that loads no timer or
router (``eco_apply.tcl``), so every wire stays. On r14's routed database
the 94 swaps took setup from -31.6 ps to -23.0 ps in a fresh session on the
applied database, with 0 nets left without wires.

Hold is then repaired by slower twins in a session of its own
(``eco_hold.tcl``). After ``replace_cell`` the timer's figures were not
those of the parasitics (-346 ps of setup in the session, -23.0 ps in a
fresh one), so each pass chooses its swaps from one timing and reads the
parasitics again after them. Tried on r14's database with a trial margin of
30 ps: 380 cells slowed in five passes, the endpoints under 30 ps went from
1,849 to 1,653, setup stayed at -23.0 ps, and no wire was lost. The worst
hold endpoint (+11.8 ps) has no cell on its path that could be slowed.

Sizing and hold buffers (round 2) still need a route. On r14 round 2 changed
5 cells, and the route of the 46 nets without wires stopped again on
DRT-1231 at the SE pin of ``u_miss_queue/entry_row[1][99]``, the pin of
every earlier stop. That pin is an M2 shape across the whole cell, and its
net (``net15990``, 43 pins) was not among the nets to route. Taking the
wires off every net with M1 to M3 wire over a pin of a net to route (605
nets) did not help: the route stopped at the same pin. Taking off, as well,
that pin's own net and every wire within a micron of its cell (1,040 nets,
1,087 to route) let the route pass the point where it had stopped. So the
route of round 2 (``eco_route_loop.sh``) runs in sessions of its own, and
after each DRT-1231 it runs again with the wires round that pin taken off
too, up to four times; if it still stops, the database with the swaps goes
on.

The views and the view check
----------------------------

``write_timing_model`` counts the driving cell into every arc. The views
had kept the driving cell on every input but the clocks, and the view check
on r14 found 131 figures out of tolerance at SS, the inputs off by about the
drive into their nets (``miss_ready`` 20 ps, the ``pw_`` inputs 10 ps,
``ring_shift`` hold 48 ps). Written with no driving cell, on r14's routed
database, the check found 11, and 0 at both corners once the five unread
``pw_addr`` bits had no figure and the two resets' setup, a maximum delay
without clock latency that a check arc cannot carry, was printed unjudged.
The altered Liberty still fails.

Placement to detailed route
---------------------------

======================================  ============  ============
Figure (SS unless stated)               r14           r17
======================================  ============  ============
placement, WNS and TNS                  -77.4 ps      -57.1 ps, -2.39 ns
tree stage, WNS after repair            -62.8 ps      0.0 ps
hold cells after the tree               9,163         8,560
hold after the tree (estimated)         -10.8 ps      +13.5 ps
global route, WNS after its repair      -3.2 ps       -22.3 ps
global route, at the stage's end        -3.2 ps       -82.8 ps
after the slew repair of the hook       n/a           -59.4 ps, hold -14.6 ps
detailed route markers                  0             0
extracted setup, hold                   -31.6, +10.3  -45.5, -21.2 ps
design area after routing               23,021 um2    22,796 um2
======================================  ============  ============

The tree stage met setup on placement parasitics for the first time since
r13, with fewer hold cells at the 15 ps margin. Global route then cost far
more than before: its repair reached -22.3 ps on global-route parasitics,
and the incremental route after it took that to -82.8 ps, although
legalization moved no cell by more than 2.4 um and the antenna repair found
nothing. The worst path there runs from the target check through
``preread_request`` to way 3a's SRAM address, with two long wires of 78 and
80 ps. The hook's slew repair recovered part of it. The hook now also
repairs setup and hold on the final routes. Run r18 ran global route with
it on r17's tree database (commit 526a65b):

======================================  ============  ============
Global route (SS, estimated)            r17           r18
======================================  ============  ============
before the hook                         -82.8 ps      -82.8 ps
after the hook's slew repair            -59.4 ps      -59.4 ps
                                        hold -14.6    hold -14.6
after the hook's timing repair          n/a           -20.5 ps
                                                      hold +13.7
======================================  ============  ============

r18 repeats r17 to the figure up to the new repair, which added 89
buffers and 285 hold buffers and resized 225 cells. Its detailed route was
running when this record was written.

Sign-off of the routed base
---------------------------

Sign-off ran on r17's routed database before the timing ECO, in work folder
r17e (final and views at commit 526a65b, signoff 1.6d, ``--record``).

::

    FAIL  electrical   13 of 14 items passed, 428 s
            fail pending/slew/*: nothing fails under the pending row uoc:electrical:slew/*: remove the row
    FAIL  slack        37 of 42 items passed, 441 s
            fail hold/func/FF: -0.021168 ns (at least 0), u_line_builder/wr_data_b[126]$_DFF_P_/QN to g_way[3].u_data_b/u_ram/wd_in[126]; 51 of 22424 endpoints miss, by 0.2941 ns in all
            fail setup/func/SS: -0.045445 ns (at least 0), u_aligner/g_read[2].read_b[128]$_DFF_P_/QN to g_way[2].u_data_b/u_ram/addr_in[2]; 40 of 22426 endpoints miss, by 0.6142 ns in all [open: ...]
    PASS  gatesim      24 of 24 items passed, 852 s
    FAIL  clocks       16 of 17 items passed, 2106 s
            fail pending/slew/*: nothing fails under the pending row uoc:clocks:slew/*: remove the row
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row uoc:goals:die_area_um2: remove the row
    SIGNOFF FAIL uoc (not signed off): 24 passed; failed: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run again with those three rows removed and a row for hold added (commit
d6b8279), sign-off gave ``SIGNOFF OPEN uoc (not signed off): 27 passed;
open: slack``, so every other check passes on this database.

The clock slew (57.5 ps worst at TT), the signal slew and the die area
(42,296 um2) are met, and their rows are removed. DRC, LVS, IR drop (0.62%
on the worse rail), power (55.0 mW), equivalence, gate-level simulation
with the mended bench, crossings, coverage and mutants passed. The hold
miss at FF is the write data of way 3b's SRAM, whose clock arrives about
55 ps after that of the write-data registers and which holds its inputs
50 ps; at TT it is ``scan_in[4]``. Hold had ended global route at -14.6 ps on
estimated parasitics, so the 15 ps margin of the tree stage was not what
failed.

The project's own checks on the same database: clock skew 73 ps and
insertion 317 ps (met), SLVT share 18.7%, scan shift through all 17 chains,
utilization 56.3% against 56% (missed), view check 0 failures at SS and 1
at FF (``ring_data_out``, 5.2 ps against 5.0, not traced).

Timing ECO on r17
-----------------

On the extracted parasitics the swaps took setup from -45.5 ps to -11.1 ps
(35 cells, none on a failing hold path), with every wire kept. The slower
twins found 75 hold endpoints under 5 ps and slowed 15 cells, but none on
the worst paths, which end at SRAM inputs and scan inputs with no cell
that has a slower twin. Round 2 changed 83 cells and left 455 nets without
wires, and ``eco_clear_pins.py`` took the wires off 3,708 more. Its route of
4,163 nets stopped in the second iteration with DRT-1231 at
``u_miss_queue/entry_row[5][127]$_DFF_P_/SI``, another scan pin of an SDFH
flop whose net was not being routed. The second attempt, with the wires
round that pin also taken off (4,278 nets), was running when this record
was written.

Not done
--------

The ECO revision did not run on r17. ``make signoff`` did not run as one
command: r17 ran as separate targets with the scripts updated between
stages, as the table at the top says.

Micro-op cache integration
==========================

The micro-op cache ``uoc`` is delivered to the core as one hardened block in
ASAP7, closed at 850 MHz at the slow corner. It comes in two revisions with
the same RTL, outline, macros, clock tree and supply pins. The base revision
carries the micro-op bus (``uq_``) on the west half of the south edge. The
ECO revision carries it on the east half, in the same order and on the same
layer, and gives the predictor more of its cycle on the ``pw_`` and
``redir_`` ports. The ports and their behaviour are those of the *Micro-op
cache interface*, and the structure is that of the *Micro-op cache
specification*.

Placement
---------

The block is a rectangle with its origin at the lower left corner of the die.

=======================  ==================================
Item                     Value
=======================  ==================================
die                      258.93 um by 163.35 um
core                     254.61 um by 159.03 um, 2.16 um in
signal and clock layers  M1 to M7
pin layers               M4, M5 and M6, at the die edge
supply pins              M7 straps, north-south
=======================  ==================================

The block uses every routing layer up to M7, and its LEF abstract blocks
them over the whole die, so the core routes over it on M8 and M9 only. The
block is placed unrotated (R0). Its supply straps expect the core's M8 straps
at fixed heights above its south edge (section "Power"), so the block's
origin must lie on that grid of the core.

Pins
----

Every signal pin is a rectangle at the die edge, 0.192 um deep, 0.024 um
wide on M4 and M5 and 0.032 um wide on M6, centred on a routing track of its
layer. On the north edge the miss port takes the west end and the fill port
follows it, with ``clk`` and ``rst_n`` in the middle of the edge. Elsewhere
the ports follow each other in the order of their names, and a bus runs in
bit order from its bit 0. On the west and east edges the pins alternate
between M4 and M6.

The table lists the pins of both revisions by edge and layer. The span is
the range of pin centres along the edge, from the west or from the south. It
is written by ``flow/scripts/pin_table.py --summary`` from a database of each
revision. The pins are fixed in the floorplan and by the ECO, so a database
of any later stage gives the same table::

    openroad -python -exit flow/scripts/pin_table.py --summary \
      Base=build/flow/results/asap7/uoc/base/6_final.odb \
      ECO=build/eco/results/asap7/uoc/eco/6_final.odb

================  =====  ========================================  =========  =================  ========  ==================
Edge              Layer  Interfaces                                Base pins  Base span (um)     ECO pins  ECO span (um)
================  =====  ========================================  =========  =================  ========  ==================
north             M5     ``fill_``, ``miss_``, ``clk``, ``rst_n``  598        8.796 to 250.140   598       8.796 to 250.140
south, west half  M5     ``uq_``                                   545        13.596 to 118.044  0
south, east half  M5     ``uq_``                                   0                             545       140.892 to 245.340
west              M4     ``pw_``, ``redir_``                       81         4.860 to 158.460   81        4.860 to 158.460
west              M6     ``pw_``, ``redir_``                       80         5.840 to 157.520   80        5.840 to 157.520
east              M4     ``ring_``, ``scan_``, ``clk_ring``        21         6.876 to 152.796   21        6.876 to 152.796
east              M6     ``ring_``, ``scan_``, ``rst_ring_n``      21         10.512 to 156.432  21        10.512 to 156.432
================  =====  ========================================  =========  =================  ========  ==================

The micro-op bus moves by 127.296 um, a whole number of M5 tracks, so each
``uq_`` pin keeps its neighbours and its track offset. The chain ports run
from south to north on the east edge, chains 0 to 7 first, then the ring and
test ports, chain 16, and chains 8 to 15. The file ``uoc_pins.csv`` of the
views gives every pin with its direction, edge, layer, centre and size.

Clocks and resets
-----------------

==============  ==========  ===========  ======================================
Clock           Period      Pin          Registers
==============  ==========  ===========  ======================================
``clk``         1.176 ns    north, M5    every register but the ring's
``clk_ring``    10 ns       east, M4/M6  configuration ring, chain 16
==============  ==========  ===========  ======================================

The two clocks are asynchronous. Their crossings are synchronized inside the
block, and the top level needs no constraint between them beyond the
block's own. In mode ``shift`` both run at 10 ns. The clock tree inside the
block is built for 350 ps of insertion delay and 80 ps of skew. The timing
models count the insertion delay into every arc, so the core's tree is
balanced to the block's clock pins and not to the registers inside it.

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in its own domain, so its clock must run
while the reset is asserted and after it is released. ``rst_n`` also holds
``pw_ready``, ``redir_valid``, ``miss_valid`` and ``uq_valid`` low from its
assertion, through the asynchronous set of one synchronizer flop and an AND
gate at each port. The test ports
``scan_en`` and ``scan_mode`` must be held low in functional operation. In
mode ``shift`` ``scan_mode`` is high, the reset synchronizers are bypassed and
the SRAM chip enables are held low. ``scan_en`` is high while the chains
shift, which forces the clock gates on, and low for each capture pulse. It is
timed at the 10 ns period against the clock of each chain.

Port budgets
------------

A budget is the part of the cycle that the core takes outside the block,
counted from the mean clock arrival at the block's registers. Inputs are
timed with a ``BUFx2_ASAP7_75t_R`` driving each pin and outputs with 4 fF of
load. Every minimum delay is 0.

==================  =========  ===========  ==========  =============
Ports               Direction  Base (ps)    ECO (ps)    Clock
==================  =========  ===========  ==========  =============
``pw_``             in, out    470          590         ``clk``
``redir_``          out        470          620         ``clk``
``fill_``           in         420          420         ``clk``
``miss_``           in, out    530          530         ``clk``
``uq_``             in, out    530          530         ``clk``
``scan_``           in, out    470          470         ``clk``, chain
                                                        16 ``clk_ring``
``ring_``           in, out    4,000        4,000       ``clk_ring``
==================  =========  ===========  ==========  =============

The resets have no budget. Each is bounded to one period of its clock
(1,176 ps for ``rst_n``, 10 ns for ``rst_ring_n``) and has no hold check. In
mode ``shift`` every port takes 4,000 ps of the 10 ns period. The
constraints of the base are ``flow/sdc/func.sdc`` and ``flow/sdc/uoc.sdc``,
those of the ECO revision ``flow/sdc/func.sdc`` and ``eco/uoc_eco.sdc``, and
mode ``shift`` uses ``flow/sdc/shift.sdc`` in both.

Power
-----

The supply pins are straps on M7, 0.544 um wide, with one VDD and one VSS
strap every 10.8 um across the whole die. The core's M8 grid is assumed to
have one VDD and one VSS strap every 21.6 um, running east-west, with VDD
from 5.4 um and VSS from 16.2 um above the block's south edge. The block
takes its supply only where the two cross: 192 feed points on VDD and 168 on
VSS, listed in ``signoff/uoc_power.toml``, which ``make power-sources``
writes from the floorplan. Both revisions have the same grid and feed points.

The static IR drop is budgeted at 2% of the supply on each rail. The block's
share is 1.0%, measured from its M7 pins at the power of the testbench's
workload run, with 1.8 mW for each of the nine SRAMs. The drop in the core's
grid down to those pins takes the rest. Sign-off of the base on run r19's
final database (rebuilt the same by r21) measured 0.62% on the worst rail at
55.0 mW, at the typical corner that sign-off uses for power. These are
estimates in the sense that the SRAM power is the figure above, not a
measured one.

Views
-----

``make views`` writes the views of the base under ``build/flow/views``, and
``make eco-views`` those of the ECO revision under ``build/eco/views``. Each
corner is written in an OpenROAD session of its own, because with several
corners loaded every timing model takes the slow corner's clock-to-output
times.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``uoc.gds``              layout, SRAMs and cells merged
``uoc.v``                gate-level netlist, without fill and tap cells
``uoc.lef``              abstract with pins, supply straps and blockages
``uoc_slow.lib``         timing model at SS, 0.63 V, 100 C
``uoc_fast.lib``         timing model at FF
``uoc_slow.spef``        parasitics extracted from the routed layout
``uoc_fast.spef``        the same extraction, for the fast corner
``uoc_func.sdc``         sign-off constraints of mode ``func``
``uoc_shift.sdc``        sign-off constraints of mode ``shift``
``uoc_views.sdc``        mode ``func`` as the timing models were written
``uoc_pins.csv``         every pin with its edge, layer, centre and size
=======================  ==================================================

The timing models are written from constraints without any driving cell,
because ``write_timing_model`` counts the driving cell's delay into every
arc and the core times its own drivers into the pins. The models carry no
on-chip variation derate, so the core applies its own to the block's arcs.
The resets' maximum delays ignore the clock's latency, which a check arc of
the model cannot express, so the core must apply them itself (1,176 ps from
``rst_n`` and 10 ns from ``rst_ring_n`` to the synchronizers). ASAP7 has one set of extraction rules,
so the two SPEF files hold the same parasitics.

``make view-check`` and ``make eco-view-check`` compare each timing model
with static timing of the routed design and its SPEF at the same corner,
both without derates. For every input the check takes the latest and the
earliest arrival that still meet its setup and hold checks, and for every
output its latest arrival, each from the clock edge at the clock pin. A
figure of the model must lie within 5 ps or 2% of the routed design's,
whichever is larger. The earliest arrival of an output is printed but not
judged, because the model gives each output arc one delay, the late one. The
setup figures of the two resets are printed but not judged, for the reason
above, and ``pw_addr[4:0]``, which reach no cell, have no figure. The
check prints each figure with its tolerance, and marks as an estimate any
figure whose port reaches an SRAM through logic alone, because the SRAM has
only a typical timing view. It must then fail on a copy of the slow model
whose ``uq_valid[0]`` tables are half again as large.

ECO revision
------------

The ECO revision is made from the base's routed database by ``make eco``,
which runs ``eco/eco.tcl``, routes in sessions of its own, repairs slew on
the routed result's extraction (``eco/eco_repair.tcl``) before and after the
timing ECO's threshold-voltage swaps, swaps the drivers of nets still near
the slew limit (``eco/eco_slew_swaps.tcl``) and then runs the flow's final
stage. The script moves the ``uq_`` pins, moves each ``uq_`` port's buffer
to the first row under its new pin, repairs the port paths of the ``uq_``,
``pw_`` and ``redir_`` interfaces with buffers and new sizes (a port-path
net longer than 100 um is split), legalizes only the moved, new and resized
cells, and removes the wires of every net whose pins changed. The route then
routes every signal net again on its guides, the unchanged nets on the
base's and the changed nets on those of an incremental global route, with
the clock nets' wires kept. The repair then puts one repeater half-way
along the route of every net with a pin within 5% of the slew limit on the
extraction, since the moved port nets are routed about twice their straight
length round the SRAMs; it moves the one output buffer that stands over
100 um from its pin (``ring_data_out``) to the core's edge beside it, and
routes the whole block again with the clock nets' wires kept. No step adds,
resizes or moves a clock buffer or clock gate. On run r25 (commit 67635da)
the revision touched 1,883 of the base's 65,482 cells (2.88%, limit 1,964)
and passed sign-off (SIGNOFF PASS uoc_eco: 29 passed): setup +2.6 ps, hold
+4.6 ps, the ``uq_`` outputs +56.1 ps, the ``pw_`` inputs +15.2 ps and the
``redir_`` outputs +101.6 ps at SS, skew 70 ps, insertion 318 ps, IR drop
0.62% at 56.3 mW (estimates, as for the base), and its timing models pass
the view check at SS and FF. Its utilization is 56.7%, over the 56% target
(see below).

============================  ==================================================
Target                        Result
============================  ==================================================
``make eco``                  routed database, GDS, netlist and SPEF under
                              ``build/eco/results/asap7/uoc/eco``
``make eco-count``            cells added, removed, resized and moved against
                              the base, at most 3% of the base's cells
``make eco-count-bad``        the same count on a copy with 4% of the cells
                              moved, which must fail
``make eco-views``            the views of the ECO revision
``make eco-view-check``       the timing models against the routed design
``make eco-clock-targets``    skew and insertion delay of the unchanged tree
``make eco-check-placement``  placement targets with the micro-op bus on the
                              east half, then on the base, which must fail
``make eco-check-vt``         the SLVT share of the revision's cells
``make eco-scan-shift``       a shift through all 17 scan chains of the
                              revision's netlist, in the base's chain order
``make eco-signoff``          ``signoff run signoff/uoc_eco.toml``
============================  ==================================================

The sign-off configuration ``signoff/uoc_eco.toml`` holds the base's limits
with the revision's budgets, compares the final netlist with the frozen RTL
and with the base's synthesis, and requires the clock tree, the outline and
the pins to equal those of the base's routed database, the ``uq_`` pins
excepted.

Known limitations
-----------------

* The figures of this manual are those of release 1.0, whose RTL holds the
  handshake outputs high until the first ``clk`` edge after the assertion
  of ``rst_n``. The base on the mended RTL (run r47) passes sign-off and
  the view check at SS and FF, with utilization 56.5% against 56%; its
  ECO revision (run r47) passes sign-off too, with 1,858 cells touched
  (2.82%), utilization 56.9% and the own skew check at 81 ps against 80 ps.
* Both revisions of release 1.0 pass sign-off (the base on run r19, and r21
  from one ``make signoff``; the ECO revision on run r25), but two of the project's
  own checks miss: utilization is 56.4% in the base and 56.7% in the ECO
  revision against 56%, and two figures of the base's fast timing model lie
  just outside the view check's tolerance (``ring_data_out`` and
  ``uq_uop[261]``, 5.3 and 5.7 ps against 5.0 and 5.7 allowed), because
  their output buffers sit 128 um and 73 um from the pins and the model
  puts the 4 fF load at the driver. The ECO revision's models pass, since
  its repair puts those buffers at their pins. The release is not signed
  off.
* A third line ended by one fill beat is always dropped and sets
  ``line_dropped``, which branch-dense code delivered in beats of four
  micro-ops does in ordinary traffic. Dropped lines are not counted.
* About 2,200 XOR cells of the parity trees take their inputs only from SRAM
  outputs and are not covered by stuck-at tests.
* The SRAM has only a typical timing view, which both timing models use with
  a 10% derate.
* The views cover the slow and fast corners, and no typical timing model is
  written.
* Each output arc of a timing model holds the late delay alone, so the core's
  hold checks on the block's outputs see a later arrival than the layout
  gives. The difference must be covered by the core's hold margin.

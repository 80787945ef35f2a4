r12: first full pass to GDS
===========================

Changes
-------

Run r12 is the first to go from synthesis to GDS. Against r11 it carries two
RTL changes from that run's paths: the miss queue's outstanding flag is a
register and the line builder's merge takes a grant that needs no queue
pointer (commit ce0baf2), and parity is checked in stage R (commit 08b1084).
The flow is that of r11: clock-gate copies at the leaves, an SLVT tree built
for the two roots only, early-register buffers, scan chains reordered by
clock net, and setup repair after the tree capped at 300 endpoint rounds,
with total-slack repair on the worst fifth of the failing endpoints.

Placement and clock tree
------------------------

=======================================  ===========================
Figure (SS, estimated parasitics)        r12
=======================================  ===========================
cells after synthesis                    46,691
cells after detailed placement           47,497, 24.0% SLVT
utilization after detailed placement     53.2%
WNS, TNS after detailed placement        -28.6 ps, -0.23 ns
clock gates after copying                792
mean register clock arrival              291.0 ps
register clock arrivals                  252.2 to 340.0 ps
SRAM clock pins                          285.0 to 306.0 ps
registers given an early buffer          88
scan hops between clock nets             6,367 before, 1,615 after
WNS before repair                        -321.6 ps
WNS, TNS after 300 setup rounds          -17.8 ps, -0.10 ns
hold buffers                             7,774
worst hold after repair (20 ps margin)   -39.9 ps
=======================================  ===========================

Parity in stage R and the registered miss flag took the placed slack from
-128.4 ps (r11) to -28.6 ps. The worst path before repair was again a line
builder gate enable, now starting at the line builder's own registers
(``line_committed``) and fanned out to 38 copies of its gate.

Hold repair after the tree inserted 7,774 buffers. Almost every scan link
needs hold delay at the fast corner with the flow's 20 ps margin, and the
inputs of the fill port need it for registers clocked later than the
mean.

Global route
------------

Global routing found no overflow after 9 extra iterations (M2 43.6% used,
M4 40.3%), so the overflow of the trial around the tag column (r07) is gone.
Repair on the global-route parasitics then left one setup endpoint at
-0.8 ps and inserted 2,825 more hold buffers, reaching the 20 ps hold
margin everywhere.

::

    Total          4510948       1399767           31.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 931296 um
        final |  0 | 183 | 34 | 7 | 23 | +0.0% | -0.760 | -3738.2 | -0.8 | 1 | u_line_builder/_37450_/ENA
        final |  0 | 2825 |  0 | +0.9% | 20.010 | 0.000 | u_line_builder/beat_uop[169]$_DFF_P_/D

Detailed route
--------------

The first detailed route converged from 26,655 markers after the first
iteration to 574 after the sixth, and then stalled: 561 of them were
rect-only markers on M4 and M5, where the clock trunk's double-width rule
meets normal-width vias and pins.

::

    [INFO DRT-0199]   Number of violations = 574.
    Viol/Layer          M2     M3     V3     M4     M5     M6
    Rect Only            0      0      0    309    252      3

The route was stopped there. The trunk rule keeps double spacing but now
has the layers' own width (``cts_post.tcl``), and for this run the rule in
the global-route database was changed the same way before detailed routing
started again. The global-route guides were made with the wider rule.

With the narrower rule the second detailed route reached no markers after
seven iterations (22,209, 3,369, 2,581, 93, 6, 6, 0) in 74 minutes on eight
threads, with 803,255 um of wire and 725,362 vias.

Final
-----

The final stage extracted the routed design and timed it per corner with
the flow's constraints.

=======================================  ===========================
Figure                                   r12, routed and extracted
=======================================  ===========================
WNS, TNS at SS                           -32.9 ps, -0.55 ns
worst hold, SS and FF                    +19.7 ps, +2.2 ps
max slew misses (limit 320 ps)           181, all within 3 ps
utilization (fillers left out)           56.7%
cells (fillers and taps left out)        62,905, 20.8% SLVT
clock skew and latest arrival at SS      96 ps, 329 ps
channel densities                        26.7%, 21.7%, 27.5%
=======================================  ===========================

The worst setup path runs inside the line builder, from ``line_count`` to
``head_line``, and the slew misses are on the scan-enable tree to the gate
copies' SE pins and on a few wire buffers. The skew is set by the gate
copies with the most load, whose registers are clocked up to 40 ps after
the mean, against early free registers at 234 ps.

The hand-off views were written, each corner in its own session, and the
scan shift through the final netlist passed on all 17 chains in the order
that the reorder after the tree wrote.

Sign-off
--------

``signoff run signoff/uoc.toml`` on this database gave SIGNOFF FAIL, with 25
checks passed and three failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 169 pins over; worst u_miss_queue/_10910__copy1/SE 0.3932 ns (at most 0.32)
    FAIL  slack        41 of 45 items passed
        fail setup/func/SS: -0.032866 ns (at least 0), u_line_builder/line_count[0]$_SDFFE_PP0P_/QN
             to u_line_builder/head_line[127]$_DFF_P_/D; 51 of 22417 endpoints miss, by 0.5542 ns in all
        fail removal/shift/SS: -0.060078 ns (at least 0), rst_n to u_core_reset/u_second/SETN
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 130.83 ps (at most 60), u_config_ring/u_status_sync/first_stage[0]$_SDFF_PN0_/CLK;
             21 of 9653 pins over
    figures: die_area_um2=42296 cell_area_um2=8785.8 wire_length_um=8.0326e+05 power_mw=55.636

Routing, DRC, LVS, IR drop (0.71% on VDD and 0.73% on VSS, fed at the M8
crossings), power, equivalence, gate-level simulation of both netlists,
crossings, coverage and mutants passed. The removal miss came from the shift
constraints, which timed the resets as synchronous inputs; they now bound
both resets as asynchronous, as mode ``func`` does. ``signoff --early``
passes with them, and ``signoff run --only slack`` on the same database then
passed every hold and removal item (worst hold 2.2 ps) and kept only the
setup miss. The setup, clock slew and signal slew misses stand in
``signoff/pending``.

Not done in this run: the ECO stage on the routed database, which would
repair the setup and slew misses.

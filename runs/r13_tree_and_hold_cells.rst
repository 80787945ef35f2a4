r13: scan-enable groups, clock-port buffers and hold cells
==========================================================

Changes
-------

Run r13 keeps the RTL of r12 (commit 08b1084) and changes the tree stage
(commit 3d2b0cb) for the misses that r12 left at sign-off:

* the SE pins of the 788 clock-gate copies leave the nets that placement had
  buffered for the 40 original gates and hang, in groups of up to 24 within
  60 um, on 66 placed BUFx4f buffers fed from the ``scan_en`` port's net;
* ``clk_ring`` gets a BUFx12 right inside its pin, as ``clk`` already had,
  since its 24 sinks were driven from the port's own net before;
* registers clocked more than 25 ps ahead of the mean get a clock buffer,
  in up to three passes (40 ps and one pass in r12);
* hold is repaired with the RVT hold buffers (HB1xp67 to HB4xp67) alone,
  which give about 2.7 times the delay of an LVT BUFx2 at the fast corner
  for 1.4 times its area;
* repair_design works 20% inside the slew and capacitance limits, from the
  global route on (placement of this run was made before that setting).

Two trials of the tree stage were stopped and are not in the table. Sizing up
the gate copies whose registers came more than 15 ps after the mean made no
difference to the late registers (99 copies sized up, 103 still late after
the second pass), and moving such copies to earlier tree nets made the
spread worse (the latest register went from 346 ps to 377 ps on the same
database), so neither was kept.

Tree
----

=======================================  ============  ============
Figure (SS, estimated parasitics)        r12           r13
=======================================  ============  ============
WNS, TNS after detailed placement        -28.6 ps      -30.6 ps
register clock arrivals                  252 to 340    263 to 345
registers given an early buffer          88            128
WNS before repair                        -321.6 ps     -327.8 ps
WNS, TNS after 300 setup rounds          -17.8 ps      0.0 ps, 0.0
hold endpoints below the 20 ps margin    n/a           10,510
hold buffers                             7,774         9,459
worst hold after repair                  -39.9 ps      -9.6 ps
=======================================  ============  ============

The worst hold endpoints before repair were the fill port's inputs into
the line builder's beat register (``beat_target``, -82.6 ps at the fast
corner with the margin), whose gate copies clock them about 50 ps after
the mean that the input budget counts from. The hold cells did not
pay: repair put one HB4xp67 (0.102 um2) on almost every link where r12 had
put a BUFx2 (0.073 um2), so the count after the tree rose from 7,774 to
9,459 and their area from about 570 to 965 um2. Of the 9,459, 6,832 end at
a scan flop's SI pin, which shows that the 20 ps margin, not the
wires, makes the scan links need delay. The repair log's own count of
1,297 inserted buffers does not match the database and is not used. The worst setup path before repair
was again the enable of the line builder's widest gate
(``u_line_builder/_37450_``, 570 registers in 55 copies), fanned out through
placement's buffers to the copies.

Global route
------------

Global route found no overflow (M2 44.1% used, M4 40.1%). Repair on its
parasitics inserted 522 buffers for slew at the 20% margin, then met setup
(+1.8 ps, from -144.0 ps at its start) and left hold at +14.7 ps, short of
the 20 ps margin on a few scan links but above zero.

::

    Total          4511039       1393822           30.90%             0 /  0 /  0
        final |  19 | 328 | 142 | 8 | 60 | +0.1% | 1.798 | -3923.6 | 0.0 | 0 | u_line_builder/line_uops\[143\]$_DFF_P_/D
        final |   0 |   9 |   0 | +0.2% | 14.741 | 0.000 | u_line_builder/buffer_valid[0]$_SDFFE_PN0P_/SI

The RTL in the checkout changed to the frozen one while this run was at the
tree stage, and a make target that checked dependencies synthesized the new
RTL into the run's folder before it was stopped. Global and detailed route
then ran as single ORFS steps on r13's own databases, but the synthesized
netlist of r13 is gone, so its sign-off equivalence cannot be run.

Detailed route and correlation
------------------------------

Detailed route reached no markers after the sixth stubborn-tile iteration
(22,705, 3,462, 2,502, ..., 4, 0) in 87 minutes on eight threads, with a
second run beside it.

``make rc-correlation`` then compared the global-route estimate with the
extraction of the routed design (OpenRCX with the platform's rules, the
extraction that sign-off also uses), on the same nets and endpoints.
Run on copies of the two parasitic files cut to 200 kB, it failed with
"only 0 nets found", as it should.

::

    total cap: estimate 84878, extracted 80663, ratio 0.950
    total res: estimate 21882077, extracted 18804179, ratio 0.859
    setup slack, extracted less estimated, over 4926 endpoints (ps):
      min -72.2  1% -50.2  median 9.3  99% 48.3  max 60.1
      u_line_builder/_37448__copy47/ENA: 8.2 -> -19.2
    hold slack, extracted less estimated, over 19975 endpoints (ps):
      min -26.6  1% -17.6  median -1.3  99% 17.1  max 36.9

Over the nets compared, the estimate is pessimistic by 5% in capacitance and
14% in resistance, and the median endpoint gains 9 ps from extraction. The
worst endpoints lose up to 72 ps, and they are the enables of the line
builder's widest gate copies, so scaling the layers' values would move the
median the wrong way and leave the worst nets short. The per-layer fit of
the script is not used: it matched only 29,070 of 62,471 nets between the
DEF and the parasitic files, and its capacitance per micron carries the
coupling and via terms with it. The hold comparison sets the margin: 1% of
the endpoints lose more than 17.6 ps and the worst 26.6 ps, so the flow's
20 ps hold margin stays, and the timing ECO repairs what remains on the
extracted parasitics.

Timing ECO
----------

The timing ECO stage ran for the first time. On the extracted parasitics
the routed design had -19.2 ps and -0.19 ns at SS (22 endpoints) and +2.7 ps
of hold. Setup repair took it to -0.3 ps in 18 rounds with 14 cells
resized or added, and hold repair added one buffer.

::

    eco_timing: before
    worst slack max -19.21
    worst slack min 2.74
    tns max -186.82
        18+ |  0 | 11 |  0 |  0 |  2 | +0.0% | -0.320 | -3884.0 | -0.3 | 2 | u_line_builder/_37448__copy47/ENA
    eco_timing: 14 cells added, moved or resized

The incremental detailed route that follows the repair did not work. Its
first iteration reported 2,410,692 markers at 90% after 15 minutes, where
only the nets of 14 cells had lost their wires, so it was stopped and the
repaired database was not written. The stage ran in a session of its own
from the routed database, and the global route that ``-end_incremental``
closes then holds guides only for the changed nets, which is the first
thing to check. Until that is found, the timing ECO stage cannot close a
routed database, and r13 ends at its routed, unrepaired database.

The cause, found on r13's routed database in the next session
----------------------------------------------------------------

Three trial routes, each from r13's routed database in a fresh session on
four threads, with the wires of 40 signal nets taken off and the guides of
the nets that kept their wires cleared, told the cause apart. Each ran until
the markers at 30% of the first iteration were known:

==============================================================  ==================
What the session did before ``detailed_route``                  Markers at 30%
==============================================================  ==================
nothing more                                                    23 (122 at 100%)
``global_route -start_incremental`` and ``-end_incremental``    76
``extract_parasitics`` (OpenRCX)                                1,081,075
==============================================================  ==================

So it is the extraction in the same session, not the incremental global
route: after OpenRCX has read the wires, the router sees a marker at nearly
every via. Two more facts came out of the same runs. A detailed route in a
fresh session routes every net that has a guide, over the wires that the
net already has, so the nets that keep their wires must lose their guides.
And the global router's callbacks take the wires off every net whose cell
the resizer changes, even for a swap between threshold-voltage twins.

The routed ECOs now extract in a session of their own
(``flow/scripts/extract.tcl``) and read that SPEF, clear the guides of the
nets that keep their wires, and route only the rest (commits 17974e4 to
c9bd732).

On the same extracted parasitics, threshold-voltage swaps alone (the
resizer's ``vt_swap`` move) took r13 from -19.2 ps to +1.4 ps with 12
cells, and left hold at +2.7 ps. That is round 1 of the timing ECO now.

r19: the base rebuilt from an empty folder and signed off
=========================================================

Run r19 rebuilt the base from an empty work folder, since the work folders
of r17 and r18 were lost with the machine. It ran ``make synth floorplan
place cts route`` at commit fd62b5d (the scripts of r18: r17's flow with the
timing repair on the final global routes), then ``make eco-timing final
views`` at 340c9a5, whose timing ECO loads the typical corner as well, and
sign-off and the project's own checks at 9269d80, all in work folder r19 on
eight threads. Synthesis to the routed database took 122 minutes, of which
detailed route 41.

Through global route r19 repeats r17 and r18 to the figure:

====================================  ==========  ==========  ==========
Stage (SS, flow's parasitics)         r17         r18         r19
====================================  ==========  ==========  ==========
detailed placement                    -57.1 ps    n/a         -57.1 ps
tree and its repair                   0.0 ps      n/a         0.0 ps
                                      hold +13.5              hold +13.5
global route, before the hook         -82.8 ps    -82.8 ps    -82.8 ps
after the hook's slew repair          -59.4 ps    -59.4 ps    -59.4 ps
after the hook's timing repair        n/a         -20.5 ps    -20.5 ps
                                                  hold +13.7  hold +13.7
====================================  ==========  ==========  ==========

Detailed route ended with 0 violations. Extracted, at the slow, typical and
fast corners, the routed database had -19.5 ps of setup (0.15 ns in all) and
+6.3 ps of hold, where r17 had -45.5 ps and -21.2 ps. So the repair on the
final global routes closed the hold misses at the SRAM write data and the
scan input, and cut the setup miss to a size that threshold-voltage swaps
reach.

Timing ECO
----------

::

    eco_timing: before                       worst slack max -19.47  min 6.25  tns max -149.17
    eco_timing: attempt 1, 17 cells swapped, 0 of them on failing hold paths
    eco_timing: after threshold-voltage swaps  worst slack max 2.62  min 6.25  tns max 0.00
    eco_timing: hold pass 1, 0 endpoints under the margin, no cell to slow
    eco_apply: 17 cells swapped, 0 nets without wires

Seventeen cells took their SLVT twins (placement and port buffers, the
aligner's and the target check's buffers and one hold buffer), with every
wire kept. Setup and hold were met, so round 2 and its route did not run.

Sign-off
--------

``signoff run signoff/uoc.toml --record`` (signoff 1.6d, 16 minutes):

::

    PASS  slack        42 of 42 items passed, 204 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 954 s
    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack 2.6 ps and hold slack 6.2 ps, 46,299 endpoints timed; clock skew
65.8 ps and clock slew 57.8 ps as sign-off measures them; IR drop 0.62% on
VDD and 0.60% on VSS; 55.0 mW; DRC, LVS, equivalence, gate-level
simulation, crossings, coverage and mutants passed. Paths that touch the
SRAMs, and the power and drop, rest on the typical-only SRAM model, so they
are estimates. ``signoff.csv`` holds the figures of this run.

The project's own checks on the final database:

=====================  ==========================  ======
Check                  Result                      Limit
=====================  ==========================  ======
clock skew             72 ps                       80 ps
insertion delay        316 ps                      350 ps
SLVT share             18.8% of 59,910 cells       35%
scan shift             all 17 chains               pass
utilization            56.4%, fails                56%
view check, SS         0 of 2,676 figures out      5 ps or 2%
view check, FF         2 of 2,676 figures out      5 ps or 2%
supply feed points     unchanged                   pass
=====================  ==========================  ======

The two view-check figures at FF are output arcs that the Liberty gives
faster than the design (``ring_data_out`` max 217.1 ps against 222.3 ps,
``uq_uop[261]`` max 278.6 ps against 284.3 ps, 5.3 and 5.7 ps against the
5.0 and 5.7 ps allowed). Their cause was not traced.

Hold cells
----------

Utilization is the one target left. The tree stage's hold repair inserted
8,560 BUFx2 (RVT) at the 15 ps margin, 2.8% of the area. Traced on r19's
tree database to the pins that each chain of hold cells ends at, they sit
mostly on scan links (851 cells before ``u_miss_queue`` entry SI pins, 665
before ``next_line``, 488 before ``head_line``, 453 and 380 before the
aligner's read registers), then on the fill inputs (639 before
``beat_uop`` D pins) and the window queue's inputs (about 860), and 462
before SRAM write data. The tree stage starts hold repair at -68.7 ps on
``beat_uop``, whose registers are clocked behind clock gates about 40 ps
after the mean, against inputs whose minimum delay counts from the mean.

Among the kit's buffers HB4xp67 (RVT) gives the most delay per area at FF,
36.4 ps into 0.72 fF for 0.102 um2, against 15.1 ps for the 0.073 um2 of
BUFx2; the platform bars it with every other xp cell. On r19's tree
database with its 7,669 hold cells taken out (hold then -140.3 ps), repair
with HB4xp67 allowed met the 15 ps margin with 4,390 cells, where repair
with BUFx2 alone stopped on RSZ-0060 after 11,167. Commit fb05805 lets the
tree stage's and the global-route hook's hold repair use it, and run r20
rebuilds from r19's placement with it.

r20: hold repair with HB4xp67
=============================

Run r20 is r19 with one change, the hold cell (commit fb05805). It started
from r19's placement (the same scripts and inputs to that stage) and ran
``make cts route`` at fb05805, then ``make eco-timing final views``,
sign-off and the project's own checks at e341eb4, on eight threads in work
folder r20, beside the ECO revision's route.

Among the kit's buffers HB4xp67 (RVT) gives the most delay per area at FF,
36.4 ps into 0.72 fF for 0.102 um2, against 15.1 ps for the 0.073 um2 of
BUFx2 (1.7 times as much). The platform bars it with every other xp cell.
The tree stage's hold repair and the global-route hook's now may use it,
and only they.

==================================  ==============  ==============
Figure                              r19             r20
==================================  ==============  ==============
hold cells after the tree           8,560 BUFx2     5,622, most HB4xp67
cell area after the tree            8,529.3 um2     8,478.9 um2
global route, before the hook       -82.8 ps        -30.0 ps
after the hook's timing repair      -20.5 ps        -2.8 ps
                                    hold +13.7      hold +14.6
detailed route                      41 min, 0       53 min, 0
extracted, three corners            -19.5 ps        -29.0 ps
                                    hold +6.3       hold +1.3
timing ECO swaps                    17, +2.6 ps     70, +3.0 ps
cell area, final                    8,820.1 um2     8,720.6 um2
utilization                         56.4%           56.1%
==================================  ==============  ==============

The count of hold cells fell by a third but their area by a tenth, because
an endpoint that needs a few picoseconds still takes a whole cell, and
HB4xp67 is 1.4 times the size of BUFx2. Utilization came down by 0.3
points and still misses 56%. Global route started much closer to its goal
(-30.0 ps before the hook against -82.8 ps), but extraction found setup
worse than r19's, and the ECO needed 70 swaps.

``signoff run signoff/uoc.toml --record`` on r20's final database gave
SIGNOFF FAIL (26 passed). Slack passed (42 of 42), as did DRC, LVS, IR
drop, power, equivalence and gate-level simulation. Slew failed on data
and clock pins:

::

    FAIL  electrical   7 of 13 items passed, 243 s
            fail slew/func/SS: 9 pins over; worst place13430/A 0.7322 ns (at most 0.32), place13436/A 0.4698 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1004 s
            fail slew/func/TT: 63.282 ps (at most 60), u_aligner/uq_br_valid[1]$_SDFF_PN0_/CLK; 4 of 9661 pins over
    SIGNOFF FAIL uoc (not signed off): 26 passed; failed: clocks, electrical

The long net into ``place13430`` and the clock leaf at ``uq_br_valid[1]`` were not traced. The project's own checks
gave skew 80 ps (at the limit), insertion 323 ps, SLVT 19.8%, the scan
shift through all chains, utilization 56.1% (missed), and view-check
misses at FF.

Since r20 still misses utilization and failed sign-off where r19 passed,
the change was taken out again (2282617), so that the committed flow
rebuilds r19. Its ``signoff.csv`` row was not kept.

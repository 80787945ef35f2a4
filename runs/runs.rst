Runs
====

Every run that decided something, newest last. Slack is at the slow corner
in the ``func`` constraints of the flow; "placed" figures use placement
parasitics and ideal clocks. Hold, overflow and DRC are given once a run
reaches the tree, global route and detailed route.

===  =======  ==========================  ========  ========  =========  =========  ===  =====  ===========================
Run  Commit   Stage reached               WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC  Cells  Area (um2, cells and SRAMs)
===  =======  ==========================  ========  ========  =========  =========  ===  =====  ===========================
r01  7a4b106  synthesis, 4 ways           -39.6     -14.6     n/a        n/a        n/a  45227  19753
r02  7a4b106  synthesis, 5 ways           n/a       n/a       n/a        n/a        n/a  52222  25267
r03  7a4b106  global placement, 4 ways    -373.7    -530.9    n/a        n/a        n/a  50192  n/a
r04  73a480e  detailed placement          -76.6     -2.93     n/a        n/a        n/a  45613  21538
r05  73a480e  r04 after setup repair      +0.3      0.00      n/a        n/a        n/a  45613  21538
r06  7a4b106  clock tree, trial           -539      n/a       -146.7     n/a        n/a  n/a    n/a
r07  7a4b106  global route, trial         n/a       n/a       n/a        17 to 354  n/a  n/a    n/a
r08  16f9b28  detailed placement          -53.8     -3.79     n/a        n/a        n/a  45613  21477
r09  16f9b28  clock tree, repair stopped  -79.8     -5.66     n/a        n/a        n/a  n/a    21642
r10  16f9b28  parity in stage R, trial    -98.8     -3.07     n/a        n/a        n/a  45980  n/a
r11  b7e7d37  detailed placement          -128.4    -8.99     n/a        n/a        n/a  49684  21688
r11  b7e7d37  clock tree, hold stopped    -66.5     -3.79     -75.7      n/a        n/a  n/a    n/a
r12  5ff3bdc  detailed placement          -28.6     -0.23     n/a        n/a        n/a  47497  21541
r12  5ff3bdc  clock tree and repair       -17.8     -0.10     -39.9      n/a        n/a  n/a    n/a
r12  5ff3bdc  global route and repair     -0.8      -0.00     +20.0      0          n/a  62905  n/a
r12  5ff3bdc  detailed route, stopped     n/a       n/a       n/a        0          574  62905  n/a
r12  5ff3bdc  routed, GDS and sign-off    -32.9     -0.55     +2.2       0          0    62905  22953
r13  3d2b0cb  detailed placement          -30.6     -0.28     n/a        n/a        n/a  n/a    21541
r13  3d2b0cb  clock tree and repair       0.0       0.00      -9.6       n/a        n/a  n/a    n/a
r13  3d2b0cb  global route and repair     +1.8      0.00      +14.7      0          n/a  n/a    n/a
r13  3d2b0cb  detailed route, extracted   -19.2     -0.19     +2.7       0          0    n/a    n/a
r14  8256d08  detailed placement          -77.4     -2.77     n/a        n/a        n/a  n/a    21590
r14  56138dc  clock tree and repair       -62.8     -1.35     -10.8      n/a        n/a  n/a    n/a
r14  56138dc  global route and repair     -3.2      -0.01     +20.0      0          n/a  n/a    n/a
r14  fbea212  detailed route, extracted   -31.6     -0.26     +10.3      0          0    60013  23021
r14  f11b939  timing ECO swaps, unrouted  -23.0     -0.20     +10.3      n/a        n/a  60013  n/a
r15  96551e9  clock tree and repair       -62.8     -1.35     -41.5      n/a        n/a  n/a    n/a
r15  96551e9  global route and repair     -21.4     -0.33     +20.0      0          n/a  n/a    23115
r16  334ddce  clock tree and repair       -76.5     -2.11     -29.4      n/a        n/a  n/a    n/a
r16  334ddce  global route and repair     -13.7     -0.12     +20.0      0          n/a  n/a    23056
r17  bc75895  detailed placement          -57.1     -2.39     n/a        n/a        n/a  n/a    21570
r17  3010379  clock tree and repair       0.0       0.00      +13.5      n/a        n/a  n/a    21885
r17  0a56f63  global route and repair     -59.4     n/a       -14.6      0          n/a  n/a    22716
r17  4537458  detailed route, extracted   -45.5     -0.63     -21.2      0          0    59541  22796
r17  526a65b  timing ECO swaps, unrouted  -11.1     -0.03     -21.2      n/a        n/a  59541  n/a
r18  526a65b  global route and repair     -20.5     n/a       +13.7      n/a        n/a  n/a    n/a
r19  fd62b5d  detailed placement          -57.1     -2.39     n/a        n/a        n/a  53589  21570
r19  fd62b5d  clock tree and repair       0.0       0.00      +13.5      n/a        n/a  n/a    21885
r19  fd62b5d  global route and repair     -20.5     n/a       +13.7      0          n/a  n/a    n/a
r19  fd62b5d  detailed route, extracted   -19.5     -0.15     +6.3       0          0    n/a    n/a
r19  340c9a5  timing ECO, signed off      +2.6      0.00      +6.2       0          0    59910  22825
r19  0624de4  ECO revision, routed        -75.3     -0.41     +6.1       0          0    59910  n/a
r20  fb05805  clock tree and repair       0.0       0.00      +14.3      n/a        n/a  n/a    n/a
r20  fb05805  global route and repair     -2.8      n/a       +14.6      0          n/a  n/a    n/a
r20  fb05805  detailed route, extracted   -29.0     -0.08     +1.3       0          0    n/a    n/a
r20  e341eb4  timing ECO, sign-off        +3.0      0.00      +1.3       0          0    n/a    22725
r21  4f3dbb4  timing ECO, signed off      +2.6      0.00      +6.2       0          0    59910  22825
r22  4f3dbb4  ECO revision, routed        -239.7    -33.93    +1.3       0          0    n/a    n/a
r23  26a2758  ECO revision, routed        -1100.6   -39.44    +6.1       0          0    n/a    n/a
r21  8307bc0  ECO revision, routed        -181.9    -18.74    +3.7       0          0    n/a    n/a
r24  16128fa  ECO revision, routed        -36.7     -0.22     +5.7       0          0    n/a    n/a
r24  16128fa  ECO revision, timing ECO    +0.3      0.00      +5.7       0          0    n/a    n/a
r25  10678e7  ECO slew repair, round 1    -22.3     -0.11     +4.8       0          0    n/a    n/a
r25  10678e7  ECO round 1, sign-off       +2.7      0.00      +4.8       0          0    n/a    n/a
r25  10678e7  ECO slew repair, round 2    +2.6      0.00      +4.6       0          0    n/a    n/a
r25  67635da  ECO slew swaps, signed off  +2.6      0.00      +4.6       0          0    n/a    22952
r26  5f5e15c  ECO slew swaps, signed off  +2.6      0.00      +4.6       0          0    n/a    22952
r27  2ee3e23  global route and repair     +0.5      0.00      +15.0      0          n/a  n/a    n/a
r27  2ee3e23  timing ECO, sign-off        +0.5      0.00      +5.3       0          0    59598  22780
r28  0d2ebc2  ECO revision, one command    +2.6      0.00      +4.6       0          0    n/a    22952
r29  245b56a  global route, stopped       n/a       n/a       n/a        3 GCells   n/a  n/a    n/a
r30  3c9fc4a  global route and repair     -19.4     n/a       +9.2       0          n/a  n/a    n/a
r30  3c9fc4a  detailed route, extracted   -25.5     n/a       -4.6       0          0    n/a    n/a
r30  3c9fc4a  timing ECO, signed off      +0.6      0.00      +4.0       0          0    59947  n/a
r32  836798f  global route and repair     -24.5     n/a       +8.0       0          n/a  n/a    n/a
r33  c556b6b  global route and repair     -24.5     n/a       +8.0       0          n/a  n/a    n/a
r33  c556b6b  detailed route, extracted   -19.1     -0.47     +2.5       0          0    n/a    n/a
r33  c556b6b  timing ECO, sign-off        -20.3     -0.31     +4.8       0          0    59994  n/a
r34  f8b3a82  timing ECO, sign-off        -170.1    -1.52     +6.0       0          0    60006  n/a
r35  d3eaced  global route and repair     -47.2     n/a       +7.7       0          n/a  n/a    n/a
r35  d3eaced  detailed route, extracted   -8.7      -0.04     +0.3       0          0    n/a    n/a
r35  d3eaced  timing ECO, signed off      +1.5      0.00      +5.8       0          0    60200  n/a
r36  bf49c7d  global route and repair     -6.3      n/a       +11.5      0          n/a  n/a    n/a
r36  bf49c7d  detailed route, extracted   -17.6     -0.08     +0.0       0          0    n/a    n/a
r36  bf49c7d  timing ECO, sign-off        -5.0      -0.01     +6.3       0          0    60210  n/a
r37  1ca9dfd  timing ECO pass 2, signed   +4.4      0.00      +6.3       0          0    60210  n/a
r38  8550515  ECO revision, sign-off      +3.8      0.00      +3.4       0          0    n/a    n/a
r40  d08bb4b  global route and repair     -6.3      n/a       +11.5      0          n/a  n/a    n/a
r40  d08bb4b  detailed route, extracted   -17.6     -0.08     +0.0       0          0    n/a    n/a
r40  d08bb4b  timing ECO pass 2, signed   +4.4      0.00      +6.3       0          0    60210  n/a
r40  1babada  ECO revision, signed off    +3.0      0.00      +5.4       0          0    61231  n/a
r41  c5985d9  detailed placement          -238.5    -2.81     n/a        n/a        n/a  n/a    n/a
r42  b56cd0d  detailed placement          -155.8    -6.80     n/a        n/a        n/a  n/a    n/a
r42  b56cd0d  clock tree and repair       -39.3     n/a       +15.0      n/a        n/a  n/a    n/a
r42  b56cd0d  global route and repair     -37.8     n/a       +14.5      0          n/a  n/a    n/a
r42  b56cd0d  detailed route, extracted   -19.4     -0.27     -2.1       0          0    n/a    n/a
r42  b56cd0d  timing ECO swaps            -13.1     -0.05     -2.1       0          0    n/a    n/a
r42  b56cd0d  timing ECO round 2, final   -26.9     -0.15     -2.4       0          0    n/a    n/a
r43  b56cd0d  clock tree and repair       -55.2     n/a       +11.4      n/a        n/a  n/a    n/a
r43  b56cd0d  global route, GRT-0116      n/a       n/a       -10.5      left       n/a  n/a    n/a
r44  3ecf723  detailed placement          -164.1    -6.97     n/a        n/a        n/a  n/a    n/a
r44  3ecf723  global route, slew rounds   -62.7     n/a       +9.2       0          n/a  n/a    n/a
r45  3ecf723  clock tree and repair       -26.1     n/a       +13.7      n/a        n/a  n/a    n/a
r45  3ecf723  global route and repair     -1.2      n/a       +14.2      0          n/a  n/a    n/a
r45  3ecf723  detailed route, extracted   -52.4     -0.37     +2.4       0          0    n/a    n/a
r45  3ecf723  timing ECO swaps, lost      -7.7      n/a       n/a        0          0    n/a    n/a
r46  85132b4  timing ECO swaps            -7.7      n/a       +2.4       0          0    n/a    n/a
r46  85132b4  timing ECO round 2 route    n/a       n/a       n/a        0          285  n/a    n/a
r47  113f491  round 2 route, whole block  n/a       n/a       n/a        0          0    n/a    n/a
r47  113f491  timing ECO pass 2 swaps     -1.7      -0.00     +5.8       0          0    n/a    n/a
r47  113f491  final stage, signed off     +2.2      0.00      +3.5       0          0    60224  n/a
r47  fc7d867  clock skew ECO, signed off  +2.2      0.00      +3.5       0          0    60224  n/a
r47  fc7d867  ECO rev. first route, ext.  -11.2     -0.04     +2.7       0          0    n/a    n/a
r47  fc7d867  ECO rev. timing ECO swaps   +0.4      n/a       +3.7       0          0    n/a    n/a
r47  fc7d867  ECO rev. 2nd timing ECO     +9.1      n/a       +3.3       0          0    n/a    n/a
r47  fc7d867  ECO rev. final, signed off  +9.0      0.00      +3.2       0          0    61143  n/a
===  =======  ==========================  ========  ========  =========  =========  ===  =====  ===========================

The main figures of the last whole sign-off run of each configuration are
kept in ``signoff.csv``, which ``signoff run ... --record`` writes: rows
``uoc`` from ``signoff/uoc.toml`` on run r47's final database after the
clock skew ECO (work folder r47, SIGNOFF PASS, RTL 3ecf723; release 1.0's
rows were those of r19), rows ``uoc_eco`` from ``signoff/uoc_eco.toml`` on run r47's ECO revision
(work folder r47, SIGNOFF PASS; release 1.0's were those of r25).

Cells are standard cells of the synthesized netlist (r01, r02, r04) or of the
placed design without taps (r03). Slack of r01 is the floorplan-stage
estimate without wires, and r03 is before any repair.

Each run that decided something has a short record in this folder: r01 and
r02 (trial synthesis and the way count), the restructure for timing (r04),
r04 and r05 (placement), r06 and r07 (clock tree and global route on a trial
placement), r09 (clock tree on the committed flow), r10 (parity checked
in stage R, first tried), r11 (clock gates at the leaves), r12 (the first
full pass), r13 (scan-enable groups, clock-port buffers and hold cells, and
the cause of the timing ECO's failed route), r14 (the frozen RTL: routed,
its timing ECO, own checks and sign-off), r15 with r16 (the one command
to global route, and a tree balanced by the registers, not kept) and r17
(the fixed outline, the ring's tree, slew on the final global routes, the
timing ECO without a route, and the views without driving cells, with r18's
global route in the same record) and r19 (the base rebuilt from an empty
folder, its timing ECO and SIGNOFF PASS, and the hold cells), with the ECO
revision on r19's base in a record of its own) and r20 (hold repair with
HB4xp67, not kept), and r21 (``make signoff`` as one command from a clean
clone, and the ECO revision's port buffers with the three routes r22, r23
and r21's own, and r24, the revision on the full constraints), and r25
(the ECO revision's slew repair on its routed extraction, its slew swaps and
SIGNOFF PASS, with r26, which repeats r25's stages with the committed
Makefile from a clean clone, in the same record), and r27 (the base's
output buffers beside their pins, which cured the view check and failed
sign-off on slew, not kept), and r29 and r30 (the base's slew after the
global route and its far clock sinks, on the branch
``base-output-buffers``), and r31 and r32 (the same fix written again on
main behind ``UOC_BASE_SLEW_FIX``, r32 not ended), and r33 to r35 (the
base with the fix on from one command, its setup misses at the
read-register gate copies' enable pins, and the two changes tried for
them), and r36 to r39 (the base with the fix on from one command again,
the timing ECO's second pass that r37 added, and the ECO revision on
r35's base, r38, which failed on the 3% limit and slew after its routes had
lost their guides; r39 was stopped by a restart of the machine), and r40
(both revisions with the fix on, from one ``make signoff`` from an empty
folder, with the ECO routes' guides kept), and r41 to r47 (the base on the
RTL whose handshake outputs fall at the assertion of ``rst_n``; r45's
folder was lost with a restart of the machine, and r47 is the base signed
off on it, with the clock skew ECO, and the ECO revision on r47's base
resumed after a session's end).

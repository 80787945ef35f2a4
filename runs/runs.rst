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
===  =======  ==========================  ========  ========  =========  =========  ===  =====  ===========================

Cells are standard cells of the synthesized netlist (r01, r02, r04) or of the
placed design without taps (r03). Slack of r01 is the floorplan-stage
estimate without wires, and r03 is before any repair.

Each run that decided something has a short record in this folder: r01 and
r02 (trial synthesis and the way count), the restructure for timing (r04),
r04 and r05 (placement), r06 and r07 (clock tree and global route on a trial
placement), r09 (clock tree on the committed flow) and r10 (parity checked
in stage R, tried and not taken).

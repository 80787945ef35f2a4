r04: restructure of the line builder and stage C
================================================

Cause
-----

r03 showed two structural faults (see the record of r01 and r02). The line
builder merged the victim, the tag row and the pseudo-LRU state in the cycle
of the SRAM write, and array control arbitrated its request in the same
cycle. Stage C read the window from one register in the window queue, placed
in the west band, which fanned out to the compare of every way.

Fix
---

* The line builder merges the oldest buffered line a cycle ahead into a write
  register, so every SRAM request comes from flops. A write from the line
  clear or the reset sweep to the set during the merge stops the write and
  forces a new merge. The cut decisions are computed in parallel for each
  possible line start. A line is now written at the end of t+3.
* The tag compare and the target check keep their own registered copies of
  the stage C window. The configuration freeze is a register, lines 2 and 3
  are selected by held hit vectors and a one-hot line phase, and every slot
  check is computed per way before the hit vector selects it.

The latencies at the pins are unchanged (redirect in cycle 4, line k in
cycle 3+k) and the bench passes.

Result
------

==========================================  ================  ===============
Path group, after global placement          r03 (ps)          after (ps)
==========================================  ================  ===============
line builder, worst endpoint                -275.4            +2.6
line builder to the SRAM pins               -373.7            +459 or more
redirect loop to the SRAM address pins      -160 to -240      -76
stage C to the output registers             -240.5            +4
==========================================  ================  ===============

These figures come from trial runs of the two changes before they were
merged, without repair. The merged RTL is r04.

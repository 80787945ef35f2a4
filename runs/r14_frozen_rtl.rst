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

Not done
--------

Detailed route, the timing ECO, the views, the own checks and sign-off of
r14 were still running or waiting when this record was written.

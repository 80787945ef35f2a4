r01 and r02: trial synthesis and the way count
==============================================

The first synthesis of the full RTL at 4 ways (commit 7a4b106, hierarchical,
LVT first with RVT and SLVT, no adder map, inferred clock gates) gave 45,227
standard cells, of which 8,979 are flops and 34 clock gates, in 19,753 um2
with the nine SRAMs. The same RTL at 5 ways gave 52,222 cells in 25,267 um2.

====  ======  ==========  =======================
Ways  Cells   Area (um2)  Placed cells, estimated
====  ======  ==========  =======================
4     45,227  19,753      50,192 (r03, measured)
5     52,222  25,267      57,000 to 58,000
====  ======  ==========  =======================

Four ways come nearest 50,000 placed cells, so ``WAYS`` stays 4 and the
block keeps nine SRAMs.

At the floorplan stage the worst slack was -39.6 ps (TNS -14.6 ns), all of
it inside the line builder. r03 took the same netlist through global
placement, where the unrepaired worst slack was -373.7 ps (TNS -530.9 ns):

=======================================================  ==========
Path group (r03, before repair)                          Worst (ps)
=======================================================  ==========
line builder to the data SRAMs' ``we_in`` and ``ce_in``  -373.7
line builder to the tag SRAM's write data                -335.6
line builder, internal (2,064 endpoints)                 -275.4
stage C to the output registers (505 endpoints)          -240.5
redirect loop to a data SRAM's ``addr_in``               -160.0
=======================================================  ==========

The line builder's requests reached the SRAM pins through its merge and the
array control's arbitration in the same cycle, and the stage C window
register fanned out from the west band to every way's compare through four
placement buffers (443 ps before the first compare gate). Both are RTL
structure, not flow settings, and were changed in r04.

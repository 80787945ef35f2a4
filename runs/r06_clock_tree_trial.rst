r06 and r07: clock tree and global route on a trial placement
=============================================================

The stages after placement (``flow/route.mk``) were first tried on a trial
placement of commit 7a4b106 (56,520 instances, 8,944 registers and 35 clock
gates on ``clk``, 9 SRAMs), 8 threads. The tree used LVT ``BUFx12`` alone,
clusters of 30 sinks within 60 um, the tree wire at M5's resistance, the SRAM
clock pins taken off before the tree and hung on the register tree after it,
and a buffer just inside the ``clk`` pin.

==========================================  ==============  ==========
Figure at SS, placement parasitics          Measured        Target
==========================================  ==============  ==========
register clock arrival                      342 to 434 ps
skew over registers and SRAM clock pins     92 to 154 ps    80 ps
insertion delay                             434 to 490 ps   350 ps
setup after the tree, before repair         -539 ps
hold after the tree, before repair          -146.7 ps
==========================================  ==============  ==========

Cause. The clock gates sit on their own top tree about 180 ps ahead of the
registers, with three or four levels below each gate, and the 137 ungated
registers get delay chains to match the gated trees. This costs insertion
delay, and every enable of a clock gate loses the depth of the tree below
it: the worst setup endpoints after the tree were clock-gate enables. Hold
repair found 10,292 failing endpoints (TNS -132.7 ns), mostly scan inputs
between flops of different subtrees in the line builder; about 5,980 hold
buffers (+2.8% area) took it to -57 ps before the run was stopped. Setup
repair stopped near -320 ps after 240 iterations.

r07, global route of the same tree without repair, still had overflow after
its extra iterations (354 at 5, 103 at 10, 17 at 15, 24 at 20) and was
stopped. The overflow is mostly horizontal, between x = 109 and 130 um around
the tag column, on the read data of the B SRAMs, the tag read data, the write
data and the stage C hold.

Nothing after global route was run. The next steps are the clock gates'
place in the tree (gates cloned or split toward their registers so that
their enables keep the cycle), scan chains ordered by clock subtree, and the
way select split per pair channel so that the select traffic across the tag
column halves.

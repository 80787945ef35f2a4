r09: clock tree and repair on the committed flow
================================================

Commit 16f9b28 from an empty work folder through the clock tree and its
repair, ``make cts NUM_CORES=8``. Placement (r08) ended at -53.8 ps (TNS
-3.79 ns) with 47,470 cells, 21% SLVT and 53% utilization.

The tree builder found 44 clock nets: the root of ``clk`` with 39 sinks that
it treats as macros (the clock gates, the SRAM pins having been taken off by
``cts_pre.tcl``), ``clk_regs`` with 736 ungated registers, and one net below
each clock gate, the largest with 789, 691 and 570 registers in the line
builder and 252 to 267 in the aligner and the miss queue. The gates are thus
driven from the top of the tree, two to three buffer levels above their
registers.

==============================================  =============  ========
Figure at SS, placement parasitics              r09            Target
==============================================  =============  ========
mean register clock arrival                     421.0 ps       350 ps
SRAM clock pins after hanging                   342.9 to       within
                                                509.8 ps       80 ps
setup after the tree, before repair             -284.7 ps
setup after 650 rounds of repair                -79.8 ps
violating endpoints                             413
==============================================  =============  ========

::

    cts_post: mean register clock arrival 421.0 ps over 9621 pins
    cts_post: g_way\[2\].u_data_a/u_ram/clk fed from clknet_leaf_4_clk_regs, arrives at 508.5 ps, mean 421.0 ps
    cts_post: g_way\[2\].u_data_b/u_ram/clk fed from u_aligner/delaynet_8_clk, arrives at 342.9 ps, mean 421.0 ps
         0* |  ... | -284.656 | -353904.3 | -23294.1 | 413 | u_aligner/g_read\[2\].u_gate_b/u_icg/ENA
       650* |  ... |  -79.827 |  -55389.8 |  -5661.5 | 413 | u_aligner/g_read\[2\].u_gate_b/u_icg/ENA

Causes
------

* The worst endpoints are the enables of the read-register clock gates
  (``u_aligner/g_read[*].u_gate_*``) and of the large inferred gates of the
  line builder. Each gate is clocked about 200 ps before its registers, and
  its enable comes from the stage C hold decision or the line builder's
  buffer control late in the cycle.
* The scan enable's paths to the SE pins of flops and gates are among the
  violators. The flow's SDC leaves ``scan_en`` free so that shift paths get
  hold repair, which also times it at the functional period; sign-off holds
  it by case analysis in ``func`` and times it at 10 ns in ``shift``. The
  repair spent effort on paths that sign-off does not have.
* The hanging of the SRAM clock pins picks an existing net by its estimated
  arrival, and missed the register mean by up to 88 ps.

The repair was stopped before it ended, so hold repair, the tree's trunk
rule and the stage's own report were not reached in this run, and nothing
after the tree ran. Next steps: clock gates cloned toward their registers or
the gated nets balanced so that a gate sits one level above them; a
flow-only constraint that gives ``scan_en`` the shift period; the SRAM clock
buffers sized and placed from measured arrivals; then global route.

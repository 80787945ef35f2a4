r19 ECO revision: the micro-op bus moved east, routed with the whole block
===========================================================================

The ECO revision ran on r19's final database (``make eco`` at commit
0624de4, work folder r19). It moved the 545 ``uq_`` pins on M5 east by
127.296 um in their order and retimed the port paths with the revision's
budgets (``pw_`` 590 ps in and out, ``redir_`` 620 ps out). Its repair, on
placement parasitics, changed no cell.

A first try with the route in the ECO's own session (the scripts of
e341eb4 and earlier) stopped in its second iteration with DRT-1231 at
``u_miss_queue/entry_row[5][127]/SI``, a pin that the ECO had not touched,
and the next attempt in that session found 62,774 nets without wires or
guides and stopped with FLW-125. So the route now runs in sessions of its
own and routes every signal net on the base's guides, with the clock nets'
wires kept: 61,575 nets in 54 minutes beside another eight-thread route,
0 violations.

Port slack at SS (``eco/port_slack.tcl``: before and after on extracted
parasitics, "moved" on placement parasitics after the pins moved):

===========  ========  ========  ========
Ports        before    moved     after
===========  ========  ========  ========
uq\_ out     +346.2    +223.7    -53.0
pw\_ in      +62.6     +107.5    +51.8
redir\_ out  +199.4    +120.3    +183.4
===========  ========  ========  ========

The instance count against the base: 0 of 65,482 cells touched, limit
1,964 (3%). The count fails on a copy with 4% of the cells moved (2,620).
Clock skew 71 ps and insertion 319 ps by the project's own check.

``signoff run signoff/uoc_eco.toml`` (signoff 1.6d, 22 minutes):

::

    FAIL  electrical   11 of 13 items passed, 301 s
            fail slew/func/SS: 214 pins over; worst output1325/Y 0.529 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 311 s
            fail setup/func/SS: -0.011247 ns, u_aligner/g_read[2].read_b[154]$_DFF_P_/QN to g_way[3].u_data_a/u_ram/addr_in[4]; 16 of 22426 endpoints miss
            fail output_setup/func/SS: -0.075267 ns, u_aligner/uq_uop[66]$_DFF_P_/QN to uq_uop[66]; 8 of 725 endpoints miss
    PASS  frozen       5 of 5 items passed, 345 s
    SIGNOFF FAIL uoc_eco (not signed off): 27 passed; failed: slack, electrical, record

The record check failed because the target ran without ``--record``,
which it now passes. DRC, LVS, IR drop, power, equivalence, gate-level
simulation and the frozen check (clock tree, outline and pins, with the
``uq_`` pins excepted) passed.

Cause
-----

The output buffers of the ``uq_`` ports stayed where the old pins were. In
the worst path the BUFx2 ``output1325`` sits at x = 56 um and its pin at
x = 183 um, and drives 81.5 fF of routed wire, a slew of 1,182 ps at the pin
and 385 ps of wire delay. The repair on placement parasitics saw +223.7 ps
and no slew miss. The revision needs its port buffers moved to the new
pins, and repair on the routed or globally routed wires. The internal setup
miss comes from the whole-block route, which made 898,720 um of wire
against the base's 792,812 um. The timing ECO's swaps have not run on the
revision.

The revision's views were written. Its view check fails at five ``uq_``
outputs at FF (Liberty up to 17.7 ps faster than the design), the same
limit of the model as in the base on long port wires, made larger by these
wires. The placement-target check did not run on this revision, since it
read the placed database's name, now mended (482f5bb). Run by hand on the
revision's final database, it found the ``uq_`` pins on the east half and
failed only on the base's utilization (56.4%).

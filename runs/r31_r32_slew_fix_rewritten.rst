r31 and r32: the base slew fix rewritten on main, behind a switch
=================================================================

The branch ``base-output-buffers`` (records r29 and r30) was lost with its
work folder between sessions, and with it the build of r30 and its ECO
revision, which had not ended. Its changes were written again from the
r29 and r30 record and landed on main at 836798f behind the make variable
``UOC_BASE_SLEW_FIX`` (off by default), so that ``make signoff`` on main
still builds the base on record (r19, r21), on which the ECO revision on
record (r25, r28) was built. With ``UOC_BASE_SLEW_FIX=1`` the flow moves
the output buffers beside their pins before the global route
(``global_route_stage_pre.tcl``, ``output_buffers.tcl``), gives a clock
leaf's registers over 35 um from its driver a BUFx12 of their own
(``cts_post.tcl``), repairs slew after the global route's last incremental
route at most three times (``global_route_post.tcl``) and skips the
stage's stock repair (``SKIP_INCREMENTAL_REPAIR``).

r31 (work folder r31, build folder ``/var/cache/uoc-r31``) is ``make
signoff`` in a clean clone of 462999d, started at 14:13 UTC on 8 threads.
Its placement (``3_place.odb``) was copied into r32. It had not ended when
this record was written (detailed routing of the base at 17:13 UTC), so
none of its figures is given here.

r32 (work folder r32, a clean clone of 836798f, build folder
``/var/cache/uoc-r32``) started at 15:32 UTC from r31's placement with
``make cts route eco-timing final views UOC_BASE_SLEW_FIX=1`` on 8
threads. Read from its logs at 17:13 UTC:

* tree stage: the same three leaves split as in r29 (4 registers of
  ``clknet_leaf_20_clk_regs``, 1 of ``clknet_leaf_4_clk_regs``, 2 of
  ``clknet_leaf_25_clk_regs``), 139 early-register buffers and register
  arrivals of 262.2 to 327.6 ps, as in r29;
* global route: 125 output buffers moved, the farthest output driver then
  19.8 um from its pin; the slew rounds found 21 pins over the limit (r30:
  3) and none after one round; the stage ended without overflow, with
  -24.5 ps of setup and +8.0 ps of hold on the flow's parasitics (r30:
  -19.4 ps and +9.2 ps);
* detailed routing was running (2,833 violations at 90% of its first
  pass).

Not run or not ended: r32's routing, timing ECO, final stage, views and
every check and sign-off; the ECO revision on this base. A base with the
fix on and its ECO revision take about 2.5 and 3.5 hours one after the
other, which did not fit in what was left of the session after the work
folder had to be rebuilt.

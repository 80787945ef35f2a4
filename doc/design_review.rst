Design review
=============

The plan of the micro-op cache, which has since become the *Micro-op cache
specification*, was reviewed before any design work. The reviewers had no part
in writing it and saw only the requirements and the plan. They worked in three
separate passes, on ordinary operation, on limits, errors and mode changes,
and on the budgets.

Each finding was shown on a concrete failing case, and a finding reached in
two passes is listed once. The fixes are part of the *Micro-op cache
specification* and the *Micro-op cache interface*. Directed cases of the
testbench carry the id of the finding that they cover.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A window that needs two lines is in stage C while the read of the next
       window lands in the read registers. Line 2 is then taken from the next
       window's set, where a line with the same tag and start offset hits, or
       the window ends as a false partial hit.
     - The read registers are held through their clock gates while stage C
       works through the lines of a window. Younger windows are issued again
       from the window queue, which keeps a window until it leaves stage C.
     - Directed case DR-1: back-to-back two-line windows in consecutive sets
       with equal tags and matching start offsets, checked against the
       reference model, with no partial hit expected.
   * - DR-2
     - serious
     - A three-line window with an unpredicted jump in line 3 has its redirect
       at the pins in cycle 6 and line 3 in cycle 7, past the limits of 5 and
       6 cycles.
     - Stage C resolves the redirect of all three lines in its first cycle from
       per-way checks, and loads the output registers itself, so the lines
       leave in cycles 4, 5 and 6. The limits apply to a window that finds no
       older window in the unit and credits available.
     - Directed case DR-2, and the workload run with
       ``bench_redirect_latency_max`` at most 5 and ``bench_hit_latency_max``
       at most 6.
   * - DR-3
     - serious
     - A window is predicted taken at an offset where no branch ends, and the
       line holds a direct jump after that offset. The whole line is delivered
       past the jump and the redirect goes to the line end plus one.
     - When no branch ends at the predicted end, the first unconditional
       direct branch of the line raises cause 1 to its stored target. Cause 0
       applies only to a line without one.
     - Directed case DR-3: cause 1, the stored target, and delivery through
       the jump.
   * - DR-4
     - serious
     - Miss A, hit B, miss C. B waits for the end of A's fill while C is sent
       to legacy decode, so the micro-op queue receives A, C, B.
     - Windows leave stage C in order and misses are sent from stage C. A hit
       waits in stage C for the ``fill_last`` of every older miss.
     - Directed case DR-4: miss, hit, miss streams with a legacy decode model
       that writes the micro-op queue model after a delay, and with credits
       withheld. Program order is checked across both writers.
   * - DR-5
     - serious
     - A redirect raised by a window held in stage C (an older miss
       outstanding, or no credit) pre-reads the target set into the read
       registers that the held window still needs.
     - No pre-read is made while stage C holds.
     - Directed case DR-5: a miss, then hits, then an unpredicted jump, with a
       legacy decode latency of 10 cycles or more and credits withheld. The
       delivered micro-ops are checked.
   * - DR-6
     - serious
     - A fill write to another set takes the pre-read cycle. The pre-read
       stays marked valid and the next window hits on the rows of a different
       set.
     - The pre-read counts only when every SRAM read its set in that cycle.
       Any write or other read, a configuration change or a flush cancels it.
     - Directed case DR-6 at the exact timing, random runs with fills
       overlapping redirects, and an assertion on the state of the pre-read.
   * - DR-7
     - serious
     - A parity error is refetched by a redirect. With redirects disabled the
       window is lost, in a two-line window line 1 is delivered twice, and a
       flipped target bit sends the predictor to a corrupt address.
     - Under invalidate a failing line delivers nothing and is invalidated,
       and the window from the start of that line is sent as a miss with no
       redirect. A slot that fails its parity takes no part in the redirect.
     - Directed case DR-7: errors injected through the SRAM model into line
       1, line 2 and a stored target, under each parity action, with
       redirects enabled and disabled.
   * - DR-8
     - serious
     - The configuration crosses by a toggle alone. A ring reset after an even
       number of updates, or a core reset with the toggle at 0, leaves the
       core on a configuration other than the ring's.
     - The ring sends its defaults as an update after its reset. The core
       requests the configuration after its reset and keeps ``pw_ready`` low
       until it arrives. The core loads its configuration register on a
       change of the toggle, and once after a core reset, from the shadow as
       held, when the toggle is 1.
     - Directed case DR-8: a ring reset alone after an odd and after an even
       number of updates in mid-traffic, and a core reset alone with a ring
       update during it. The crossings check of sign-off.
   * - DR-9
     - serious
     - After a flush, fills of flushed misses still arrive and are built into
       the next miss's line under its tag. Every later stream stays one window
       out of step.
     - Each miss carries an id that its fills return, and beats whose id is
       not outstanding are dropped. A flush retires every outstanding id and
       voids a redirect not yet at the pins.
     - Directed case DR-9: a flush with zero, one and two misses outstanding,
       and in the cycle in which a miss transfer completes. Stored lines are
       checked by later hits against the reference model.
   * - DR-10
     - serious
     - At 5 or 6 ways a fill rewrites only the tag SRAM that holds its way. A
       duplicate in the other SRAM survives, two ways hit after a way is
       enabled again, and the replacement state is never updated.
     - The two tag SRAMs form one 512-bit row, read and written together by
       every fill.
     - Directed case DR-10 at a way count above 4: disable a way, fill the
       same line into another, enable it again and look up (one way hits),
       and fill more lines than ways into one set (distinct victims). It does
       not apply at 4 ways, where one SRAM holds the row.
   * - DR-11
     - serious
     - At 6 ways the 14 SRAMs in two rows need about 300 um of width. At 1.6:1
       the utilization falls well below 56%, and at 56% the aspect grows to
       about 1.75:1.
     - The way count is 4 or 5, with way 4 facing the tag column. Six ways
       are taken only with a new outline and a new review.
     - The floorplan run at the chosen way count, and the floorplan check in
       CI of utilization and aspect (53.2% placed and 1.585:1 in run r12).
   * - DR-12
     - moderate
     - Under sustained fills of one-line windows, a tag read and a tag write
       for each line allow only 0.5 lines a cycle. Half the lines are dropped
       and lookups starve.
     - The tag row read when the window missed is kept with the miss and
       merged into the write. It is read again only after another write to
       that set, so a line costs one SRAM cycle.
     - Directed case DR-12: back-to-back one-beat misses, counting dropped
       lines and lookup cycles.
   * - DR-13
     - moderate
     - A core reset leaves the credit count at 0. The micro-op queue, which is
       reset too, never returns a credit and the first hit waits for ever.
     - The credit count resets to the depth of the micro-op queue
       (``UQ_DEPTH``).
     - Directed case DR-13: a core reset alone in mid-traffic, then a hit in
       the first cycle after ``pw_ready`` rises.
   * - DR-14
     - moderate
     - The victim rule picks a disabled way that holds the same line, and has
       no candidate when every way is disabled.
     - Victims are chosen among enabled ways only, and with none enabled no
       line is written.
     - Directed case DR-14, and an assertion that no SRAM write goes to a way
       disabled in the enables sampled for its line.
   * - DR-15
     - moderate
     - Hold delay for about 2,400 SRAM inputs, placed in the 15 um pin
       channels, fills them to 70 to 85% beside 2,084 M4 pins.
     - Hold delay for write data sits on the trunk before it branches to the
       four ways, and hold delay for the address on the queue-side inputs of
       the address multiplexer. The channels hold only read registers and
       select gates.
     - The placement run, with the density of each channel, the global-route
       overflow at the channel mouths and the count of hold cells recorded.
       Run r12 after global routing: channels at 26.7%, 21.7% (tag) and
       27.5% cell density with 522, 183 and 693 hold cells of 12,576 in all,
       and no overflow anywhere (``flow/check/channel_report.py``).

The budgets were also recomputed and showed no fault. The redirect loop runs
over about 190 um of wire, not 100 um, and its budget must include the SRAM
clock skew. Its estimate of about 800 ps stands against the bound derived in
the *Micro-op cache specification*, section "Redirect loop". The hit vector
runs over about 115 um. The pin move of the ECO revision touches about 545 to
1,090 cells against a limit near 1,500. The port budgets, the bit counts at 4
ways and the 4-way outline hold.

Second review of the plan
-------------------------

A second review of the plan, again from the requirements and the plan alone,
found six more cases. Each was then tried on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - serious
     - Legacy decode fills the micro-op queue through a run of misses while
       rename is stalled. The counter still shows the full depth, so a waiting
       hit is delivered into a full queue. A credit per micro-op would also
       cap delivery far below the throughput target.
     - Already so in the design, and now stated: one credit is one beat of up
       to six micro-ops, and the queue reserves ``UQ_DEPTH`` beats for the
       unit, which legacy decode never writes.
     - Directed case DR-16 (run ``order``): credits withheld through hits
       and misses whose fills arrive with no credit left.
   * - DR-17
     - serious
     - A window accepted while ``redir_valid`` is at the pins is from the old
       path. If the discard acts only on the queue in the decision cycle, it
       survives and delivers wrong-path micro-ops.
     - Already so in the design: ``pw_ready`` is low while ``redir_valid`` is
       high, and the discard includes the window accepted in the decision
       cycle. The predictor presents only new-path windows from the next
       cycle.
     - Directed case DR-17 (run ``order``), with the redirect in line 1 and
       in line 3.
   * - DR-18
     - serious
     - After a flush retires eight ids, a new miss reuses id 0 while an old
       beat with id 0 is still on its way, and the old micro-ops are stored
       under the new tag.
     - Already so in the design: legacy decode sends no beat of a flushed
       window later than 8 cycles after the flush, and ``miss_valid`` does
       not rise before the tenth cycle.
     - Directed case DR-18 (run ``flush``): stale beats of all eight retired
       ids up to 8 cycles after the flush, and ``miss_valid`` checked low
       until the tenth cycle after every flush in every run.
   * - DR-19
     - serious
     - A parity clear written from the held read registers after a fill has
       replaced the way puts the old tag back over the new data.
     - Already so in the design: the clear is dropped when any write has
       reached the set since the lookup read it.
     - Directed case DR-19 (run ``parity``).
   * - DR-20
     - serious
     - An instruction that crosses the window end leaves the rest of the
       window without an instruction of its own. A cause 0 redirect or a
       partial hit then asks legacy decode for an empty stream.
     - Fixed. A stream that stops before offset 31 at a crossing instruction
       ends with an empty beat, and its last line carries an end mark, so no
       further line is sought (*Micro-op cache interface*, section
       "Instructions that cross a window's end").
     - Run ``crossing``: crossing instructions that end at offsets 0 to 4 of
       the next window, empty streams, branches to a crossing instruction,
       cause 0 redirects past a marked line, flushes during an empty stream,
       a core reset in the middle of each, and crossing code in the workload
       and random runs.
   * - DR-21
     - moderate
     - A fill write that beats a lookup delays a window that meets the
       latency condition, so its redirect reaches the pins in cycle 6 and its
       third line in cycle 8.
     - Fixed. A lookup into an idle unit goes ahead of the line builder
       (*Micro-op cache specification*, section "SRAM requests").
     - Directed case DR-21 (run ``fills``), and the latency check on every
       window that meets the condition, in every run.

Review of the changed plan
--------------------------

The changes made for DR-16 to DR-21 were reviewed in the same way, by a
reviewer who saw only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - moderate
     - With misses still outstanding, windows issued every third cycle take
       the SRAMs ahead of the line builder. Writes then fall behind a burst of
       one-line fills, and lines are dropped that the old order would have
       written.
     - A window goes ahead of the line builder only while no miss is
       outstanding, so no beat can arrive and the delayed lines are the last
       of their streams.
     - The ``fills`` run, which requires ``line_dropped`` clear under
       sustained fills (DR-12). No run aims windows at a burst of fills.
   * - DR-23
     - moderate
     - The write register, the kept row, the re-read timing and an RTL
       assertion still said that a merged line is written in the next cycle.
     - The text gives the extra cycle, the re-read is timed from its grant,
       and the assertion moved to array control: a fill write waits only for
       a window that goes ahead of the line builder.
     - The RTL assertion, in ``make bench-assertions``.
   * - DR-24
     - minor
     - A line clear that is not yet granted when a flush comes is left open
       by the plan.
     - A flush drops a clear that has not been written. The requests table
       says so.
     - Not run directly. The ``parity`` run flushes only in the cycle of the
       decision.
   * - DR-25
     - serious
     - A window whose last instruction crosses its end hits again later.
       Its line ends before offset 31, the rest goes to legacy decode as a
       miss with an empty stream, which legacy decode cannot close, and every
       younger hit waits for it until a flush.
     - Fixed as for DR-20. The end mark is kept in SRAM B, an empty stream
       is one empty beat that retires its miss, and a cause 0 redirect after
       a marked line goes to the next window's offset 0.
     - Run ``crossing`` (a marked line hit with no miss, cause 0 from it to
       the next window, redirects off), and run ``parity`` (errors in the end
       mark and its parity bit).
   * - DR-26
     - minor
     - The requests table named internal stages, so the outcome of a lookup
       meeting a waiting line was not visible at the ports.
     - The table and the text after it state the case at the ports.
     - Directed case DR-21.
   * - DR-27
     - minor
     - The reason given for a write never waiting two cycles in a row did not
       hold after a pre-read.
     - Corrected.
     - None needed.
   * - DR-28
     - minor
     - ``UQ_DEPTH`` was described as the queue's size, and the credit text as
       a reservation inside a larger queue.
     - ``UQ_DEPTH`` is the number of beats reserved for the unit in one
       queue filled in arrival order.
     - Directed case DR-16.
   * - DR-29
     - minor
     - The requests table let a credit count from the next cycle, and the
       credit paragraph from three cycles later.
     - The table follows the paragraph.
     - The credit checks of the testbench.

Parity checked in stage R
-------------------------

After the first clock tree (run r09) the enables of the read registers' clock
gates missed setup by about 190 ps, because the stage C hold decision waited
for the parity trees of the read data. The pipeline was therefore changed:
the parity of each micro-op, slot and tag entry is computed from the SRAM
outputs in stage R and registered with the read data, in the same held
registers, and stage C uses the registered error bits. A reviewer who had no
part in the change saw only the requirements and the changed plan, and worked
cases through it. The change was first tried in run r10 and taken in run
r11.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-30
     - serious
     - A ring update lands while a window is in stage C for lines 2 and 3.
       The redirect was decided in cycle 3 under "invalidate", and lines 2 and
       3 would then be delivered under "ignore" with no redirect, past an
       unconditional jump.
     - None needed in the design: a window takes the configuration in force
       in the cycle before its first beat or its miss is at the pins, or in
       which it decides a line clear, and keeps it for all its lines
       (*Micro-op cache interface*, section "Lookup of a window"). The
       review saw only the plan, which does not say so.
     - Runs ``config`` and ``parity`` (configuration changes in traffic,
       every parity action).
   * - DR-31
     - moderate
     - Unused micro-op positions and empty slots keep power-up contents, so
       their error bits are random, and under "invalidate" a short line is
       thrown away on its first hit.
     - None needed: only micro-ops below the count and slots whose
       ``slot_valid`` is set are checked, and the error bits are qualified in
       stage C.
     - Runs ``lines`` and ``parity`` (short lines, errors in line 2 and in a
       stored target).
   * - DR-32
     - moderate
     - A line clear written from the row that the lookup read, after a fill
       wrote the same set, brings the fill's victim back with its old tag.
     - None needed: the clear is dropped when any write has reached the set
       since the read, and any write, a clear included, makes a kept row
       stale for the line builder.
     - Run ``fills`` (fills around a miss's read) and run ``parity``.
   * - DR-33
     - minor
     - The parity trees now take their inputs only from SRAM outputs, which
       scan cannot control, so about 2,200 XOR cells lose stuck-at coverage.
     - Not fixed. The loss is listed in the specification's known
       limitations; a scan-mode bypass from the write data to the read data
       is the remedy if test coverage requires it.
     - None.

The reviewer recomputed the stage R path: 240 ps of SRAM clock to output
with its derate, about 15 ps of wire, seven levels of XOR for the 65 inputs
of a micro-op check (about 245 ps) and 50 ps of setup, about 550 ps against
1,061 ps once 80 ps of clock skew is taken. The redirect loop keeps about
165 ps of margin against its 800 ps estimate.

Review of the crossing rule
---------------------------

The rule for instructions that cross a window's end, which fixed DR-20 and
DR-25, was reviewed in the same way, by a reviewer who saw only the
requirements and the changed plan. Two findings were fixed in the RTL, in
stage R, and the others in the *Micro-op cache interface* and the
*Micro-op cache specification*. In the cases below ``W`` is a window whose
last instruction ends at offset ``e`` before 31, and ``X`` is the instruction
from ``e+1`` that ends in ``W+1``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - moderate
     - A branch into a byte of ``X`` after its first was said to be served
       ``X`` from ``W+1`` offset 0, which is a different instruction from
       the one that the program decodes at that byte.
     - The case row is limited to a fetch from ``e+1``. A fetch into a later
       byte of ``X`` is handled as any start offset, and a path that enters
       ``X`` after its first byte and goes on into ``W+1`` is listed as not
       supported, so the testbench checks only the outcome at the ports.
     - Run ``crossing``: fetches into a later byte of ``X`` in ``W``, each
       answered by one empty beat.
   * - DR-35
     - moderate
     - ``W`` hits a marked line and ``W+1`` misses from offset 0. The miss
       fields name only ``W+1`` and offset 0, and x86 code cannot be decoded
       backwards, so legacy decode has nothing from which to find ``X``.
     - Legacy decode must find ``X`` from its own record of instruction
       boundaries (*Micro-op cache interface*, section "Misses"). It reads
       the bytes of ``W`` to decode ``X`` in any case, and carrying the
       offset would cost six pins, a field in every miss queue entry and a
       register in stage C.
     - Run ``crossing``: ``W`` hits its marked line, then ``W+1`` misses from
       offset 0 and its stream begins with ``X``.
   * - DR-36
     - moderate
     - A beat of ``W+1`` from offset 0 begins with ``X``, yet ``uq_addr`` was
       defined as the address of the beat's first instruction, which lies in
       ``W``. The unit holds no record of ``X``'s first byte.
     - ``uq_addr`` is defined as the beat's window and line start, and is
       ``{W+1, 5'd0}`` for such a beat. A consumer takes ``X``'s address from
       its micro-ops, and legacy decode writes the same ``uq_addr``.
     - Run ``crossing``, where ``uq_addr`` of every beat of ``W+1`` from
       offset 0 is checked as ``{W+1, 5'd0}``.
   * - DR-37
     - moderate
     - Under report or ignore, bit 252 of an unmarked line 1 flips to 1.
       Line 1 then ends the window, no line 2 is sought, and the rest of the
       window is never delivered.
     - Fixed in the RTL. Stage R takes the mark as bit 252 AND bit 253, so
       one flip reads as no mark under every parity action and costs at most
       a partial hit. One gate per way, off stage C.
     - Run ``parity``: bit 252 set in the unmarked line 1 of a two-line
       window under all three parity actions.
   * - DR-38
     - moderate
     - A loop whose head is ``X`` fetches ``W`` from ``e+1`` on every
       iteration. The fetch always misses, and the hit of ``W+1`` behind it
       waits a whole legacy decode round trip although every line is stored.
     - Not fixed. The cost is stated as a known limitation: ``L+2`` cycles
       for ``W+1`` and ``L+3`` for younger windows, with ``L`` the legacy
       decode latency to the empty beat. An entry with no micro-op would add
       logic to the line builder's short path and to the stage C hold
       decision.
     - Run ``crossing`` follows a loop through ``X``'s first byte, but the
       cost is not measured.
   * - DR-39
     - moderate
     - The RTL was called frozen again although no run covers empty beats,
       the end mark, its parity or the cause 0 redirect after a marked line.
     - The specification no longer calls the RTL frozen. It is frozen again
       once the directed cases DR-20, DR-25 and DR-34 to DR-42 pass and the
       line builder's timing has been checked after synthesis and placement.
     - Run ``crossing``: flushes 0 to 8 cycles into a stream of one empty
       beat, with that beat sent again under the retired id, core resets in
       such a stream, and flushes and core resets before the empty beat
       that closes a line.
   * - DR-40
     - minor
     - A marked line reads with a flipped bit in micro-op 0 and bit 253
       flipped to 0. The two checks were XORed into one error bit and
       cancelled, so a corrupt micro-op was delivered with no error.
     - Fixed in the RTL. The mark check is ORed into micro-op 0's error bit.
     - Run ``parity``: bit 253 and the parity bit of micro-op 0 flipped
       together in a marked line, under all three parity actions.
   * - DR-41
     - minor
     - A stream from offset 8 fills a line with six micro-ops and is then
       closed by an empty beat. The interface said that a line ends after six
       micro-ops, which leaves it unclear whether the line gets the mark.
     - The line builder ends a line before a seventh micro-op, so a line of
       six stays open and the empty beat marks it. The RTL already worked so.
     - Run ``crossing``: marked lines of six micro-ops from offsets 10 and
       13.
   * - DR-42
     - minor
     - A last beat that completes three lines at offset 31 could be sent
       without ``fill_last`` and followed by an empty beat. Its third line
       is then stored and ``line_dropped`` stays clear, against the claim
       that the form changes nothing at the ports.
     - The form is not allowed. A stream carries ``fill_last`` once, and an
       empty beat replaces it only when the next instruction crosses the
       window's end.
     - None needed. Legacy decode may not send the form, so the ports have
       no outcome to check.

Micro-op cache specification
============================

The micro-op cache ``uoc`` sits in the front end of each core, between the
branch predictor, the decoders and the micro-op queue. It stores decoded
micro-ops together with the direct branch targets that the decoders computed
for them. It looks up one prediction window a cycle and delivers up to six
micro-ops a cycle on a hit. While it delivers a line it checks the prediction
against the branches stored in that line, and it redirects the predictor when
the line shows the prediction to be wrong. A window that misses is sent to
legacy decode, which writes its micro-ops into the micro-op queue and returns
them to the cache as fills.

The block is one hardened level in ASAP7, closed at 850 MHz at the slow corner
(SS, 0.63 V, 100 C). At the planned 4 ways it contains nine
``fakeram7_64x256`` SRAMs and about 50,000 placed cells. The ports, the
observable behaviour and the storage fields are fixed in the *Micro-op cache
interface*. This specification describes the structure that implements them
and derives its sizes, budgets and floorplan.

Units
-----

===========================  ==========================  ====================================================
Unit                         Module                      Main registers
===========================  ==========================  ====================================================
window queue                 ``uoc_window_queue``        8 windows, discard on flush and redirect
array control                ``uoc_array_ctrl``          SRAM address and enables, write arbitration, pre-read
tag compare and way select   ``uoc_tag_compare``         tag read registers, continuation table, hit vectors
target check and redirect    ``uoc_target_check``        per-way slot checks, redirect register
output aligner               ``uoc_aligner``             slot valids and sideband, output registers, credits
line builder, fill control   ``uoc_line_builder``        fill input registers, two line buffers, write register
miss queue                   ``uoc_miss_queue``          outstanding misses with id and tag row, miss register
configuration ring           ``uoc_config_ring``         ring and shadow registers, crossing into the core
wrappers                     ``uoc_sram``                SRAM macro
\                            ``uoc_clock_gate``          ICG cell
\                            ``uoc_sync``                two-stage synchronizer
\                            ``uoc_reset_sync``          reset synchronizer
===========================  ==========================  ====================================================

Parameters
----------

The parameters and their values are listed in the *Micro-op cache interface*,
section "Parameters". The way count sets the number of SRAMs, the width of the
tag row and the capacity, as below.

======  ==========  =========  ==========  ===============  ================
Ways    Data SRAMs  Tag SRAMs  All SRAMs   Tag row bits     Micro-ops held
======  ==========  =========  ==========  ===============  ================
4       8           1          9           219 of 256       1,536
5       10          2          12          274 of 512       1,920
6       12          2          14          329 of 512       2,304
======  ==========  =========  ==========  ===============  ================

Four ways are planned. The count that is built is chosen from the trial
synthesis (section "Trial synthesis and way count").

Storage
-------

Every way of a set holds one line in two data SRAMs, A and B, which share the
set index as their address. One tag SRAM, or two at 5 and 6 ways, holds the
tag row of each set. The field positions are those of the *Micro-op cache
interface*, section "Storage". The macro has no write mask, so every write
replaces a whole 256-bit word. This is why a fill rewrites the tag row whole
and writes A and B of its way together.

SRAM A holds micro-ops 0 to 3 and is full.

SRAM B holds the rest of the line:

====================  =====  ==========  ======
Field                 Count  Bits each   Bits
====================  =====  ==========  ======
micro-ops 4 and 5     2      64          128
branch slots          2      58          116
micro-op parity       6      1           6
slot parity           2      1           2
end mark              1      1           1
end mark parity       1      1           1
total                                    254
====================  =====  ==========  ======

A branch slot holds the end offset (5 bits), the kind (2), the index of the
branch's micro-op (3) and the stored target (48), 58 bits. The 2 spare bits of
B are written 0. The parity bits of micro-ops 0 to 3 are kept in B, so the
parity check of a line reads both SRAMs of its way.

The end mark is set in a line that ends its window's stream before offset 31,
because the instruction after it crosses the window's end (section "Lines and
fills"). It is kept in B rather than in the tag row, because B's spare bits
cost nothing, while a bit per way in the row would widen every copy of the row
in the miss queue, the line buffers and the write register. The mark is read
in stage R with the rest of the way, as every SRAM of a set is, and a line
counts as marked only when bits 252 and 253 are both set. A single flipped bit
then reads as no mark, which at worst costs a partial hit, whereas a mark
created by a flip would end the window early and lose the rest of its
instructions.

A tag way entry takes 54 bits:

================  ======  ===============================================
Field             Bits    Reason for the width
================  ======  ===============================================
valid             1
tag               37      address bits 47 to 11, above the set index
start offset      5       32-byte window
end offset        5       32-byte window
micro-op count    3       1 to 6
slot valid        2       one per branch slot
parity            1
total             54
================  ======  ===============================================

A row holds ``WAYS`` entries and ``WAYS-1`` bits of replacement state. At 4
ways this is 4 x 54 + 3 = 219 bits, which fits one SRAM with 37 bits to spare.
At 5 ways it is 5 x 54 + 4 = 274 bits, and at 6 ways 6 x 54 + 5 = 329 bits, so
two tag SRAMs are needed. They share address, chip enable and write enable and
behave as one 512-bit row. Row bits 255 to 0 lie in the first tag SRAM and bits
511 to 256 in the second, so the entry of way 4 (bits 269 to 216) spans both.
Unused row bits are written 0 and ignored on a read.

Replacement
~~~~~~~~~~~

The replacement state is a tree pseudo-LRU of ``WAYS-1`` node bits. Node
``n`` is row bit ``54*WAYS+n``. Each node splits a group of ways into a left
and a right part. A node bit of 0 sends the victim search to the left part,
and 1 to the right part.

======  ==============  =====================  =====================  =====================
Node    Row bit         4 ways                 5 ways                 6 ways
======  ==============  =====================  =====================  =====================
0       ``54*WAYS``     0, 1 | 2, 3            0, 1, 2 | 3, 4         0, 1, 2 | 3, 4, 5
1       ``54*WAYS+1``   0 | 1                  0, 1 | 2               0, 1 | 2
2       ``54*WAYS+2``   2 | 3                  0 | 1                  0 | 1
3       ``54*WAYS+3``                          3 | 4                  3, 4 | 5
4       ``54*WAYS+4``                                                 3 | 4
======  ==============  =====================  =====================  =====================

The search starts at node 0 and follows the node bits down to one way. Only
enabled ways are candidates. Where the part that a node bit selects holds no
enabled way, the search takes the other part, so it always ends on an enabled
way if there is one. The state is changed only by the write of a built line.
That write sets every node above its victim to point at the other part, and
leaves the other nodes as they were. Lookups, hits, parity clears and the
clearing of duplicate entries do not change it. The reset sweep writes the
state as 0. Because a fill prefers an invalid enabled way, the tree decides
only once every enabled way of the set is valid.

Lines and fills
---------------

The rules by which a stream of fills is cut into lines are those of the
*Micro-op cache interface*, section "Lines". The line builder takes each fill
beat into the fill input registers and collects micro-ops into the line being
built. An instruction is complete when the next micro-op carries a different
end offset, when the micro-op carries a branch kind, or at ``fill_last``. A
line is therefore closed only when the first micro-op of the next
instruction, or the end of the stream, has been seen, and this holds for a
line of six micro-ops as well.

The line is cut before a micro-op when it already holds six micro-ops, or when
the micro-op is a branch and the line already holds two. The cut is made at
the last complete instruction, and the instruction in progress starts the next
line. An instruction of more than six micro-ops cannot be placed, and the rest
of its stream is not stored. After the third line of a stream the rest of the
stream is not stored either, which is not counted as a drop.

A stream whose instructions stop before offset 31 because the next
instruction crosses the window's end is closed by an *empty beat*,
``fill_last`` with no valid micro-op, after its last micro-op (*Micro-op cache
interface*, section "Fills"). A stream with no instruction at all is that
empty beat alone. The fill input registers take ``fill_valid``, ``fill_last``
and ``fill_id`` in every beat, empty or not, and the micro-op fields only in a
beat with micro-ops. An empty beat places no micro-op and cuts nothing by
size, so the only line that it can end is the open line, closed as at any
``fill_last``, and that line is always the first line offered in the cycle.
It is offered with its end mark set, taken directly from the registered
``fill_valid[0]``, so the mark adds no logic to the cut. An empty stream
closes no line and only retires its miss.

A beat that arrives at the fill port in cycle ``t`` is cut in cycle ``t+1``.
A line that it completes has its tag row merged in cycle ``t+2`` and is
written at the end of cycle ``t+3``. Way enables are sampled once per line,
from the configuration in force in the cycle after the beat that opens the
line: the beat of the stream's first micro-op for line 1, and the beat that
cuts the line before for lines 2 and 3.

The fill input registers also take, for each micro-op, whether it is a branch
and whether its end offset differs from that of the micro-op before. The cut
decision for each micro-op is formed in parallel for every place in the beat
where the current line may have started, and the serial part over the four
micro-ops only picks among these flags. The micro-ops of a line that starts in
the beat are a window of the open line followed by the beat. Its start in that
sequence is the micro-op's position less the size of the instruction in
progress, which is known before the cut, so the windows are formed while the
cut is decided.

Line buffers
~~~~~~~~~~~~

A closed line waits in one of two line buffers for its SRAM cycle. Each buffer
holds the A and B words with their parity, the new way entry, the end mark,
the set and the way enables sampled for the line. Branch slots that the line does not use are
written as zero. Micro-op positions at and above the count keep whatever the
builder held there, with correct parity, because only positions below the
count are checked.

One beat can end up to three lines, for example with four branches of one
micro-op each. The lines are offered to the buffers in order, and a buffer
whose line moves to the write register in that cycle counts as free. There are
only two buffers, which is why a third line ended in one cycle is lost.

The oldest line leaves its buffer for the write register in the cycle in which
its row is merged, and is written from there in the next cycle, or one cycle
later when a window goes ahead of the line builder (section "SRAM requests").
The write
register holds the A and B words, the merged row, the set and the victim way,
so every fill request at the SRAM pins comes from a register through the write
arbitration and the address multiplexer. The re-read request and its set are
registers as well. A line enters the write register only when it is empty or
is written in that cycle while the unit is not idle (section "SRAM
requests"). While the unit is idle a write may be held back by a window
decided late in the cycle, so the next line merges one cycle later, which
keeps the queue pointers off the merge logic. A merged line waits in the write register only for a
lookup, which writes nothing, so its row is still current when it is written.
Array control asserts this. The reset sweep runs only while the line builder
is empty.

A flush drops the open line and the beat in the fill input registers, which is
the beat that was at the port in the ``pw_flush`` cycle. Complete lines in the
two buffers and in the write register are still written.

Row merge and re-read
~~~~~~~~~~~~~~~~~~~~~

The fill control forms the new tag row from the row that was read when the
window missed, which the miss queue keeps with the miss. It places the entry
in the victim way, writes every other way that holds the same tag and start
offset as all zeros, and updates the replacement state. The row, A and B are
then written in one cycle.

The oldest buffered line keeps its own copy of the row, which becomes stale on
any write to its set. The fill control also keeps the last row that it merged,
and uses it instead while no other write touches that set. That row reaches
the SRAM in the cycle after its merge, or one cycle later when a window goes
ahead of it, and a line of the same set merged in the cycle of that write
starts from the row as it is being written. A line clear or the
reset sweep that writes the set of the line in its merge cycle stops the
merge, because the merged row would be stale, and the line reads its row again.

With neither copy current, the line reads the row again. The request is
registered in the cycle ``t`` that finds the row stale and is granted at the
earliest in ``t+1``. With the grant in cycle ``g``, its data is registered in
``g+1``, the row is merged in ``g+2`` and the line is written at the end of
``g+3`` at the earliest. The line still costs two SRAM cycles, one read and
one write. A line clear of the same set during ``g+1`` or ``g+2`` makes the row
stale again and forces another re-read.

The kept rows make the miss queue large. Eight misses of 219 bits each hold
1,752 bits of tag rows at 4 ways, and 2,192 bits at 5 ways.

Fill timing
~~~~~~~~~~~

The merge has its own cycle because the victim choice and the merged row do
not fit in front of the SRAM pins. Placement and wires add 200 to 300 ps to a
path in a block of about 240 um by 150 um, so every fill path is given at least
250 ps of slack in synthesis, where no wires are counted.

========================================  ==========  ==========
Item                                      SRAM input  register
========================================  ==========  ==========
clock period at 850 MHz                   1,176       1,176
setup uncertainty                         -35         -35
setup of the SRAM or flop                 -50         about -15
left for the path at SS                   1,091       about 1,125
kept for placement and wires              -250        -250
left for logic in synthesis               841         about 875
========================================  ==========  ==========

A fill request reaches the SRAM pins from registers through the write
arbitration and the address multiplexer, a few gates. In the cut cycle the
deepest logic runs from the fill input registers through the selection of the
cut flags to the enables and data selects of the open line and the line
buffers. In the merge cycle it runs from the oldest line and the kept row
through the tag compare and the victim choice to the write register.

SRAM requests
~~~~~~~~~~~~~

The unit is idle in a cycle when stages R and C are empty and the miss queue
holds no outstanding miss, both read from registers. The miss queue retires a
miss in the cycle after its ``fill_last`` beat, when the beat leaves the fill
input registers. A window issued while the unit is idle takes the SRAMs ahead
of the line builder, so that a window with no older work in the unit keeps
its latency limits. Its lookup, or its use of a held pre-read, then delays a
waiting fill write or tag re-read by one cycle. With no miss outstanding no
beat can arrive, so the delayed lines are the last of their streams and the
buffers cannot overflow. A line clear never meets such a window, because it
is requested only by a window held in stage C, and a flush cancels a clear
that has not been granted. The decision depends only on the queue pointers
and registers, so it is known early in the cycle. In every other cycle the
SRAM requests are served in this order:

1. reset sweep
2. write of a built line
3. line clear under parity action invalidate
4. tag row re-read
5. redirect pre-read
6. lookup

A fill write cannot be delayed two cycles in a row, because the window that
took the SRAMs is in stage R in the next cycle, or in stage C when it used a
held pre-read. Windows issued behind older
work lose cycles to fill writes as before, and the two line buffers absorb
the delayed writes.

Misses, ids and the rules for dropped beats and lines are given in the
*Micro-op cache interface*, section "Fills and replacement".

Pipeline
--------

A window passes five stages. Cycle 0 is the cycle in which it is accepted
(``pw_valid`` and ``pw_ready`` high, ``pw_flush`` low).

=====  =====  ==============================================================
Cycle  Stage  Work
=====  =====  ==============================================================
0      P      window written into the window queue
1      Q      queue head issued, set index and enables driven to every SRAM
2      R      SRAMs read, parity of every field checked, read data and
              error bits registered at the end of the cycle
3      C      tag compare, continuation, way select, slot checks,
              redirect register loaded, redirected set index at the SRAMs,
              output registers loaded with line 1
4      out    redirect and line 1 at the pins, redirect pre-read in the SRAMs,
              line 2 selected from the held read registers
5      out    line 2 at the pins, line 3 selected
6      out    line 3 at the pins
=====  =====  ==============================================================

Single-line hits overlap, one window a cycle:

======  ====  ====  ====  ====  ====  ====  ====  ====
Window  0     1     2     3     4     5     6     7
======  ====  ====  ====  ====  ====  ====  ====  ====
W0      P     Q     R     C     out
W1            P     Q     R     C     out
W2                  P     Q     R     C     out
W3                        P     Q     R     C     out
======  ====  ====  ====  ====  ====  ====  ====  ====

There is one register per SRAM output bit, up to 2,304 at 4 ways. Stage C
resolves the redirect for all lines of a window in its first cycle, because
every slot check is made per way and is only selected by the hit vector of
the line. The read registers are then held through their clock gates while
stage C selects lines 2 and 3 from them.

Window queue and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window queue keeps a window from acceptance until it leaves stage C.
``pw_ready`` is a register. It is loaded high when all of these hold in the
current cycle:

* the reset sweep is done and the first configuration has arrived (a
  registered signal, which also enables the fill port)
* the queue is not full, counting a window accepted in this cycle but not a
  window that leaves stage C in this cycle, or ``pw_flush`` is high
* no redirect is decided in this cycle, unless ``pw_flush`` is high

A window that leaves stage C frees its entry for ``pw_ready`` one cycle late,
which keeps the late leave decision off the ``pw_ready`` register. A flush
does not lower ``pw_ready``, and neither does a ring reset.

Holds and replay
~~~~~~~~~~~~~~~~

Stage C holds, together with the read registers, in these cases:

* the window needs another line
* the output has no credit for the next beat
* the window hits and a miss is waiting in the miss register or is
  outstanding
* the window misses and the miss register cannot take the miss, because it
  is full, 8 misses are outstanding or a flush was less than 9 cycles ago
* a line clear is waiting for its SRAM cycle

When stage C holds, the windows in Q and R are discarded and issued again
from the window queue. Each hold therefore costs one empty stage C cycle
after it ends. While stage C holds, the queue still issues a lookup each
cycle at the lowest SRAM priority. Its result is discarded and it only costs
power.

The hold decision is taken after the full evaluation of lines 1 to 3. It
drives the enables of the read-register clock gates (9 at 4 ways) and of the
stage C window register, so these enables arrive late in the cycle (section
"Known limitations").

Credits and beats
~~~~~~~~~~~~~~~~~

The credit count falls when a beat is loaded into the output registers and
rises one cycle after a ``uq_credit`` pulse, because the pulse is registered
first. A beat is loaded only when the count is not zero and no miss is
waiting in the miss register or is outstanding. A flush in the cycle in which
a beat is loaded voids the load, so the count does not fall.

Stage C follows the live configuration until the cycle in which it loads the
window's first beat or its miss, or decides a line clear. It then holds a copy of the configuration until the window
leaves.

Misses
~~~~~~

The miss register loads only when it is empty, and a partial hit loads its
miss in the cycle after its last beat. Under parity action invalidate, the
line clear is requested from registers one cycle after the bad line is
decided, and stage C holds until it is granted. The clear is dropped if any write has reached that set since the
lookup read it. The miss follows, about 3 cycles after the last good beat.

After ``pw_flush`` a counter blocks the loading of a miss for 8 cycles,
because legacy decode may still send beats of flushed windows in that time.
The id counter advances only on a transfer, so a miss dropped by a flush
leaves its id to the next one.

A miss from offset 0 carries no start offset for an instruction that crosses
into its window, and legacy decode finds that instruction from its own record
of instruction boundaries (*Micro-op cache interface*, section "Misses").
Carrying the offset would need six more miss port pins on the north edge, six
bits in each of the eight miss queue entries, and a register in stage C that
every window updates, set by a window that ends with a marked line and
cleared by any window that does not follow it in sequence. Legacy decode must
read the window's bytes before offset 0 to decode that instruction anyway, so
it reads their boundaries with them. For the same reason ``uq_addr`` of a beat
that begins with such an instruction is the window with offset 0, not the
instruction's first byte.

Redirect pre-read
~~~~~~~~~~~~~~~~~

A redirect discards every younger window in the queue and in the pipeline.
The redirect target's set is read in the next cycle as a pre-read. The
pre-read is made only when the redirecting window delivers line 1 in that
cycle, which means that the redirect lies in line 1, a credit is available
and no older miss is pending. It is not made in a cycle with a sweep write,
fill write, line clear or tag re-read. A redirect found in line 2 or 3 still
goes out with the first beat, but makes no pre-read.

Any later SRAM read or write, lookups included, a configuration change or a
flush cancels the pre-read. Only a new value of the applied ``way_disable``,
``parity_action`` or ``redirect_disable`` counts as a change here. It is used by the first window that reaches issue
with the same set index while stages R and C are empty, and no SRAM access is
made in that cycle. That window goes from Q straight to C, which saves one
cycle, and its tag is compared in stage C as usual.

Redirect loop
-------------

Stage C contains the only single-cycle loop of the design. It starts at the
read registers and ends at the address pins of every SRAM, and it is built as
follows.

1. Each way computes, from its own read registers and the window, its tag
   match (tag, start offset, valid, way enabled, tag parity) and its slot
   checks. These are which slot ends at ``pw_end``, whether that slot's stored
   target equals ``pw_target``, whether an unconditional direct branch lies
   before ``pw_end`` or anywhere in the line, and the slot parity.
2. The continuation table marks, for each pair of ways, whether one starts one
   byte past the other's end under the same tag. It depends on the tag row
   alone and is computed beside the tag compare.
3. The hit vectors of lines 1 to 3 (4 bits each at 4 ways) select only these
   precomputed bits, the redirect cause and the 48-bit redirect address.
4. The set index of the redirect address enters the address multiplexer next
   to the SRAMs as its last input, with the redirect select.

The path runs from the read registers in the pin channels through the stage C
logic in the tag column to the farthest address pin, about 190 um of wire in
all. The time available at SS is derived below.

====================================================  ==========
Item                                                  ps
====================================================  ==========
clock period at 850 MHz                               1,176
setup uncertainty                                     -35
SRAM address setup                                    -50
SRAM clock skew, bounded by the tree target           -80
left after skew                                       1,011
clock derate on the branches not shared, at most      -35
left for the path                                     976
path allowed with the 5% late derate (976 / 1.05)     930
====================================================  ==========

The SRAM clock pins are hung on the register tree after it is built, so their
skew against the read registers is bounded by the 80 ps tree target. The clock
derate line assumes 5% of the 350 ps insertion delay on both the launch and
the capture branch with no common path, which overstates it. The path through
the tag registers, the compare, the hit vector, the select of the precomputed
bits, the address multiplexer and 190 um of buffered wire is estimated at
about 800 ps. This leaves about 130 ps of margin. It is an estimate, to be replaced by the figure
from the first placement.

The macro's setup value comes from its typical-only timing view. If sign-off
applies its 10% derate for such views to the setup check as well, the setup
grows by 5 ps and the margin shrinks by the same amount.

The hit vector also drives the way select of the line, about 2,000 AND-OR
select bits over eight SRAMs' read data. It goes through a buffer tree of three
levels to the read registers in the pin channels (about 115 um) and on to the
output registers in the south band (up to 80 um). It has the same cycle but is
not on the loop.

Lookup outcomes
---------------

The rules for a hit, a miss, a partial hit and a redirect, and their order of
precedence, are those of the *Micro-op cache interface*, section "Lookup of a
window". They are evaluated in stage C as follows. The checks of a way depend
only on its own entry and the window, not on which line it serves, so one set
of checks per way serves all three lines. The three hit vectors select one
result for each line. The hit vector of line 1 comes from the tag match on
``pw_start``. The hit vectors of lines 2 and 3 come from the
continuation table, applied to the vector of the line before. A window misses
when the hit vector of line 1 is empty. It is a partial hit when a later line
that it needs has an empty vector.

The redirect cause and address are taken from the first line, in order, whose
result stops the window. For a cause 0 redirect to the next window, stage C
increments address bits ``[47:5]`` and sets the offset to 0.

Whether a way's line ends its window's stream (end offset 31, or B bits 252
and 253 both set) is formed in stage R from the tag SRAM and the way's SRAM B,
and registered with the tag read registers, one bit per way. In stage C a line with this bit set
never asks for another line, and its cause 0 redirect goes to the next
window's offset 0. The bit depends on the way alone and not on the window, so it stays
correct for a window that uses a held pre-read. A ``pw_end`` at or past the
start of such a line with no slot ending there redirects with cause 0 as one
within the line does; this adds one OR gate to the per-way cause 0 term, which
lies beside the slot target compare, not after the hit vectors.

Order and latency
-----------------

The order rules and the latency condition are given in the *Micro-op cache
interface*, section "Order and latency". Order follows from the pipeline.
Windows pass stage C in acceptance order, and misses are sent from stage C, so
a miss cannot overtake an older hit. Every outstanding miss belongs to a window
older than the one in stage C. A hit therefore waits in stage C until no miss
is outstanding.

A window that meets the latency condition reaches stage C in cycle 3 and has
its redirect and line 1 at the pins in cycle 4, within the limit of 5 cycles
for a redirect. Lines 2 and 3 follow in cycles 5 and 6, within the limit of 6
cycles for micro-ops. A window queued behind older work waits for it, because
six output slots allow only one line a cycle.

Parity
------

The line builder writes each parity bit as the XOR of its field. In stage R
the parity of every tag entry, micro-op and slot of every way is checked
from the SRAM outputs, and one error bit per field is registered with the
read data in the same held registers, in place of the field's stored parity
bit (the tag row keeps its own parity bits, since a line clear writes the row
back). Stage C applies the parity action to these error bits, and the hit
vectors select them as they select the slot checks. A window that uses a
held pre-read uses the error bits held with it. The mark check (bit 252 XOR
bit 253) is ORed into the error bit of micro-op 0, which every line holds, so
a failing mark is a micro-op error of its line and adds no term in stage C.
It is ORed rather than fed into micro-op 0's tree because two independent
errors, one in each, would otherwise cancel. Checked in stage C, the XOR
trees of up to 65 inputs took about 270 ps from the hold decision and from
the redirect loop. The
action on a line with a micro-op or slot parity error (ignore, report or
invalidate) is given in the *Micro-op cache interface*, section "Lookup of a
window". Under invalidate the way entry is cleared by a tag row write, which
takes the third SRAM priority (section "SRAM requests") and is timed as in
section "Misses".

Stage C pulses an internal parity error when a window leaves it with a tag
entry parity error on an enabled way of its set, or with a data error in a
line that it reached. The pulse sets the sticky flag ``parity_seen``. A line
dropped by the line builder sets ``line_dropped``. Both flags are read
through the ring.

Configuration ring and crossings
--------------------------------

The ring register, its fields and its shift and update rules are given in the
*Micro-op cache interface*, section "Configuration ring (ring\_)". The ring
runs on ``clk_ring`` at 100 MHz, asynchronous to ``clk``.

The ring register shifts and updates on the rising edge of ``clk_ring``. An
update copies bits 9 to 0 into the shadow and toggles the update bit. The
shadow is held until the next send and is read by the core as held data,
qualified by the synchronized toggle. The core loads its configuration
register on a change of the toggle, and once after a core reset, from the
shadow as held, when the toggle is 1. A configuration with
``status_clear`` set clears the sticky flags in the cycle in which the core
takes it, and a new error in that same cycle wins over the clear.

At an update, bits 11 and 10 capture the flags through their two-flop
synchronizers, so a flag, set or cleared, reaches the ring 2 to 3
``clk_ring`` cycles after it changes.

=========================  ==========  ==========  ===========================================
Signal                     From        To          Crossing
=========================  ==========  ==========  ===========================================
update toggle              clk_ring    clk         two-stage synchronizer, change detected
configuration shadow       clk_ring    clk         held data, qualified by the update toggle
configuration request      clk         clk_ring    two-stage synchronizer, level
``parity_seen``            clk         clk_ring    two-stage synchronizer
``line_dropped``           clk         clk_ring    two-stage synchronizer
``rst_n``                  pin         clk         reset synchronizer
``rst_ring_n``             pin         clk_ring    reset synchronizer
=========================  ==========  ==========  ===========================================

The core applies a sent configuration 3 ``clk`` edges after the ``clk_ring``
edge that sends it, and 4 at worst. The toggle is taken by the first
synchronizer stage at the next ``clk`` edge, or at the one after when it
arrives inside the capture window. The second stage follows one cycle later,
and the configuration register loads on the next edge. The shadow is stable
for at least one ``clk_ring`` period (10 ns, 8.5 ``clk`` cycles) after each
toggle, so it cannot change while the core samples it. The sticky flags are
levels and cross without a handshake.

After a core reset the core raises its configuration request. While the ring
sees the request it sends the shadow again on every ``clk_ring`` cycle, and the
request falls when the core takes a send. The setting arrives about 35 ns
after the reset ends, well inside the 64 cycles of the reset sweep. Each
resend clears the ``status_clear`` bit of the shadow.

A ring reset returns the ring register to its defaults, clears the update
toggle and the ``status_clear`` bit of the shadow, and marks a send as
pending. The rest of the shadow is kept. The pending send loads the defaults
into the shadow and toggles at the first edge after the reset synchronizer
releases, which is the third ``clk_ring`` edge after ``rst_ring_n`` rises.

Resets and modes
----------------

What a reset of each domain alone does at the ports is given in the
*Micro-op cache interface*, section "Resets". Each reset is asserted
asynchronously at its pin and released through ``uoc_reset_sync`` in its own
domain. Every other register that needs a reset takes it synchronously from
the synchronizer's output, so the clock must run while a reset is asserted and
after it is released. The registers behind ``pw_ready``, ``redir_valid``,
``miss_valid`` and ``uq_valid`` would clear only at the next edge, so each of
these ports is also ANDed with the core synchronizer's second stage, which
falls as soon as ``rst_n`` is asserted. The AND takes the stage's output ahead
of the ``scan_mode`` bypass, and the first stage feeds the second alone.

A core reset writes the 64 tag rows as 0, pseudo-LRU bits included, one a
cycle from the first cycle after the reset ends. It also requests the
configuration from the ring. ``pw_ready`` rises when both have completed.

===========  ==============================  ==========================================
Mode         Clocks                          Settings
===========  ==============================  ==========================================
``func``     ``clk`` 1.176 ns,               ``scan_en`` and ``scan_mode`` low
             ``clk_ring`` 10 ns
``shift``    ``clk`` 10 ns,                  ``scan_mode`` high, reset synchronizers
             ``clk_ring`` 10 ns              bypassed, SRAM chip enables held low,
                                             ``scan_en`` timed with 4,000 ps of input
                                             delay against each chain's clock
===========  ==============================  ==========================================

Wrappers
~~~~~~~~

=====================  =================================  ==================================================
Wrapper                Cell                               Behaviour
=====================  =================================  ==================================================
``uoc_reset_sync``     two ``DFFASRHQNx1_ASAP7_75t_L``    released at the second edge, raw port in
                                                          ``scan_mode``; the core's second stage,
                                                          ahead of the bypass, also gates the
                                                          handshake outputs
``uoc_clock_gate``     ``ICGx1_ASAP7_75t_L``              ``CLK``, ``ENA``, ``SE`` and ``GCLK``, with ``SE``
                                                          driven by ``scan_en``
``uoc_sram``           ``fakeram7_64x256``                chip enable held low in ``scan_mode``
``uoc_sync``           two registers                      two-stage synchronizer, scan flops
=====================  =================================  ==================================================

The reset synchronizer uses the kit's flop with asynchronous set and reset,
because ASAP7's scan flop has neither. The cell has only an inverted output,
so the first stage is cleared and the second is set, which gives a low output
in reset without an inverter.

Scan
----

Every register is a scan flop (``SDFH``) except the four flops of the two
reset synchronizers. These are left out of the chains on purpose. They are
asynchronous-reset cells with no scan twin, and in ``scan_mode`` the raw reset
port drives the reset net past them, so their state never reaches a scan
flop. The chains are stitched after placement. There are 17 chains, chains 0
to 15 on ``clk`` and chain 16 on ``clk_ring``, and no chain crosses a domain.
The chain ports are on the east edge. In shift both clocks run at 100 MHz,
``scan_mode`` and ``scan_en`` are high, the clock gates are forced on through
their test enable, the reset synchronizers are bypassed, and the SRAM chip
enables are held low so that shifting cannot write the arrays. ``scan_en``
falls for each capture pulse, and sign-off times it in mode ``shift``
against each chain's clock. Clock gates
are inferred in synthesis onto the kit's ICG cells behind ``uoc_clock_gate``.
The 16 ``clk`` chains are balanced in length.

Floorplan
---------

The outline follows from the utilization target. At 56%, all instances
including the SRAMs take 56% of the core area after routing, and the aspect is
1.6:1, wide east-west. At 4 ways the SRAMs take 9 x 33.25 um x 46.8 um, which
is 14,005 um2. With about 6,000 um2 of cells this gives 20,005 um2 of
instances and a core area of 35,720 um2, so the core is about 239 um by
149 um. The cell area is an estimate until the trial synthesis, and the
outline is fixed from that result.

All pins of the SRAM are on one 46.8 um edge, on M4, with the read data at one
end of the edge and the address and control pins at the other. The SRAMs stand
in two rows on the horizontal centre line and form facing column pairs around
vertical pin channels. The north row is unflipped and the south row is
mirrored about x. Every group of read-data pins therefore faces the centre
line, and the address pins face the north and south bands.

==============  ============  ==========================================  ==========
Column          Width (um)    Contents                                    Pins face
==============  ============  ==========================================  ==========
west band       see below     window queue, array control, redirect
                              register, ``pw_`` and ``redir_`` registers
way 0           33.25         A north, B south                            east
channel 0/1     15            read registers and select gates
way 1           33.25         A north, B south                            west
tag channel     15            tag read registers
tag             33.25         tag SRAM north, stage C logic south         west
way 2           33.25         A north, B south                            east
channel 2/3     15            read registers and select gates
way 3           33.25         A north, B south                            west
east band       see below     configuration ring, scan ports
==============  ============  ==========================================  ==========

The columns and channels take 211 um, which leaves about 28 um for the two end
bands together. Their split is set by the first placement. Each pair channel
holds about 475 um2 of read registers and select gates at the centre line.
The channels start at 15 um and are sized from the first global route.

=================  ======  ======
Column             North   South
=================  ======  ======
pins east          MY      R180
pins west          R0      MX
=================  ======  ======

The north band (about 28 um) holds the fill input registers, the line builder
with its line buffers and the miss queue. The south band (about 28 um) holds
the aligner, with its output registers centred on the south edge so that both
positions of the micro-op bus are within reach.

The floorplan script sizes the core from the scan netlist's cell area grown
by 20% for the clock tree, hold buffers and repair, which with the SRAMs
gives 56%. For the frozen RTL (run r12) that is a core of 254.61 um by
159.03 um in a die of 258.93 um by 163.35 um, with 2.16 um of margin.
The two SRAM rows stand 12.6 um apart, because read data that crosses an SRAM
has only M6 above it, and the gap gives it M2 and M4 as well (global-route
overflow of the trial placement fell from 4,726 at an 8.3 um gap to 2,218).

=======  ===========  ========================
Column   Left x (um)  Orientation, north/south
=======  ===========  ========================
way 0    36.882       MY / R180
way 1    85.158       R0 / MX
tag      133.434      R0 / MX
way 2    168.858      MY / R180
way 3    217.134      R0 / MX
=======  ===========  ========================

The south row stands at y = 29.160 um and the north row at y = 88.560 um. The
channels are 15.0 um wide and capped at 55% placement density, the west band
is 34.7 um and the east band 6.4 um.

At 5 ways there are 12 SRAMs. Way 4 stands west of the tag channel with its
pins east, facing the tag column, and the second tag SRAM takes the south half
of the tag column. With about 6,500 um2 of cells the core is about 268 um by
168 um. The place of the stage C logic at 5 ways is set when that floorplan is
derived. At 6 ways the 14 SRAMs need seven columns and four channels, about
300 um of width, and 56% utilization would give an aspect of about 1.75:1. Six
ways are therefore taken only with a new outline and a new review of it.

Pins
~~~~

==================  ===============================  ======  ======
Edge                Interfaces                       Pins    Layer
==================  ===============================  ======  ======
north               ``fill_``, ``miss_``, ``clk``    598     M5
                    and ``rst_n`` at the middle
south, west half    ``uq_``                          545     M5
south, east half    none                             0
west                ``pw_``, ``redir_``              161     M4, M6
east                ``ring_``, ``scan_``,            42      M4, M6
                    ``clk_ring``, ``rst_ring_n``
==================  ===============================  ======  ======

The east half of the south edge carries no pin in the base revision, because
the ECO revision moves the micro-op bus there. The south-east band keeps free
rows and M5 tracks for the buffers that the move needs. Port registers stand
beside their pins, except the ``uq_`` output registers, which are centred on
the south edge.

Signals are routed on M2 to M7, and M1 is left to the cells. Pins are on M4 to
M6 only.

Power grid
~~~~~~~~~~

The cell rows are fed by M1 and M2 rails. Straps on M5 and M6 run over the
core and over the SRAMs, whose supply pins are on M4. Straps on M7 are the
block's supply pins and take power from the core's M8 grid where the two
cross. Static IR drop is held to 2% of the supply on each rail, with 1.8 mW per
SRAM (16.2 mW for nine). The 2% is measured from the block's M7 pins. The drop
in the core's grid down to those pins adds to it and is budgeted at the core
level.

==============================  ==============================================
Layer                           Straps
==============================  ==============================================
M7, block pins (north-south)    0.544 um wide, VDD and VSS every 10.8 um
core M8, assumed (east-west)    one VDD and one VSS every 21.6 um, VDD from
                                5.4 um and VSS from 16.2 um above the south
                                edge
==============================  ==============================================

Sign-off feeds each rail only at the crossings of the two, 192 points for
VDD and 168 for VSS, listed in ``signoff/uoc_power.toml``, which
``make power-sources`` writes from the floorplan. The power for the drop is
that of the workload run.

Clocking
--------

The core clock enters at the middle of the north edge, and ``clk_ring`` at the
east edge. The clock tree targets are 80 ps of skew and 350 ps of insertion
delay. Nearly every register sits behind a clock gate, because synthesis
gives each register enable a gate. Before the tree is built, each gate is
copied until every copy drives at most 24 registers within 40 um (width plus
height), and each gate's enable reaches its copies through one buffer amid
them. The tree is then built for the two clock roots only, so a copy drives
its registers directly and its clock pin arrives with theirs. A gate left
whole would drive a deep subtree, arrive about 200 ps ahead of its
registers and take that time from its enable, which for the read registers
is the late stage C hold decision.

The tree is built of SLVT BUFx12 with M5's wire resistance, and the gate
copies are SLVT ICGx4. The SRAM clock pins are hung on the register tree
after it is built, each from its own buffer on the tree net whose arrival
brings it closest to the mean register arrival. A register that the tree
clocks more than 40 ps ahead of the mean gets a buffer in front of its clock
pin. The scan chains are then reordered so that the flops of one clock net
follow each other, which leaves about one hold path between clock nets for
each net a chain visits. Flops are LVT, and SLVT cells are kept under 35% of
all cells. After the timing ECO on the routed database, a clock buffer or
gate copy that drives a register or SRAM clock pin more than 78 ps before
the latest sink gets its RVT twin, and then its LVT twin, where that costs
no setup, hold or clock slew; the twins keep every wire.

The SRAM inputs need 50 ps of hold at every corner, plus 10 ps of uncertainty.
Write data reaches the four ways' SRAMs from one register per bit (up to 768
bits for A, B and the tag row). Its hold delay is placed on that trunk in the
north band before it branches, not in the channels. Address and enable hold
delay is placed on the queue-side inputs of the address multiplexer, never
after it, so the redirect leg carries none. That leg starts at the read
registers and passes through the stage C logic, so its shortest path is
expected to lie well above 60 ps. Hold sign-off at FF confirms it.

Timing budgets
~~~~~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the port registers.
The time left inside the block is the period less the setup uncertainty and
the budget.

==========================  ================  ===============  ==============
Path                        Budget (ps)       Inside (ps)      Placement
==========================  ================  ===============  ==============
``pw_`` in and out          470 [590]         671 [551]        west band
``redir_`` out              470 [620]         671 [521]        west band
``fill_`` in                420               721              north band
``miss_`` in and out        530               611              north band
``uq_`` in and out          530               611              south band
``ring_`` in and out        4,000 on 10 ns    5,965            east band
``scan_`` in and out        470 in ``func``   671              east band
SRAM read to read register                    1,141            channels
hit vector to output                          1,141            tag column
==========================  ================  ===============  ==============

Figures in brackets are the ECO revision's. The SRAM's clock-to-output time is
218 ps in its typical view and 240 ps with the 10% derate, which leaves ample
time to the read registers a few micrometres away. The output registers are up
to 120 um from either half of the south edge, within the 611 ps of ``uq_``.

Sign-off
--------

There is one level, ``uoc``. It is signed off by ``signoff/uoc.toml``, which
includes the locked limits in ``signoff/uoc.limits.toml``. The ECO revision has
a configuration of its own with the same limits, a frozen table and the
bracketed budgets. The modes are ``func`` and ``shift``, the clocks ``clk`` and
``clk_ring``. Setup is closed at SS, and hold at SS and FF, with 5% derate and
10% on the SRAMs, which have only a typical view.

The RTL was first frozen at commit 08b1084 and changed once after that, for
instructions that cross a window's end (DR-20, DR-25 and DR-34 to DR-42 of the
*Design review*). It is frozen again at commit 329b4e7, once the directed
cases for that rule passed in the bench. A trial placement of the changed RTL
(commit 6fd6bae, before the stage R changes of DR-37 and DR-40)
gave -61.5 ps at SS against -30.6 ps for the earlier RTL on the same flow, and
its worst path runs from the configuration registers through stage C to the
window queue's issue register, not through the line builder. The outline,
from run r12, is a die of 258.93 um by 163.35 um and a core of 254.61 um by
159.03 um, at 56.7% utilization after routing. A later RTL change needs a reason from a report, a
review or a failing test.

The testbench prints three figures in its workload run:

===============================  ==========  =============================================
Figure                           Limit       Meaning
===============================  ==========  =============================================
``bench_hit_uops_per_kcycle``    5,800 min   micro-ops delivered per 1,000 cycles on a
                                             sustained stream of single-line hits of six
                                             micro-ops, with credits available
``bench_redirect_latency_max``   5 max       most cycles from acceptance to the redirect
                                             at the pins
``bench_hit_latency_max``        6 max       most cycles from acceptance to the window's
                                             last micro-op at the pins
===============================  ==========  =============================================

The latency figures are taken over every window that meets the latency
condition of the *Micro-op cache interface*, section "Order and latency". The
bench prints them as ``FIGURE hit_uops_per_kcycle``,
``FIGURE redirect_latency_max`` and ``FIGURE hit_latency_max``.

The project's own scripts measure what the ``signoff`` command does not:
utilization, clock skew and insertion delay, the SLVT share, the scan chains
by a shift simulation through each of them, the absence of unknown control
outputs after reset in a short four-state simulation, and the count of
instances touched by the ECO against its 3% limit.

Verification
------------

The self-checking testbench drives the unit with models of the predictor,
legacy decode and the micro-op queue, and checks every beat, redirect and
miss. Before a run it checks its own expected outcomes against a table
written by the reference model. It has 12 runs, selected by name (``+test=``), and the random run also takes a seed
(``+seed=``). The program is variable-length code in which instructions cross
window ends, in the workload chain (each jump lands on a line that starts
with an instruction crossing in from the window before) and in the random
blocks, each of which is one run of code over 8 windows. Directed cases carry the id of the review finding that they
cover (``DR-n``). The workload run prints the three figures of section
"Sign-off", and ``activity_from_ns`` and ``activity_to_ns`` around its mixed
stream, which bound the window used for power.

Every run checks the latency limits on every window accepted under the
latency condition of the *Micro-op cache interface*, section "Order and
latency", and that ``miss_valid`` stays low until the tenth cycle after each
flush. The workload figures are taken over all such windows.

==================  ============================================================  ==================
Run                 Coverage                                                      Findings
==================  ============================================================  ==================
``workload``        1,000 measured cycles of single-line hits of six micro-ops,   DR-2
                    latency probes, redirect restart with pre-read (line 1
                    required 3 cycles after acceptance), then a 1,500-cycle
                    mixed stream
``reset_core``      three core resets in traffic with stray fill beats and a      DR-8, DR-13
                    window taken in the first ready cycle, a reset during the
                    sweep, a ring update during a core reset, flags cleared by
                    the core reset, a core reset with a miss held at the port
                    and the credits spent, with ``miss_ready`` first high around
                    the first cycle after the reset, the first ``miss_id`` 0 and
                    one credit returned after the first beat, and ``rst_n``
                    asserted 300 ps into a cycle with a window, a beat and a
                    redirect, or a held miss at the pins, the four handshake
                    outputs low 50 ps later
``reset_ring``      ring reset after an odd and an even number of updates, shift  DR-8
                    and update ignored during the reset, a read at the first
                    accepted edge, a ring reset in traffic with windows accepted
                    during it, a held miss taken and one credit returned in a
                    single cycle, 1 to 14 cycles from the cycle in which a ring
                    reset ends. The reset in traffic starts once 16 beats have
                    come with no miss, with at most four windows open, and
                    ``pw_ready`` must then stay high until the defaults are read
                    back, except while ``redir_valid`` is high
``flush``           hits flushed 0 to 8 cycles after acceptance, misses flushed   DR-9, DR-18
                    1 to 14 cycles after, two misses outstanding, a flush in a
                    miss transfer cycle, stale beats, random flushes, eight
                    misses flushed with stale beats of every retired id up to
                    8 cycles later and a new miss on a reused id (DR-18)
``config``          ring changes in traffic, every way disabled, disable bits     DR-10 (4 ways),
                    above ``WAYS``                                                DR-14
``parity``          errors in line 1, line 2, a stored target and a tag entry     DR-7, DR-19,
                    under all three parity actions, redirects on and off,         DR-25, DR-37,
                    ``parity_seen`` cleared by ``status_clear`` and by core       DR-40
                    reset, a flush in the cycle that decides a line clear (the
                    clear is not made, so the next lookup sets ``parity_seen``),
                    slot 0 errors in a line held in each way (steered there by
                    way disable) under a wrong and a right prediction of slot 1,
                    slot 1 errors in each way, errors in slot 0, slot 1 and both
                    slots of lines with an unconditional jump in either slot,
                    unpredicted and predicted, an error in micro-op 5, in the
                    end mark and in its parity bit, a bad line whose way a fill
                    replaces while the window waits (DR-19)
``lines``           every hit rule with redirects on and off, a wrong-target      DR-1, DR-3
                    redirect from way 2, the cut before a third branch, single
                    beats that close lines 1 and 2 and open line 3 (at micro-op
                    2 of a beat of three, and at micro-op 3 of a beat of four),
                    an instruction of seven micro-ops that ends storage, tags
                    that differ in one bit, line cuts in the beat after one that
                    ended on a branch
``order``           miss and hit order across both writers of the micro-op        DR-4 to DR-6,
                                                                                  DR-16, DR-17
                    queue, a redirect while stage C holds, fills against the
                    pre-read in 12 timing variants, lines of the redirect set
                    written after its pre-read behind two tag row re-reads
                    (4 fill latencies), credits withheld through hits and
                    misses (DR-16), a window accepted in the cycle before
                    ``redir_valid`` and one refused while it is high (DR-17)
``fills``           back-to-back one-beat misses with ``line_dropped`` required   DR-12, DR-21
                    clear, a fill to the set of a miss in 12 timings around
                    its read followed by a fill to another set, eight
                    outstanding misses with wrong-id beats, fast fills in
                    mixed traffic, a three-line window 1 to 5 cycles after a
                    ``fill_last`` that left two lines in the buffers (DR-21)
``random`` seed 1   random windows, fills, credits, flushes and ring changes,     none
                    empty beats
``random`` seed 2   as seed 1                                                     none
``crossing``        every crossing pair (ends 0 to 4 in the next window, marked   DR-18, DR-20,
                    lines of six micro-ops, a marked line 2, a jump in a marked   DR-25, DR-34 to
                    line) missed, hit with no miss, the next window missed and    DR-36, DR-38,
                    hit from offset 0, fetched at and after the crossing          DR-39, DR-41
                    instruction's first byte (empty streams), with cause 0 to
                    the next window from within and past the marked line,
                    redirects on and off, and again with a core reset at four
                    points, predicted and cause 1 branches to a crossing
                    instruction, flushes and resets during an empty stream with
                    its beat sent again under the retired id (for all eight
                    ids), flushes and resets before the empty beat that closes a
                    line, and crossing code in mixed traffic
==================  ============================================================  ==================

The RTL carries assertions as well. They check that no two ways hit one line
(lines 1 to 3), the credit bounds, the window queue pointers, that a miss is
loaded only when the miss queue accepts it, and that a pre-read is requested
only when the window leaves stage C. The line builder asserts that no line is
written to a way disabled in the enables sampled for it, and array control
that a waiting fill write is kept back only by a window that goes ahead of
the line builder.

Some behaviour is checked weakly or not at all:

* The configuration apply time of 4 cycles is checked only to about 10
  cycles.
* The valid state of the pre-read inside the unit is not checked directly,
  only through the behaviour at the ports.
* The 5-way and 6-way part of DR-10 is not run at ``WAYS`` of 4.
* In random traffic a missing stored line is tolerated only when
  ``line_dropped`` is set.
* A held pre-read that a later write fails to cancel is not detected. The
  ``order`` run aims a built line behind two re-reads at the held pre-read,
  but with the merge a cycle ahead of the write, that write no longer falls
  while the pre-read is held.
* Needless tag row re-reads are not detected. A line that reads its row
  again while the kept last-merged row is current is still written
  correctly, only later, and no run measures that delay.
* Because ``line_dropped`` is set in ordinary branch-dense traffic (section
  "Known limitations"), the bench requires the flag clear only in the
  ``fills`` run.
* A slot that fails parity is checked for ``uq_br_valid`` and its micro-op
  index only, not for ``uq_br_taken`` and ``uq_br_target``.
* The transfers on ``miss_ready`` and ``uq_credit`` in the first cycles
  after a ring reset are run at the phases of ``clk_ring`` against ``clk``
  that the bench's two clocks give. After a core reset ``uq_credit`` stays
  low in that cycle, because the micro-op queue, reset as well, holds no
  beat to return, and its first credit comes in the cycle after the first
  beat.
* A window fetched from inside a crossing instruction's bytes in the window
  that it ends in (offsets 1 up to its end offset) is not run, and no branch
  of the program targets offset 0 of such a window. Both are paths that the
  *Micro-op cache interface* does not support.
* The cost of a loop whose head is a crossing instruction (DR-38) is not
  measured.
* Mutant 101 of the sign-off mutation run (``!pipe_busy`` held at 1 in
  array control's ``quiet_issue``) survives and cannot be killed. Its only
  effect left is on the use of a held pre-read, and stages R and C are always
  empty while a pre-read is held, because every lookup and every use cancels
  it. The same term in ``idle`` only changes the line builder's merge grant,
  since ``lead_issue`` also takes it from ``quiet_issue``, and the ``fills``
  run's DR-21 case of two lines merged back to back behind older work fails
  without it.

Trial synthesis and way count
-----------------------------

The way count is set after a trial synthesis at 4 ways, and at 5 ways when 4
fall well short. The count whose placed cells come nearest 50,000 is built. Six
ways are taken only if 5 ways also fall far below 50,000 cells, and then with
a new outline and its review (section "Floorplan"). The outline, the column
plan and the pin channels are then fixed from the measured cell area.

The trial runs are kept in the project's run records (runs r01 to r04).

===========================================  ================================
Quantity                                     Result
===========================================  ================================
ways synthesized                             4 and 5
cells after synthesis                        45,227 at 4 ways, 52,222 at 5
cell area with SRAMs (um2)                   19,753 at 4 ways, 25,267 at 5
placed cells                                 50,192 at 4 ways (r03), 57,000
                                             to 58,000 estimated at 5
core outline at 56% and 1.6:1 (um)           253.7 x 158.5 (r04)
worst slack of the redirect loop (ps)        -160 to -240 before the
                                             restructure, -76 after, both
                                             at global placement before repair
way count chosen                             4
===========================================  ================================

Known limitations
-----------------

* The hold decision is taken only after lines 1 to 3 are fully evaluated,
  late in the stage C cycle, and it drives the enables of the read-register
  clock gates and of the stage C window register. The earlier estimate of
  300 ps into the cycle does not hold, and these enables are among the
  worst setup endpoints after the clock tree (runs r09 and r11).
* The parity trees take their inputs only from SRAM outputs, which scan
  cannot control, so about 2,200 XOR cells are not covered by stuck-at
  tests. A scan-mode path from the write data to the read data would cover
  them, if test coverage needs it.
* A third line ended by one beat is always dropped and sets
  ``line_dropped``. Branch-dense code delivered in beats of four micro-ops
  sets the flag in ordinary traffic.
* Only one last-merged row is kept. When fills to two sets are interleaved,
  a line whose own row copy is stale must read its row again. It is written
  at the end of cycle ``t+6`` at the earliest, against ``t+3``, and holds the
  oldest line buffer for four cycles, so such lines are written at most one
  every four cycles. Single-line misses that alternate between two sets at
  the miss port's rate therefore fill both buffers, and lines are dropped
  with ``line_dropped`` set.
* A window fetched from the first byte of an instruction that crosses the
  window's end (a branch to that instruction) always misses. Legacy decode
  answers with one empty beat, so nothing is stored for that offset, and the
  instruction is delivered by the next window from offset 0. That window's
  hit waits in stage C for the empty beat. With legacy decode sending the
  empty beat ``L`` cycles after the miss transfer, the next window's beat
  reaches the pins ``L+2`` cycles later than if both windows hit, and each
  younger window ``L+3`` cycles later, because the hold costs one more empty
  stage C cycle. At ``L`` of 4 and 8 this is 7 and 11 cycles for the stream
  behind, on every such fetch. An entry stored for the empty stream, with no
  micro-op and the end mark, would remove the cost, but the line builder
  would have to build a line from an empty beat on its path from the line
  count to the head line, which is already short of time, and a hit that
  sends no beat and takes no credit would add a term to the stage C hold
  decision.
* Offset 0 of a window names the stream entered in sequence, which begins
  with an instruction that crosses into the window. A branch to offset 0 of
  such a window is served the same stream, so code that expects that byte to
  start an instruction is not supported. Nor is a path that enters such an
  instruction after its first byte and runs on into the next window, which is
  served the crossing instruction and the instructions after it.
* Dropped lines are not counted. ``line_dropped`` only shows that at least
  one line was dropped since the flag was last cleared.

Micro-op cache interface
========================

The micro-op cache ``uoc`` has one functional clock (``clk``), one configuration
clock (``clk_ring``) and the ports below. Port names carry the prefix of their
interface. Every output of a functional interface is driven from a register,
and every input of one is registered before it is used, except where a table
says otherwise. The exceptions among the outputs are ``pw_ready``,
``redir_valid``, ``miss_valid`` and ``uq_valid``, which the core reset also
holds low from its assertion (section "Resets"). Bit ``[0]`` is the least significant bit, and an array of
fields packed into one port places element ``i`` at ``[W*i +: W]``.

Parameters
----------

========================  =======  ==============================================
Name                      Value    Meaning
========================  =======  ==============================================
``WAYS``                  4        ways per set (4 to 6 build; the plan picks 4 or 5)
sets                      64       set index is address bits ``[10:5]``
window                    32 B     offsets are 5 bits, ``0`` to ``31``
line                      6 + 2    six 64-bit micro-ops and two branch slots
``UQ_DEPTH``              8        beats that the micro-op queue reserves for the unit, the credit reset value
``MISS_IDS``              8        outstanding misses at most, ``miss_id`` is 3 bits
window queue              8        windows between acceptance and stage C exit
========================  =======  ==============================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``clk``             in    1      core clock, 850 MHz
``rst_n``           in    1      core reset, active low, asserted asynchronously
``clk_ring``        in    1      configuration ring clock, 100 MHz, asynchronous to ``clk``
``rst_ring_n``      in    1      ring reset, active low, asserted asynchronously
``scan_en``         in    1      scan shift enable, also the clock gates' test enable
``scan_mode``       in    1      test mode: bypasses the reset synchronizers, holds SRAM chip enables low
``scan_in``         in    17     chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``clk_ring``
``scan_out``        out   17     chain outputs (tied low in the RTL, connected by scan insertion)
==================  ====  =====  ==================================================

Prediction windows (``pw_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``pw_valid``        in    1      a window is presented
``pw_ready``        out   1      the unit accepts a window this cycle
``pw_addr``         in    48     fetch address; ``[47:5]`` names the window, ``[4:0]`` equals ``pw_start``
``pw_start``        in    5      offset of the first byte fetched in the window
``pw_end``          in    5      offset of the last byte of the predicted-taken branch (read only when ``pw_taken``)
``pw_taken``        in    1      the predictor predicts a taken branch ending at ``pw_end``
``pw_target``       in    48     predicted target of that branch
``pw_flush``        in    1      one-cycle flush of all windows in the unit
==================  ====  =====  ==================================================

A window is accepted in a cycle where ``pw_valid`` and ``pw_ready`` are high and
``pw_flush`` is low. ``pw_ready`` is low in every cycle where ``redir_valid`` is
high, and from the assertion of ``rst_n`` until the reset sweep and the first
configuration have both completed.
A ring reset alone does not stop traffic, and a flush does not lower
``pw_ready``. When ``pw_taken`` is high,
``pw_end`` must not be below ``pw_start``. Windows are numbered in acceptance order.

Outside a core reset ``pw_ready`` comes from a register. It is low in cycle
``t+1`` when the window queue is full at the end of cycle ``t``, counting a
window accepted in ``t`` and still counting a window that leaves stage C in
``t``, unless ``pw_flush`` is high in ``t``. A window that leaves therefore
frees its place one cycle late. Windows that a redirect discards stop counting
in the cycle in which ``redir_valid`` is high.

Redirects (``redir_``)
~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``redir_valid``     out   1      one-cycle redirect
``redir_addr``      out   48     fetch address to restart from
``redir_cause``     out   2      0 predicted branch not in the line, 1 unconditional direct branch not predicted, 2 wrong direct target
==================  ====  =====  ==================================================

A redirect is raised by a window that hits, in the cycle of its first beat.
Every window accepted before that cycle and younger than the redirecting
window is discarded: it produces no beat, no miss and no
redirect. A window accepted in the cycle before ``redir_valid`` is
therefore discarded, and no window is accepted while ``redir_valid`` is high.
From the next cycle the predictor presents only windows of the new path,
starting at ``redir_addr``, and withdraws a window of the old path that it
was holding at the pins.

Fills (``fill_``)
~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``fill_valid``      in    4      micro-op ``i`` of the beat is valid; contiguous from bit 0; all low in an empty beat
``fill_uop``        in    256    four 64-bit micro-ops
``fill_offset``     in    20     per micro-op, the end offset of its instruction (offset of the instruction's last byte)
``fill_kind``       in    8      per micro-op: 0 none, 1 conditional direct, 2 unconditional direct, 3 indirect
``fill_target``     in    192    per micro-op, the direct target computed at decode
``fill_last``       in    1      this beat ends the window's stream; low in every cycle that carries no beat
``fill_id``         in    3      the ``miss_id`` of the window that the beat belongs to
==================  ====  =====  ==================================================

A beat is a cycle with ``fill_valid[0]`` high or ``fill_last`` high. A beat
with ``fill_valid`` all low and ``fill_last`` high is an *empty beat*: it
carries no micro-op, and ``fill_uop``, ``fill_offset``, ``fill_kind`` and
``fill_target`` are not read. ``fill_last`` is read in every cycle and must be
low in a cycle without a beat; ``fill_id`` is read only in a beat. There is no
back-pressure. An instruction has one to six micro-ops, which may span beats;
only its last micro-op may carry a branch kind. Streams arrive in ``miss_id``
order, one at a time, and each ends with ``fill_last``.

A stream holds, in order, the instructions that end in the window (whose last
byte lies in it), from the miss's start offset. An instruction that crosses
the window's end belongs to the next window's stream, where it is the first
instruction from offset 0. When ``miss_taken`` is high, the stream ends with
the first of these instructions whose end offset is at or past ``miss_end``;
otherwise, or when no instruction of the window ends at or past ``miss_end``,
it ends with the last instruction that ends in the window. The stream's end
is sent in one of two ways:

* ``fill_last`` on the beat of the stream's last micro-op, when the stream's
  last instruction ends at offset 31, or when an instruction that ends in the
  window follows it (the stream stopped at ``miss_end``);
* an empty beat after the beat of the stream's last micro-op, when the
  stream's last instruction ends before offset 31 and no instruction that
  ends in the window follows it, that is when the byte after it begins an
  instruction that crosses the window's end.

A stream with no instruction, because no instruction ends in the window at or
after ``miss_start``, is one empty beat alone. The end mark of section
"Storage" records the second way in the stored line, and section "Instructions
that cross a window's end" gives the cases at the ports.

A stream carries ``fill_last`` on one beat only. An empty beat is sent in
place of ``fill_last`` on the last micro-op's beat, never in addition to it,
and only in the second case above. After a last instruction that ends at
offset 31, ``fill_last`` must be on the beat of its last micro-op. Legacy
decode must have written a window's micro-ops into the micro-op queue no later
than the cycle of that window's ``fill_last`` beat. A beat, empty or not,
whose ``fill_id`` is not the oldest outstanding miss is dropped.

Misses (``miss_``)
~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``miss_valid``      out   1      a window (or its rest) is sent to legacy decode
``miss_ready``      in    1      legacy decode takes it
``miss_addr``       out   48     fetch address; ``[4:0]`` equals ``miss_start``
``miss_start``      out   5      first offset to decode
``miss_end``        out   5      the window's ``pw_end``, read only when ``miss_taken``
``miss_taken``      out   1      the window's ``pw_taken``
``miss_target``     out   48     the window's ``pw_target``
``miss_id``         out   3      id that fills of this window return
==================  ====  =====  ==================================================

``miss_valid`` and the fields hold until ``miss_valid`` and ``miss_ready`` are
high together, or until a flush withdraws the miss. ``miss_valid`` is low for
at least one cycle after each transfer, so at most one miss is sent every two
cycles. The first ``miss_id`` after a core reset is 0. Legacy decode delivers
the window's micro-ops from ``miss_start`` to the micro-op queue itself, and
returns the same micro-ops as fills.

A miss from offset 0 is often the first that legacy decode sees of a path,
because the window before it hit, or raised the cause 0 redirect that leads
to it. When an instruction crosses into the window, the stream begins with
that instruction, whose first byte lies in the window before (section
"Instructions that cross a window's end"). The miss fields carry no offset in
that window, so legacy decode must find the instruction's first byte itself.
It must keep the instruction boundaries of the code that it has decoded, for
example as instruction-end bits held with the instruction bytes, and start
decoding one byte past the last instruction end in the window before.

Micro-op queue (``uq_``)
~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``uq_valid``        out   6      micro-op slot ``i`` is valid; contiguous from bit 0; a beat is a cycle with ``uq_valid[0]``
``uq_uop``          out   384    six 64-bit micro-ops
``uq_addr``         out   48     fetch address of the beat: its window and the start offset of its line
``uq_br_valid``     out   2      branch ``j`` of the beat is delivered
``uq_br_slot``      out   6      per branch, the slot of its micro-op (3 bits)
``uq_br_taken``     out   2      per branch, the front end follows it (predicted taken, or redirected by cause 1 or 2)
``uq_br_target``    out   96     per branch, the stored direct target, or ``pw_target`` for a predicted-taken indirect branch
``uq_credit``       in    1      one beat's credit returned
==================  ====  =====  ==================================================

``uq_addr`` is the address of the beat's first instruction, with one
exception. A beat from offset 0 of a window into which an instruction crosses
begins with that instruction, whose first byte lies in the window before, and
its ``uq_addr`` is still the window with offset 0. The unit holds only end
offsets and passes micro-ops through unchanged, so a consumer that needs the
address of that instruction must take it from what legacy decode writes into
its micro-ops. Legacy decode must write the same address, the window with
offset 0, for such a stream, so both writers of the micro-op queue agree.

Each beat is one line (or the delivered part of one) and costs one credit. The
credit counter resets to ``UQ_DEPTH`` with ``rst_n``, and the micro-op queue
returns one ``uq_credit`` pulse for each beat that it frees, also when it is
flushed. The micro-op queue is reset by ``rst_n`` as well, so it returns no
credit for a beat sent before the reset. One credit stands for one beat of up
to six micro-ops. The micro-op queue is one queue filled in arrival order, in
which ``UQ_DEPTH`` beats of space are reserved for the unit. Legacy decode
writes only the rest, under its own flow control, and ``uq_credit`` returns
only beats that the unit wrote. The unit's credits therefore stay valid
whatever legacy decode has written. A
credit returned in cycle ``t`` can be spent on a beat at the pins in cycle
``t+3``. A beat that a flush keeps from the pins uses no credit.

Configuration ring (``ring_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``ring_data_in``    in    1      shift input
``ring_shift``      in    1      shift the ring register one bit toward bit 0
``ring_update``     in    1      apply the ring register and capture the status
``ring_data_out``   out   1      bit 0 of the ring register
==================  ====  =====  ==================================================

All ``ring_`` ports are on ``clk_ring``, and the ring register shifts and
updates on its rising edge. The ring register has 12 bits:

=====  =====================  ======  ============================================
Bits   Field                  Reset   Meaning
=====  =====================  ======  ============================================
5:0    ``way_disable``        0       way ``w`` never hits and is never filled; bits at and above ``WAYS`` are ignored
7:6    ``parity_action``      2       0 ignore, 1 report, 2 and 3 invalidate
8      ``redirect_disable``   0       no redirect is raised
9      ``status_clear``       0       applying a configuration with this bit set clears both sticky flags
10     ``parity_seen``        0       read only: a parity error was found (captured at update)
11     ``line_dropped``       0       read only: a built line was dropped (captured at update)
=====  =====================  ======  ============================================

With ``ring_shift`` high the register shifts (``ring_data_in`` into bit 11).
With ``ring_update`` high and ``ring_shift`` low, bits 9 to 0 go to the
configuration shadow, bits 11 and 10 load the synchronized sticky flags, and
the shadow is sent to the core. The core applies a sent configuration within 4
``clk`` cycles of the ``clk_ring`` edge that sends it. The flags are cleared
once for each update with ``status_clear`` set. The sends that answer the core's
request after a core reset carry ``status_clear`` low and clear no flag.

Storage
-------

Tag way entry, 54 bits:

=====  ===============  ==================================================
Bits   Field            Meaning
=====  ===============  ==================================================
0      valid
37:1   tag              address bits ``[47:11]``
42:38  start            start offset of the line
47:43  end              end offset of the line's last instruction
50:48  count            micro-ops in the line, 1 to 6
52:51  slot_valid       branch slot ``j`` holds a branch
53     parity           XOR of bits 52:0
=====  ===============  ==================================================

A tag row holds way ``w`` at ``[54*w +: 54]`` and ``WAYS-1`` bits of tree
pseudo-LRU state at ``[54*WAYS +: WAYS-1]``; with ``WAYS`` of 5 or 6 it spans
two tag SRAMs read and written as one 512-bit row.

Branch slot, 58 bits: end offset ``[4:0]``, kind ``[6:5]`` (as ``fill_kind``),
micro-op index ``[9:7]``, target ``[57:10]``.

Data SRAM A of a way: micro-op ``i`` at ``[64*i +: 64]`` for ``i`` 0 to 3.
Data SRAM B of a way: micro-op 4 at ``[63:0]``, micro-op 5 at ``[127:64]``,
slot 0 at ``[185:128]``, slot 1 at ``[243:186]``, parity of micro-op ``i`` at
bit ``244+i``, of slot 0 at 250 and slot 1 at 251, the end mark at 252, its
parity at 253, and zero at ``[255:254]``. Every parity bit is the XOR of its
field, so bit 253 equals bit 252 in a written line.

The end mark is 1 in a line that the line builder closed at an empty beat
(section "Fills"), which means that no instruction that ends in the window
follows the line. Every other line is written with the mark 0. A line that
ends at offset 31 needs no mark, since its end offset says the same. A line is
taken as marked only when bits 252 and 253 are both 1 (section "Lookup of a
window").

Behavior
--------

Lines
~~~~~

A line holds the micro-ops of whole instructions of one window, in order, from
its start offset. The line builder ends a line before a seventh micro-op,
before a third branch, before an instruction whose micro-ops do not fit in the
six slots, and at the end of the window's stream (``fill_last``, on a beat
with micro-ops or on an empty beat). A line of six micro-ops therefore stays
open until the next micro-op or the end of the stream arrives, and an empty
beat that follows it ends it. A line ended by an empty beat *ends its
window's stream* and is stored with the end mark set. So is, without a mark,
every line whose end offset is 31. An empty stream builds no line. The next
line of the same window starts one byte past the previous line's end offset.
At most three lines are built from one stream. The rest of the stream is not stored, and this does not
set ``line_dropped``. An instruction of more than six micro-ops, which legacy
decode must not send, stops storage of its stream at that instruction. A line
is found by its set, tag and start offset, so its micro-ops always begin in
slot 0.

Lookup of a window
~~~~~~~~~~~~~~~~~~

Line 1 of a window is the way whose valid entry matches the window's tag and
``pw_start``; line ``k+1`` is the way whose entry matches the tag and starts at
line ``k``'s end plus one. A way that is disabled, or whose entry fails parity
(parity action other than ignore), does not match. The window needs another
line while its last delivered line does not end its window's stream (it ends
before offset 31 and its end mark is 0), no redirect was raised and, when
``pw_taken``, ``pw_end`` lies past that line's end. No line is sought after a
line that ends its window's stream.

For each line, in this order of precedence (with ``redirect_disable`` low):

1. An unconditional direct branch before the predicted end, or anywhere in the
   line when the window is not predicted taken, when ``pw_end`` lies past the
   line, or when no branch slot ends at ``pw_end``: the line is delivered
   through the first such branch and the window stops. Redirect cause 1 to its
   stored target.
2. A branch slot ends at ``pw_end`` (predicted taken): the line is delivered
   through that branch and the window stops. When the branch is direct and its
   stored target differs from ``pw_target``, redirect cause 2 to the stored
   target; an indirect branch is not checked.
3. ``pw_end`` lies within the line (``start <= pw_end <= end``), or at or past
   its start in a line that ends its window's stream, and no slot ends there:
   the whole line is delivered and the window stops. Redirect cause 0 to the
   line's end plus one in the same window, or to the next window's offset 0
   when the line ends its window's stream (it ends at 31 or carries the end
   mark).
4. Otherwise the whole line is delivered and the window continues.

With ``redirect_disable`` high no redirect is raised, rule 1 does not apply,
and the other rules deliver as written. Where no slot ends at ``pw_end`` the
line holds no record of the instruction boundary there, so the whole line is
delivered. Conditional directions and indirect
targets are never checked. A slot that fails parity (parity action report or
invalidate) is treated as holding no branch for rules 1 to 3 but is still
delivered, with ``uq_br_valid`` set. Slot 0 always holds the earlier of a
line's two branches. A window uses the configuration in force in the cycle
before its first beat or its miss is at the pins, or in which it decides a
line clear, and keeps it for all its lines.

Parity is checked, when the parity action is not ignore, on the tag entry of
every enabled way in each lookup, valid or not, and, in each line that the
window reaches, on its micro-ops below the count, on its end mark (bits 252
and 253 of SRAM B must be equal) and on its slots whose ``slot_valid`` is set.
An end mark that fails parity is a micro-op error of the line, and an error
in the mark and one in micro-op 0 are both seen. A failing tag entry does not
match. The victim choice
of a fill reads entries as stored, without a parity check. ``parity_seen`` is
set when the window finishes with its last beat or its miss, so a window
removed by a flush before then sets nothing.

Under every parity action a line counts as marked only when bits 252 and 253
are both 1. A single flipped bit therefore reads as no mark. Under ignore or
report the window then seeks a line from the marked line's end plus one, and
when none matches it is a partial hit whose stream is one empty beat. One
flip can never create a mark, so no instruction of the window is skipped.

A window whose line 1 does not match is a miss and is sent whole on the
``miss_`` port. A window whose line ``k+1`` (``k`` of 1 or 2) does not match,
or that needs a fourth line, is a partial hit: lines 1 to ``k`` are delivered
and the rest is sent as a miss from line ``k``'s end plus one.

Under parity action invalidate, a line with any micro-op or slot parity error
delivers nothing, its way entry is cleared, and
the window from that line's start offset is sent as a miss, with no redirect.
The clear rewrites the tag row from the row that the lookup read, and is
dropped when any write has reached that set since the read, so a stale row is
never written back. Under report, the line is delivered and ``parity_seen`` is
set. Any parity error
seen under report or invalidate sets ``parity_seen``.

Instructions that cross a window's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window ``W`` below has its last instruction that ends in it ending at offset
``e`` < 31, and the instruction ``X`` from ``W`` offset ``e+1`` ends in the
next window ``W+1``. ``X`` belongs to the stream of ``W+1`` from offset 0, and
its micro-ops reach the micro-op queue once, in that window.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome at the ports
   * - ``W`` misses, and its stream ends with the instruction that ends at ``e`` (not predicted taken, or ``pw_end`` at or past ``e``)
     - The stream ends with an empty beat. Its last line ends at ``e`` and carries the end mark.
   * - ``W`` later hits that line, not predicted taken
     - The line is the window's last, and no miss or redirect follows. The predictor's next window, ``W+1`` from offset 0, delivers ``X``.
   * - ``pw_end`` within that line, no slot ends there, and rule 1 does not apply
     - Cause 0 redirect to ``W+1`` offset 0 (``redir_addr`` is ``{W+1, 5'd0}``), not to ``W`` offset ``e+1``.
   * - ``pw_end`` past ``e`` (no instruction ends there), and rule 1 does not apply
     - The whole line is delivered, with a cause 0 redirect to ``W+1`` offset 0. Under ``redirect_disable`` the line is delivered and the window stops with no redirect.
   * - A line of ``W`` that ends at ``e`` without the end mark
     - It came from a stream that ended with ``fill_last`` on a beat with micro-ops, against the rule above, or one of its bits 252 and 253 has flipped. The window needs another line, and a partial hit sends the miss from ``e+1``, whose stream is one empty beat. No line is stored from it.
   * - ``W`` fetched from offset ``e+1`` (a branch to ``X``)
     - The window misses, legacy decode sends one empty beat, the miss is retired, nothing is stored and no beat is sent. ``X`` comes with ``W+1`` from offset 0. Every such fetch misses, and younger hits wait for its empty beat as for any miss.
   * - ``W`` fetched from an offset after ``e+1`` that lies inside ``X``
     - The offset is handled as any start offset. The stream is the one that legacy decode decodes from that byte, and it is one empty beat when no instruction decoded from there ends in ``W``. The path is not supported when it goes on to ``W+1`` (see below).
   * - ``W+1`` from offset 0, a hit
     - Its line 1 starts at offset 0 and begins with ``X``. ``uq_addr`` of its beat is ``{W+1, 5'd0}``, not ``X``'s first byte (section "Micro-op queue").
   * - ``W+1`` from offset 0, a miss after ``W`` hit
     - ``miss_addr`` is ``{W+1, 5'd0}`` and ``miss_start`` is 0. Legacy decode finds ``X`` from its own record of the boundaries (section "Misses") and returns it first.
   * - ``W+1`` from an offset inside ``X``'s bytes there (1 up to ``X``'s end offset)
     - The stream and the lines are those decoded from that byte, found by that start offset, as for any start offset.

Offset 0 of a window always names the stream as entered in sequence, which
begins with the instruction that crosses into the window, if any. That stream
does not depend on where decoding of the window before began. Two kinds of
code are therefore not supported, because the unit and legacy decode serve
them the stream that begins with ``X``:

* a branch to offset 0 of ``W+1``, which lies inside ``X``, by code that
  expects that byte to begin an instruction;
* a path that enters ``X`` at a byte after its first (for example a branch
  past a prefix) and goes on into ``W+1``, where it needs the instructions
  decoded from that byte rather than ``X`` and those after it.

The testbench must not check the program's outcome in these cases, only the
behaviour at the ports given above.

Order and latency
~~~~~~~~~~~~~~~~~

Windows leave the unit in acceptance order. A window's beats are sent only
after the miss of every older window has been transferred and has received its
``fill_last`` (or has been retired by a flush), and after its own older beats.
A partial hit raises ``miss_valid`` in the cycle after its last beat at the
pins, or later while the wait after a flush (section "Fills and replacement")
lasts.

A window accepted in cycle 0 while no older window is in the unit (each has
its last beat at the pins, or its miss transferred, by cycle 0), no miss is
outstanding and at least three credits are held (``UQ_DEPTH`` less the beats
at the pins up to cycle 0, plus the ``uq_credit`` pulses up to cycle -2) has
its redirect at the pins in cycle 4
and its line ``k`` at the pins in cycle ``3+k``. ``redir_valid`` comes in the same
cycle as the window's first beat, whichever line holds the redirecting branch.

A redirect raised by line 1 reads the set of ``redir_addr`` in the cycle in
which ``redir_valid`` is at the pins (the pre-read). The first window accepted
after the redirect uses it when its set equals that set and no SRAM access,
configuration change or flush has come between, and it then reaches the pins
one cycle sooner. A configuration change here is a new value of the applied
``way_disable``, ``parity_action`` or ``redirect_disable``. A reload of the
same value, or ``status_clear`` alone, does not count. A redirect raised by line 2 or 3 makes no pre-read.

Fills and replacement
~~~~~~~~~~~~~~~~~~~~~

Each miss takes the next ``miss_id`` in sequence (modulo 8); at most 8 are
outstanding, and the unit waits to send another miss while 8 are. A miss is
outstanding from its transfer up to and including the cycle of the beat with
``fill_last`` of its id. A
beat is used only when its id equals the oldest outstanding id; other beats are
dropped. A flush retires every outstanding id. Legacy decode must send no
beat of a flushed window later than 8 cycles after ``pw_flush``. After a flush
in cycle ``f`` the unit raises ``miss_valid`` no earlier than cycle ``f+10``,
so a retired id is never taken for a new miss's beats. A miss withdrawn by a
flush does not use its id, which goes to the next miss. After a core reset no
id is outstanding, and legacy decode sends no beat of a miss from before the
reset.

A built line is written into the set of its window: the tag row, rewritten
whole, and the way's data SRAMs A and B in one cycle. The victim is the first
invalid enabled way, else the lowest enabled way that holds the same tag and
start offset, else the pseudo-LRU way among the enabled ones. First and
lowest both count from way 0, and the pseudo-LRU tree is given in the
*Micro-op cache specification*, section "Replacement". The same write clears
every other way of the set that holds the same tag and start offset, enabled
or not, and moves the pseudo-LRU state away from the victim. With every way
disabled no line is written, and ``line_dropped`` is not set.

Way enables are sampled once per line, from the configuration in force in the
cycle after the beat that opens the line: the beat of the stream's first
micro-op for line 1, and the beat that cuts the line before for lines 2 and 3.
A way disabled
while a line bound for it is being built or waits in a line buffer still
receives that line, and no line that starts after the change takes effect is
written to it.

A line completed by a beat at the pins in cycle ``t`` is written at the end of
cycle ``t+3`` at the earliest. A line whose own row copy is stale reads its
row again. It is written at the end of cycle ``t+6`` at the earliest and holds
the oldest line buffer for four cycles, so such lines are written at most one
every four cycles. Two line buffers hold built lines that wait for
the SRAMs. A line leaves its buffer in the cycle before its write, and a
buffer that a line leaves in the same cycle counts as free. A line that finds
both full is dropped and sets ``line_dropped``. One beat can complete up to
three lines, and the third line completed by one beat is always dropped and
sets ``line_dropped``.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Requests                                   Outcome
=========================================  ==========================================================
fill write and lookup into an idle unit    the lookup goes first, and the write waits one cycle
fill write and lookup behind older work    the write goes first, and the lookup is issued in a later cycle
lookup read before a write to its set      the lookup uses the row and data as they were at its read
redirect pre-read and fill write           the write goes; the pre-read is not made
pre-read held, then any write or read      the pre-read is cancelled
flush and window acceptance                no window is accepted in a flush cycle
flush and miss transfer                    a transfer in the flush cycle completes and its id is retired, and an untaken miss is withdrawn
flush and redirect                         a redirect not yet at the pins is voided
``redir_valid`` in a flush cycle           the redirect stands, since it is already at the pins
flush and fills                            beats of retired ids are dropped, empty beats too, a beat in the flush cycle too; a partly built line is dropped, without setting ``line_dropped``
flush and lines in the line buffers        the built lines are still written
configuration change and lookups           a window takes the configuration in force in the cycle before its first beat or its miss is at the pins, or in which it decides a line clear
configuration change and fills             a line keeps the way enables sampled when it was opened
beat and ``uq_credit`` in one cycle        both count, the beat in its cycle and the credit for a beat at the pins three cycles later
ring update while ``rst_n`` is asserted    the ring takes it, and the core applies the shadow once its reset has ended
parity error and ``status_clear`` at once   the error wins and the flag stays set
parity clear and fill write, one set       the fill goes and the clear is dropped
flush and a parity clear not yet written   the clear is dropped
=========================================  ==========================================================

A lookup goes into an idle unit when, in the cycle in which it is issued,
every older window has left the unit (its last beat is at the pins in that
cycle at the latest, or its miss has been transferred), and no miss was
outstanding in the cycle before. A window
accepted in cycle ``t`` under the latency condition of section "Order and
latency" is such a lookup in cycle ``t+1``. It goes ahead of a line that
waits to be written, as does the use of a held pre-read, and the line is
written one cycle later. The lookup therefore does not see that line, and the
window can miss on a line that was about to be written.

A flush (``pw_flush`` high in cycle ``f``) acts on the unit's state at the end
of cycle ``f``. From cycle ``f+1`` on no beat, redirect or miss of a window
accepted before the flush appears at the pins, and a window accepted in cycle
``f+1`` is kept. A sticky flag, set or cleared, reaches the ring register at
the first update that comes at least 3 ``clk_ring`` cycles later.

Resets
~~~~~~

A core reset alone (``rst_n``) clears the window queue, the pipeline, the
outstanding misses, the line builder and the sticky flags, sets the credit
count to ``UQ_DEPTH``, writes all 64 tag rows invalid (one a cycle) and
requests the configuration from the ring. ``pw_ready``, ``redir_valid``,
``miss_valid`` and ``uq_valid`` are low, and fill beats are ignored, from the
assertion of ``rst_n`` until the sweep has ended and the configuration has
arrived. Counting from the first cycle after the reset ends as cycle 0, the
sweep writes row ``r`` in cycle ``r``, and ``pw_ready`` is high from cycle 66
when the configuration has arrived by cycle 64. It normally has, because the
ring answers the core's request well within the sweep while ``clk_ring`` runs.
The ring keeps its register and shadow. ``clk_ring`` must run from the
assertion of ``rst_n`` until ``pw_ready`` rises, and the ring must have been
reset, with ``clk_ring`` running, before ``rst_n`` is first released. At other
times it may stop.

A ring reset alone (``rst_ring_n``) returns the ring register to its reset
values and ignores ``ring_shift`` and ``ring_update`` while it lasts. The
shadow keeps its setting, with ``status_clear`` cleared, until the defaults
are sent. The core keeps its configuration meanwhile, although it may take the
reset of the update toggle as a send of the setting that it already holds.
The reset ends at the second ``clk_ring`` rising edge after ``rst_ring_n``
rises, and the first edge after that takes a shift or an update. The defaults
are sent to the core at the third edge after ``rst_ring_n`` rises, and the
core applies them within 4 ``clk`` cycles while traffic goes on.

Each reset is released through a two-stage synchronizer, so the logic behind
``rst_n`` leaves reset at the second ``clk`` rising edge after ``rst_n`` rises.

Bassoon-TCB specification
=========================

Bassoon-TCB receives 32 front-end links, aligns them on the bunch crossing
(BX) tag, converts every trigger cell into a calibrated energy in one of 448
r/z-phi bins, and sums one histogram per BX. It is built as two hardened
levels: eight copies of the port partition ``tcb_port`` and the top
``bassoon_tcb``, which holds the crossbar, the 16 accumulator banks with their
32 ``fakeregfile_32x46`` macros and the block's control.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are listed in the interface description
(``doc/interface.rst``).

Clocks and modes
----------------

=============  ==========  ==========  =============================================
Clock          Period      Source      Clocks
=============  ==========  ==========  =============================================
``core_clk``   0.8316 ns   chip PLL    everything but the lane write sides
``rx_clk_N``   3.1188 ns   lane CDR    the write side of lane N only
``scan_clk``   5.0 ns      tester      every register, in ``shift`` only
=============  ==========  ==========  =============================================

``core_clk`` runs at 30 times the BX rate of 40.079 MHz, and each ``rx_clk_N``
at 8 times. The lane clocks share one frequency but no phase, so every
``rx_clk_N`` is asynchronous to ``core_clk`` and to the other lanes.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, every clock root is switched to ``scan_clk`` by its clock
mux and the 36 scan chains shift.

Lane frames
-----------

A lane carries one frame of eight 33-bit words per BX: ``lane_data_N[31:0]``
and ``lane_frame_N``, one word per ``rx_clk_N`` edge. ``lane_frame_N`` is 1 on
word 0 (the header) and 0 on words 1 to 7.

Header (word 0):

=========  =================================================================
Bits       Field
=========  =================================================================
31:30      kind: ``2'b10`` data, ``2'b01`` idle; any other value is taken as idle
29:26      BX tag, the BX number modulo 16
25:18      module sum
17:14      cell count, 0 to 9; larger values are taken as 9
13:0       unused, sent as zero
=========  =================================================================

A trigger cell is 13 bits: index in bits 12:7, exponent in bits 6:3 and
mantissa in bits 2:0. Cells 0 to 8 lie in words 1 to 6 as follows, and the
remaining bits are unused.

======  ================================
Word    Cells
======  ================================
1       cell 0 in bits 12:0, cell 1 in bits 25:13
2       cell 2 in bits 12:0
3       cell 3 in bits 12:0, cell 4 in bits 25:13
4       cell 5 in bits 12:0
5       cell 6 in bits 12:0, cell 7 in bits 25:13
6       cell 8 in bits 12:0
7       link fields, ignored
======  ================================

A cell is valid when its number is below the header's cell count and the
frame kind is data. An idle frame has a count of zero and carries no cells.
BX tags count the BX number modulo 16, and the BX number wraps at the end of
the orbit (3,563 to 0 in the LHC orbit), so the tag goes from 11 to 0 there.

Elastic buffer and frame lock
-----------------------------

Each lane has an ``EB_DEPTH``-entry elastic buffer (even, 12 to 24 accepted),
written on ``rx_clk_N`` and read on ``core_clk``. We build it with 24 entries,
the largest accepted depth, because the skew that the lanes tolerate grows
with the depth: 20 words (2.5 BX) at 24 entries against 12 words at the
planned 16. The requirements give the tolerance as a rule of the depth and name
no skew that the links need, so the extra words are margin. They are more
entries of the same buffer, with no logic of their own, and cost about 1,700
cells per partition: the build of commit 9222dc9 gave 13,548 cells at 16
entries and 15,223 at 24.

Each pointer is an index code under a lap bit. The index code is the reflected
code of the next power of two, trimmed by the same number of states at both
ends, so that its last state differs from its first in the top bit alone. On
the second lap a pointer takes the same index codes with that top bit flipped.
Every step then changes exactly one bit, the ends of both laps included, and
the pointer runs through 2 x ``EB_DEPTH`` codes. At 12 entries, for example,
the index codes run from 0011 to 1011, and the pointer goes from 0_1011 to
1_1011 at the end of the first lap and from 1_0011 back to 0_0011 at the end
of the second. Each pointer crosses to the other side through a two-flop
synchronizer. The buffer is empty when the two pointers are equal, and full
when the write pointer is a lap ahead, which is the read pointer with its two
top bits flipped. It therefore holds ``EB_DEPTH`` words.

The write side tracks the frame position. A frame is good when the frame flag
comes exactly 8 words after the previous one and not in between. Every flag
starts a new count. A frame is bad when a flag comes fewer than 8 words after
its header or when 8 words pass without one. In the second case the count goes
on, and the next frame starts at the word where the flag was due. The lane
locks after 4 good frames in a row and starts writing with the header that
completes the fourth; while locked, it writes every word. It loses lock after 2
bad frames in a row, and then stops writing until it locks again. One stray
flag inside a frame therefore costs the lock, because the header after it comes
early in the new count and makes a second bad frame. Two missing flags in a row
do the same. While the buffer is full, an incoming word is dropped, and no
entry is clocked, because the entry at the write index then holds the oldest
word. The lock bit reaches the core side through a synchronizer and is shown in
``LANE_STATUS``.

Only a lane skewed beyond the tolerance derived below drops words. Once a
word is dropped, the write side writes nothing more until a header finds
room, so the buffer holds whole frames and at most the first words of a
damaged one. The deskew then meets an empty buffer (``LATE``) or the next
header (``MISTAG``) in the dropped word's slot, and every cell that it took
from the damaged frame before that came from its own word. The other lanes
are not affected. The overflow has no counter of its own: it shows as
``LATE`` or ``MISTAG``.

An entry always takes the frame flag of the word written into it, but takes
the data bits only of a header or a word of a data frame ('Clock gates and the
idle budget').

Lane words pass an input register on ``rx_clk_N`` before the buffer, so a
word is written one lane period (3.75 core cycles) after its input register
sampled it. The first stage of the write pointer's synchronizer takes the write
at the first core edge after the pointer arrives, and the head shows it from
the next edge. The latest lane's header can therefore be taken at R when its
input register sampled it at least 6 core cycles before the edge that starts
cycle R ('Release and deskew'). It is then written by R - 2.25, and the first
synchronizer stage must take it at the edge that starts cycle R - 1. That
leaves 1.25 core cycles (1,040 ps) for the crossing, which holds the 800 ps
bound on the pointer's path ('Gray pointers and other crossings') and 80 ps
of skew on each of the two trees. Both instants are taken at the registers'
clock pins. Words 1 to 7 have at least the same window, and word 4 exactly
the same (sampled at R + 9 and taken at R + 15).

An earlier lane keeps more words in its buffer, and its write side counts
each word from the lane edge that writes it until the read pointer after its
pop has passed the synchronizer, which the full compare sees at the third lane
edge after the pop. For a lane that leads the latest one by S words, a word is
counted at these lane edges at most:

==========  ===================================================================
Edges       Cause
==========  ===================================================================
1           the edge that writes the word
S           the lead over the latest lane
2           the release margin of 6 core cycles, up to 1 cycle to reach a core
            edge, up to 0.75 cycle of rounding in the slot R + ceil(3.75 k)
            and cycle R itself, until the pop takes effect (8.75 core cycles,
            2.3 lane periods, at most)
-1          the input register, which writes the word one edge after it took it
2           the two edges at which the synchronizer still shows the read
            pointer from before the pop
==========  ===================================================================

At any lane edge the write side thus counts at most S + 4 words, the one it
writes and those of the S + 3 edges before, and these must fit in the
buffer. The lanes can therefore be skewed against each other by up to
``EB_DEPTH`` - 4 words with the release as early as it can be: 8 words at 12
entries, 12 words (1.5 BX) at 16 and 20 words (2.5 BX) at 24. Every word of
margin that the release offset adds takes one word off that. Release 1.2 has
no lap bit, holds ``EB_DEPTH`` - 1 words and tolerates ``EB_DEPTH`` - 5
(design review, case J8).

Release and deskew
------------------

The top releases each BX to all partitions at once. The release cycle R is the
core cycle in which the deskew takes word 0 of that BX out of each lane's
buffer. Word k is taken in cycle R + ceil(3.75 k):

=======  ====  ====  ====  =====  =====  =====  =====  =====
Word     0     1     2     3      4      5      6      7
Cycle    R     R+4   R+8   R+12   R+15   R+19   R+23   R+27
=======  ====  ====  ====  =====  =====  =====  =====  =====

A header is taken at R only if the lane's input register sampled it at least
6 core cycles before R, so the release offset must leave that much after the
latest lane's header.

Along with the release strobe ``bx_release``, the top sends ``bx_tag[3:0]``
in every cycle: the tag of the BX whose release cycle comes next, whether
that BX is released or held ('BX timing'), or, with no strobe waiting for its
release cycle, the tag of the count that the next strobe will take. It moves
on in the cycle after each release or held release cycle and otherwise holds.
A ``BX_LOAD`` write moves it to the loaded BX's tag once the write has taken
effect, or after the release already pending, if there is one. A write of
``BX_LAST`` can move it in the same way. The deskew sees ``bx_tag`` and
``bx_release`` through the same number of registers.

Each lane's read side is in one of three states:

- Reset: the lane is disabled or in reset. Nothing is read.
- Align: the lane takes words off the head of its buffer, one per cycle, until
  the head is a header whose tag is ``bx_tag``, ``bx_tag`` + 1 or ``bx_tag`` + 2
  (modulo 16). It keeps that header, so that a lane far ahead of the others
  does not throw away the frame that it will need. At a release with a header
  of tag ``bx_tag`` present, it moves to Run and reads the frame, unless the
  release clears the buffer (below).
- Run: at every release the head must be the expected header. The lane then
  reads the eight words on the schedule above.

Two more rules keep Align from taking a frame of another BX whose tag happens
to fall inside its window. When ``bx_tag`` moves in a cycle that follows no
release, a held BX's release cycle or a load of the count has passed, and a
lane in Align drops a header at its head that carries the previous tag. With
an orbit of 18 BXs, for example, BX 16 carries BX 0's tag, and a lane drops
BX 16's header at the cycle in which BX 16 would have been released. A lane
in Align whose buffer is full also drops its head, so that while the strobes
pause and ``bx_tag`` stands still, the buffer keeps the latest frames rather
than the first one of the pause. A lane within the skew tolerance of 'Elastic
buffer and frame lock' that waits for the header of the next BX released never
fills its buffer, so the full rule costs nothing in Run or across a hold. A
lane far ahead that enters Align after the next BX's header has gone by keeps
a later header, can fill its buffer behind it, and then reads from a later BX
still.

Neither rule helps where a frame sent while the strobes paused carries the
tag of a BX released after the pause. The front ends go on sending while the
strobes pause, and ``bx_tag`` then jumps with a load of the count. With
``BX_LAST`` = 16, for example, a pause over BX 14 to 16 that ends with a load
of 0 leaves BX 16's frame in the buffer with BX 0's tag, and a jump of the
front ends' numbering from BX 39 to 1589 makes BX 37's frame look like
1589's. So the first release after a pause or a jump clears the buffers of
the lanes in Align. Each such lane takes nothing at that release, and its
``lane_rx`` marks the write pointer that the read side sees at R and pops,
one a cycle from R, every word up to that mark. The header of the released
BX is in the buffer by R, so every frame sent before it goes, and the lane
aligns on the headers that come after R. A release clears the lanes in Align when:

- ``bx_tag`` has moved since the last release by other than one step (a load
  that changes the numbering, or the end of the orbit), or
- more than 32 cycles have passed since the last release or the last step of
  ``bx_tag`` without a release, so the strobes have paused. A held BX steps
  the tag 29 cycles before the next release, so a hold alone does not make a
  pause.

Lanes in Run are not affected, and a lane in Align loses the released BX and
any BX whose header was already in its buffer: one BX after the pause where
its lead is under 30 cycles, two or three where it is longer.

A lane in Run leaves for Align, and counts the event, as follows:

===========  ==================================================================
Counter      Event
===========  ==================================================================
``MISSING``  at a release the buffer is empty
``MISTAG``   at a release the head is not a header with the expected tag, or
             a word 1 to 7 carries the frame flag
``LATE``     word 1 to 7 is not in the buffer at its cycle
``FRAMES``   (no state change) a frame was read whole
===========  ==================================================================

The cells of the words read before a ``LATE`` or ``MISTAG`` word have already
left, and the rest of that frame is lost. A lane in Run goes back to Align
without counting when ``bx_tag`` moves without a release after the slot of
word 7 (from R+28), and then drops the header of the passed BX as Align does.
A lane that sees neither for 32 cycles after the last release (it leaves Run
at the end of cycle R+32) also goes back to Align, which keeps its buffer
short while the strobes pause. ``MODULE_SUM`` takes the header's module sum
when the header is read. A counter takes an event at the end of the cycle
after it, so a read sees the new count from the second cycle after the event.

Unpacking and conversion
------------------------

Each partition has two conversion pipes: pipe 0 takes the cells of lanes 0
and 1, pipe 1 those of lanes 2 and 3. A pipe takes one cell per cycle from a
small queue, which the schedule keeps from overflowing (at most four cells
arrive at once, and four cycles pass before the next word).

For each cell the pipe does the following:

1. Geometry: the lane's 64-entry table, indexed by the cell index, gives the
   r/z row (0 to 27) and the phi column (0 to 15). A row of 28 to 31 masks the
   cell, which is then discarded here.
2. Decode: with exponent e and mantissa m, the linear value is m when e is 0,
   and (8 + m) shifted left by e - 1 otherwise (18 bits at most, 245,760).
3. Calibration: the linear value times the lane's 10-bit gain, shifted right by
   8 (a gain of 256 is 1.0), saturated to 15 bits (32,767).

Tables and gains are not reset. They must be loaded before a lane is enabled.

A cell of word k leaves the partition between cycles R+11 (the first cells of
word 1) and R+31 (the last of word 6). The pipe hands the top one cell per
cycle on its stream: ``cell_valid``,
``cell_bx_parity`` and 24 bits of ``cell_data`` as ``{row[4:0], phi[3:0],
energy[14:0]}``. The phi column selects the bank. The BX parity is a toggle that
``rst`` clears and every release flips, kept alike in the top and in every
partition, and it names the RAM of the bank pair that the cell goes to. A BX
carries the value after its own release's flip, so the first BX after ``rst``
has parity 1.

Crossbar
--------

The top has one queue of 8 slots per stream, placed at the partition's pins.
Each slot holds one cell and a valid bit. A cell that arrives takes the lowest
free slot. The cells of a stream may be binned in any order.

Each queue shows its two lowest valid slots to every bank, and a bank arbitrates
round robin over those that hold a cell of its phi column and of the BX whose
window is open. The round robin runs over queues, the lower slot first, and its
pointer moves past the last granted queue and holds across idle cycles. A grant
is registered, and the granted slot is freed in the next cycle, when it can
already take a new arrival. A bank never grants in one cycle the slot that it
granted in the cycle before. Grants for a BX run from R+12 to R+41, two cycles
ahead of the RAM reads of R+14 to R+43. A BX's cells are accepted from R to
R+41, and flushing starts at R+43.

A cell is dropped, and counted in its bank's ``DROPS`` counter, when

- it meets a full queue, with no slot popped in that cycle,
- it arrives after its BX's window has closed, or
- it is still queued when its BX's window closes. Such cells are removed at one
  per queue per cycle after the close.

So, for every bank and BX, binned plus dropped cells equal offered cells. A BX
that ``rst`` cuts short is the exception (see Resets).
``DROPS`` shows a drop about three cycles after the event.
Cells masked by the geometry table are not offered.

With the throughput table of the ``workload`` run (cell j of lane L goes to
bank (9L + j) mod 16), every bank gets 18 cells per BX and none is dropped.
Tables that spread 18 cells per bank at random can still drop cells, because a
bank sees only two slots of each queue. A cycle model of the pipes and the
arbitration (``tests/xbar_model.py``, with the design's pipe order and slot
timing, 2,000 seeded tables with 18 cells per bank) drops at least one cell in
11.1% of the tables, 0.15 cells per BX on average and at most 4. With such
tables loaded in back-to-back BXs, 10.9% of the tables drop cells. On the
design, 160 of the testbench's seeded tables, each loaded alone, drop cells in
18 tables (11.3%), 0.13 cells per BX on average and at most 3.

A queue is clocked only while it has work. A cell arrives with no warning and
the streams have no ready, so the gate of a queue's control registers takes
``cell_valid`` straight from the stream, beside the queue's ``busy`` register
and ``rst``. ``busy`` is loaded a cycle ahead and is high exactly while a slot
is valid, a slot was shown in the cycle before (a grant may still pop it) or a
drop is being reported. Below that gate, a slot's cell register is clocked only
in a cycle in which a cell arrives and the slot is the lowest free one. No gate
closes on a cell that arrives, so no cell is lost or left uncounted through the
gating.

The drop relay, the per-bank sums and ``drop_count`` share one gate. It opens
for a drop leaving a queue and for an enable register (``drop_busy``) that is
set a cycle ahead by such a drop, by a drop in the relay and by ``rst``. A
bank's ``drop_count`` keeps its last sum between drops, because ``cfg_hub``
reads it only with ``drop_active``. The queues' flush rule needs ``live`` as it
was one cycle earlier, and ``bx_timing`` sends that as a flush signal through
the column registers, so the queues keep no free-running copy.

In idle the queues and the drop path take no clock edge. The 16 ``busy``
registers and ``drop_busy`` are clocked on every edge, and so is the trunk of
the tree that reaches the gates of the queues, the drop path and the arbiters'
grant registers.

Accumulator banks
-----------------

Bank b holds the 28 rows of phi column b, one row per RAM word (bits 15:0 of
46; the other data and mask bits are tied low). It has two RAMs and uses RAM p
for the BXs of parity p. Each bank retires one update per cycle as a
read-modify-write pipeline:

=========  =================================================================
Stage      Work
=========  =================================================================
read       the row's address goes to the RAM's read port
add        the RAM word, or a forwarded sum, plus the energy
write      the sum, saturated to 16 bits (65,535), goes to the RAM's write port
=========  =================================================================

The add stage takes its operand from the write stage when that holds the same
RAM and row, else from the write of the cycle before when that is the same RAM
and row, else from the RAM. Back-to-back updates of one bin therefore see each
other, and the result never depends on which RAM clock pin sees an edge first.

Readout reads row r of a BX's RAM in cycle R+46+r and clears it by a write of
zero in the next cycle, R+47+r, through the write stage, so that the
forwarding above also covers the clears. The row-27 clear, in cycle R+74, meets
the first read of the next window on that RAM, which then takes zero from the
forwarding path. The two RAMs never see a read and a write of one row at one
edge whose result matters.

Each bank keeps a ``dirty`` flag for each RAM, which says that the RAM may
hold a sum. The flags follow exactly these rules:

- ``rst`` sets both flags of every bank, so the first readout of each RAM
  after reset reads and clears all 28 rows, without ``hist_valid``.
- The write stage of an update sets the flag of its RAM.
- The read of row 27 in a RAM's readout (cycle R+73) clears its flag.
- A set wins over a clear at the same edge.

A RAM whose flag is clear holds only zeros, so its readout neither reads nor
clears it, and ``hist_out`` takes none of its rows. The update of BX n+2 that
meets the row-27 clear of BX n at R+74 (case S1) sets the flag at its write, two
cycles after the clear, and the forwarding gives it zero as before.

Each arbiter's grant registers (the one-hot grant, its round-robin mask and the
BX parity of the grant) sit behind a gate of their own. A queue shows a cell
only while its ``busy`` register is set, so that gate opens while any queue is
busy, while the arbiter holds a grant, and for ``rst``. The parity is taken
only with a request, because it is used only with a grant.

The bank group (the arbiters' update registers, the 16 bank pipelines and the
clock pins of the 32 RAMs) has one gate at the clock's entry,
``u_bank_root_gate``, and the gates of the update, add, write, previous-sum and
clear registers stay below it. A gate there sees the edge early, so its enable
comes straight from a register beside it. That register is loaded a cycle
ahead with the OR of:

- ``rst`` of the next cycle (the west-edge register of ``bx_timing``),
- any queue's ``busy``, because a cell shown in a cycle can be granted at the
  edge that ends it,
- any arbiter's grant,
- any bank's update, add, write or clear valid flag, or a readout read of a
  written RAM, and
- while the next cycle reads out a RAM, any bank's ``dirty`` flags of the next
  cycle.

Every term is a register or a few gates behind one, so the enable register
needs no path from a partition's stream pins to the west edge. In idle every
queue is empty and every ``dirty`` flag is clear after the first two readouts,
so neither the grant registers nor the bank group take a clock edge.

The top has three root gates, each placed at the output of the top's clock mux
on the west edge, with its tree built below it. Each enable register holds the
enable inverted, because the kit's flops have an inverting output only, so
that its one output drives the gate with no cell between.

=================================  ============  ====================================  ===============================  =================================================
Gate instance                      Clock         Group                                 Enable register                  Known a cycle ahead from
=================================  ============  ====================================  ===============================  =================================================
``u_bank_root_gate``               ``core_clk``  update registers, bank pipelines,     ``bank_root_enable_inverted``    queue ``busy``, grants, pipeline flags,
                                                 RAM clocks                                                             the next readout of a written RAM, ``rst``
``u_hist_out.u_output_root_gate``  ``core_clk``  row stages of ``hist_out``            ``output_root_enable_inverted``  the next shown readout of a written RAM, rows in
                                                                                                                        the stages, ``rst``
``u_cfg_hub.u_config_root_gate``   ``core_clk``  packet decode, packet fields, top     ``config_root_enable_inverted``  ``request_taken``, a held word, a packet in
                                                 registers                                                              progress, ``rst``
=================================  ============  ====================================  ===============================  =================================================

Every gate of the top has an assertion in its unit that the registers behind it
would keep their values at each edge at which the gate is closed.

Histogram output
----------------

``hist_out`` gathers row r of all 16 banks into ``hist_data``, phi column b in
bits 16b+15:16b, one row per cycle for 28 cycles, with ``hist_valid`` high and
``hist_bx`` holding the BX number. ``hist_data`` is zero while ``hist_valid`` is
low. While ``hist_valid`` is low, ``hist_bx`` keeps the last BX number, or takes
that of a readout that ``rst`` cuts short. It has no reset, so it is undefined
from power-up until the first valid row. The first two readouts after
``rst``, one per RAM, clear the RAMs and are not marked valid.

The row words pass two register stages, and a bank's slice of each stage is
clocked only for a row of a written RAM. The stages and their enable flags sit
behind the root gate ``u_output_root_gate``, whose enable register is set a
cycle ahead by the next shown readout when any bank's RAM is written, by a row
still in the stages and by ``rst``. ``hist_valid``, its two stage flags and
``hist_bx`` run outside that gate. In idle every histogram is valid and all
zeros after the first two readouts, so only those registers, with the readout's
row counter in ``bx_timing``, take clock edges, and ``hist_data`` stays zero
because no slice is shown.

Schedule
--------

All times are core cycles from R, with no bank conflicts. The RTL, the model
and the testbench take them from this table.

===========================================  ============
Step                                         Cycle
===========================================  ============
``bx_strobe`` high at the top's input        S
release: word 0 taken from the buffers       R = S + ``RELEASE_OFFSET`` + 6
word 1 (first cells) taken                   R+4
word 6 (last cells) taken                    R+23
bank window (RAM reads of updates)           R+14 to R+43, 30 cycles
readout RAM reads, rows 0 to 27              R+46 to R+73
clears, rows 0 to 27                         R+47 to R+74
``hist_data`` row 0 on the output            R+49
``hist_data`` row 27 on the output           R+76
===========================================  ============

The latency from R to the last histogram word is 76 cycles against the limit
of 80, so a margin of 4 cycles is left for later pipeline stages. The window
and readout do not depend on traffic. The next window on the same RAM opens at
R+74, so each RAM is busy in every cycle of its two BXs.

BX timing
---------

``bx_timing`` registers ``bx_strobe`` and ``rst`` at the west edge. The BX count
is 12 bits. Every accepted strobe advances it by one, from ``BX_LAST`` to 0,
or sets it to a pending ``BX_LOAD`` value. After ``rst``, a load of 0 is pending.
A strobe less than 30 cycles after the last accepted one is ignored and counted
in ``STROBE_ERRORS``.

Each accepted strobe releases its BX ``RELEASE_OFFSET`` + 6 cycles later, with
the count as its BX number, unless it is held. ``rst``, ``bx_release`` and
``bx_tag`` reach every partition, queue and bank through the same number of
registers: the west-edge register, then one register in each floorplan column.
``bx_release`` reaches a partition pin in cycle R-1.

A write of ``RELEASE_OFFSET`` takes effect at the next accepted strobe, even
when it writes the current value, and a write during a hold starts a new one. That
strobe and the two after it release nothing. They still advance the count and
are counted in ``BX_SKIPPED``, and their BXs have no histogram. The next release
comes at least 91 cycles after the last one, when all windows and readouts have
ended, and uses the new offset. A held strobe still waits for its release
cycle, ``RELEASE_OFFSET`` + 6 cycles after it with the offset that applies
from that strobe on, but that cycle sends no ``bx_release``, flips no BX
parity and opens no window. ``bx_tag`` passes the held BX there as it would
after a release. The lanes go back to Align at the first held release cycle
after their last frame, or 32 cycles after the last release, and Align throws
each held BX's frame away at its release cycle and keeps the header of the
first BX after the hold. A leading lane therefore holds no more
words than it would in Run, and every lane meets the first release after the
hold with the right header, and reads it unless that release clears the lanes
('Release and deskew'), as a hold across the end of the orbit can make it do.

``bx_timing`` is clocked on every edge, in idle too. It also gives the enable
registers of the root gates the values that its column registers will show in
the next cycle, which are ``rst`` from its west-edge register and whether a
readout row is read and shown.

Configuration
-------------

Configuration packets arrive on the 32-bit ``cfg_req`` stream and responses
leave on ``cfg_rsp``, both with valid and ready (a word moves when both are
high). Bit 31 marks a header word. A body word has bit 31 clear, so registers
are at most 31 bits wide.

=========  ================================================================
Bits       Header field
=========  ================================================================
31         1
30         1 for a write, 0 for a read
29:26      hop: 0 for the top's registers, 1 to 8 for the partitions
25:12      unused, zero
11:0       register address
=========  ================================================================

A write is a header and one body word, whose bits 30:0 are the data. A read is
a header alone. Its response is a header (bit 30 clear, the request's hop and
address) and a body word with the data. Unused register bits read as zero,
writes to addresses with no register are ignored, and reads of them return 0.
Hops 9 to 15 select nothing: their writes are ignored and their reads return 0.

The hub handles one packet at a time in arrival order. Writes are posted. A
read holds the next packet back until its response has left on ``cfg_rsp``.
Packets for the partitions travel a ring from the hub through ports 0, 1, 2, 3,
7, 6, 5, 4 and back to the hub. Every node decrements the hop and takes the
packet whose hop is 1. A partition answers a read with a response packet of
hop 0, which the later nodes pass on to the hub. So a read sees every earlier
write to the same partition or to the top, while writes to different
partitions take effect in any order.

After ``rst``, the hub and every ring node discard words until the next header.
A header that arrives where a body was expected starts a new packet, and the
incomplete one is dropped. ``cfg_req_ready`` is registered straight from the
``rst`` port, so it is low from the first edge that samples ``rst`` high, before
the hub's own logic is in reset, and stays low until ``rst`` has reached every
ring node. A word taken at the edge that first samples ``rst`` is discarded. A
response cut by ``rst`` can leave a header on ``cfg_rsp`` without its body word.

The hub is clocked only while a packet moves. The input register and its
handshake flags (``request_taken``, the held-word flag, ``cfg_req_ready`` and
the reset spread) sit behind a gate that takes ``cfg_req_valid`` and ``rst``
straight from the ports, because a word comes with no warning. The gate also
stays open while ``cfg_req_ready`` is low, which covers every cycle in which a
word is held. The input word is loaded only at the edge at which a word moves.
The decode, the packet fields and the top registers sit behind the root gate
``u_config_root_gate``. A word is decoded at the earliest in the cycle after
``request_taken``, so its enable register is set a cycle ahead by that flag,
by a held word, by a packet in progress and by ``rst``. Each ``DROPS`` counter
is clocked only in a cycle in which it adds a drop or is cleared.

Resets
------

Every reset is synchronous. Every output holds its reset value from the ninth
edge that samples ``rst`` high, since ``rst`` passes the west register, a column
register and, in a partition, one more register.

``rst`` (on ``core_clk``) clears all control state of the core domain:
counters, status, the crossbar, the bank schedules and the registers listed with
a reset value. Tables, gains, elastic-buffer words and RAM words are not reset.
Every lane is disabled and so held in reset, which also resets its write side.

Cells offered before ``rst`` and cut off by it are lost and counted nowhere,
whether they wait in a queue, in a partition's pipe or on the stream. The
partitions see ``rst`` one register after the queues, so a queue ignores the
cell that its stream brings in the first cycle after the queue's reset, and the
``DROPS`` counters stay cleared until the drops already on their way have
passed. ``DROPS`` therefore counts only cells offered after ``rst``.

A lane is held in reset while ``rst`` is high, while its soft reset bit is set
and while it is disabled. The request is held for at least 16 core cycles and until
the write side has been seen entering reset, and crosses to ``rx_clk_N``
through a synchronizer, so a lane whose clock stopped during a reset recovers
once the clock runs. The read side stays in reset
until the write side has shown, back through a synchronizer, first that it
entered reset and then that it left it. A lane whose ``rx_clk_N`` is stopped
therefore stays in reset and says so in ``LANE_STATUS``. A lane reset sets both
pointers to index 0 and their code registers to the first code of lap 0,
which is all zeros only at 16 entries (0_0011 at 12, 0_0001 at 14, 0_00110 at
24). It also clears the lock and the read state, and so ends a clearing in
progress ('Release and deskew'), but not the lane's counters.

A stopped ``rx_clk_N`` outside reset stops that lane's writes. The last word
sampled before the stop stays in the input register until the clock returns,
so every earlier word reaches the buffer and that one does not. If the clock
stops within a frame, or right after its word 7 (which then stays in the input
register), the lane counts ``LATE`` for that frame. If it stops after the next
header has been sampled, the lane counts ``MISSING`` at the next release. Both
hold for a stop that lasts past the slot of the first word that it loses, and
the lane then stays in Align until frames come again. After a shorter stop the
lane reads the later words in the slots of the lost ones and counts ``MISTAG``
at the next header, and the cells that it takes from that frame are undefined.

Test
----

Every clock root (the top's ``core_clk``, each partition's ``core_clk`` and its
four ``rx_clk``) has a clock mux behind the wrapper ``clock_mux``, selected by
``test_mode``. The mux is two fixed kit cells, an inverter on ``test_mode`` and
an AND-OR gate with the functional clock on one side and ``scan_clk`` on the
other, which synthesis keeps as instantiated. Clock gates are the kit's
integrated clock gate behind the wrapper ``clock_gate``, with the test enable on
``scan_en``. A register sees its clock through at most two gates, a root gate
and a leaf gate, or in a lane's buffer the group gate and an entry gate. The
enable of a root gate comes straight from a register of the cycle before. A leaf gate's enable may come through logic, and where a
unit takes a word with no warning (a stream queue, the hub's input, a lane's
input register) straight from an input.
Synchronizers sit behind ``bit_sync`` and SRAMs behind ``bank_ram``.

Full scan uses 4 chains in each partition and 4 in the top, 36 in all, each
stitched by location inside its own level. Each partition chain takes one
lane's ``rx_clk`` registers first and ``core_clk`` registers last, so it changes
clock domain once and ends on a ``core_clk`` register, never on a
synchronizer's first stage. In ``shift`` the five trees of a partition are
balanced as one ``scan_clk`` tree. The kit's scan flop has only an inverted
output, so a chain inverts at every stage. Before stitching, the RTL ties
``scan_out`` low.

Floorplan
---------

The floorplan follows the data flow. Lane words enter a partition at the die
edge, cells leave it toward the middle of the die, the banks in the middle band
bin them, and the histogram leaves at the east edge.

Sizes
~~~~~

The requirements estimated 25,000 cells for a partition and 17,000 for the
top's own logic. Synthesis of the complete function at the largest accepted
buffer depth (``EB_DEPTH`` = 24), in the build of commit 673e781, gave other
counts, and the sizes below are the corrected ones. The partition is smaller
because its tables and buffers map to plain flops with little logic around
them. The top is larger because the estimate left out most of the crossbar:
16 queues of 8 slots, a 32-input select of 21 bits in every bank, the arbiters
and the drop counters.
Nothing was added to reach a count and no function was cut to meet one. The
cell ceilings in the limits are twice the corrected sizes.

============  ===========  ==============  ===============  ============
Level         Estimated    Synthesized     Corrected size   Ceiling
============  ===========  ==============  ===============  ============
``tcb_port``  25,000       14,948          about 15,000     30,000
top's own     17,000       36,789          about 37,000     74,000
============  ===========  ==============  ===============  ============

The outlines at RTL freeze also stand in the limits, as goals on the die
area: at most 7,063 um2 for the partition (93.42 x 75.60 um) and 89,984 um2
for the top (424.008 x 212.22 um).

Partition
~~~~~~~~~

A partition was planned at about 25,000 cells, 5,300 of them flops. The kit's scan flop
(SDFHx1, 1.35 x 0.27 um) takes 0.36 um2, so the flops alone need 1,932 um2 and
all cells about 3,900 um2 after synthesis without xp cells. Scan, repair and
the clock tree are expected to bring this to 4,200 to 4,800 um2, and we plan
for 4,500 um2. At the specification's limit of 58% utilization that needs
4,500 / 0.58 = 7,760 um2, a core near 96 x 81 um. The height is 300 rows of
0.27 um. The outline is a little wider than square so that four partitions and
three channels fill the width of the 2:1 top.

The outline was sized at commit 2f3f3d3 from that build, in which the
partition came out smaller than planned, at 14,700 cells and 3,509 um2 after
the scan swap, and the tree, the repairs and the hold buffers added
10% by the final database. The floorplan therefore sizes the core for 58%
of the routed area, 3,509 x 1.10 / 0.58 = 6,655 um2, at a height of 0.80 of
the width. The built core is 91.26 x 73.44 um and the die 93.42 x 75.60 um,
whose rows the routed cells fill to 58.2%. The flatter shape keeps the
partition rows low enough that the band stays 52.4 um high in the 2:1 top.

Inside a partition, lane data flows from the outer edge to the inner edge. The
lane pins sit on the outer edge in four groups, lane 0 at the west, each with
its word, frame flag and ``rx_clk``. The input registers and the elastic buffer
of a lane lie along the outer edge under its pins, with the lane's pointer
registers next to the synchronizers that receive them. Deskew and unpack come
next, then the geometry tables and the two conversion pipes, pipe 0 under
lanes 0 and 1 and pipe 1 under lanes 2 and 3. The pipes end at the stream pins
on the inner edge, which also carries the clocks, ``rst``, ``bx_release``,
``bx_tag``, the ring and the test ports.

Top
~~~

The top is 2:1. Its size follows from the partitions, the channels and the
middle band:

=========  ============================================  ========
Axis       Sum                                           Size
=========  ============================================  ========
width      4 x 96 um + 3 x 12 um + 2 x 2 um at the ends  424 um
height     2 x 81 um + 50 um band                        212 um
=========  ============================================  ========

A margin around the partition core adds four times as much to the width as to
the height, so the ratio stays 2:1. A margin of 1.08 um, for example, gives a die
of 432.6 x 216.3 um.

==============================  ==================================================
Object                          Place
==============================  ==================================================
``u_port_0`` to ``u_port_3``    north row, west to east, lane pins on the die edge
``u_port_4`` to ``u_port_7``    south row, west to east, mirrored about the x axis
banks 0 to 15                   middle band, phi order, west to east
stream queues                   band edge, at their partition's stream pins
``cfg_hub``, ``bx_timing``      west end of the band
``hist_out``                    east end of the band
==============================  ==================================================

The south row is mirrored (MX), so every partition has its lane pins on the die
edge and its inner edge on the band. The channels between partitions are 12 um
wide and hold no logic.

Each bank is a column 26.16 um wide. RAM 0 stands at its west side mirrored
about the y axis (MY), so that its pins face east, the bank pipeline fills a
14 um channel, and RAM 1 stands upright (R0) with its pins facing west. The
``fakeregfile_32x46`` is 6.08 x 16.8 um with all signal pins on one edge, on
M4. Neighbouring banks meet back to back, so the 16 banks take
16 x 26.16 = 418.6 um and leave 2.7 um at each end of the band. The RAMs form
one row in the middle of the band (y = 97.6 to 114.4 um), with strips of
16.6 um above and below for the queues, the crossbar and the rest of the bank
pipelines. Bank 0's channel is centred at x = 15.8 um and bank 15's at 408.2 um,
so a cell can travel nearly 400 um from its queue to its bank.

Rows stop 2 um short of every RAM, which leaves 10 um of rows in a channel. The
stock tap step skips rows shorter than 14 um next to a macro, so the tap script
must place the channel taps itself. The RAM inputs need about 50 ps of hold
fixing at each corner, a few buffers per pin, and the channel has room for them.

The top's own cells, 25,000 to 28,000 planned, take about 5,000 um2 after the
clock tree at the partition's 0.18 um2 per cell. The band has about 16,000 um2
of rows, so it is near 30% utilized. We keep it that low for the crossbar. Each
bank chooses among two slots of each of the 16 queues at 21 bits a slot, so
672 slot wires run the length of the band, next to the 256 histogram bits going
east and the requests and grants, about 1,000 long horizontal wires in all. The
strips give about 690 horizontal tracks on M4 (33.2 um / 0.048 um) and the band
about 780 on M6 (50 um / 0.064 um) less the supply straps, so the crossbar fills
about 70% of them. M6 over the partitions belongs to the top and takes any
overflow. A narrower band would push the crossbar out over the partitions.

Pins
~~~~

=======  ===========================================  ============================================
Edge     Placement                                    Ports
=======  ===========================================  ============================================
north    directly above the partition's lane pins     lanes 0 to 15 with their ``rx_clk_N``
south    directly below the partition's lane pins     lanes 16 to 31 with their ``rx_clk_N``
east     centred on the band, next to ``hist_out``    ``hist_data``, ``hist_bx``, ``hist_valid``
west     centred on the band, next to ``cfg_hub``     ``cfg_req_*``, ``cfg_rsp_*``, ``bx_strobe``,
         and ``bx_timing``                            ``rst``, ``core_clk``, ``scan_clk``,
                                                      ``test_mode``, ``scan_en``, ``scan_in``,
                                                      ``scan_out``
=======  ===========================================  ============================================

Routing layers
~~~~~~~~~~~~~~

===============  ==================  ======================================
Level            Signals             Supply
===============  ==================  ======================================
``tcb_port``     M1 to M5            M1 and M2 rails, M5 straps (the pins)
``bassoon_tcb``  M1 to M7            as the partition in the band, M6 and
                                     M7 straps over the whole die
===============  ==================  ======================================

Over a partition the top routes on M6 and M7 only.

Clock plan
----------

Roots
~~~~~

Every clock root has a clock mux (``clock_mux``) that selects ``scan_clk`` when
``test_mode`` is 1. That is one mux in the top and five in each partition, 41
in all.

============================  ====================================  ==========================================
Root                          Enters                                Clocks
============================  ====================================  ==========================================
top ``core_clk``              west edge                             the partitions' ``core_clk`` pins, the
                                                                    top's registers and the 64 RAM clock pins
partition ``core_clk``        inner edge, from the top's tree       the partition's core side
``rx_clk_N``                  outer die edge, over the partition    the write side of lane N
``scan_clk``                  west edge                             every clock mux, in ``shift`` only
============================  ====================================  ==========================================

A partition's ``core_clk`` pin is driven by the top's tree after the top's mux,
and the partition's own mux selects its ``scan_clk`` pin in ``shift``. The scan
chains stay inside their level, so ``shift`` has no paths across a boundary
other than those of the scan ports.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification's limits at the slow corner:

=========================  ==============================  ===================================
Clock                      Insertion delay                 Skew
=========================  ==============================  ===================================
``core_clk``, whole block  595 ps from the top's root      100 ps across a partition boundary
``core_clk``, partition    350 ps from the partition pin   80 ps
``rx_clk_N``               350 ps                          80 ps
=========================  ==============================  ===================================

The top's tree may take 595 - 350 = 245 ps from its root to a partition's
``core_clk`` pin. Inside a partition, 350 ps at most with 80 ps of skew put the
mean arrival at 310 ps or less, so partition registers see the edge near
245 + 310 = 555 ps after the top's root. We hold the eight partition pins
within 20 ps of each other, so the partitions' registers lie within 50 ps of
their mean. The top's own registers (queues, banks, ``hist_out``, ``cfg_hub``
and ``bx_timing``) talk to them across the boundary, so they must land within
50 ps of that mean to keep the boundary skew at 100 ps. We give the top's own
registers the partition's skew target of 80 ps, which fits.

Left alone, the tree would reach the top's registers after 250 to 300 ps. The
top's register branch therefore starts with a chain of delay buffers of about
250 ps, which moves its taps onto the partitions' mean arrival. That mean comes
from the routed partition's abstract. An abstract taken right after the
partition's clock tree can be 40 ps off the routed one on this kit, which is
enough to cost hold at the top. The RAM clock pins hang on the bank's register
branch, not on a tree of their own, because read data goes straight into the
bank's add stage. Each RAM gets a buffer of its own there. Its two clock
pins (50 fF) make a buffer as weak as the leaf's slower than the leaf, so
once the top is routed each buffer is sized up until its RAM sees the edge
by 575 ps, inside the block's 595 ps. Port budgets count from the mean
arrival at each level's registers, so the registers on port paths must also
sit close to that mean.

In ``shift`` the same holds for ``scan_clk``. It gets a tree of its own to
the eight partition pins and the top's mux, and the placement's repairs must
not buffer it as a long data net first, because a string of repeaters put
the partitions' registers 450 to 600 ps behind the top's. The timing view of
the partition is written in ``func`` and carries no ``scan_clk`` latency, so
the step that writes the views also writes the partition's register latency
in ``shift`` (282 ps at the slow corner), and delay buffers ahead of the
top mux's ``scan_clk`` input would move the top's registers onto it. With the
tree the top's registers already arrive 44 ps after the partitions', so none
are needed.

Each ``rx_clk_N`` reaches its partition pin over a few um of wire and drives
the registers of one lane's write side, about 860 at 24 entries (33 for each
entry, the input register, the pointers, the synchronizers and the lock
state), well within 350 ps.

Clock gates and the idle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Idle means that every lane sends idle frames, which is what the boards do
between fills. The standard-cell power in idle must be at most 15% of the
workload's (the specification's limit), so we fix what may be clocked in idle
and gate everything else. Clock gates are the kit's integrated clock gate
behind ``clock_gate``.

========================  =========================================================
Clock                     Clocked in idle
========================  =========================================================
each ``rx_clk_N``         the input register's frame flag, the lock state and word
                          counter, the write pointer and its Gray register, the
                          reset synchronizer, the read pointer's synchronizer, the
                          frame flag (bit 32) of the entry written at each edge,
                          and the data bits of each header word in the input
                          register and in its entry
partition ``core_clk``    on every edge, the write pointer's, lock and reset
                          return synchronizers, the deskew's cycle counter and
                          the five root gates' enable registers, and behind leaf
                          gates only while they change: the registers that
                          sample ``rst``, ``bx_release`` and ``bx_tag`` with the
                          BX parity, the read pointer at a pop, the deskew's lane
                          states and slot registers around a release and its
                          slots, the counters' event flags and status counters
                          after an event, and the unpacker's copies of the taken
                          words and slots
top ``core_clk``          every register of ``bx_timing`` (among them the column
                          registers that carry ``rst``, ``bx_release``, ``bx_tag``
                          and the flush, the BX parity, the bank schedule counters
                          and the readout's row counter). Also the readout's
                          valid flags and, during a valid readout, its
                          BX tag, the stream queues' ``busy`` registers and the
                          drop path's ``drop_busy``, the enable registers of the
                          three root gates, and ``cfg_hub``'s input register and
                          handshake flags only while a word moves
========================  =========================================================

The top's units are described in their own sections.

On each lane, bits 31:0 of words 1 to 7 of an idle frame clock no register on
either side of the buffer. The input register's data bits (``data_in``) are
clocked when ``lane_frame`` is high at the pin, or while a data frame is in
progress, which means that the header in the input register, or else the last
header, is of kind data. We do not use the word counter for this, so that a
header that arrives out of place is still captured. This gate's enable takes
``lane_frame`` straight from the pin, which the lane period allows, since the
pin's input delay is 1.35 ns of 3.12 ns and the gate needs no exception. The
frame flag
(``frame_in``) is clocked at every edge. The write pointer advances at every
word as before, so the fill level, the skew tolerance and the frame timing do
not change.

The buffer entries are clocked in groups of four. Each group has a gate
decoded from the write index, and below it each entry has two gates side by
side, a flag gate and a data gate, where a single entry gate stood before, so
a lane edge passes two gate levels. The flag gate clocks bit 32 at every
write of the entry, because the read side tests that bit on every word, and an entry left unwritten would show an old header
(or an unknown one after power-up). The data gate clocks bits 31:0 only for a
header or a word of a data frame. Its enable, ``g_entry[i].data_enable``, is
high exactly when entry i takes its data bits at that edge. An entry written
with an idle word therefore keeps the data bits of an older word. The read side
never uses them, because the deskew looks at the tag only of a word whose flag
is set and the unpacker loads words only for a lane with cells. An
``rx_clk_N`` tree already takes 301.5 ps of its 350 ps of insertion, so it
may have no gate level beyond the group gate and the entry gates.

On the partition's ``core_clk``, the unpacker's word and cell registers are
clocked only for a lane whose header was of kind data with at least one cell.
The header's module sum and cell mask, and whether the lane has cells, are
loaded straight from the buffer head at the release, so an idle header loads no
word register.

Root gates
^^^^^^^^^^

A unit group whose next activity is known a cycle ahead gets one gate near its
clock's entry, with its existing leaf gates below it. The enable of such a root
gate comes straight from a register beside it, which is clocked on the ungated
clock and loaded with the group's activity in the next cycle. The reason is
timing. A root gate stands at its clock's mux, which in a partition sees the
edge about 245 ps after the top's root, while the registers at the leaves see
it near 555 ps. Logic that starts at a leaf register and ends at the gate
would have 831.6 - (555 - 245) - 25 = 497 ps less the gate's setup, and the
wire back to the mux. With a register beside the gate, the gate's own check
is a short path inside one clock, and the logic that decides the enable ends
at an ordinary register with the same 497 ps. The top's root gates stand at
its mux in the same way. A register sees its edge through at most two gates, a
root gate and one leaf gate (in a lane's buffer, the group gate and the
entry's flag or data gate), so the geometry table entries hang straight from
the configuration root and carry their lane in their own enable.

A root gate must be open at every edge where a register below it would change.
It may also be open at edges where nothing changes, and at full load most root
gates are open nearly all the time. Each module asserts, in its checks, that no
leaf gate below its root gate is enabled while the root gate is closed.

The partition has four groups with a root gate, one of them in each
conversion pipe. Each enable register holds its enable inverted, because the
kit's flops have an inverting output only, so that the flop's one output drives
the gate with no cell between.

========================================  ==============  ======================  ===============================  ========================================
Gate instance                             Clock           Group                   Enable register                  Known a cycle ahead from
========================================  ==============  ======================  ===============================  ========================================
``u_deskew.u_deskew_root_gate``           ``core_clk``    the 16 lane counters    ``deskew_root_enable_inverted``  a counter event, which the deskew
                                                                                                                   decodes from the buffer head, or
                                                                                                                   ``rst`` at the pin, because a counter
                                                                                                                   counts in the cycle after its event
``u_unpack.u_unpack_root_gate``           ``core_clk``    header fields, word     ``unpack_root_enable_inverted``  ``bx_release`` or ``rst`` at the pin or
                                                          and cell registers                                       in its register, or a lane whose last
                                                                                                                   header brought cells
``g_pipe[p].u_convert.u_pipe_root_gate``  ``core_clk``    the pipe's valid        ``pipe_root_enable_inverted``    the unpacker's load window of the next
                                                          flags and stages                                         cycle, a cell in the pipe, or ``rst``
                                                                                                                   at the pin
``u_regs.u_config_root_gate``             ``core_clk``    ring input and packet   ``config_root_enable_inverted``  a word offered or held on the ring, a
                                                          registers, geometry                                      reply being built, or ``rst`` at the
                                                          tables and gains                                         pin, since a table or gain write comes
                                                                                                                   one cycle after its body word is held,
                                                                                                                   and ``cfg_in_ready`` rises only in the
                                                                                                                   cycle after ``cfg_in_valid``, so a word
                                                                                                                   never moves in the first cycle that it
                                                                                                                   is offered
========================================  ==============  ======================  ===============================  ========================================

Each enable register sits in the same module as its gate. The layout finds
them by name (``*_root_gate`` and ``*_root_enable_inverted``) and places them
at the output of the partition's ``core_clk`` mux, next to the inner edge
where ``rst`` and ``bx_release`` enter. The lane read side's reset handshake keeps
its own gate on the ungated tree, because a lane reset request is not known a
cycle ahead. The ``rx_clk_N`` trees get no root gate.

The stream queues of the top take a cell in the cycle it arrives, with no
warning, so they keep gates near their leaves, enabled by ``cell_valid``, a
valid slot or a pending flush. The trunk to those gates runs in idle and is
counted with the free-running trees.

Leaf gates on the ungated tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Registers that are not under a root gate but hold still on most idle edges
sit behind a gate of their own, hung straight from the ungated tree. Such a
gate's enable may come through logic, because the gate sees nearly the same
clock as its registers. It must be open at every edge where one of its
registers would change, and each module asserts, in its checks, that the
registers' next values equal their present values whenever the gate is
closed. A register behind one of these gates sees exactly one gate.

================================  =========================================  ==================================================
Gate instance                     Registers                                  Enable
================================  =========================================  ==================================================
``u_timing_gate``                 ``rst_q``, ``release_now``,                ``rst`` or ``rst_q``, ``bx_release`` or
(partition)                       ``expected_tag``, ``bx_parity``            ``release_now``, or ``bx_tag`` differing from
                                                                             ``expected_tag``, all at the pins
``g_lane[l].u_lane_rx.``          ``read_index``, ``read_gray``              ``pop`` or ``in_reset``
``u_pointer_gate``
``u_deskew.u_event_gate``         the 16 counters' ``pending`` flags         a release or a slot while a lane is in Run, or
                                                                             any ``count_enable``
``u_deskew.u_schedule_gate``      lane states, ``slot_active``,              ``rst``, ``release_now``, the next or present
                                  ``slot_word``, ``cell_slot_a``,            slot, the 32-cycle timeout, or a lane that
                                  ``cell_slot_b``                            enters or leaves its reset
``u_unpack.u_taken_gate``         ``taken``, ``taken_index``, the two        ``rst``, ``release_now``, a slot or a nonzero
                                  slot copies                                ``word_index``, or any of these registers set
``u_regs.u_control_gate``         ``cfg_in_ready``, ``in_valid``, ``mode``,  ``rst``, ``cfg_in_valid``, a word held or ready,
                                  ``cfg_out_valid``, ``reply_step``,         ``cfg_out_valid``, a reply in progress, or a
                                  ``table_lane_write``, ``gain_write``       write strobe
================================  =========================================  ==================================================

Some registers stay on the ungated tree because they change on most edges in
idle too, or because their value is needed at every edge:

- the lane synchronizers, which must sample every edge;
- the deskew's ``cycle_count``, which counts every cycle between releases
  and times each slot and the timeout;
- the root gates' enable registers, which sample next cycle's activity;
- every register of ``bx_timing``.

Gating ``bx_timing``'s column registers the same way took its free-running
registers from 320 to 171, but the gated columns reached the output stages'
root enable 100 ps late at the top's mux, so the columns stay on the ungated
clock.

Idle budget
^^^^^^^^^^^

Full load is the ``workload`` run and idle the ``idle`` run, both at the gate
level on the routed netlists with their parasitics, at the typical corner. The
15% is shared among the four parts below, from the breakdown of idle and full
load by unit and group, with leakage apart from switching, that was measured
on the first routed build (38.7% in idle then). Leakage measured 0.8% of full
load and idle logic 3.5%, so they get 1% and 4%. Every remaining edge is clock
power, and the free-running trees with the gate cells, which see every edge,
get 6%, which leaves 4% for the registers clocked in idle and the gated trees
above them. The ``rx_clk`` trees take 2.5% of the 6% by themselves, because
they run at every lane word and take no root gate. The power report
(``make idle-power-LEVEL``) checks each share, for the block and for a
partition alone. The readout's ``dirty`` flags already kept the histogram
banks still in the first measurement, so they are not counted as a saving.

=========================  ==================  ==================================================
Part of idle power         Share of full load  What it covers
=========================  ==================  ==================================================
leakage                    1%                  every standard cell
idle logic switching       4%                  logic toggled by the registers clocked in idle
free-running trees         6%                  roots, muxes, the trees above the gates and the
                                               gate cells, the stream queues' trunk included
idle registers             4%                  the registers clocked in idle (their clock pins
                                               and data), the gates' enable registers among
                                               them, and the gated trees above them
=========================  ==================  ==================================================

Any group of registers that is not in the first table must be gated.

Gray pointers and other crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of a Gray pointer must reach its first synchronizer flop within
800 ps, and the bits of one bus must arrive within 250 ps of each other, at
both corners (the specification's limits). We place each pointer register next
to the synchronizer that receives it, so a bit's path is a clock-to-output and
a few um of wire, near 100 ps at the slow corner. Each bit carries a maximum
delay of 800 ps that ignores clock latency, with its hold check false. The
elastic-buffer words, the lane reset handshake and the lock bit get the same
bound. The spread is the part at risk, because repair may buffer one bit of a
bus much more than the others. The project's Gray report gives both figures for
every bus from flat timing.

Power plan
----------

The block has one supply domain, ``VDD`` and ``VSS``. Static IR drop is judged
at the typical corner (0.7 V) with the workload's power. The specification's
limit is 3% per rail, split as 1% (7 mV) in a partition and 2% (14 mV) in the
top, with 1.5 mW counted for each RAM.

Grid
~~~~

===============  ======  ===========  ======================  =================================
Level            Layer   Direction    Width, pitch per net    Use
===============  ======  ===========  ======================  =================================
both             M1, M2  horizontal   0.018 um, 0.54 um       rails on every row
both             M5      vertical     0.12 um, 5.4 um         straps, the partition's supply pins
top              M5      vertical     0.216 um, 0.744 um      over each RAM, on its M4 pins
top              M6      horizontal   0.288 um, 8.64 um       over the whole die
top              M6      horizontal   0.288 um, 4.32 um       over the RAM row
top              M7      vertical     0.288 um, 8.64 um       the top's supply pins
===============  ======  ===========  ======================  =================================

The top's M6 straps land on the partitions' M5 straps, and the M7 straps, as
the top's supply pins, are fed along their whole length. The vias between M6 and
M7 need their cuts 45 nm apart for the DRC deck, wider than the grid
generator's default of 34 nm.

IR drop
~~~~~~~

We size the grid for 10 mW per partition and 10 mW for the top's own cells,
about twice our first estimate, plus 48 mW in the 32 RAMs, 138 mW in all
(1.5 W/mm2). A partition then draws 14.3 mA and a RAM 2.1 mA. Resistances are
the platform's extraction values (0.46 ohm/sq on M5 and 0.38 on M6, 17.2 ohm a
cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6), and we count one cut at each
crossing, two on V6. The worst paths are these:

==========================  =========  =======================================================
Path                        Drop (mV)  Arithmetic
==========================  =========  =======================================================
partition rails             0.10       1 uA/um on 28 ohm/um (M1 and M2), straps 5.4 um apart
partition rail to strap     0.25       5.3 uA a crossing through V2 to V4 (46 ohm)
partition M5 strap          0.36       9.9 uA/um on 3.9 ohm/um, M6 straps 8.64 um apart
**partition total**         **0.7**    against 7 mV
top M7 to M6                0.56       104 crossings over a partition, 0.14 mA at 4.1 ohm
top M6                      0.20       16 uA/um on 1.3 ohm/um, M7 straps 8.64 um apart
top M6 to M5                1.0        167 crossings, 86 uA at 11.8 ohm
**top to a partition**      **1.8**    against 14 mV
RAM M5 to M4 pins           0.57       44 cuts in parallel (0.27 ohm) at 2.1 mA
RAM M6 to M5                1.6        16 crossings (0.74 ohm)
RAM row M6                  0.51       41 uA/um between M7 straps
RAM row M7 to M6            1.5        6 crossings of two cuts (0.68 ohm)
**top to a RAM**            **4.1**    against 14 mV
==========================  =========  =======================================================

The RAMs set the top's grid, because they draw about a third of the block's
power in 4% of its area. The worst total, 4.1 mV in the top, leaves room
for the power estimate to be three times too low.

The routed top draws 271 mW with the workload's activity, twice the sizing
above, and sign-off feeds each RAM at the middle of one of its M4 strips
rather than over all of them. The M4 from that point to the nearest strap
and its cuts then dominate, so the RAM straps are 0.216 um wide with a pair
on either side of the RAM's middle, four cuts to each strip. The top then
drops 9.2 mV (1.31%) on VDD and 10.5 mV (1.50%) on VSS, at the RAMs of
bank 15, and the partition 0.9 mV (0.13%).

Idle power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Idle power is budgeted in the clock plan. SLVT cells may be at most 25% of the
cells of each level (the specification's limit). Synthesis mixes LVT, RVT and
SLVT, and SLVT leaks most, so we use it only where a path needs it. The top's
repairs leave about 29% SLVT, so once it is routed the SLVT cells with the
most setup slack go to LVT until 23.5% remain, and the cells on paths with
less than 5 ps of slack go to SLVT. The flavors share every shape but the
implant, so the wires stay. The clock
tree and the storage flops of the elastic buffers, tables and queues stay in
LVT or RVT, which also keeps idle leakage down.

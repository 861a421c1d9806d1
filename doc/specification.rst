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

Each lane has an ``EB_DEPTH``-entry elastic buffer (16 entries, even, 12 to 24
accepted), written on ``rx_clk_N`` and read on ``core_clk``. Both pointers run
through a cyclic Gray code of exactly ``EB_DEPTH`` states: the reflected code of
the next power of two, trimmed by the same number of states at both ends, so
that the wrap also changes exactly one bit. Each pointer crosses to the other
side through a two-flop synchronizer.

The write side tracks the frame position. A frame is good when the frame flag
comes exactly 8 words after the previous one and not in between. The lane locks
after 4 good frames in a row and starts writing with the header that completes
the fourth; while locked, it writes every word. It loses lock after 2 bad frames
in a row, and then stops writing until it locks again. While the buffer is full,
an incoming word is dropped. The lock bit reaches the core side through a
synchronizer and is shown in ``LANE_STATUS``.

The lanes can be skewed against each other by up to ``EB_DEPTH`` less 4 words
(12 words, 1.5 BX, at 16 entries).

Release and deskew
------------------

The top releases each BX to all partitions at once. The release cycle R is the
core cycle in which the deskew takes word 0 of that BX out of each lane's
buffer. Word k is taken in cycle R + ceil(3.75 k):

=======  ====  ====  ====  =====  =====  =====  =====  =====
Word     0     1     2     3      4      5      6      7
Cycle    R     R+4   R+8   R+12   R+15   R+19   R+23   R+27
=======  ====  ====  ====  =====  =====  =====  =====  =====

Along with the release strobe ``bx_release``, the top sends ``bx_tag[3:0]``, the
tag that the next release expects. It holds that value from the previous
release (or from the strobe that starts the BX, whichever is later) until the
release itself.

Each lane's read side is in one of three states:

- Reset: the lane is disabled or in reset. Nothing is read.
- Align: the lane takes words off the head of its buffer, one per cycle, until
  the head is a header whose tag equals ``bx_tag``. It keeps that header. At a
  release with that header present, it moves to Run and reads the frame.
- Run: at every release the head must be the expected header. The lane then
  reads the eight words on the schedule above.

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
left, and the rest of that frame is lost. A lane in Run that sees no release
for 32 cycles after the last one goes back to Align without counting, which
keeps its buffer short while the top holds its releases.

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

The pipe hands the top one cell per cycle on its stream: ``cell_valid``,
``cell_bx_parity`` and 24 bits of ``cell_data`` as ``{row[4:0], phi[3:0],
energy[14:0]}``. The phi column selects the bank. The BX parity is a toggle that
``rst`` clears and every release flips, kept alike in the top and in every
partition, and it names the RAM of the bank pair that the cell goes to.

Crossbar
--------

The top has one queue of 8 slots per stream, placed at the partition's pins.
Each slot holds one cell and a valid bit. A cell that arrives takes the lowest
free slot. The cells of a stream may be binned in any order.

Each bank arbitrates round robin over the first two valid slots (lowest slot
numbers) of every queue that hold a cell of its phi column and of the BX whose
window is open. A grant is registered, and the granted slot is freed in the next
cycle. A bank never grants in one cycle the slot that it granted in the cycle
before.

A cell is dropped, and counted in its bank's ``DROPS`` counter, when

- it meets a full queue,
- it arrives after its BX's window has closed, or
- it is still queued when its BX's window closes. Such cells are removed at one
  per queue per cycle after the close.

So, for every bank and BX, binned plus dropped cells equal offered cells.
Cells masked by the geometry table are not offered.

With the throughput table of the ``workload`` run (cell j of lane L goes to
bank (9L + j) mod 16), every bank gets 18 cells per BX and none is dropped.
Tables that spread 18 cells per bank at random can still drop cells, because a
bank sees only two slots of each queue. The reference model gives that rate.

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
add        the RAM word, or a forwarded sum, plus the energy, saturated to
           16 bits (65,535)
write      the sum goes to the RAM's write port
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

Histogram output
----------------

``hist_out`` gathers row r of all 16 banks into ``hist_data``, phi column b in
bits 16b+15:16b, one row per cycle for 28 cycles, with ``hist_valid`` high and
``hist_bx`` holding the BX number. ``hist_data`` is zero while ``hist_valid`` is
low. The first two readouts after ``rst``, one per RAM, clear the RAMs and are
not marked valid.

Schedule
--------

All times are core cycles from R, with no bank conflicts. The RTL, the model
and the testbench take them from this table.

===========================================  ============
Step                                         Cycle
===========================================  ============
``bx_strobe`` sampled at the top's input     S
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
``bx_tag`` reach every partition and every bank through the same number of
registers.

A write of ``RELEASE_OFFSET`` takes effect at the next accepted strobe. That
strobe and the two after it release nothing. They still advance the count and
are counted in ``BX_SKIPPED``, and their BXs have no histogram. The next release
comes at least 91 cycles after the last one, when all windows and readouts have
ended, and uses the new offset. The lanes go back to Align during the hold and
meet the first release after it with the right header.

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
incomplete one is dropped. ``cfg_req_ready`` is low while the core domain is in
reset.

Resets
------

Every reset is synchronous.

``rst`` (on ``core_clk``) clears all control state of the core domain:
counters, status, the crossbar, the bank schedules and the registers listed with
a reset value. Tables, gains, elastic-buffer words and RAM words are not reset.
Every lane is disabled and so held in reset, which also resets its write side.

A lane is held in reset while ``rst`` is high, while its soft reset bit is set
and while it is disabled. The request is held for at least 16 core cycles, and
crosses to ``rx_clk_N`` through a synchronizer. The read side stays in reset
until the write side has shown, back through a synchronizer, first that it
entered reset and then that it left it. A lane whose ``rx_clk_N`` is stopped
therefore stays in reset and says so in ``LANE_STATUS``. A lane reset clears the
pointers, the lock and the read state, but not the lane's counters.

A stopped ``rx_clk_N`` outside reset leaves that lane's buffer empty, so the lane
counts ``MISSING`` and then stays in Align until frames come again.

Test
----

Every clock root (the top's ``core_clk``, each partition's ``core_clk`` and its
four ``rx_clk``) has a clock mux behind the wrapper ``clock_mux``, selected by
``test_mode``. Clock gates are the kit's integrated clock gate behind the wrapper
``clock_gate``, with the test enable on ``scan_en``. Gate enables come from a
register one cycle ahead, so that a gate near a root still meets setup at
1.2 GHz. Synchronizers sit behind ``bit_sync`` and SRAMs behind ``bank_ram``.

Full scan uses 4 chains in each partition and 4 in the top, 36 in all, each
stitched by location inside its own level. No chain ends on a synchronizer's
first stage. Before stitching, the RTL ties ``scan_out`` low.

Bassoon-TCB design review
=========================

The plan of Bassoon-TCB was reviewed before design work began. Concrete cases
were worked through it step by step: areas and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every fault that a case could show is
listed below with its severity, its fix and the test or run that covers it.
Cases R1 to R11 come from the first review of the plan. Cases S1 to S4 come from
a second review of the plan, and their fixes are now part of the
specification, in the section named in each row.

The tests are the runs of the top-level testbench (``workload``, ``idle``,
``conflict``, ``skew``, ``resets``, ``config`` and ``partition``) and the synthesis and
placement runs recorded in ``runs/``. The lane_rx unit test
(``make test-lane-rx``) covers R6, since the top-level bench cannot change the
buffer depth, and the four-state reset test (``make reset-x``) covers R8's
power-up case. A status names the run that shows the case covered; the bench
runs passed on all seven runs at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The streams have no ready and the pipes keep the word schedule. With
       every cell on bank 0, each 8-slot queue is served once in 16 cycles
       and is full near R+21, so about 10 cells per stream are lost uncounted
       and binned plus dropped falls short of the 288 offered.
     - serious
     - A cell that meets a full queue is dropped and counted in its bank's
       ``DROPS``, so binned plus dropped equals offered for every bank and BX.
     - ``conflict`` with one, two and four hot banks, checking the identity
       per bank and BX. Assertion that every push into a full queue adds to a
       drop count.
     - passes: ``conflict``
   * - R2
     - Word 1 is read at R+4, so no cell reaches a bank before about R+13. A
       window of R+10 to R+40 wasted three of its slots, and a bank given 28
       to 30 cells of one BX dropped some.
     - serious
     - The window is R+14 to R+43 and the readout R+46 to R+73, with the last
       histogram word at R+76 against the limit of 80.
     - ``conflict`` with 30 cells of one BX on one bank, expecting no drop.
       ``FIGURE latency_cycles`` at most 80 in ``workload``.
     - passes: ``conflict``, ``workload`` (76 cycles)
   * - R3
     - A cell granted at R+38 or R+39 began its read-modify-write after the
       close, and its write met the readout's clear on the single write port.
       Its energy was lost uncounted, or row 0 kept a stale sum into BX n+2.
     - serious
     - Grants stop at the close less the grant-to-read latency, and later
       cells are dropped and counted.
     - ``conflict`` case keeping bank 0 busy to its last slot. Assertions of
       at most one write per RAM per cycle and of no update to a RAM whose
       readout has begun.
     - passes: ``conflict``
   * - R4
     - With 18 cells per bank but the first six cells of every stream on
       banks 0 to 5, the two visible slots of every queue block banks 6 to
       15, and only 244 of 288 cells are binned. About 5 to 6% of seeded
       random even tables lose cells.
     - serious
     - The two-slot look-ahead stays, because a bank choosing among every slot
       of 16 queues costs more than the top's whole budget. The ``workload``
       table is fixed (cell j of lane L to bank (9L + j) mod 16),
       ``cells_per_bx`` is the least over the BXs, and the specification gives
       the drop rate of random even tables.
     - ``workload`` expecting 288 cells in every BX. ``conflict`` with seeded
       random even tables and the late-heavy table, counting every drop.
     - passes: ``workload`` (288), ``conflict``
   * - R5
     - From a queue at x = 355 um to bank 0 at x = 14 um, clock to output,
       340 um of wire, the bank match, a 32-input round robin, the grant wire
       back and the pop select add up to about 1,230 ps at the slow corner,
       against a period of 831.6 ps.
     - serious
     - Queues with fixed slots and a valid bit per slot, registered grants,
       and a two-cycle loop in which a bank masks the slot that it granted in
       the cycle before.
     - Assertion that no slot is granted twice and every granted cell is
       popped once. Top synthesis and placement run, reporting the
       queue-to-bank and bank-to-queue paths at the slow corner.
     - passes: bench assertions; top placement +78.4 ps
   * - R6
     - At a depth of 12 the reflected Gray code wraps from 1110 to 0000, three
       bits at once. With 250 ps of spread, a core edge falls inside the change
       on up to 30% of wraps, and the synchronizer can capture a pointer that
       never existed. Neither simulation nor the crossing check shows it.
       Depths 20 and 24 fail alike.
     - serious
     - ``EB_DEPTH`` is even, and the pointers run through a cyclic code of
       exactly ``EB_DEPTH`` states, trimmed equally at both ends of the
       reflected code.
     - ``skew`` with the assertion that a pointer bus changes at most one bit
       per edge, the wrap included, at depths 12, 16, 20 and 24.
     - passes: lane_rx unit test at 12, 16, 20, 24
   * - R7
     - With the release offset held in the partitions, a change of 8 cycles
       reaches one partition at a time over the ring. For several BXs some
       partitions' cells land in the wrong window or meet a RAM in readout.
     - moderate
     - One ``RELEASE_OFFSET`` register in ``bx_timing``, sent as
       ``bx_release`` and ``bx_tag`` through equal register depth and changed
       at a BX boundary.
     - ``config`` moving the offset up and down by 8 in mid-traffic, checking
       histograms and the drop identity. Assertion that every granted cell's
       BX parity matches the open window.
     - passes: ``config``
   * - R8
     - ``rst`` at R+25 of a full BX left partial sums in one RAM and unread
       rows in the other. The first two histograms after reset left with
       ``hist_valid`` high and old data, or X after power-up.
     - moderate
     - The first two readouts after ``rst`` clear both RAMs and are not marked
       valid, and ``hist_data`` is zero while ``hist_valid`` is low.
     - ``resets`` with ``rst`` at R+25 of a full BX. Four-state power-up run
       in which ``hist_data`` holds no X while ``hist_valid`` is high.
     - passes: ``resets``, reset test
   * - R9
     - A header is accepted, ``rst`` drops the packet, and the body word that
       follows is decoded as a header and writes a register that no packet
       addressed.
     - moderate
     - Header words have bit 31 set and body words have it clear. After
       ``rst`` the hub and every ring node discard words until the next
       header.
     - ``resets`` with ``rst`` between a write's header and body and during a
       read response, then a read-back of every table and register.
     - passes: ``resets``
   * - R10
     - The top's estimate of 17,000 cells left out the crossbar. Queues, a
       32-input select of 21 bits per bank, arbiters, bank pipelines,
       ``hist_out``, counters and ``cfg_hub`` come to about 28,000.
     - serious
     - The planned size is 25,000 to 28,000 cells. The first synthesis counts
       it, and the plan is corrected if it stays off, without padding or
       cutting function. The first synthesis gave 36,789, so the planned
       size is now about 37,000 and the ceiling twice that (the
       specification's size table).
     - First top synthesis, reporting synthesized cells against the planned
       size.
     - closed: 36,789 cells against the corrected ceiling of 74,000
   * - R11
     - 5,300 scan flops take 1,932 um2 and xp cells are barred, so the cells
       need about 3,900 um2 after synthesis and 4,200 to 4,800 um2 after scan,
       repair and the tree, 70 to 80% of an 85 x 71 um core. Resetting every
       storage flop would add about 4,400 cells.
     - moderate
     - About 7,800 um2 per partition (near 96 x 81 um) and a die near
       424 x 212 um ('Floorplan'). Only control flops are reset, and lanes
       start disabled until their tables are loaded.
     - Early scan synthesis of ``tcb_port`` compared with the outline, and the
       floorplan check of placed utilization in CI.
     - fixed: outline from the routed cell area, 93.4 x 75.6 um at 58.2%
   * - S1
     - With a row cleared in the cycle it is read, the read and write ports of
       one RAM use one row at one edge, and the result depends on which of the
       RAM's two clock pins sees the edge first.
     - serious
     - Row r is read at R+46+r and cleared at R+47+r through the write stage,
       so forwarding covers the clears. The row-27 clear at R+74 meets the
       next window's first read on that RAM, which takes zero from the
       forwarding path ('Accumulator banks').
     - ``workload``, in which row 27 is hit in consecutive BXs of one RAM, so
       that its clear meets the next window's read (37 windows). Assertion of
       at most one write per RAM per cycle.
     - passes: ``workload``
   * - S2
     - A one-cycle ``rst`` or soft reset can pass the lane's synchronizer
       unseen, and a stopped ``rx_clk_N`` takes no reset at all. The read side
       then leaves reset against a write side that never entered it.
     - serious
     - A lane is held in reset while it is disabled, every request is held for
       at least 16 core cycles, and the read side is released only after it
       has seen the write side enter reset and then leave it. A lane with a
       stopped clock stays in reset and shows it in ``LANE_STATUS``
       ('Resets').
     - ``resets`` with a one-cycle ``rst`` and a soft reset set and cleared by
       two short packets. ``skew`` with a stopped ``rx_clk``.
     - passes: ``resets``, ``skew``
   * - S3
     - Moving the release offset earlier opens a window on a RAM whose
       previous BX is still accumulating or in readout, so accumulation and
       readout collide in one RAM.
     - moderate
     - The strobe that applies a new offset and the two after it release
       nothing. They advance the count, are counted in ``BX_SKIPPED`` and
       have no histogram, and the next release comes at least 91 cycles after
       the last one ('BX timing').
     - ``config`` moving the offset earlier by 1 and by 10, and up and down by
       8, checking the hold, ``BX_SKIPPED`` and the histograms.
     - passes: ``config``
   * - S4
     - Nothing aligns the BX count with the link tags, either at the start or
       at the orbit's end, where the tag goes from 11 to 0. The lanes then
       never align, or lose alignment at every orbit.
     - serious
     - ``BX_LOAD`` sets the count at the next accepted strobe and ``BX_LAST``
       gives the last count before 0. ``bx_tag`` is the tag of the next
       release ('BX timing', 'Release and deskew').
     - ``config`` with ``BX_LOAD`` and ``BX_LAST`` across an orbit wrap
       (count 3,563 to 0, tag 11 to 0). The setup of every run uses
       ``BX_LOAD``.
     - passes: ``config``

Review of the idle-power change
-------------------------------

The first full pass measured idle at 38.7% of full load for the block and
44.4% for a partition, against the specification's 15%, so the RTL was changed
after its freeze to fix what may be clocked in idle ('Clock gates and the idle
budget' in the specification). That change was reviewed in the same way before
it was built. Cases I1 to I5 are its faults, and the specification carries
every fix. A case stays open until the run named for it has passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I1
     - A lane enabled while its link sends idle frames writes only the header
       entry, so the entries of words 1 to 7 keep their power-up contents. The
       read side tests bit 32 of every word and sees an unknown or random
       header, so the lane never reaches Run or counts a false ``MISTAG``.
       After a relock with the headers at a new entry phase, or at depths
       other than 24 where the headers move on each lap, old headers sit under
       idle words in steady traffic.
     - serious
     - Bit 32 of an entry is written at every write, through a gate of its
       own. Only bits 31:0 are gated by the frame kind, through a sibling gate
       at the same level.
     - ``make reset-x`` with idle frames from power-up. ``make test-lane-rx``
       with idle frames after a relock at depths 12 to 24. The bench's
       assertion that every word read in Run with bit 32 set is a header at
       its expected place.
     - passes: ``make reset-x``, ``make test-lane-rx``, and the header check
       (through ``MISTAG`` and ``FRAMES``) in every run. Release 1.3 adds
       the check as assertions in ``lane_deskew`` (F2).
   * - I2
     - A flag set by the first update of a BX half, as first planned, leaves a
       half uncleared after ``rst``. With ``rst`` at R+25 of a full BX and
       sparse BXs while the lanes relock, both first readouts find their half
       untouched and skip the clear, and the first loaded BX adds to old sums
       (or to X after power-up, or to contents written by a scan shift).
     - serious
     - The built ``dirty`` flags stay. ``rst`` sets them, so the first
       readout of each RAM reads and clears all 28 rows without
       ``hist_valid``, and a set wins over a clear.
     - ``resets`` with ``rst`` at R+25 followed by a sparse BX, every bin
       checked. ``make reset-x``. The gate-level run after a scan shift.
     - passes: ``resets``, ``make reset-x``, ``make scan-shift-reset``
   * - I3
     - A root gate whose enable is registered a cycle ahead cannot see a cell
       that arrives on a stream. With the lanes idle and the queues' gate
       closed, the first cell of a data frame arrives as ``cell_valid`` at
       R+11 with no warning. The streams have no ready, so the cell is lost,
       and it is not counted because the drop logic sits under the same gate.
       A lane input register enabled by the word counter loses a header that
       arrives out of place in the same way.
     - serious
     - The stream queues keep gates near their leaves, enabled by
       ``cell_valid``, a valid slot or a pending flush, and their trunk is
       counted as free-running. The lane input register's data bits are
       enabled by ``lane_frame`` at the pin or by a data frame in progress.
     - ``idle_data``, with idle and data frames in mid-traffic at every frame
       phase. The assertion that binned plus dropped equals offered in every
       BX.
     - passes: ``idle_data``, drop identity in every run
   * - I4
     - The idle budget did not add up. Full load was 53.1 mW, so 15% is
       7.97 mW. Idle logic alone drew 2.2 mW (4.1%), more than the 3% share of
       leakage, and had no share of its own, so meeting the shares of the
       trees and registers still left idle at 16.1% or more. The readout's
       saving was already taken by the ``dirty`` gating, and the gates' own
       enable registers were missing from what runs in idle.
     - serious
     - The breakdown splits leakage from switching. The specification shares
       the 15% among leakage, idle logic switching, free-running trees and
       idle registers from that breakdown, counts no saving from the readout,
       and lists the enable registers among what is clocked in idle.
     - ``make idle-power-LEVEL`` by unit and group, with each share checked.
     - open: 18.2% after three attempts (signoff/pending)
   * - I5
     - A flag rule that assumes readout and update never meet fails at the
       last clear of BX n (row 27 at R+74), which meets the first update read
       of BX n+2 on the same RAM. If a clear and a set at one edge left the
       flag clear, bank 5's only cell of BX n+2 would read as zero and turn up
       in BX n+4. The planned schedule also still showed each row cleared in
       its read cycle.
     - moderate
     - The flag clears at the read of row 27 (R+73), and a set wins. The
       schedule shows each clear one cycle after its read.
     - ``crossbar``'s S1 case with a single cell per bank in the following
       BX, checked per bin.
     - passes: ``crossbar``

The specification of the change was then reviewed again, by a reviewer who
had only the requirements and the changed specification. Cases J1 to J11 are
its findings. Where the built RTL already behaved as the fix asks, the fix is
to the text.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - J1
     - The configuration root gate is said to open from a word offered on the
       ring. A word offered in cycle t is known only in t, so an input that
       took it at the end of t would find the gate closed and lose the header,
       and the hub would wait for a response forever.
     - serious
     - None in the RTL: ``cfg_in_ready`` is a register that rises only in the
       cycle after ``cfg_in_valid``, so no word moves in its first offered
       cycle and the enable loaded from it opens the gate in time. The
       specification now says so.
     - ``config``, ``resets`` (packets after quiet ring cycles), and
       port_regs' assertion that no gate below the root is enabled while it
       is closed.
     - passes: ``config``, ``resets``
   * - J2
     - If ``rst`` left the readout's ``dirty`` flags clear, the two clearing
       readouts after ``rst`` would skip every RAM and the power-up contents
       would reach ``hist_data``.
     - serious
     - None in the RTL: ``rst`` sets both flags, a set wins over a clear, and
       the flag clears at the read of row 27. The specification's bank section
       states the rule.
     - ``make reset-x`` (and its fault with the flags left clear),
       ``make scan-shift-reset``, ``resets``.
     - passes: ``make reset-x``, ``resets``
   * - J3
     - A pipe root enable taken only from the load window of the next cycle
       would keep the pipe shut when word 1's cells are handed over, and
       cells would be lost or late.
     - moderate
     - None in the RTL: the enable also holds for a load in this cycle and for
       any valid flag in the pipe. The specification's table names these
       terms.
     - ``workload`` and ``idle_data`` (a data BX after idle BXs), and
       cell_convert's assertion on its root gate.
     - passes: ``workload``
   * - J4
     - Gates enabled only by traffic would leave ``cfg_hub``'s state and the
       ``DROPS`` counters untouched by ``rst`` in idle.
     - moderate
     - None in the RTL: every enable of the top includes the registered
       ``rst`` (and the hub's handshake gate ``rst`` at the pin). The
       specification's unit sections say so.
     - ``resets`` (``rst`` inside a packet, then an access in the first ready
       cycle, and ``DROPS`` read after ``rst``).
     - passes: ``resets``
   * - J5
     - The unpacker's word registers are enabled in R+1 of the first data BX
       after idle, while the root enable loaded in R saw only the idle header,
       so an assertion on leaf and root enables would fire with nothing
       wrong.
     - moderate
     - None in the RTL: the root enable also holds for ``bx_release`` and for
       any header at the buffer head with cells, so the root gate is open in
       R+1.
     - frame_unpack's assertion, in the unit's runs with assertions on, and
       ``idle_data``.
     - passes: RTL runs with assertions
   * - J6
     - The idle table left out registers that change every BX in idle: the
       top's column registers that carry ``rst``, ``bx_release`` and
       ``bx_tag``, the top's BX parity, and the deskew's schedule and timeout
       counter.
     - moderate
     - Added to the idle table. They stay clocked.
     - The idle power report's list of registers clocked in idle, by unit.
     - closed
   * - J7
     - The 15% share table had no figures, so nothing showed or checked the
       limit.
     - moderate
     - The shares are set from the measured breakdown and checked by
       ``make idle-power-LEVEL``.
     - ``make idle-power-bassoon_tcb``, ``make idle-power-tcb_port``.
     - open: idle above 15% (signoff/pending)
   * - J8
     - The skew that the lanes tolerate is ``EB_DEPTH`` - 5 words, one short
       of the requirements' depth less four: at 24 entries, lanes 20 words
       apart overflow the earliest lane's buffer.
     - moderate
     - Release 1.3 puts a lap bit on both buffer pointers (L1 and L2), so the
       buffer holds ``EB_DEPTH`` words and the lanes tolerate ``EB_DEPTH`` - 4
       ('Elastic buffer and frame lock'). Release 1.2 keeps the deviation
       (README).
     - The lane_rx unit test's ``skew at the limit``, a lane leading the
       latest by ``EB_DEPTH`` - 4 words with every release as early as it can
       be, at depths 12 to 24, which drops words on release 1.2's
       ``lane_rx``. The bench's ``skew`` (``eco/skew_run.patch``), whose lanes
       are exactly ``EB_DEPTH`` - 4 words apart with the latest header 6.875
       cycles before R, every cell binned, which prints ``FIGURE skew_words``
       and fails on release 1.2's ``lane_rx`` (``make eco-skew-fault``), and
       the same run at every even depth from 12 to 24 (``make
       eco-skew-depths``).
     - closed in release 1.3, open in release 1.2
   * - J9
     - The specification said a counter shows its event one cycle after it,
       while the enable and the count take one cycle each.
     - minor
     - Text: the count shows from the second cycle after the event. The RTL
       is unchanged from the frozen design.
     - ``config`` counter reads, with the model's ranges.
     - closed
   * - J10
     - The root gates' enable budget was worked for a gate position near the
       top's root that none of the gates has, and the Test section's rule on
       gate enables contradicted it.
     - minor
     - The budget is now derived at the clock mux, where the layout places
       every root gate, and the Test section states the two-gate rule.
     - ``make clock-trees-LEVEL``: each root gate's distance from its mux and
       its enable's slack.
     - closed
   * - J11
     - The ``rx_clk`` tree's load was given as about 600 registers, which
       holds at 16 entries. At 24 it is about 860.
     - minor
     - Text corrected.
     - ``make clock-report-tcb_port`` (each ``rx_clk`` insertion and skew).
     - closed

Review of the lap-bit change
----------------------------

Release 1.3 answers J8 with a lap bit above the index code of both buffer
pointers. The change was worked through in the same way before it was built,
and cases L1 and L2 are its faults. The tests are the lane_rx unit test on the
patched sources (``make eco-test-lane-rx``) and its fault target, which must
fail on each fault named below.

The changed specification was then reviewed again with only the requirements
at hand, and cases L3 to L10 are its findings. Where the RTL already behaves
as the fix asks, the fix is to the text. Some cases were settled in a scratch
simulation, kept outside the repository, of ``bx_timing``, the deskew and four
patched lanes with no delays, with strobes every 30 cycles, lanes at set leads
and a write of ``RELEASE_OFFSET`` at a chosen cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - In a full buffer the write index equals the read index, so the entry at
       the write index holds the oldest word. The entry gates open whenever a
       write may come, and a dropped word would overwrite that entry before
       the deskew reads it.
     - serious
     - The group gates also take the inverse of the full flag, so no entry is
       clocked while the buffer is full.
     - ``full buffer``: the reader stalls until one word more than the buffer
       holds has been offered, and must then read ``EB_DEPTH`` words intact
       and a single gap. It fails with the full flag left out of the gates.
     - passes: unit test at depths 12 to 24
   * - L2
     - With the same index codes on both laps, the step from the last index
       to the first changes the lap bit and the index code's top bit at once,
       two bits in one edge, which the synchronizer can capture half done.
     - serious
     - The second lap takes the index codes with their top bit flipped, so
       each lap's end changes the lap bit alone. A full buffer's write
       pointer is then the read pointer with its two top bits flipped, and
       the full compare flips both.
     - ``pointer code table`` with 2 x ``EB_DEPTH`` codes, ``pointer steps``
       and ``pointer codes`` over more than 300 laps of each pointer. The
       test fails with a full compare that flips the lap bit alone.
     - passes: unit test at depths 12 to 24
   * - L3
     - ``bx_tag`` was defined only from the previous release until the next.
       Read as the BX of the next strobe, it would reach the first BX after a
       hold only 4 cycles before that release at offsets 0 to 3, while the
       lanes were still throwing away the last held frame, and they would
       stay in Align at every BX without counting.
     - serious
     - None in the RTL. ``bx_timing`` sends, in every cycle with no release
       pending, the BX that the next releasing strobe will get, looking past
       the strobes that a hold skips, so Align throws the held frames away
       as they arrive. The specification now defines ``bx_tag`` in every
       cycle, with its dip to the last held BX for up to three cycles after
       each held strobe.
     - Every bench run starts behind a chain of holds (offsets 14 to 29,
       lanes up to 17 words apart in ``skew``), and ``config`` and
       ``partition`` hold in mid-traffic. Scratch
       simulation at depths 12, 16 and 24: offsets 0 to 23, the write at 15
       points of the BX before the hold, lanes up to ``EB_DEPTH`` - 4 words
       ahead, 360 runs with no lane left in Align and no count. A bench hold
       at a small offset is still to come.
     - closed
   * - L4
     - Under the same reading, Align would keep the first held header, so a
       leading lane would stop reading for most of a hold and drop words
       within the tolerance (24 entries, 20 words ahead, offset 12).
     - moderate
     - None in the RTL, since ``bx_tag`` is as in L3. A leading lane in a hold
       holds no more words than in Run, and the specification's BX timing
       section says so.
     - The scratch simulation of L3, whose lanes lead by ``EB_DEPTH`` - 6 to
       ``EB_DEPTH`` - 4 words: no word dropped or taken in the wrong slot. A
       bench hold with skewed lanes is still to come.
     - closed
   * - L5
     - The 6-cycle release margin was read as leaving 0.25 core cycles
       (208 ps) between the latest header's write and the synchronizer edge
       that must take it, less than the trees' skew and the pointer's path,
       so a lane at an unlucky phase would count ``MISSING`` at every BX and
       ``LATE`` on word 4. The proposed fix was a 7-cycle margin.
     - moderate
     - None in the RTL, and the margin stays at 6 cycles. The head shows a
       write from the second synchronizer edge, so the first stage must take
       the header at the edge that starts cycle R - 1, 1.25 cycles
       (1,040 ps) after the write, which holds the 800 ps path bound and
       80 ps on each tree. The specification derives this and no longer says
       that the read side sees a write two or three cycles later. The
       integrator's rule is unchanged, so no test must follow.
     - The lane_rx unit test's ``latest lane at the release margin`` at
       depths 12 to 24. Scratch simulation: a header is still taken at R when
       sampled 4.875 cycles before it. The path is checked by the Gray
       report (156.0 ps at worst in the release 1.2 layout). The lap bit's
       path has not been laid out yet.
     - closed
   * - L6
     - A lane one word beyond the tolerance (24 entries, 21 words ahead)
       meets a full buffer and drops single words, here word 2 of every
       fourth frame. The deskew takes words 3 to 7 in slots 2 to 6, so
       cells 2 to 8 are taken from the wrong bits, link fields among them,
       before the next header counts ``MISTAG`` in slot 7. Nothing shows the
       overflow. The stale data bits of idle entries are still never read,
       because the next header ends the frame.
     - moderate
     - Release 1.3 (``eco/drop_to_header.patch``): after a dropped word the
       write side writes nothing until a header finds room, so the deskew
       meets an empty buffer or the next header (``LATE`` or ``MISTAG``) in
       the dropped word's slot rather than shifted words. No sticky overflow
       bit is added, because ``LATE`` and ``MISTAG`` already count the event
       and a new status bit would change the register map of a released
       interface.
     - Reproduced in a scratch simulation at 12, 16 and 24 entries with a
       lane ``EB_DEPTH`` - 3 words ahead (at 24, 15 words in wrong slots and
       3 ``MISTAG`` in 17 frames). The lane_rx unit test's ``full buffer``
       now fails when a payload word follows a drop, as it does on the fault
       patch that leaves the rule out. In the bench's ``skew``, lane 5 runs
       ahead to 21 words once: the rest of its frame from word 3 is dropped,
       the deskew counts ``MISTAG`` at word 3, the cells of words 1 and 2 are
       binned, the next frame is read whole and every other lane's cells are
       binned, as the model predicts. ``make eco-skew-fault`` shows that run
       failing on the lap-bit patch without the drop rule.
     - closed
   * - L7
     - The depth of 24 was justified by a cell count near the planned
       25,000, while the requirements put logic added to reach a size out
       of scope.
     - moderate
     - Text. The depth is an accepted value of the sizing parameter and adds
       entries of the same buffer, no logic of its own. The specification
       now gives the reason, the largest tolerance of the accepted range
       (20 words, 2.5 BX), and the cost. The requirements name no skew that
       the links need, so none is claimed.
     - The lane_rx unit test's ``skew at the limit`` at 24 entries and the
       bench's ``skew`` at ``EB_DEPTH`` - 4.
     - closed
   * - L8
     - "A lane reset clears the pointers" reads as all-zero codes, but the
       first code of lap 0 is all zeros only at 16 entries (0_0011 at 12,
       0_0001 at 14, 0_00110 at 24).
     - minor
     - None in the RTL: both pointers reset to index 0 and the first code of
       lap 0. Text corrected.
     - The lane_rx unit test's ``pointer codes`` at depths 12 to 24, in
       which every step after a reset must follow the code table. No test
       compares the reset code itself.
     - closed
   * - L9
     - The synthesis at 24 entries was given as 15,223 and as 14,948 cells,
       and the partition as 14,700 after the scan swap, with no build named.
     - minor
     - Text: each figure names its build. 13,548 and 15,223 are the build of
       9222dc9 at 16 and 24 entries, 14,948 that of 673e781 (the same
       partition RTL, later synthesis settings), and 14,700 the build that
       2f3f3d3 sized the outline from. None was rebuilt for this review.
     - The run records' cell counts, which give 14,948 for 673e781.
     - closed
   * - L10
     - "Two gates side by side under its group's gate" seemed to contradict
       "the ``rx_clk_N`` trees get no root gate", "no gate level may be
       added" and the rule of a root gate and a leaf gate.
     - minor
     - None in the RTL: a lane edge passes the group gate and then the
       entry's flag or data gate, two levels, the two entry gates standing
       where the single entry gate stood. The specification names the group
       gate and gives the buffer's two levels in the two-gate rule.
     - ``make clock-report-tcb_port`` (each ``rx_clk`` insertion, 293.0 ps
       at most against 350).
     - closed
   * - L11
     - During a ``RELEASE_OFFSET`` hold, the tag that the deskew expects
       reads one lower for a cycle after each held strobe, because the
       look-ahead of BX numbers in ``bx_timing`` catches up with the hold
       count a cycle late. A lane in Align that holds a header two BXs ahead
       of the next release then throws it away and loses that BX.
     - minor
     - The repair of D2 below: held strobes pass the pending-release queue
       like releasing ones, ``bx_tag`` is the tag of the pending head or of
       the next count, and the look-ahead is gone, so the tag moves only at
       a release, at a held BX's release cycle or at a write of the count.
     - Assertions in ``bx_timing`` (``eco/held_release_tag.patch``) on every
       move of the tag, in every RTL run of the bench.
     - closed in release 1.3

Review of release 1.2
---------------------

Release 1.2 was reviewed once signed off. Its findings F1 to F4 are fixed
in release 1.3, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - The hold of ``rst`` at the ``u_cfg_hub`` registers that capture it had
       a window of about 36 ps in a trial build and 60.8 ps flat in the
       release build. Their clock branch runs 98 um of wire from one
       BUFx24, so it is 1.27 times slower at the slow corner than at the
       fast one, while the reference's cells are 1.5 to 2.3 times slower.
       Four of five trial builds missed flat hold by 3.7 to 7.8 ps.
     - serious
     - The top's ECO of release 1.3 hangs the handshake gate and the root
       enable's register on clock chains of their own from the mux (7 and
       10 BUFx4), and removes the tree buffer that fed the gate alone
       (``runs/top_release_eco.rst``).
     - ``make rst-window`` and ``make eco-rst-window`` (clock offsets and
       slack at both corners, flat), ``make flat-timing`` on the ECO's files
     - closed in release 1.3
   * - F2
     - The check that every flagged word read in Run is a header at its
       place was made only through the ``MISTAG`` and ``FRAMES`` counters.
     - moderate
     - Assertions in ``lane_deskew`` (``eco/header_check.patch``): a word
       taken at a release is the expected header, a flagged word is taken
       only at a release, and a wrong head or a flagged word in a word slot
       stays in the buffer, sends the lane to Align and is counted.
     - Every RTL run of the bench. ``make eco-header-fault`` shows the
       ``lanes`` run failing on a deskew that reads a flagged word as
       payload and on one that does not count a mistag.
     - closed in release 1.3
   * - F3
     - Mutants survived the release's benches at the ports: bank 1's RAM 0
       read enable held on in the readout term, a conversion pipe's root
       and control gate enables held open, lane 1's ``data_frame_next``
       stuck at 1, and ``reply_step[1]`` in ``u_port_6`` stuck at 0.
     - moderate
     - Design assertions (``eco/mutant_tests.patch``): a RAM is read only for
       an update or for the readout of a written RAM, the pipe gates are
       closed when no cell is in the pipe, no idle payload word is clocked,
       and the reply step is held between replies.
     - ``make eco-mutant-kills`` shows each mutant stopping the ``idle`` run
       on its assertion. The sign-off's mutants check simulates each mutant
       as the synthesis front end writes it, without the design's
       assertions, so it does not see these kills. None of the four shows at
       the ports: extra RAM reads only reload an output register that is
       read in no other cycle, the reply step's bit 1 is 0 wherever the
       increment runs, the registers under the pipe gate hold their values
       with the enable low, and idle payload bits are never read (the
       testbench's README gives each). A new survivor of release 1.3, an
       entry group gate held open in a full buffer, is killed at the ports
       by ``eco/mutant_bench.patch`` only where a hold leaves a lane's
       buffer full behind an unread header. Since the repair of D2 a lane
       in Align drops its head when its buffer is full, before the write
       side can overwrite an unread entry, so that case is gone and the
       mutant survives again (``make eco-mutant-bench-kills`` fails). A
       held header, a pause of 16 strobes and a lane two words beyond the
       tolerance were tried and did not show it at the ports.
     - open: four kills seen only in RTL runs with assertions, and the
       entry group gate's survivor
   * - F4
     - The README named tags v1.0 to v1.2, which the repository does not
       hold, and the placed pictures showed an early floorplan.
     - minor
     - Releases are named by commit. The placed pictures come from the
       placement of release 1.2's flow.
     - Reading of the README and ``runs/README.rst``
     - closed

Defects of releases 1.3 and 1.4
-------------------------------

Three rules of the specification were found broken at the ports of release
1.3, and a fourth (D4) in what the repair of D2 left. A design assertion of
the repair of D4 then failed on legal input (D5). Each repair is a patch of
the ECO series, with a run of the bench that fails without it (``make
eco-reset-counts-fault``, ``make eco-stale-tags-fault``, ``make
eco-crossbar-fault``, ``make eco-pause-jump-fault``, ``make
eco-clear-reset-fault``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - A lane reset (soft reset bit set, or enable cleared) that reaches the
       deskew in the cycle of a release counted ``MISSING``, and one that
       reaches it in a word slot counted ``LATE``, for the frame that the
       reset ends. The first cycle of the reset still finds the lane in Run
       with an empty head.
     - moderate
     - ``lane_deskew`` clears the lane's events in the cycle that takes it
       to Reset (``eco/lane_reset_counts.patch``).
     - ``resets``: a soft reset and a disable at every phase from R-10 to
       R+10, in three partitions at once, and every counter of those lanes
       read before and after.
     - closed in release 1.3
   * - D2
     - Align kept a header whose 4-bit tag fell within ``bx_tag`` to
       ``bx_tag`` + 2, whatever BX it came from. With ``BX_LAST`` = 17 and a
       hold across the orbit's end, lanes read BX 16's and BX 17's frames at
       the releases of BX 0 and BX 1. After a pause of the strobes of 14 to
       18 BXs (modulo 16) in the LHC orbit, a lane read a frame from before
       the pause.
     - serious
     - ``bx_timing`` moves ``bx_tag`` at each held BX's release cycle as at
       a release (``eco/held_release_tag.patch``). In the cycle after such a
       move a lane in Align, or in Run after its last word, drops a head
       header with the tag passed, and a lane in Align whose buffer is full
       drops its head (``eco/align_stale_headers.patch``). ``BX_LAST`` 0 to
       2 are forbidden, since a lane in Align can lose three BXs at an
       orbit's end.
     - ``stale_tags``: case A with ``BX_LAST`` = 17, and pauses of 13 to 19
       BXs in the LHC orbit with ``BX_LOAD`` written before the strobes
       resume. It fails without either patch.
     - closed in release 1.3, with D4
   * - D3
     - A slot popped by a grant refused a cell that arrived in the same
       cycle, so a full queue dropped cells that the specified crossbar
       bins: one cell of banks 4 and 5 in every second BX with the
       workload's table on 14 lanes, and bank 2's only cell in a masked
       table.
     - serious
     - ``xbar_queue``: an arrival takes the lowest slot that is free or
       popped in that cycle, and is shown from the next cycle
       (``eco/queue_same_cycle_slot.patch``). Which popped slot qualifies
       is known from registers, so the late pops only select.
     - ``full_queue``: both tables, no drop and every histogram equal to the
       model's. Assertions ``arrival_stored`` and ``full_refilled``.
     - closed in release 1.3
   * - D4
     - After a pause of the strobes, Align still took a frame sent in the
       pause whose tag matched a BX released after it. With ``BX_LAST`` =
       16 and a pause over BX 14 to 16 that ended with a load of 0, every
       lane read BX 16's frame at the release of BX 0. Across a jump of the
       front ends' numbering from BX 39 to 1589, lanes read BX 37's frame at
       the release of 1589. During the pause ``bx_tag`` stands still and the
       load moves it straight to the loaded BX's tag, so no passed tag drops
       those headers.
     - serious
     - The first release after a pause (more than 32 cycles without a
       release or a step of ``bx_tag``) or after a move of ``bx_tag`` by
       other than one step clears the buffers of the lanes in Align: they
       take nothing, and ``lane_rx`` pops every word up to the write pointer
       that its read side saw at R (``eco/pause_flush.patch``).
       The testbench's model follows, and the runs' setup writes its load
       before the holds, while the lanes are still in reset.
     - ``stale_tags``: case C with ``BX_LAST`` = 16 and a pause over BX 14
       to 16 that ends at BX 0, and case D with jumps from BX 39 to 1589
       and to 1271, each followed by a pause in which ``MODULE_SUM`` of four
       lanes must not show a frame sent in the first pause
       (``eco/pause_jump_run.patch``). It fails without the repair.
       Assertions ``flush_not_taken``, ``flush_cleared`` and
       ``clearing_valid``, seen failing on ``eco/faults`` (``make
       eco-clear-fault``). The lane_rx unit test does not drive the
       clearing, which only the bench's runs cover.
     - closed in release 1.4
   * - D5
     - Release 1.4's assertion ``clearing_valid`` of ``lane_rx``
       (``clearing |-> head_valid``) failed on legal input and stopped
       simulation when a soft reset, a cleared enable or ``rst`` reached a
       lane that was still clearing. ``head_valid`` falls in the first cycle
       of the reset, and ``clearing`` at the next edge of the pointer clock.
       The lane's logic was right: the deskew's pop is gated by
       ``head_valid``, and the lane goes to Reset.
     - moderate
     - The assertion holds out of reset, and a second one,
       ``clearing_reset``, states that a lane reset ends the clearing at its
       first edge (``eco/reset_clearing.patch``). The netlists are those of
       release 1.4.
     - ``stale_tags``, case E: eight rounds of a pause and a clearing
       release, with a soft reset and a cleared enable whose requests reach
       lanes of two partitions from before R to just after their clearing
       (``eco/clear_reset_run.patch``). It fails without the repair (``make
       eco-clear-reset-fault``), and ``clearing_reset`` is seen failing on
       ``eco/faults`` (``make eco-clear-fault``).
     - closed in release 1.5

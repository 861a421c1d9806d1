Bassoon-TCB integration notes
=============================

Bassoon-TCB is one hardened block of 424.008 x 212.22 um in ASAP7: the top
``bassoon_tcb`` with eight instances of the port partition ``tcb_port`` and 32
``fakeregfile_32x46`` RAMs. A chip carries four copies, one for every 32
front-end links, and the copies need no connection to each other. The ports
and registers are listed in the interface description, and the behaviour
behind them in the specification.

These notes give what the chip needs to place, connect and time the block.
Figures name the run that measured them. The hand-off build is the release
build, the clean sign-off run of 5cbabc5 (release 1.2), which built both
levels from an empty build folder and signed both off. ``make handoff``
wrote the views from its results, and the record "Hand-off views and their
checks" gives their checks. Where the release build had not yet measured a
figure, the figure names the older build it comes from.

Outline and pins
----------------

The block is a rectangle of 424.008 x 212.22 um with its origin at the lower
left corner. The partitions stand in a north and a south row of four, the
south row mirrored about the x axis, with the RAMs and the crossbar in a band
between them. Every signal pin sits on the die edge:

=========  ======  ======  ==============================================================
Edge       Layer   Pins    Ports
=========  ======  ======  ==============================================================
north      M5      165     lanes 0 to 15 with their ``rx_clk_N``, above the partition
north      M7      379     that receives them
south      M5      165     lanes 16 to 31 with their ``rx_clk_N``, below their partition
south      M7      379
east       M4      173     ``hist_data``, ``hist_bx``, ``hist_valid``, centred on the band
east       M6      96
west       M4      95      ``cfg_req_*``, ``cfg_rsp_*``, ``bx_strobe``, ``rst``,
west       M6      51      ``core_clk``, ``scan_clk``, ``test_mode``, ``scan_en``,
                           ``scan_in``, ``scan_out``, centred on the band
=========  ======  ======  ==============================================================

The counts come from the abstract check of the release build, which finds
the LEF's 1,505 pins, their layers, edges and shapes equal to the routed DEF.
The block routes its signals on M1 to M7 (the partitions on M1 to M5, and the
top on M6 and M7 only where it crosses them). The LEF blocks M1 to M7 over
the whole outline, so the chip routes over the block on M8 and M9 alone. The
layout reaches 23 nm past the outline at the north and south edges, and the
LEF's obstructions do the same, so the chip should keep that much clear of
the block's edges.

Clocks and modes
----------------

=============  ===========  ===============  =========================  ==============================
Clock          Frequency    Source           Enters at                  Drives
=============  ===========  ===============  =========================  ==============================
``core_clk``   1.2024 GHz   chip PLL         west edge, M4              the top's registers and RAMs,
                                                                        then every partition's core side
``rx_clk_N``   320.63 MHz   CDR of lane N    north or south edge,       the write side of lane N in its
                                             beside lane N              partition
``scan_clk``   200 MHz      test controller  west edge                  every register, in ``shift``
=============  ===========  ===============  =========================  ==============================

Each partition has five clock roots, its ``core_clk`` pin and four ``rx_clk``
pins, and the top has its own ``core_clk`` root. Every root has a clock mux
that selects ``scan_clk`` while ``test_mode`` is 1. In a partition,
``core_clk`` passes two muxes in turn, the top's and then the partition's own,
while each ``rx_clk`` passes only the partition's. The lane clocks may have
any phase against ``core_clk`` and against each other.

The chip's tree must balance against the block's insertion delay, counted
from the block's clock pin to the registers:

=============================  ==================  ==================  ================================
Clock                          Slow corner         Fast corner         Run
=============================  ==================  ==================  ================================
``core_clk``, top root to the  568.2 ps            362.5 ps            clock report, release build
latest register or RAM pin
``core_clk``, skew across a    47.0 ps             53.0 ps             clock report, release build
partition boundary
``rx_clk_N``, pin to the       256.1 to 293.0 ps   144.5 to 165.7 ps   clock report, release build
registers of lane N
``scan_clk`` in ``shift``,     430.1 to 565.6 ps   262.1 to 351.5 ps   the top's shift views,
pin to the registers                                                   release build
=============================  ==================  ==================  ================================

The Liberty views give each clock pin's earliest and latest register as
clock tree paths (``min_clock_tree_path`` and ``max_clock_tree_path``), which
the chip's tree builder can read. At the slow corner with an ideal edge at
the pin, ``core_clk`` reaches the earliest register after 414.8 ps and the
latest after 565.3 ps in the release build's views, the latest being a RAM
clock pin. The slow functional view gives ``core_clk`` a ``minimum_period``
of 827.5 ps, within the 831.6 ps period. The specification's limit on the
insertion from the top's root is 595 ps; the top's clock report gives
568.2 ps at the latest RAM clock pin.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 and ``scan_clk``
low. In ``shift`` both are 1 and every register shifts on ``scan_clk``. The
clock muxes are plain AND-OR gates, not glitch-free, so ``test_mode`` should
change only while ``scan_clk`` is low and, where the chip can, with the
functional clocks stopped. After a change of mode the registers hold
whatever the change left, until the next full shift or ``rst``.

Reset
-----

``rst`` is synchronous and active high on ``core_clk``, with the timing
block's budget of 460 ps at the west edge. One cycle of ``rst`` resets the
block. It travels through two registers to the top's units and three to the
partitions, and every output holds its reset value from the ninth edge that
samples ``rst`` high. ``cfg_req_ready`` falls at the first such edge and
rises again a few cycles after ``rst`` falls, once every ring node has left
reset. ``rst`` disables every lane, and a lane's own reset then lasts at
least 16 core cycles and needs its ``rx_clk`` running to finish. The
four-state reset test holds ``rst`` for 8 cycles and finds no control output
unknown afterwards (``make reset-x`` after ``make signoff``, 95b1fbd).

Port timing
-----------

Budgets are the time taken outside the block, counted from the mean clock
arrival at the block's registers, as the specification states them. Minimum
delays are zero. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every
input and 10 fF on every output, 25 ps of setup uncertainty on ``core_clk``,
90 ps on ``rx_clk``, 8 ps of hold uncertainty and 5% of on-chip variation.

================  ==========================================  ============  ===================
Interface         Ports                                       Clock         Outside the block
================  ==========================================  ============  ===================
lanes             ``lane_data_N``, ``lane_frame_N``           ``rx_clk_N``  input 1,250 ps
histogram         ``hist_data``, ``hist_bx``, ``hist_valid``  ``core_clk``  output 375 ps
configuration     ``cfg_req_*``, ``cfg_rsp_*``                ``core_clk``  415 ps both ways
timing            ``bx_strobe``, ``rst``                      ``core_clk``  input 460 ps
================  ==========================================  ============  ===================

For the chip's own timing it is simpler to count from the clock edge at the
block's clock pin, as the Liberty views do. The view check of the release
build gives these windows from flat timing at the pins, worst over each
group, counted from one edge at the pin. Data that the chip launches with
that edge must reach an input by the latest time and must not reach it
before the earliest time, since that edge still captures the old data. An
output changes between its earliest and its latest time after each edge.

=====================  =====================  =====================
Ports                  Latest, slow corner    Earliest, fast corner
=====================  =====================  =====================
lane inputs            2,654.5 ps             -14.8 ps
``cfg_req_*`` inputs   940.4 ps               247.8 ps
``bx_strobe``          989.2 ps               246.0 ps
``rst``                986.8 ps               250.4 ps
histogram outputs      774.6 ps               366.2 ps
configuration outputs  724.4 ps               351.9 ps
``scan_out`` in func   1,117.8 ps             409.1 ps
=====================  =====================  =====================

The times past one period of ``core_clk`` (831.6 ps) are not mistakes. They
count from the edge at the pin, and the block's registers see that edge
between about 415 and 565 ps later at the slow corner. The views reproduce every window
within 1.2 ps in ``func``.

Configuration stream
--------------------

Configuration packets arrive on the 32-bit ``cfg_req`` stream and responses
leave on ``cfg_rsp``, each with valid and ready, at 415 ps outside the block
in both directions. A write is a header and a body word, a read a header
alone, and every read gives one response of a header and a body word, in
request order. The hub holds the next packet back while ``cfg_rsp_ready``
stalls a response. The formats, the ring order of the partitions and the
registers are in the specification's 'Configuration' section and the
interface description.

Start-up
--------

The block is brought up as follows:

1. Run ``core_clk`` and the lane clocks, with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst`` for at least one cycle of ``core_clk``. It disables every lane
   and leaves a load of 0 pending for the BX count.
3. When ``cfg_req_ready`` rises, load the geometry tables and gains of every lane
   in use.
4. Write ``BX_LAST`` if the orbit is not 3,564 BXs long, then ``BX_LOAD`` and
   ``RELEASE_OFFSET``.
5. Read back one register of every hop written. A read sees every earlier write
   to its hop, so the writes have then taken effect.
6. Enable the lanes in ``LANE_CONTROL``. Each lane locks after 4 good frames and
   aligns at the first release whose tag its header carries. ``LANE_STATUS``
   shows when it is locked and in Run.

Tables and gains are not reset, so a lane must not be enabled before its table
and gain are loaded. A table write and the enable of its lane go to the same
partition, where they take effect in order.

``BX_LOAD`` holds the BX number of the next accepted strobe. The pending load of
0 after ``rst`` makes the write unnecessary when the first strobe after reset
marks BX 0 of an orbit. Otherwise the simplest way is to hold ``bx_strobe`` off
while ``BX_LOAD`` is written and read back, and to resume the strobes at least
60 cycles after the write. The first release after such a pause clears the
buffers of the lanes in Align, so a lane that is already enabled loses one to
three BXs there, as many as its lead holds (specification, 'Release and
deskew').

``RELEASE_OFFSET`` places the release R = S + ``RELEASE_OFFSET`` + 6 after the
strobe sampled at cycle S. It should put R a few cycles after the header of the
latest lane has reached its buffer. A release that comes too early shows as
``LATE`` and ``MISSING`` counts. The lanes may lag each other by up to
``EB_DEPTH`` less 5 words (19 words at the built depth of 24) in release
1.2, and by ``EB_DEPTH`` less 4 (20 words) in release 1.3. Every write of the
offset holds three strobes, which produce no histogram and are counted in
``BX_SKIPPED``, so it belongs in the start-up and not in running.

Histogram output
----------------

For every BX, the block sends 28 rows on consecutive cycles, row r of all 16
phi columns with column b in bits 16b+15:16b, while ``hist_valid`` is high and
``hist_bx`` holds the BX number. Row 0 appears at R+49 and row 27 at R+76.
``hist_data`` is zero while ``hist_valid`` is low. The output has no back
pressure, so the formatter must take every row. The first two readouts after
``rst`` and the BXs held by an offset change give no valid rows, and
``hist_bx`` is unknown until the first valid row.

In idle every lane sends idle frames, and after the first two readouts the
block sends a valid histogram of zeros for every BX. The clock gates then
hold everything still but the lanes' framing and pointers, the deskew's
control, ``bx_timing``, the readout's valid flags and BX tag, the queues'
busy flags and the enables of the root gates, as the specification's
'Clock gates and the idle budget' lists them.

Scan
----

The block has 36 chains. Chain k of partition p runs from ``scan_in[4p+k]`` to
``scan_out[4p+k]``, and chains 32 to 35 belong to the top. Each chain stays
inside its level. A partition's chain takes its lane's ``rx_clk`` registers
first and its ``core_clk`` registers last, so it crosses one clock mux's
domain into the next once and ends on a ``core_clk`` register.

======================  ==============  ==================================
Chains                  Flops a chain   Run
======================  ==============  ==================================
partition, 0 to 31      1,738 to 1,741  scan shift, build of 6e6701d
top, 32 to 35           1,993           scan shift, build of 6e6701d
======================  ==============  ==================================

The scan shift of the release build had not run when these notes were
updated, so the lengths are those of the earlier hand-off build, before the
idle-power change.

The 36 chains hold 63,660 flops, and a full load of the longest chain takes
1,993 cycles, about 10 us. ``scan_clk`` shifts at up to 200 MHz, with 40% of
its period outside the block at every port. In ``shift``, every clock mux
selects ``scan_clk`` and ``scan_en`` holds every clock gate open. The kit's
scan flop has only an inverting output and the repairs put inverters into
some chains, so the expected data must come from the traced netlist, not
from the chain length alone.

Only ``func`` and ``shift`` are timed. With ``test_mode`` at 1 and ``scan_en``
at 0, every register captures on ``scan_clk``, which serves a slow capture, but
that state is not among the timed modes.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
top's M7 straps, 0.288 um wide and 8.64 um apart for each net, which run the
full height of the block. The chip's grid must land on every strap from M8.
The LEF also shows the M6 strap ends on the east and west edges and the M1
and M2 rail ends, which the chip need not connect.

Static IR drop is shared out between the levels, 1% (7 mV) in a partition,
2% (14 mV) in the top and 3% for the block as a whole, counting 1.5 mW for
each RAM. In the release build the top drops 0.41% on ``VDD`` and 0.47% on
``VSS`` and the partition 0.12% and 0.09% (sign-off's IR runs of both
levels), so the two levels together stay under 0.6%. The chip's grid above
M7 comes on top of the block's share.

The testbench's idle and workload runs on the final netlists give the
block's standard cells 54.46 mW at full load and 9.61 mW in idle, and the
eight partitions 22.15 mW and 7.25 mW, at the typical corner with the SPEFs
and without the RAMs (power reports of the release build, which also break
them down by unit). Sign-off's IR run of the top counts 96.8 mW for the
whole block at full load, with 1.5 mW for each RAM (release build). The two
rest on different simulations of the workload and are not reconciled, so
the chip should plan its grid for the larger.

Estimates
---------

The kit gives ``fakeregfile_32x46`` as LEF and a typical Liberty only. The GDS
therefore holds the RAMs as cells without layout, and timing through them
uses the typical view with a derate of 10%. Every timing figure of the top
that passes through a RAM is an estimate, and so are the top's views, and a
real memory with the same pins must be timed again in place. The power
figures leave the RAMs out, and the IR drop counts 1.5 mW for each.

Hand-off views
--------------

``make handoff`` writes the release into ``build/handoff`` from the final
results of both levels, and lists every file in ``MANIFEST.txt`` with the
command and commit that made it. With the default variables it first
rebuilds whatever stage of either level has changed inputs. Results kept in
another folder are named with ``PORT_RESULTS``, ``TOP_RESULTS`` and
``TOP_VIEWS``. The target ends in FAIL while a check of the views fails,
once every file is written.

==============  ==========================================================================
Folder          Contents
==============  ==========================================================================
``gds``         ``bassoon_tcb.gds`` with ``u_port_0`` to ``u_port_7`` merged from
                ``tcb_port.gds``, the partition's own layout
``lef``         abstracts of both levels: outline, pins, supply pins and straps,
                obstructions
``lib``         Liberty of both levels for ``func`` and ``shift`` at the slow,
                typical and fast corners, each written in a session of its own
``netlist``     gate-level netlists with scan, the top with its partition instances
``spef``        one SPEF for each level, since the extraction has one corner
``sdc``         the constraints of both levels for ``func`` and ``shift``, as signed off
``reports``     the Gray report and the clock report from flat timing, and idle and
                full-load power from the testbench's runs with their breakdown by
                unit, as the power check writes them
``checks``      each view against what it abstracts: Liberty against flat timing, LEF
                against DEF, and the GDS merge
==============  ==========================================================================

The views are written from the constraints without their ``set_driving_cell``
lines, because the timing-model writer counts an input's driving cell into
every arc. The views' arcs carry no on-chip variation, while their checks do,
so the chip times the block's arcs with its own derates, as it times its
cells. The constraints source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``. ``make test-handoff-checks`` shows each check failing
on its bad input.

The top's Liberty comes from flat timing of both levels, with the
partition's netlist and SPEF in each of its eight instances. A partition
view in their place puts the wire behind each partition pin into the pin
capacitance. On the release build that made the top's buffers before
``scan_in[2]`` 6.3 ps slower than flat timing, and the scan inputs' hold
7.1 ps too easy. Written from the flat design, the views of the release
build give every input within 0.1 ps of flat timing and every output
within 1.2 ps, in both modes. The supply pins ``VDD`` and ``VSS`` and the
voltage map are added to each view after it is written, since the netlists
have no supply ports.

Release 1.5
-----------

Release 1.5 is made as an ECO on the layouts of release 1.2. It carries the
changes of release 1.3, the clearing of the lanes after a pause (design
review, case D4) and the correction of the clearing's assertions (case D5),
which leaves the netlists and layouts of release 1.4 as they were. What
changes for the chip:

- Lane skew. The lanes tolerate ``EB_DEPTH`` less 4 words of skew, 20 words
  (2.5 BX) at the built depth of 24, with ``RELEASE_OFFSET`` set as early as
  the margin of 6 core cycles after the latest header allows. A lane
  skewed further drops words: it ends the damaged frame at the first
  dropped word, counts ``LATE`` or ``MISTAG``, and reads its next frame
  whole. The other lanes are not affected.
- Lane resets. A soft reset or a cleared enable ends the frame that the
  lane reads and counts nothing, in whatever cycle it reaches the deskew.
  It also ends a clearing in progress, and the design's assertions hold
  there, so a simulation of the RTL with its assertions on does not stop
  when a lane reset meets a clearing release.
- Holds, pauses and jumps. ``bx_tag`` moves at the release cycle of each
  held BX, and a lane in Align drops the header of a BX whose cycle has
  passed, so no lane reads another BX's frame after a ``RELEASE_OFFSET``
  hold, also across the end of a short orbit. During a pause of
  ``bx_strobe`` a lane in Align drops its head whenever its buffer fills.
  The first release after a pause, or after a move of ``bx_tag`` by other
  than one step, clears the buffers of the lanes in Align, so no lane reads
  a frame sent in the pause, whatever tag the front ends' numbering gave
  it. Each lane in Align then loses one to three BXs, as many as its lead
  holds, and so does a lane in Align at the end of each orbit. A hold
  across the end of the orbit can cost every lane one to three BXs at the
  first release after it, since every lane is in Align through a hold. A
  ``BX_LOAD`` written in a pause must come at least 60 cycles before the
  strobe that resumes. ``BX_LAST`` 0 to 2 are forbidden.
- Crossbar. A slot popped by a grant takes a cell that arrives in the same
  cycle, so a full queue drops only what the specification's crossbar
  drops.
- Views. The partition's outline, pins and LEF stay as they are, and its
  Liberty views are written again from its ECO layout. The top's outline,
  pins and pin order are unchanged. The register map is unchanged.
- Timing. In the release run of 3556fce the top's ``core_clk`` reaches
  the block's latest sink after 565.2 ps (limit 595 ps), flat timing across
  the hierarchy leaves +3.4 ps of setup and +7.1 ps of hold, and the
  registers of ``u_cfg_hub`` that capture ``rst`` have a window of
  103.4 ps between setup and hold, flat, where release 1.2 had 60.8 ps.
  The partition's setup slack is +20.2 ps, as in release 1.2 (+20.3 ps).
- Power. Idle power is 19.7% of full load for the block and 35.1% for the
  partitions, against 17.6% and 32.7% in release 1.2, and sign-off's power
  of the top with its partitions is 97.6 mW.

``make eco-handoff`` writes the views of release 1.5 from the ECO's
databases into ``build/eco/handoff``, as ``make handoff`` does for the
release.

Open items
----------

Both levels are signed off by the release run of 5cbabc5 (SIGNOFF PASS at
both levels), and release 1.5 by the release run of 3556fce. These items
stand open:

- Idle power. After three attempts the block's standard cells draw 17.6%
  of their full-load power in idle (9.61 mW against 54.46 mW) and the
  partitions alone 32.7% (7.25 mW against 22.15 mW), against the
  specification's 15% (power reports of the release build; record "Idle
  power: three attempts against the 15% budget"). What is left is clock
  edges that the specification's idle table keeps, in the lanes'
  ``rx_clk`` trees and write sides and in the free-running ``core_clk``
  trees to the gates and synchronizers. The free-running trees take 7.2% of
  full load against their share of 6%, and the registers clocked in idle
  6.4% against 4%. The miss stands in the sign-off's list of open items.
- Lane skew. In release 1.2 the lanes tolerate ``EB_DEPTH`` less 5 words of
  skew (19 words at the built depth of 24), one word short of the
  requirements' depth less four, because a full buffer held one word
  less than its depth. This stands as a listed deviation (design review,
  case J8) until release 1.3.
- Estimates. Timing and power through the RAMs rest on their typical-only
  view (section "Estimates" above).

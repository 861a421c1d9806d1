Port partition, functional ECO for release 1.3
==============================================

Release 1.3 changes ``lane_rx`` by the first two patches of
``eco/series``. The first gives both Gray pointers a lap bit, so that a
full elastic buffer holds all ``EB_DEPTH`` words. Each pointer and each of its two
synchronizers grows by one bit, and the full compare, the entry gates'
enables and ``head_valid``, which ``lane_deskew`` reads, change with it.
The second (``drop_to_header``) adds a ``dropping`` flag to each lane's
write side, which holds the writes after a dropped word until a header
finds room. We made the change on the routed partition of release 1.2
rather than building it again, so that the top keeps the partition's
outline, pins and clock tree. On 4 threads ``make eco-final-tcb_port``
takes about 90 s from the patched sources (synthesis 4 s, patch 26 s,
ECO session 47 s, final report 5 s, GDS 7 s), and ``make
eco-views-tcb_port`` 22 s more.

Finding the patch
-----------------

No tool computes the patch, so ``scripts/eco_patch.py`` compares the
release's synthesized netlist with that of the patched RTL. Register names
match between the two, gate and net names do not. Every endpoint is
compared by its cone in terms of registers and ports, first by structure.
Endpoints of another structure are simulated on 4,096 random patterns,
and those that agree are proved equal over all patterns of their leaves
(up to 16 leaves) or by the SMT solver. An endpoint that is not proved
equal is copied.

========================================================  =========
Endpoints (register inputs, clock gate enables, outputs)     15,086
of another structure                                          1,006
told apart by random patterns                                   163
proved equal over every pattern of their leaves                 501
proved equal by the solver                                      200
shown different by the solver                                   142
changed in all: register inputs / clock gate enables      181 / 124
new registers                                                    28
========================================================  =========

The changed set lies in ``lane_rx`` (pointers, indexes, the pointer, group
and data gates), ``lane_deskew`` (state and the counters' ``pending``
bits) and ``frame_unpack`` (``cell_mask``, ``module_sum``, ``taken``,
``has_cells``), which all follow ``head_valid`` within one register stage.
No output port changed. The new registers are the lap bits of
``write_gray`` and ``read_gray``, their four synchronizer stages and the
``dropping`` flag of each lane. Each takes as its sibling the register of
the release on the same clock net whose name is nearest to its own
(``write_gray[4]`` for ``write_gray[5]``, ``data_frame`` for
``dropping``).

The first patch took the 140 cones that only the solver tells apart as
unchanged, because they differ only where a 6-bit pointer equals its
synchronized twin, which random patterns almost never hit. Sign-off's
equivalence check then failed on 143 registers. The second reused nets of
the release by their synthesis names, and 129 register inputs came out
inverted, because the release's repairs had pushed inverters through six
of those nets and kept the names. The third reused a net only where the
routed netlist itself shows the same structure, and that drives 12 loads
at most (see below). That was sound, but it found only 255 nets, so most
of each cone was copied although the release already held that logic,
built another way by synthesis. The copies raised the cell area from
3,951 to 4,077 um2, which put the partition at 60.8% of its core, above
the 58 +- 2% that the requirements set.

Reuse by function
-----------------

The cone of a changed endpoint is copied from the top down, and the copy
stops at every node that the routed layout already carries. The patch now
looks for each node by its function as well as by its structure. Every net
of the routed netlist is simulated on the same random patterns of the
shared leaves (register outputs, ports, clock gates and ties), and a node
whose patterns equal those of a routed net, or their inverse, is a
candidate. A candidate is taken only once it is proved, over every pattern
of its leaves where they are 16 or fewer and by the solver otherwise, in
the same way as the endpoints. Where a proof fails, the walk tries the
next candidate of that node (up to four of each polarity) and otherwise
copies the node and goes on below it. The routed netlist is simulated as
it stands, so the inverters that the release's repairs pushed through some
named nets are part of the function that is proved. A node that equals the
inverse of a routed net reads it through a new inverter, one for each such
net. Nets that drive more than 12 loads are never taken, nor nets that
carry a port's own value or its inverse (buffered ports and the clock
trees that they drive).

For example, the copy behind ``u_unpack.g_lane[0].cell_mask[0]`` held
188 gates when only structure was matched. It now holds 20, which read
the lap bits ``read_gray[5]`` and ``stage2_reg[5]`` of lane 0, the register
``release_now`` and 17 nets of the release. The cone of
``u_deskew.deskew_root_enable_inverted`` went from 453 gates to 58.

=====================================================  ============  ===========
Copy of the changed cones                              by structure  by function
=====================================================  ============  ===========
gates copied (inverters among them)                    1,713         596 (32)
nets of the routed layout reused                       255           400
reused nets found by function                          --            188
candidates proved over every pattern of their leaves   --            95
candidates proved by the solver                        --            101
candidates not proved, so their cones were copied      --            219
=====================================================  ============  ===========

The 219 candidates that failed agree with a routed net on all 4,096
patterns and still differ from it, so a matching signature alone is never
taken. Without the 12-load limit the patch would copy 582 gates, so that
limit costs 14, and trying up to 32 candidates of each polarity instead of
four copies no fewer. ``make test-eco-patch`` shows the patch finding
nothing between the release's netlist and itself, and the ten register
inputs behind one AND5 that was made an OR5 (whose copy reads 11 nets of
the release found by function, after 43 candidates failed their proofs).

The ECO
-------

``flow/common/functional_eco.tcl`` reads the release's final database,
takes out the fillers and builds the patch. Each new register is a scan
flop of its sibling's master on the sibling's clock net and scan enable,
and enters the scan chain just ahead of the sibling, so chains keep their
domains and their last flops. The old cones' gates that then drive nothing
are swept. The new cells are placed at the mean of the cells they connect
to and legalized with every other cell locked (the farthest moved 2.3 um).
Both modes' constraints are then read again, and the repairs size and
buffer the new logic with the release's cells held dont_touch. Any release
cell that the repairs still shift by a site is put back. After the
incremental global and detailed route, a driver over the slew limit gets a
faster flavor, and the fillers are placed again.

.. code-block:: text

   ECO: 624 cells added, 333 endpoints reconnected
   ECO: 495 cells swept
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 28 buffers.
   [INFO RSZ-0051] Resized 350 instances: 65 up, 0 up match, 26 down, 259 VT
   [INFO RSZ-0033] No hold violations found.
   ECO: 0 cells of the release moved back after the repairs
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 1 drivers to a faster flavor for slew: rebuffer334
   ECO: 653 cells added, 495 removed, 77 more cells in all

The session reads both modes at its start, before the patch makes the new
pointer bits. The crossings' maximum delays and hold exceptions find their
registers when they are read, so they left out the new bits, and the
repairs saw those paths 380 ps short of setup and 31 ps short of hold.
With the structural patch the repairs ended with 9 such ends short by up
to 351 ps, which sign-off timed clean, and we left them. With the smaller
patch the same ends made the setup repair take back all of its own work,
and the flow's final report read -78.7 ps at
``u_deskew.deskew_root_enable_inverted`` through four copied gates that
were never sized. The constraints are now read again after the patch, so
the repairs start from -85.1 ps at 84 ends, all of them real, and end at
+17.2 ps with no hold miss.

Three fixes came from the checks. Without the repairs the copied cones kept
synthesis sizes and missed setup by 305 ps at 137 ends. The new wires
also raised the coupling on the ``scan_en`` tree, and its inverter
``rebuffer334`` then drove ten inputs at 327 ps against the 320 ps limit
(318 ps in the release). The router's timer computes no slew on a net
that the constraints hold constant, so the ECO lifts the constants of
``scan_en`` and ``test_mode`` for its slew check. It found the same ten
pins, and ``rebuffer334`` went from RVT to LVT. The third came from the
flow's own timer, below.

Results
-------

Sign-off ran ``signoff/tcb_port_eco.toml``, which judges the ECO's layout
against the patched synthesis with the release's limits, modes, port
budgets and crossings, and freezes the release's routed layout. Slack
before comes from sign-off's slack check on the release's rebuilt layout,
which gave the figures of the release run of 5cbabc5 again. Cells, area,
utilization, the flow's own setup and the clock skews come from the final
report script (``flow/common/report_place.tcl``) on each final database
and its SPEF. The column "by structure" is the ECO's first layout, whose
patch reused nets by structure alone.

==================================  ==============  ==============  ==============
Figure                              Release 1.2     By structure    By function
==================================  ==============  ==============  ==============
setup, func, slow corner            +20.3 ps        +9.3 ps         +24.9 ps
hold, func, fast corner             +6.7 ps         +7.0 ps         +6.9 ps
hold, shift, fast corner            +6.7 ps         +7.0 ps         +6.9 ps
cells added / removed               --              1,821 / 866     653 / 495
cells resized / moved               --              1 / 0           1 / 0
nets rerouted                       --              5,788           1,800
scan flops, chains                  6,957, 4        6,985, 4        6,985, 4
cells, cell area                    18,620, 3,951   19,575, 4,077   18,778, 3,973 um2
utilization of the core, SLVT       58.9%, 2.9%     60.8%, 4.5%     59.3%, 3.7%
core_clk setup, the flow's timer    +19.9 ps        +5.0 ps         +21.7 ps
core_clk skew, worst rx_clk skew    20.8, 19.4 ps   18.7, 23.1 ps   19.8, 20.1 ps
scan_clk latency in shift (views)   295.2 ps        297.8 ps        295.6 ps
router violations, antenna          0, 0            0, 0            0, 0
==================================  ==============  ==============  ==============

The partition now stays within its 58 +- 2% target, and ``make
layout-figures`` with the ECO's results (the variables of
``ECO_RESULTS_VARIABLES``) passes:

.. code-block:: text

   utilization, placed (3973.2 of 6702.1 um2)           59.3%      58+-2%  PASS

Sign-off's worst setup end is now ``u_timing_gate.u_icg/ENA`` from the
port ``bx_tag[2]``, an end that the patch does not reconnect. In the first layout it
was ``u_deskew.deskew_root_enable_inverted``, one of the changed ends,
from ``rst`` at its port budget. The first build of the whole series let
the copied cones read the release's read decode of each lane, whose net
``_08520_`` then drove 41 loads where the release had 28, through a driver
that the repairs may not size. Sign-off read that path at +11.7 ps, but
the flow's own extraction gives those nets about 5% more capacitance and
read it 5.9 ps short (9 ends, -32.7 ps in all). Flat timing at the top
uses that extraction, so the patch takes no net of the release that
drives more than 12 loads and copies the logic behind it instead. The
reuse by function keeps that rule. The most loaded net that it adds to is
``net1118``, an inverter of the release with 5 loads that the copies
already read 53 times in the first layout and 49 times now.

The frozen check passes on ports, pins, pin order, outline, placement and
clock tree. Its exceptions are the 28 new registers on the clock tree and
the 495 swept cells, which ``signoff/tcb_port_eco.toml`` names one by one
from the ECO's list of removed cells (``eco_removed.txt`` in its reports).
The resized cell is ``rebuffer334``. The LEF written from the ECO's layout
is the release's byte for byte.

On this layout sign-off passed frozen, equiv, rtl, structure, crossings,
slack and electrical in one run, placement, grid, routing, parasitics,
lvs, drc and goals in a second, lock, design, size, clocks, corners, sdc,
constrained and exceptions in a third, gatesim in a fourth, whose 20 items
ran the bench on the patched synthesis and on the ECO's netlist from three
random starts and from all ones, and power and ir in a fifth. Antenna,
macros, levels and rebuilt do not apply. The power on the bench's workload
is 1.31 mW (1.33 mW with the structural patch), and goals reads a cell
area of 3,973.2 um2 on a die that stays at 7,062.6 um2. The DRC deck ran
on 36 of the die's 80 windows and found nothing in the rules it judges
(14,394 markers lie in the 8 rules that stock blocks break too). The
crossings check takes the new bits under the release's entries, whose
names cover every bit of ``write_gray`` and ``read_gray``, as in these
lines of its table:

.. code-block:: text

   func  g_lane[0].u_lane_rx.write_gray[5]  rx_clk_0  g_lane[0].u_lane_rx.u_write_pointer_sync.stage1_reg[5]  core_clk  synchroniser/g_lane[*].u_lane_rx.write_gray
   func  g_lane[0].u_lane_rx.read_gray[5]   core_clk  g_lane[0].u_lane_rx.u_read_pointer_sync.stage1_reg[5]   rx_clk_0  synchroniser/g_lane[*].u_lane_rx.read_gray

The scan shift test (``make scan-shift-tcb_port`` on the ECO's netlist)
passes on all four chains, which hold 1,744, 1,744, 1,744 and 1,753 flops
(1,740, 1,740, 1,740 and 1,737 in the release). Every chain starts and
ends on the same flops as in the release.

What was not run
----------------

The series later grew by ``skew_run``, ``header_check`` and
``mutant_tests``. They add checks to ``lane_deskew``, ``lane_rx``,
``cell_convert``, ``hist_bank`` and ``port_regs`` that synthesis drops,
and the patched netlist of all five patches is that of the first two byte
for byte, so the stamps keep the ECO above as it is.

The bench, coverage, mutants, faults and record checks were not run on the
ECO, nor a whole sign-off. The top was not built with the new views, so
flat timing and the top's own checks of release 1.3 are still to come. For
the same reason the utilization comes from the ``layout-figures`` target
with the ECO's results and the top's earlier ECO layout, not from ``make
eco-layout-checks``, which first needs the top's ECO on the new views.
Equivalence rests on sign-off's equiv and rtl checks of the final netlist,
and the equivalence tool was not run on the two synthesized netlists. The
495 exceptions of the frozen check come from this ECO's run, and a change
of the patch that sweeps other cells needs them written again.

The repairs of lane resets and stale headers
--------------------------------------------

The series later gained the repairs of design review cases D1 and D2
(``lane_reset_counts``, ``align_stale_headers``), which change
``lane_deskew`` and give ``lane_rx`` a full compare on the read side. The
ECO now runs ``flow/common/functional_eco.tcl``, which serves both levels,
and ends with threshold swaps on the extracted wires
(``flow/common/thresholds.tcl``) with margins of 10 ps for setup and 5 ps
for hold. The patch changes 181 register inputs and 125 clock gate
enables, adds 33 registers (the lap bits and ``dropping`` flags as before,
and the deskew's registers of the last cycle's release and tag), copies
717 gates and reuses 426 release nets. The ECO adds 789 cells and removes
518.

=======================================  ===============  ===============
Figure, partition's sign-off             reuse (bc9eb92)  repairs (263bc97)
=======================================  ===============  ===============
setup, func, slow                        +24.9 ps         +5.3 ps
hold, both modes, fast                   +6.9 ps          +6.7 ps
cell area                                3,973.2 um2      3,984.6 um2
power                                    1.311 mW         1.391 mW
=======================================  ===============  ===============

The repairs' figures come from the clean run of 263bc97, which gave
``SIGNOFF PASS tcb_port-eco: 28 passed``. The setup slack fell by
19.6 ps: the deskew's counter root enable now waits for the tag's move
and the full compare, and the worst path by the placement estimates of the ECO's repair was
-15.2 ps, and +2.9 ps on the routed wires after one swap.

The clearing of the buffers after a pause (release 1.4)
-------------------------------------------------------

Design review case D4 adds ``eco/pause_flush.patch``: ``lane_deskew``
clears the lanes in Align at the first release after a pause or a jump of
``bx_tag``, and ``lane_rx`` then pops every word up to the write pointer
that its read side saw at R. The patch adds 35 registers to those of
release 1.3 (a six-bit mark and an armed flag in each lane, the jump flag
and the six-bit quiet count) and changes the deskew's Align cones. The
first two ECOs below took a level from each buffer instead, which the
deskew counted down.

The first ECO of this series missed setup. Repair ended at -51.8 ps on one
endpoint, and the threshold swaps on the routed wires at -30.5 ps, at the
deskew's counter root enable::

    Startpoint: rst (input port clocked by core_clk)
    Endpoint: u_deskew.deskew_root_enable_inverted$_SDFF_PP0_
      785.59 v input178/A (BUFx6f_ASAP7_75t_SL)
      835.68 ^ eco_cell_412/B (OA21x2_ASAP7_75t_SL)
      866.70 ^ eco_cell_418/A (AND5x2_ASAP7_75t_SL)
      937.39 v eco_cell_429/A (OR5x1_ASAP7_75t_SL)
      975.09 v eco_cell_430/A (OR5x1_ASAP7_75t_SL)
     1051.76 ^ u_deskew.deskew_root_enable_inverted$_SDFF_PP0_/D
                                -29.42   slack (VIOLATED)

Synthesis had folded ``rst``, which the port budget brings late, into the
products of the lanes' events, eight gates before the register, where the
release has it at the last gate. The events now reach the register through
a net of their own with a keep attribute, and the next ECO met timing with
no swap for setup.

=======================================  ===============  ===============
Figure                                   first ECO        with the kept net
=======================================  ===============  ===============
setup, func, slow (ECO's own estimate)   -30.5 ps         +19.9 ps
cells added / removed                    1,197 / 521      1,193 / 543
=======================================  ===============  ===============

By ``signoff --only timing`` on the second layout the partition has
+21.2 ps of setup and +6.7 ps of hold, but the layout figures put its cells
at 60.1% of the core (4,028.6 um2), over the 58% +- 2 that the own check
holds it to. Release 1.3 stood at 59.5%. The clearing first took the level
of each buffer from a Gray decode, and now marks the synchronized write
pointer at R, which saved 1.3 um2 only. The rest of the growth is the
copied cones: the repair changes ``take`` and ``pop`` of every lane, so the
unpacker's loads and the read pointers' next states are copied too, and
the new cells, each placed at the mean of its pins, took 126 repair
buffers and 162 upsizings. Placed by the global placer among the locked
release cells (``ECO_PORT_PLACE``), the same patch took 80 buffers and 61
upsizings, and reusing release nets of up to 24 loads rather than 12
copied 88 fewer gates:

=======================================  ===========  ===========  ================
Partition ECO                            mean, 12     global, 12   global, 24
=======================================  ===========  ===========  ================
placed cell area                         4,027.3 um2  4,022.4 um2  4,019.4 um2
utilization of the core                  60.1%        60.0% (over) 59.97%
repair buffers                           126          80           70
worst setup, the flow's final report     +14.9 ps     +9.4 ps      +19.6 ps
=======================================  ===========  ===========  ================

The last column is the ECO of release 1.4. A repair margin of 5 ps in place
of 10 saved nothing (4,022.7 um2), and reusing nets of up to 48 loads saved
0.7 um2 more at 1.5 ps of setup, so neither was taken. The utilization
passes with 0.03 points to spare, and any later growth of the partition's
cells will miss it. The whole sign-off of the release run comes in
``runs/release_1_4_signoff.rst``.

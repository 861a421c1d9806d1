Port partition, functional ECO for release 1.3
==============================================

Release 1.3 gives both Gray pointers of ``lane_rx`` a lap bit, so that a
full elastic buffer holds all ``EB_DEPTH`` words. Each pointer and each of
its two synchronizers grows by one bit, the full compare and the entry
gates' enables change, and so does ``head_valid``, which ``lane_deskew``
reads. We made the change on the routed partition of release 1.2 rather
than building it again, so that the top keeps the partition's outline,
pins and clock tree. On 4 threads ``make eco-final-tcb_port`` takes 82 s
from the patched sources (synthesis 3 s, patch 20 s, ECO session 52 s,
final report 5 s, GDS 8 s), and ``make eco-views-tcb_port`` 20 s more.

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

========================================================  ======
Endpoints (register inputs, clock gate enables, outputs)  15,086
of another structure                                         933
told apart by random patterns                                165
proved equal over every pattern of their leaves              433
proved equal by the solver                                   195
shown different by the solver                                140
changed in all: register inputs / clock gate enables     181 / 124
new registers (lap bits and their synchronizer stages)        24
gates copied                                               1,660
nets of the routed layout reused                             275
========================================================  ======

The changed set lies in ``lane_rx`` (pointers, indexes, the pointer, group
and data gates), ``lane_deskew`` (state and the counters' ``pending``
bits) and ``frame_unpack`` (``cell_mask``, ``module_sum``, ``taken``,
``has_cells``), which all follow ``head_valid`` within one register stage.
No output port changed.

The first patch took the 140 cones that only the solver tells apart as
unchanged, because they differ only where a 6-bit pointer equals its
synchronized twin, which random patterns almost never hit. Sign-off's
equivalence check then failed on 143 registers. The second reused nets of
the release by their synthesis names, and 129 register inputs came out
inverted, because the release's repairs had pushed inverters through six
of those nets and kept the names. The patch now reuses a net only where
the routed netlist itself shows the same structure.

The ECO
-------

``flow/tcb_port/functional_eco.tcl`` reads the release's final database,
takes out the fillers and builds the patch. Each new bit is a scan flop of
its sibling's master on the sibling's clock net and scan enable, and
enters the scan chain just ahead of the sibling, so chains keep their
domains and their last flops. The old cones' gates that then drive
nothing are swept. The new cells are placed at the mean of the cells they
connect to and legalized with every other cell locked (the farthest moved
9.8 um). The repairs then size and buffer the new logic with the release's
cells held dont_touch, and the release cells that the repairs still shift
by a site are put back. After the incremental global and detailed route,
a driver over the slew limit gets a faster flavor, and the fillers are
placed again.

.. code-block:: text

   ECO: 1684 cells added, 329 endpoints reconnected
   ECO: 868 cells swept
   [INFO RSZ-0040] Inserted 123 buffers.
   [INFO RSZ-0051] Resized 899 instances: 119 up, 0 up match, 105 down, 675 VT
   ECO: 18 cells of the release moved back after the repairs
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 1 drivers to a faster flavor for slew: rebuffer334

The repairs, on placement estimates, left 30 ends short by up to 36 ps and
a hold miss of 48 ps at the new synchronizer bits. Sign-off timed the
routed result clean, so we left them.

Two fixes came from sign-off. Without the repairs the copied cones kept
synthesis sizes and missed setup by 305 ps at 137 ends. The new wires
also raised the coupling on the ``scan_en`` tree, and its inverter
``rebuffer334`` then drove ten inputs at 327 ps against the 320 ps limit
(318 ps in the release). The router's timer computes no slew on a net
that the constraints hold constant, so the ECO lifts the constants of
``scan_en`` and ``test_mode`` for its slew check. It found the same ten
pins, and ``rebuffer334`` went from RVT to LVT.

Results
-------

Sign-off ran ``signoff/tcb_port_eco.toml``, which judges the ECO's layout
against the patched synthesis with the release's limits, modes, port
budgets and crossings, and freezes the release's routed layout. Slack
before comes from sign-off's slack check on the release's rebuilt layout,
which gave the figures of the release run of 5cbabc5 again. Cells, area,
utilization, the flow's own setup and the clock skews come from the final
report script (``flow/common/report_place.tcl``) on each final database
and its SPEF.

==================================  ==============  ==============
Figure                              Release 1.2     ECO
==================================  ==============  ==============
setup, func, slow corner            +20.3 ps        +22.0 ps
hold, func, fast corner             +6.7 ps         +6.6 ps
hold, shift, fast corner            +6.7 ps         +6.2 ps
cells added / removed               --              1,818 / 868
cells resized / moved               --              1 / 0
nets rerouted                       --              5,843
scan flops, chains                  6,957, 4        6,981, 4
cells, cell area                    18,620, 3,951   19,570, 4,075 um2
utilization of the core, SLVT       58.9%, 2.9%     60.8%, 5.3%
core_clk setup, the flow's timer    +19.9 ps        +10.3 ps
core_clk skew, worst rx_clk skew    20.8, 19.4 ps   18.2, 22.4 ps
scan_clk latency in shift (views)   295.2 ps        298.6 ps
router violations, antenna          0, 0            0, 0
==================================  ==============  ==============

The frozen check passes on ports, pins, pin order, outline, placement and
clock tree. Its exceptions are the 24 new bits on the clock tree and the
868 swept cells, which ``signoff/tcb_port_eco.toml`` names one by one. The
resized cell is ``rebuffer334``. The LEF written from the ECO's layout is
the release's byte for byte.

Sign-off passed lock, design, gatesim, frozen, equiv, rtl, size,
structure, crossings, slack, electrical, clocks, corners, sdc,
constrained, exceptions, placement, grid, routing, parasitics, lvs and
drc, each group in a run of its own. Antenna, macros, levels and rebuilt
do not apply. The gate-level runs passed on the patched synthesis and on
the ECO's netlist from three random starts and from all ones (20 of 20). The die area stays at 7,062.6 um2, inside its goal. The goals check
itself was run only beside the timing checks, which measure no die area,
so it ended in an error there. The DRC deck ran on 36 of the die's 80 windows
and found nothing in the rules it judges (15,751 markers lie in the 8
rules that stock blocks break too). The crossings check takes the new
bits under the release's entries, whose names cover every bit of
``write_gray`` and ``read_gray``, as in these lines of its table:

.. code-block:: text

   func  g_lane[0].u_lane_rx.write_gray[5]  rx_clk_0  g_lane[0].u_lane_rx.u_write_pointer_sync.stage1_reg[5]  core_clk  synchroniser/g_lane[*].u_lane_rx.write_gray
   func  g_lane[0].u_lane_rx.read_gray[5]   core_clk  g_lane[0].u_lane_rx.u_read_pointer_sync.stage1_reg[5]   rx_clk_0  synchroniser/g_lane[*].u_lane_rx.read_gray

The scan shift test (``make scan-shift-tcb_port`` on the ECO's netlist)
passes on all four chains, which now hold 1,743, 1,743, 1,743 and 1,752
flops (1,740, 1,740, 1,740 and 1,737 before), and every chain still ends
on the release's last flop.

What was not run
----------------

The bench, coverage, mutants, faults and record checks were not run on
the ECO, nor a whole sign-off. POWER_RESULT The top was not built with the
new views, so flat timing and the own checks of release 1.3 are still to
come. Equivalence rests on sign-off's equiv check of the final netlist
against the patched synthesis, and the equivalence tool was not run on the
two synthesized netlists. The 868 exceptions of the frozen check come from
this ECO's run, and a change of the patch that sweeps other cells needs
them written again.

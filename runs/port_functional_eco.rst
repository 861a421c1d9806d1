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
takes about 90 s from the patched sources (synthesis 3 s, patch 20 s,
ECO session 55 s, final report 5 s, GDS 8 s), and ``make
eco-views-tcb_port`` 20 s more.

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
gates copied                                                  1,713
nets of the routed layout reused                                255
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
of those nets and kept the names. The patch now reuses a net only where
the routed netlist itself shows the same structure, and that drives 12
loads at most (see below). ``make test-eco-patch`` shows the patch finding
nothing between the release's netlist and itself, and the ten register
inputs behind one AND5 that was made an OR5.

The ECO
-------

``flow/tcb_port/functional_eco.tcl`` reads the release's final database,
takes out the fillers and builds the patch. Each new register is a scan
flop of its sibling's master on the sibling's clock net and scan enable,
and enters the scan chain just ahead of the sibling, so chains keep their
domains and their last flops. The old cones' gates that then drive
nothing are swept. The new cells are placed at the mean of the cells they
connect to and legalized with every other cell locked (the farthest moved
11.2 um). The repairs then size and buffer the new logic with the
release's cells held dont_touch, and the release cells that the repairs
still shift by a site are put back. After the incremental global and
detailed route, a driver over the slew limit gets a faster flavor, and the
fillers are placed again.

.. code-block:: text

   ECO: 1741 cells added, 333 endpoints reconnected
   ECO: 866 cells swept
   [INFO RSZ-0040] Inserted 73 buffers.
   [INFO RSZ-0051] Resized 810 instances: 58 up, 0 up match, 71 down, 681 VT
   ECO: 4 cells of the release moved back after the repairs
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 1 drivers to a faster flavor for slew: rebuffer334

The repairs, on placement estimates, ended with 9 ends short by up to
351 ps and a hold miss of 50 ps, all at the new synchronizer bits, whose
paths the constraints bound by a maximum delay. Sign-off timed the routed
result clean there, so we left them.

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
and its SPEF.

==================================  ==============  ==============
Figure                              Release 1.2     ECO
==================================  ==============  ==============
setup, func, slow corner            +20.3 ps        +9.3 ps
hold, func, fast corner             +6.7 ps         +7.0 ps
hold, shift, fast corner            +6.7 ps         +7.0 ps
cells added / removed               --              1,821 / 866
cells resized / moved               --              1 / 0
nets rerouted                       --              5,788
scan flops, chains                  6,957, 4        6,985, 4
cells, cell area                    18,620, 3,951   19,575, 4,077 um2
utilization of the core, SLVT       58.9%, 2.9%     60.8%, 4.5%
core_clk setup, the flow's timer    +19.9 ps        +5.0 ps
core_clk skew, worst rx_clk skew    20.8, 19.4 ps   18.7, 23.1 ps
scan_clk latency in shift (views)   295.2 ps        297.8 ps
router violations, antenna          0, 0            0, 0
==================================  ==============  ==============

Sign-off's worst setup end is ``u_deskew.deskew_root_enable_inverted``,
one of the changed ends, from ``rst`` at its port budget. The first build
of the whole series let the copied cones read the release's read decode
of each lane, whose net ``_08520_`` then drove 41 loads where the release
had 28, through a driver that the repairs may not size. Sign-off read
that path at +11.7 ps, but the flow's own extraction gives those nets
about 5% more capacitance and read it 5.9 ps short (9 ends, -32.7 ps in
all). Flat timing at the top uses that extraction, so the patch now takes
no net of the release that drives more than 12 loads and copies the
logic behind it instead. That costs 22 gates, brings the flow's own
figure to +5.0 ps and sign-off's to +9.3 ps.

The frozen check passes on ports, pins, pin order, outline, placement and
clock tree. Its exceptions are the 28 new registers on the clock tree and
the 866 swept cells, which ``signoff/tcb_port_eco.toml`` names one by one.
The resized cell is ``rebuffer334``. The LEF written from the ECO's layout
is the release's byte for byte.

Sign-off passed lock, design, frozen, equiv, rtl, size, structure,
crossings, slack, electrical, clocks, corners, sdc, constrained and
exceptions on this layout in one run, placement, grid, routing,
parasitics, lvs, drc and goals (the die stays at 7,062.6 um2) in a second,
gatesim in a third, whose 20 items ran the bench on the patched synthesis
and on the ECO's netlist from three random starts and from all ones, and
power and ir in a fourth (1.33 mW on the bench's workload). Antenna, macros, levels and rebuilt do not apply. The DRC deck ran
on 36 of the die's 80 windows and found nothing in the rules it judges
(15,501 markers lie in the 8 rules that stock blocks break too). The
crossings check takes the new bits under the release's entries, whose
names cover every bit of ``write_gray`` and ``read_gray``, as in these
lines of its table:

.. code-block:: text

   func  g_lane[0].u_lane_rx.write_gray[5]  rx_clk_0  g_lane[0].u_lane_rx.u_write_pointer_sync.stage1_reg[5]  core_clk  synchroniser/g_lane[*].u_lane_rx.write_gray
   func  g_lane[0].u_lane_rx.read_gray[5]   core_clk  g_lane[0].u_lane_rx.u_read_pointer_sync.stage1_reg[5]   rx_clk_0  synchroniser/g_lane[*].u_lane_rx.read_gray

The scan shift test (``make scan-shift-tcb_port`` on the ECO's netlist)
passes on all four chains, which now hold 1,744, 1,744, 1,744 and 1,753
flops (1,740, 1,740, 1,740 and 1,737 before), and every chain still ends
on the release's last flop.

What was not run
----------------

The series later grew by ``skew_run``, ``header_check`` and
``mutant_tests``. They add checks to ``lane_deskew``, ``lane_rx``,
``cell_convert``, ``hist_bank`` and ``port_regs`` that synthesis drops,
and the patched netlist of all five patches is that of the first two byte
for byte, so the stamps keep the ECO above as it is. The checks were run
on the layout of the first two, which is the same.

The bench, coverage, mutants, faults and record checks were not run on
the ECO, nor a whole sign-off. The top was not built with the new views,
so flat timing and the own checks of release 1.3 are still to come. Equivalence rests on sign-off's equiv and rtl checks of the final
netlist, and the equivalence tool was not run on the two synthesized
netlists. The 866 exceptions of the frozen check come from this ECO's
run, and a change of the patch that sweeps other cells needs them written
again.

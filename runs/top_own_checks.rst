Own checks of the routed top
============================

We ran ``make own-checks`` on the third build of the top's first route
(the top's flow at c70beb7, RTL at 067b90e, with the partition routed in
the same build folder). Its results were not yet in ``build/bassoon_tcb``,
so the make call named them with ``PORT_RESULTS``, ``TOP_RESULTS`` and
``TOP_VIEWS``. The RAMs have a typical view only, which the constraints
derate by 10%, so every timing figure that passes through a RAM is an
estimate. The whole run took 30 minutes on 4 threads.

Flat timing reads the top's netlist with the partition's netlist and SPEF
in each of the eight instances. The top's constraints give the clocks,
modes and port budgets, and each partition's own exceptions (the crossing
bounds of its lanes) are read from its functional constraints inside its
instance. Clock figures are the latency of the rising edge at each
register or RAM clock pin, midway between its early and late arrival, so
that the derates do not count as skew.

Power comes from the gate netlists: the top's ``6_final.v`` with the
partition's ``6_final.v`` in every instance, simulated in four states with
the kit's cell models and no timing. The testbench's ``idle`` and
``workload`` runs both pass on it. Each dump is cut to the 24 loaded BXs
that the bench names (599 ns), every cell pin takes its activity from the
dump, and the timer reads it with the SPEFs at the typical corner (TT,
0.7 V). The RAMs are left out. The partition alone was also run, inside
the top's RTL.

Results
-------

===========================================  ==========  =====================  =======
Figure                                       Limit       Measured               Verdict
===========================================  ==========  =====================  =======
setup, func, ``core_clk``, slow              0 ps        -17.9 ps, 30 ends      FAIL
hold, shift, ``scan_clk``, slow and fast     0 ps        -178.7 and -108.0 ps   FAIL
every other group, mode and corner           0 ps        met                    PASS
Gray bit, slowest of 320 bits of 64 buses    800 ps      155.9 ps               PASS
Gray spread, widest bus                      250 ps      37.8 ps                PASS
``core_clk`` insertion, whole block          595 ps      582.2 ps               PASS
``core_clk`` insertion, partition pin        350 ps      241.6 ps               PASS
``core_clk`` skew, inside a partition        80 ps       24.6 ps                PASS
``core_clk`` skew, across a boundary         100 ps      16.9 ps                PASS
``rx_clk`` insertion, worst lane             350 ps      301.5 ps               PASS
``rx_clk`` skew, worst lane                  80 ps       20.6 ps                PASS
SLVT share, partition                        25%         2.8%                   PASS
SLVT share, top's own cells                  25%         27.9%                  FAIL
SLVT share, whole block                      25%         10.9%                  PASS
partition utilization, floorplan target      58%         58%                    PASS
partition utilization, routed                58% +- 2    63.9%                  FAIL
channels between partitions                  12 um       11.88 um               PASS
signal layers, partition and top             M5, M7      none above             PASS
idle power, whole block                      15%         39.3%                  FAIL
idle power, partitions alone                 15%         44.3%                  FAIL
===========================================  ==========  =====================  =======

The latest ``core_clk`` pin is a RAM read clock (bank 8, RAM 0), 13 ps
inside the limit. The partition alone, timed from its own pin, gives
246.2 ps of insertion and the same 24.6 ps of skew.

Setup in func
-------------

The 30 ends are the queues' ``shown_moved`` registers behind the cell
streams, the class that the record of the top's first route names, and
flat timing agrees with the flow's own figure of -18.1 ps.

Hold in shift
-------------

In shift every register runs on ``scan_clk``, and the top's tree brings it
to the partitions' ``scan_clk`` pins through a chain of buffers, about
450 ps after the top's own registers see it at ``u_port_7``. The
partitions' registers behind ``bx_tag``, ``bx_release`` and ``rst`` then
sample the top's registers too late:

.. code-block:: text

      1.9  446.9 ^ u_bx_timing.column_tag[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      ...
      0.0  709.9 v u_port_7/expected_tag[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      ...
     45.5  578.8 ^ rebuffer2486/Y (BUFx3_ASAP7_75t_R)
     30.6  609.5 ^ u_port_7/clkbuf_0_scan_clk/Y (BUFx16f_ASAP7_75t_L)
      ...
      0.4  894.3 ^ u_port_7/expected_tag[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      ...
   -178.7   slack (VIOLATED)

The scan flop's hold check on D applies whatever the scan enable, so the
timer counts these paths although a shift captures SI. A capture cycle on
``scan_clk`` would use them, so the top's ``scan_clk`` to the partitions
needs the balance that its ``core_clk`` has.

Threshold mix and utilization
-----------------------------

The top's own cells are 27.9% SLVT, as the record of the top's first
route also gives, while the partitions hold 2.8%, so the block as a whole
is at 10.9%. The partition's core was sized at 58% of its cells after the scan
swap. The tree, the repairs and the hold cells bring the routed cells to
3,894.3 um2 in 6,096.7 um2 of rows, or 63.9%.

Idle power
----------

Idle draws 39.3% of the workload's standard-cell power, against 15%. The
clock group alone, the tree and the clock pins of every register, is 19%
of full load in idle:

.. code-block:: text

   run        scope                       sequential      logic      clock   all (mW)
   workload   tcb_tb/dut                     19.100     20.900     13.100     53.100
   idle       tcb_tb/dut                      8.460      2.230     10.200     20.890

The partitions alone draw 10.16 mW in idle and 22.92 mW at full load
(44.3%). The budget of the clock plan puts 6% in the tree and 6% in the
ungated registers, so the gating of the registers that idle frames leave
still falls short in both levels.

The checks' own test
--------------------

``make test-own-checks`` (25 minutes) shows every check failing on its
input from ``tests/cases``: 3 ns of hold uncertainty on ``rx_clk_5``
(-2,983.6 ps), 400 ps on one Gray bit (a spread of 358.2 ps), 200 ps in
one clock leaf of ``u_port_3`` (175.0 ps of skew), a third of the
partition's cells swapped to SLVT (35.2%) with ``u_port_1`` moved 2 um
east (a channel of 13.88 um), and the workload's activity read as idle
(100.0%). The Gray report also fails on a missing SPEF.

What was not checked
--------------------

The first build of the same route failed the workload run in the
simulator from its first loaded BX, with ``hist_data`` unknown, which fits
the RAM clock fault that the record of the top's first route describes.
The third build passes both runs. Stock OpenSTA timed the flat top in 29
minutes against 3 in the flow's timer, and both gave the same partition
power from the same dump, so only the flow's timer ran here.

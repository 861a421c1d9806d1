Idle power by unit, before the idle-power changes
=================================================

The idle power check gave 38.7% of full load for the block and 44.4% for a
partition alone, against the specification's 15%. Before any design change
we broke both figures down by unit and by group, with leakage apart, and
split the clock power along the trees. The figures come from the routed
build of 6e6701d (RTL of dd3bde2) and its gate-level ``idle`` and
``workload`` dumps, which were not rebuilt. ``scripts/idle_power.tcl``
made every table below, through ``make idle-power-tcb_port`` and
``make idle-power-bassoon_tcb`` with ``PORT_RESULTS``, ``TOP_RESULTS`` and
``OWN_DIR`` pointed at that build. Both levels are read at the typical
corner (TT, 0.7 V) with their SPEFs, the RAMs left out, over the 24 loaded
BXs of each run (599 ns). The partition alone is the partition's netlist
inside the top's RTL, and its power is the sum over the eight partition
scopes of that dump. On 4 threads the partition level took 10 to 12
minutes and 1.2 GB, and the block under 4 minutes and 2.9 GB.

Method
------

Registers, clock gates and instantiated kit cells keep their RTL path in
the routed netlist (``g_lane[0].u_lane_rx.data_in[0]$_DFF_P_``), so the
script takes their unit from that prefix. Synthesized logic (``_14638_``)
and the cells that the flow added (``clkbuf_*``, ``hold*``, ``rebuffer*``,
``load*``, ``input*``) carry no path. Such a cell takes the unit of the
cells that it drives when they all lie in one unit, and counts as glue
otherwise. At the top, every cell under ``u_port_N/`` is that partition.

The groups are the timer's: registers are the sequential group, logic the
combinational group, and clock the cells whose outputs all lie on a clock
network (buffers, inverters, the clock muxes and the clock gates). The
script checks that its cells add up to the timer's three group totals.
Switching below means internal plus net switching power.

The clock split walks each clock from its source port. A cell above every
clock gate is on the free-running tree, the kit's integrated clock gates
are the gates, and a cell below a gate is on the gated tree. A register
whose clock pin hangs straight off the free-running tree counts as
ungated.

The power that clock edges cause inside a register is not reported by the
timer on its own, so the script measures it as a difference. The
registers' internal power is computed with their outputs held quiet (the
duty kept), and again with their clock pins quiet too. What drops is the
internal power of the clock pins. This follows the library's tables for the
clock pin, which the timer applies to every edge whether or not the output
changes. Energy that the library puts in the output's arcs for an edge
that changes the output stays in the register's data switching. The
figure is therefore a lower bound on what a clock edge costs a register
that changes, and close to exact for a register that holds.

A register counts as clocked in a window when its clock pin toggles at
all, and as clocked on every edge when its clock pin toggles at 99% of the
rate of its clock's first load or more.

Results
-------

===========================  ==========  ==========  ===========  ==========
Level                        Idle (mW)   Full (mW)   Idle share   Limit
===========================  ==========  ==========  ===========  ==========
block                        20.928      54.078      38.7%        15%
partitions alone (eight)     10.439      23.507      44.4%        15%
===========================  ==========  ==========  ===========  ==========

By group the block draws, in idle and at full load (mW):

==========  ==========  ==========  ==========  ==========
Group       Idle sw     Idle leak   Full sw     Full leak
==========  ==========  ==========  ==========  ==========
registers   8.369       0.023       18.883      0.023
logic       1.902       0.360       21.493      0.272
clock       10.233      0.041       13.366      0.040
==========  ==========  ==========  ==========  ==========

The timer's group totals agree with the idle-power plan's figures (8.5, 2.2 and
10.2 mW in idle against 19.1, 20.9 and 13.1 mW at full load): 8.392,
2.262 and 10.274 mW against 18.906, 21.766 and 13.406 mW. Note that the
timer's clock group holds only the tree cells and the gates. The power
that clock edges cause inside the registers sits in the register group,
and in idle it is 7.676 of the registers' 8.392 mW. Leakage is 0.424 mW
in idle, 0.8% of full load at this corner.

Clock split
~~~~~~~~~~~

Switching power of the whole block, eight partitions included, in mW.
Tree leakage (0.04 mW in all) is left out.

==================  ===================  ======  ========  ========
Clock               Part                 Cells   Idle      Full
==================  ===================  ======  ========  ========
top ``core_clk``    free-running tree    271     4.356     4.356
top ``core_clk``    clock gates          258     0.208     0.380
top ``core_clk``    gated tree           284     0.365     1.350
top ``core_clk``    register clock pins  7,972   4.451     6.167
partition core_clk  free-running tree    432     3.288     3.288
partition core_clk  clock gates          2,488   0.211     0.472
partition core_clk  gated tree           2,848   0.053     1.768
partition core_clk  register clock pins  28,264  1.988     4.292
``rx_clk`` roots    free-running tree    672     1.181     1.181
``rx_clk`` roots    clock gates          960     0.193     0.193
``rx_clk`` roots    gated tree           1,792   0.379     0.379
``rx_clk`` roots    register clock pins  27,424  1.236     1.165
all clocks          free-running tree    1,375   8.825     8.825
all clocks          clock gates          3,706   0.612     1.045
all clocks          gated tree           4,924   0.796     3.496
all clocks          register clock pins  63,660  7.676     11.624
==================  ===================  ======  ========  ========

The free-running trees alone draw 16.3% of full load in idle, and the
register clock pins another 14.2%. The leaves of the free-running trees
are 890 gates, 5,896 registers and 64 RAM clock pins:

==================  =========  =====  =========  ========
Unit                Instances  Gates  Registers  RAM pins
==================  =========  =====  =========  ========
``lane_rx``         32         7      89         0
``cell_convert``    16         10     0          0
``lane_deskew``     8          16     36         0
``frame_unpack``    8          13     10         0
``port_regs``       8          2      15         0
partition glue      8          0      7          0
stream queue        16         8      60         0
bank arbiter        16         1      51         0
``hist_bank``       16         4      6          4
``bx_timing``       1          0      310        0
crossbar's own      1          0      176        0
``cfg_hub``         1          17     95         0
``hist_out``        1          33     51         0
==================  =========  =====  =========  ========

Counts are per instance. Of a lane's 89, the 65 write-side registers
run on ``rx_clk`` and 24 read-side registers on ``core_clk``.

Units
~~~~~

Idle power of the block by unit in mW, switching with leakage apart. The
partition's units come from the run of the partition alone, summed over
its eight instances, and its total (10.439 mW) agrees with the 10.551 mW
of the eight partitions in the block run.

================================  =====  ======  ======  ======  ======  ======
Unit                              Count  Regs    Logic   Clock   Leak    Total
================================  =====  ======  ======  ======  ======  ======
``lane_rx``                       32     2.718   0.431   2.030   0.026   5.207
partition glue                    8      0.084   0.530   2.869   0.025   3.507
top glue                          1      0.000   0.132   2.764   0.166   3.063
stream queues                     16     1.944   0.007   0.738   0.047   2.735
``hist_bank``                     16     0.328   0.372   1.226   0.004   1.930
bank arbiters                     16     1.241   0.000   0.028   0.063   1.332
``lane_deskew``                   8      0.549   0.155   0.195   0.005   0.905
``bx_timing``                     1      0.493   0.092   0.052   0.000   0.638
``frame_unpack``                  8      0.273   0.119   0.091   0.003   0.486
crossbar's own registers          1      0.267   0.000   0.013   0.015   0.296
``cfg_hub``                       1      0.195   0.000   0.026   0.001   0.223
``port_regs``                     8      0.182   0.001   0.007   0.022   0.212
``hist_out``                      1      0.094   0.011   0.051   0.002   0.160
``cell_convert``                  16     0.000   0.009   0.073   0.040   0.122
================================  =====  ======  ======  ======  ======  ======

The glue rows hold the trunks of the free-running trees, because a trunk
buffer feeds leaves of several units. The partition's glue logic is
1,089 cells per partition (701 of them synthesized logic, the rest repair
buffers) whose loads lie in more than one unit. At full load the
conversion pipes draw 7.621 mW, the partition's glue logic 1.012 mW and
the top's glue logic 6.933 mW.

Registers clocked in idle
~~~~~~~~~~~~~~~~~~~~~~~~~

Registers of one instance of each unit, and how many of them take clock
edges in each window. "All" counts the registers clocked on every edge.

==================  =========  =======  =========  =========  =========  =========
Unit                Registers  Ungated  Idle, any  Idle, all  Full, any  Full, all
==================  =========  =======  =========  =========  =========  =========
``lane_rx``         890        89       881        89         881        89
``lane_deskew``     292        36       100        36         100        36
``frame_unpack``    298        10       194        10         298        10
``cell_convert``    1,308      0        0          0          136        0
``port_regs``       188        15       15         15         15         15
partition glue      7          7        7          7          7          7
stream queue        260        60       85         85         235        60
bank arbiter        72         51       51         51         72         51
``hist_bank``       76         6        12         6          76         6
``bx_timing``       310        310      310        310        310        310
crossbar's own      176        176      176        176        176        176
``cfg_hub``         383        95       127        127        127        127
``hist_out``        575        51       63         51         575        51
==================  =========  =======  =========  =========  =========  =========

In the whole block 33,764 of 63,660 registers take clock edges in idle,
and 6,328 of them take every edge.

What dominates idle
-------------------

Clock edges draw 17.9 of the block's 20.9 mW in idle: the free-running
trees, the gates, the gated trees and the registers' own clock pins. The
data that idle moves costs little (logic 1.9 mW, register data about
0.7 mW). The largest items, and their causes as the netlist and RTL show
them:

#. Top ``core_clk`` free-running tree, 4.36 mW, of which 2.76 mW is in
   trunks shared by units. It reaches 258 gates, 2,504 ungated registers
   and 64 RAM clock pins. Among them are 128 queue slot gates, 960 queue and 816
   arbiter registers, all 310 of ``bx_timing`` and the crossbar's 176
   drop counters and relays, and a buffer of its own for each RAM that
   drives both of the RAM's clock pins.
#. Partition ``core_clk`` free-running trees, 3.29 mW. Each partition's
   54 tree cells reach 55 gates and 164 ungated registers: 24 read-side
   registers of each lane (read pointer and its Gray copy, the write
   pointer's, lock and reset synchronizers), 36 of the deskew, 15 of
   ``port_regs``, 10 of the unpacker and 7 of the partition's glue. The
   tables' 256 entry gates sit below the four table gates and cost the
   trunk nothing.
#. Lane registers, 2.72 mW over 32 lanes, 2.32 mW of it in clock pins.
   The input register (33 bits), the frame and lock state, the write
   pointer with its Gray copy and the write side's synchronizers (65
   registers) take every ``rx_clk`` edge. Each edge also clocks the 33
   flops of one buffer entry, because every idle word is written.
#. Lane clock trees, 2.03 mW, mostly the ``rx_clk`` trees, their group
   and entry gates, and the gated trees to the entries, which run as in
   the workload.
#. Stream queue registers, 1.94 mW. Each queue clocks 60 ungated
   registers on every edge, and the 25 bits of its lowest free slot,
   whose gate is open whenever the slot is free so that a cell arriving
   without warning is caught.
#. Bank arbiters, 1.24 mW. The 32 one-hot grant bits, the 16-bit round
   robin mask and three flags of each bank are ungated.
#. Bank clocks, 1.23 mW, mostly the free-running RAM clock buffers and the
   tree to the 6 ungated registers of each bank.
#. Deskew registers, 0.55 mW, the same as at full load. 36 of its
   registers take every edge, and its four FRAMES counters (64 bits)
   count every frame, idle or not.

``cfg_hub`` also clocks its 32-bit request register on every edge, since
its gate is enabled by ``cfg_req_ready``, which is high while no packet
waits.

The idle-power plan expected the miss to come from idle words written on
both sides of the buffer and from the free-running tree. The breakdown
confirms both but ranks the trees and the top's ungated registers
(queues, arbiters, ``bx_timing`` and the crossbar's counters) first. The
lane write sides draw about 3.4 mW of clock and register power in idle,
and the deskew and unpacker behind the buffers another 1.4 mW. The
``rx_clk`` trees and their gates are 1.37 mW by themselves, 2.5% of the
block's full load and 5.7% of a partition's, and no gate is planned on
them.

Idle budget
-----------

The check now also shares the idle figure among four categories and holds
each to a share of full load from ``scripts/idle_budget.tcl``. Clock gates
see every edge of their clock, so they count with the free-running trees.
The gated trees run only with the registers below them, so they count with
the registers. The shares are provisional until the specification sets
them.

==========  =====  =============  =======  =============  =======
Category    Share  Block          Verdict  Partitions     Verdict
==========  =====  =============  =======  =============  =======
leakage     1%     0.424 (0.8%)   PASS     0.121 (0.5%)   PASS
logic       4%     1.902 (3.5%)   PASS     1.245 (5.3%)   FAIL
trees       6%     9.437 (17.5%)  FAIL     4.833 (20.6%)  FAIL
registers   4%     9.165 (17.0%)  FAIL     4.239 (18.0%)  FAIL
==========  =====  =============  =======  =============  =======

Figures are idle mW with the share of full load in parentheses. Leakage at the
typical corner stays under 1% at both levels. Idle logic is 3.5% of the
block's full load, and gating the data bits of idle words trims it only
partly, so it keeps 4%. The ``rx_clk`` trees and gates, which the idle-power plan
does not gate, take 2.5% of the block's 6% for trees, which leaves 3.5%
(1.9 mW) for the ``core_clk`` trunks down to their root gates, against
7.6 mW of free-running ``core_clk`` tree today. The registers get the
remaining 4%, for the registers that the plan keeps clocked in idle.

For the partition alone these shares cannot all be met as long as its
``rx_clk`` trees and gates take 5.7% of its full load, which leaves 0.3%
of its 6% for its ``core_clk`` trunk. The specification has to either
give the partition shares of its own or count the partition's part in
the block's figure only.

The own checks' test now also looks for the registers share's FAIL line
when the workload is read as idle. On this build that run failed as it
must, with 100.0% of full load and the registers at 52.47% against their
4%, in 19.5 minutes on the shared machine. The total fails too, so it
does not show a share failing the check on its own.

What was not measured
---------------------

The RAMs are outside all figures, as in the check itself. Register clock
pin power rests on the library's clock-pin tables and is a lower bound, as
described above. The split of a shared trunk among the units it feeds was
not estimated, so the glue rows carry it whole. The whole
``make test-own-checks`` was not run. Only its idle power part was run, on
this build.

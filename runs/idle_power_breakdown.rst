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
inside the top's RTL, and its figures are the sum over the eight
partition scopes of that dump.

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
registers   8.369       0.023       27.251      0.046
logic       1.902       0.360       23.396      0.633
clock       10.233      0.041       23.599      0.081
==========  ==========  ==========  ==========  ==========

The group totals of the timer agree with the plan's estimate (8.5, 2.2 and
10.2 mW in idle against 19.1, 20.9 and 13.1 mW at full load): 8.392,
2.262 and 10.274 mW against 18.906, 21.766 and 13.406 mW. Note that the
timer's clock group holds only the tree cells and the gates. The power
that clock edges cause inside the registers sits in the register group,
and in idle it is 7.675 of the registers' 8.392 mW. Leakage is 0.424 mW
in idle, 0.8% of full load at this corner.

Clock split
~~~~~~~~~~~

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
==================  ===================  ======  ========  ========

Figures are switching power in mW over the whole block, eight partitions
included, and tree leakage (0.04 mW in all) is left out. The free-running
trees alone draw 8.825 mW in idle, 16.3% of full load, and the register
clock pins 7.675 mW, another 14.2%. Of the top's 7,972 registers, 2,504
hang off the free-running tree, and so do 164 of each partition's 3,533
``core_clk`` registers and 65 of each lane's write-side registers.

Units
~~~~~

Idle power of the block by unit, in mW, with the partition's units taken
from the run of the partition alone (over all eight partitions, whose
1.31 to 1.32 mW each in the block run agree with it):

================================  =====  ======  ======  ======  ======  ======
Unit                              Count  Regs    Logic   Clock   Leak    Total
================================  =====  ======  ======  ======  ======  ======
``lane_rx``                       32     2.718   0.431   2.030   0.027   5.207
partition glue                    8      0.084   0.530   2.869   0.025   3.507
top glue                          1      0.000   0.132   2.764   0.166   3.063
stream queues                     16     1.939   0.002   0.739   0.048   2.737
``hist_bank``                     16     0.326   0.371   1.225   0.000   1.928
bank arbiters                     16     1.244   0.000   0.023   0.064   1.335
``lane_deskew``                   8      0.549   0.155   0.195   0.005   0.905
``bx_timing``                     1      0.493   0.092   0.052   0.000   0.638
``frame_unpack``                  8      0.273   0.119   0.091   0.003   0.486
crossbar's own registers          1      0.267   0.000   0.013   0.015   0.296
``cfg_hub``                       1      0.195   0.000   0.026   0.001   0.223
``port_regs``                     8      0.182   0.001   0.007   0.022   0.212
``hist_out``                      1      0.094   0.011   0.051   0.002   0.160
``cell_convert``                  16     0.000   0.010   0.072   0.040   0.122
================================  =====  ======  ======  ======  ======  ======

The glue rows hold the trunks of the free-running trees. A trunk buffer
feeds leaves of several units, so it belongs to none of them.

Registers clocked in idle
~~~~~~~~~~~~~~~~~~~~~~~~~

Registers of one instance of each unit, and how many of them take clock
edges in each window:

==================  =========  =======  =========  =========  =========
Unit                Registers  Ungated  Idle, any  Idle, all  Full, any
==================  =========  =======  =========  =========  =========
``lane_rx``         890        89       881        89         881
``lane_deskew``     292        36       100        36         100
``frame_unpack``    298        10       194        10         298
``cell_convert``    1,308      0        0          0          136
``port_regs``       188        15       15         15         15
partition glue      7          7        7          7          7
stream queue        260        60       85         85         235
bank arbiter        72         51       51         51         72
``hist_bank``       76         6        12         6          76
``bx_timing``       310        310      310        310        310
crossbar's own      176        176      176        176        176
``cfg_hub``         383        95       127        127        127
``hist_out``        575        51       63         51         575
==================  =========  =======  =========  =========  =========

"Idle, all" counts registers clocked on every edge. A queue clocks 25
registers on every edge behind gates that stay open in idle, and
``cfg_hub`` clocks 32.

What dominates idle
-------------------

Clock edges draw 17.9 of the block's 20.9 mW in idle: the free-running
trees, the gates, the gated trees and the registers' own clock pins. The
data that idle moves costs little (logic 1.9 mW, register data about
0.7 mW). The largest items, and their causes as the netlist and RTL show
them:

#. Top ``core_clk`` free-running tree, 4.36 mW, of which 2.76 mW is in
   trunks shared by units. It reaches 258 gates, 2,504 ungated registers
   and 64 RAM clock pins: 128 queue slot gates, 960 queue and 816
   arbiter registers, all 310 of ``bx_timing`` and 176 of the crossbar's
   drop counters, and a buffer of its own for each RAM that drives both of
   the RAM's clock pins.
#. Partition ``core_clk`` free-running trees, 3.29 mW. Each partition's
   54 tree cells reach 55 gates and 164 ungated registers: 24 read-side
   registers of each lane (read pointer and its Gray copy, the write
   pointer's, lock and reset synchronizers), 36 of the deskew, 15 of
   ``port_regs``, 10 of the unpacker and 7 of the partition's glue. The
   tables' 256 entry gates sit below the four table gates and cost the
   trunk nothing.
#. Lane registers, 2.72 mW over 32 lanes, 2.32 mW of it in clock pins.
   The input register, frame check, lock state and write pointer (65
   registers) take every ``rx_clk`` edge, and each edge also clocks the
   33 flops of one buffer entry, because every idle word is written.
#. Lane clock trees, 2.03 mW: the ``rx_clk`` trees (1.18 mW), their
   group and entry gates, and the gated trees to the entries, which run
   as in the workload.
#. Stream queue registers, 1.94 mW. Each queue clocks 60 ungated
   registers and 25 behind gates that stay open on every edge in idle.
#. Bank arbiters, 1.24 mW, from 51 ungated registers each.
#. Bank clocks, 1.23 mW, mostly the free-running leaf buffers that carry
   the clock to the RAMs and the 6 ungated registers of each bank.
#. Deskew registers, 0.55 mW, the same as at full load. 36 of its
   registers take every edge, and the 64 of its per-lane counters are
   clocked whenever a frame passes, idle or not.

The plan expected the miss to come from idle words written on both sides
of the buffer and from the free-running tree. The breakdown agrees on the
second and puts it first: the free-running trees and the ungated
registers at the top (queues, arbiters, ``bx_timing``, the crossbar's
counters) outweigh the lanes. The lane write side, trees, gates and
registers together, is about 4.7 mW of the block's idle. The ``rx_clk``
trees and their gates are 1.37 mW by themselves, 2.5% of the block's full
load and 5.7% of a partition's, and no gate is planned on them.

What was not measured
---------------------

The RAMs are outside all figures, as in the check itself. Register clock
pin power rests on the library's clock-pin tables and is a lower bound, as
described above. The split of a shared trunk among the units it feeds was
not estimated, so the glue rows carry it whole.

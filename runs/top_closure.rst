Top closure: shift tree, stream budget, RAM grid and thresholds
==============================================================

The fourth build of the top (44482e2) still missed five targets: setup by
5.3 ps at the queues, the static drop at the RAMs (3.7% and 5.0% against
2%), flat shift hold (-178.7 ps), the SLVT share of the top's own cells
(26.2% to 27.9% against 25%) and the routed partition's utilization (63.9%
against 58%). This record covers the five builds that closed them, all on
the RTL of dd3bde2. The final one is the build of 417facc. Setup is timed
at the slow corner, hold at the fast one.

Partition outline
-----------------

The floorplan sized the partition for 58% of its cells after the scan
swap, and the tree, the repairs and the hold buffers then added 10%. The
outline now counts that growth, and a core 0.80 as high as wide keeps the
band 52.4 um high in the 2:1 top (2f3f3d3). The partition's whole run gives:

.. code-block:: text

   figures: die_area_um2=7062.6 core_area_um2=6702.1 cell_area_um2=3870.3 utilisation_pct=58.16
   setup_slack_ns=0.02818 hold_slack_ns=0.004014

Shift hold across the boundary
------------------------------

The functional constraints hold ``scan_clk`` constant, so the placement's
repair took it for a long data net and strung repeaters from the port to
the partitions. Flat timing showed the result on the first build of this
series:

.. code-block:: text

   shift  slow  hold  scan_clk  -285.3  -13901.4  398  FAIL
   shift  fast  hold  scan_clk  -157.9  -11677.2  542  FAIL

   13 BUFx5 repeaters, 657.7 ps from scan_clk to u_port_7's pin, 967.8 ps to its register,
   against 428.2 ps to the top's register that launches

The tree step now removes those repeaters (15 to 18 on each build), so the
tree builder takes the partitions' ``scan_clk`` pins as it takes their
``core_clk`` pins. The partition's timing view is written in ``func`` and
has no ``scan_clk`` latency, so the view step writes the register latency in
``shift`` beside it (280.1 ps), and the post-tree hook compares the two
sides:

.. code-block:: text

   Clock delay: partition registers at 526.9 ps in shift (280.1 ps inside), top registers at 522.9 ps
   Clock delay: 0 cells in shift, partition registers at 526.9 ps, top registers at 522.9 ps

Setup at the queues
-------------------

The partitions' cell streams reach the queues' ``shown_moved`` registers
through about 19 gates, which took 578 ps where the partition's 60% budget
left the top 499 ps:

.. code-block:: text

   0.2547 ^ u_port_2/core_clk (tcb_port)
   0.7192 ^ u_port_2/cell_bx_parity[0] (tcb_port)
   1.2964 v u_cell_xbar.g_queue[4].u_queue.shown_moved[2]$_DFF_P_/D
   -0.0211 slack (VIOLATED)

The partition met its stream outputs with about 110 ps to spare, so it now
keeps 25% of the period for them and leaves the top 75% (07d2a1e). The
partition still meets setup by 16.4 ps in the flow's final report, and the
top met setup before its ECO (+2.3 ps by the flow's extraction).

RAM grid
--------

The core's M6 straps crossed the RAMs at 8.64 um. Two more of each net now
cross the RAM row between them, as the grid table plans, which gave:

.. code-block:: text

   pass drop/VDD: 1.9584 % (at most 2), 13.7 mV at g_bank[1].u_hist_bank.g_ram[0].u_ram.u_macro (31.336, 105.744)
   fail drop/VSS: 2.5643 % (at most 2), 17.9 mV at g_bank[1].u_hist_bank.g_ram[0].u_ram.u_macro (31.336, 104.976)

Sign-off feeds each RAM at the middle of one of its M4 strips. From there
the nearest VSS strap stood 0.44 um of 0.096 um wide M4 away, behind a
two-cut V4 (11.8 ohm a cut), which alone cost about 10 mV at 2.1 mA. The
RAM's straps are now 0.216 um wide and 0.744 um apart, with a pair of
straps on either side of the middle (f095acf):

.. code-block:: text

   PASS  power  35 of 35 items passed, 463 s
   pass drop/VDD: 1.3089 % (at most 2), 9.16 mV at g_bank[15].u_hist_bank.g_ram[1].u_ram.u_macro (418.84, 105.744)
   pass drop/VSS: 1.5007 % (at most 2), 10.5 mV at g_bank[15].u_hist_bank.g_ram[1].u_ram.u_macro (418.84, 104.976)
   figures: power_mw=271.51

Threshold ECO
-------------

After the detailed route, a hook swaps thresholds by slack on the routed
wires' extraction (5e55868). SLVT cells with the most setup slack go to LVT
until 23.5% of the top's cells are SLVT, and the cells on paths under 5 ps
of slack go to SLVT. The kit's flavors of a cell differ only in their
implant layers, so no wire moves. The router's own threshold swaps
(``repair_timing`` with only threshold moves) took the wires off every cell
they touched, 15,181 of them, and the route stage then stopped on unrouted
nets, so the hook makes its own swaps and checks the routing afterwards:

.. code-block:: text

   ECO: setup 2.3 ps, SLVT 28.5% of the cells
   ECO: round 1, 3449 cells to LVT, 0 back, setup 2.3 ps, SLVT 23.5%
   ECO: 210 cells to SLVT on the paths under 5 ps, setup 8.3 ps
   ECO: setup 8.3 ps (was 2.3), hold 7.2 ps, SLVT 23.5% (was 28.5%)

Results
-------

=====================================  ===================  =====================  ======================
Figure                                 Fourth build         First of this series   Build of 417facc
=====================================  ===================  =====================  ======================
setup, func, sign-off                  -5.3 ps              -21.1 ps               +13.9 ps
hold, sign-off                         +8.6 ps              +8.1 ps                +9.3 ps
flat setup, func, slow                 -17.9 ps (c70beb7)   -27.5 ps               +5.9 ps
flat hold, shift, slow and fast        -178.7, -108.0 ps    -285.3, -157.9 ps      met
static drop, VDD and VSS               3.7%, 5.0%           (not run)              1.31%, 1.50%
SLVT, top's own cells                  26.2%                29.0%                  23.5%
partition utilization, routed          63.9%                57.7%                  57.7%
=====================================  ===================  =====================  ======================

The second build (with the M6 straps over the RAM row) gave the drop of
1.96% and 2.56% quoted above. Flat timing of the final build passes in all
138 path groups, the Gray report gives 182.5 ps as the longest bit and
25.9 ps as the widest spread, and the clock report gives 529.0 ps of
``core_clk`` insertion from the top's root and 72.5 ps of skew across a
boundary, all at the slow corner.

What failed or was not checked
------------------------------

- The sign-off runs above were ``--only`` runs: slack and electrical, power
  and ir. The top's whole run is recorded separately.
- The RAMs have a typical timing view only, so paths through them are
  estimates.
- Idle power has not been measured again on these builds here.

Top, first placement around early partition views
===================================================

We took ``bassoon_tcb`` through synthesis, floorplan, macro placement, taps,
grid, pins, placement and the repair after it, at the real clocks with
``constraints/bassoon_tcb.func.sdc``. The run used a clean export of commit
c2e7d85 in its own build folder, on 4 threads, with ``make place-bassoon_tcb
report-paths-bassoon_tcb report-place-bassoon_tcb route-estimate-bassoon_tcb
picture-bassoon_tcb``. Both levels together took about 5 minutes. Its
picture is no longer kept: ``bassoon_tcb_placed.png`` now shows the
placement of release 1.2.

The partition is a hardened block here. Its LEF and its slow and fast
Liberty views were written from its own placed and repaired database
(``make views-tcb_port``), so its clock pins have no tree behind them yet.
The RAMs have a typical view only, which the constraints derate by 10%.
Every figure below is therefore an estimate.

Floorplan
---------

The partition came out at 80.2 x 68.0 um, smaller than the planned
98.2 x 83.2 um, so the bank row and not the partition row sets the width:

.. code-block:: text

   Outline: partition 80.244 x 68.040 um, partition row 360.976 um, bank row 423.904 um
   Outline: die 424.008 x 212.220 um, band 76.140 um
   Tapcell: 520 rows next to or under partitions removed
   Pins: 1088 lane ports placed over their partition pins

The partition rows are centred with 11.8 um channels. The RAM row stands at
y = 97.2 to 114.0 um, with bank columns of 26.244 um. The rows cover 24,871 um2
of the band.

Two earlier tries stopped in the floorplan. The scan swap took the 40 macros
for registers without a scan twin, which 4b9bea1 mended. Then back-to-back
RAMs of neighbouring banks overlapped once ``place_macro`` moved them onto
their tracks, because 26.16 um is no whole number of site pairs. The bank
column is now rounded up to 26.244 um, and every macro is placed where its
pins already lie on their tracks.

Timing before and after the placement repair
--------------------------------------------

Setup at the slow corner with placement parasitics and ideal clocks:

==========================================  ======================  ======================
Figure                                      Detailed placement      Placement repair
==========================================  ======================  ======================
``core_clk``, all endpoints                 -343.7 ps, -12,198.8    -343.7 ps, -7,871.8
``core_clk``, launched by ``core_clk``      -106.8 ps, -4,313.7     +77.0 ps, 0
failing ``core_clk`` endpoints              115                     32
worst ``rx_clk_N``                          +1,639.2 ps             +1,639.2 ps
cells, area                                 57,422, 7,772.0 um2     57,947, 7,926.5 um2
utilization of the band's rows              31.2%                   31.9%
==========================================  ======================  ======================

Each pair is WNS and TNS in ps. Hold at the fast corner has no violation,
with ideal clocks.

The worst path of each crossbar and bank class after the repair:

.. code-block:: text

   queue_to_bank    slack     77.0 ps  cell   636.3 ps  wire    11.0 ps  stages  23
   bank_to_queue    slack     91.3 ps  cell   598.8 ps  wire    28.5 ps  stages  22
   queue_to_drops   slack     79.6 ps  cell   634.4 ps  wire    23.9 ps  stages  25
   ram_to_bank      slack     84.7 ps  cell   436.9 ps  wire     3.8 ps  stages  17
   bank_forward     slack     86.3 ps  cell   626.3 ps  wire     3.1 ps  stages  22

Buffers count as cells there, so the wire share is the RC of the wires alone.
Before the repair the only logic that missed was in the crossbar. The drop
count took 76 ends, the worst at -106.8 ps from
``g_queue[7].u_queue.flush_drop_bank[2]`` to ``drop_count[10]``: 300 ps of
buffers on the way to the bank match, then an AND5, four full adders and
six gates of the 32-input drop sum. The grants took 7 ends, the worst at -21.6 ps. The repair
closed both with about 80 ps to spare, so neither needs an RTL change at
placement. The drop sum is the first to watch once the clock tree and wires
come in, since it is the longest logic at 25 stages.

The 32 ends that still fail
---------------------------

All 32 are ``scan_out[31:0]`` of the partitions in ``func``:

.. code-block:: text

   Startpoint: u_port_7 (rising edge-triggered flip-flop clocked by rx_clk_30)
   Endpoint: scan_out[28] (output port clocked by core_clk)
   [WARNING STA-1010] clocks core_clk and rx_clk_30 have no common period in reach.
   -340.4   slack (VIOLATED)

Each partition chain ends on a lane's ``rx_clk`` flop, and the constraints
give ``scan_out`` an output delay on ``core_clk``. The two clocks are
asynchronous, so the timer lines up two unrelated edges 128 ps apart, and
the path then spends 196 ps in cells and 54 ps in wire crossing up to 350 um
to the west edge. Nothing samples ``scan_out`` in ``func``, so this is a
constraint to settle, not logic. The fix belongs in the constraints, for
example a bound on these paths in place of the ``core_clk`` output delay.

Global route
------------

A global route of the repaired placement (``make route-estimate-bassoon_tcb``,
no clock tree) left 211 tracks of overflow on 198 gcell edges, 179 of them on
M4:

.. code-block:: text

   Total          7983386       1044338           13.08%             4 /  0 / 211
   [INFO GRT-9011] Tightest area (266.8, 78.7) (269.0, 80.9) um: 107% of what detailed routing can fill; 0.9% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 730194 um

The placer pulled the crossbar into the middle of the band, between x = 100
and 330 um, and left both ends of the band nearly empty (see the picture).
The tightest spot lies in that cluster, just above the inner edge of
``u_port_6``.

What failed or was not checked
------------------------------

- The top's own four scan chains (32 to 35) are not stitched, since the
  stitch script serves chains 0 to 3 of one level. Its 7,575 scan inputs are
  open, so ``make check-flow-bassoon_tcb`` fails on unconstrained ends and
  ``make check-floorplan-bassoon_tcb`` on the chains. The floorplan check
  also holds the top to the partition's 58% utilization, where the top has
  18% of its free core (31.9% of its rows).
- SLVT cells are 26.6% of the top's cells after the repair, over the limit of
  25%.
- The top has 40,913 cells after synthesis and 57,947 after placement,
  against the locked ceiling of 34,000.
- The clock tree, detailed routing, hold with real clocks and the whole
  sign-off were not run.

``signoff run signoff/bassoon_tcb.toml --early`` on the placed DEF, with
the views above, passed its lock, tap, constraint and exception checks in
8 minutes. It noted the 7,575 open scan inputs, which only an early run
allows.

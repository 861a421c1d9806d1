Top, placement with one-hot grants
==================================

The top RTL of c6ed33e registers a one-hot grant in each bank, marks the
shown cells eligible on the queue side and sends the timing signals through
one register per floorplan column. We placed that RTL with the same flow as
``top_first_placement``, from a clean export of commit d1af2b0 in its own
build folder, on 4 threads, with ``make place-bassoon_tcb
report-paths-bassoon_tcb report-place-bassoon_tcb route-estimate-bassoon_tcb
picture-bassoon_tcb``. The partition views again come from its placed
database, so the figures are estimates. Its picture is no longer kept.

Before and after
----------------

=======================================  ===================  ===================
Figure                                   First placement      One-hot grants
=======================================  ===================  ===================
cells after synthesis                    40,913               32,732
cells after the placement repair         57,947               46,493
cell area                                7,926.5 um2          6,514.7 um2
``core_clk`` launched by ``core_clk``    +77.0 ps, 0          +78.4 ps, 0
worst ``scan_out`` end (``func``)        -343.7 ps            -442.1 ps
SLVT share                               26.6%                17.5%
global-route overflow                    211 tracks, M4 179   7 tracks
total global-route wire                  730,194 um           522,019 um
=======================================  ===================  ===================

The crossbar classes all have room now:

.. code-block:: text

   queue_to_bank    slack     90.2 ps  cell   604.5 ps  wire    28.9 ps  stages  16
   bank_to_queue    slack     96.3 ps  cell   603.5 ps  wire    13.4 ps  stages  22
   queue_to_drops   slack    120.1 ps  cell   586.2 ps  wire    16.3 ps  stages  19
   ram_to_bank      slack     80.0 ps  cell   438.1 ps  wire     2.5 ps  stages  18
   bank_forward     slack     89.1 ps  cell   595.5 ps  wire     2.5 ps  stages  23

The new RTL takes a fifth of the cells and more than a quarter of the wire
out of the band, and the congestion goes with them:

.. code-block:: text

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (197.2, 112.9) (199.5, 115.1) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

The top now stays under the locked ceiling of 34,000 cells at synthesis,
and its SLVT share under the limit of 25%. The repair still adds about
14,000 cells, so the ceiling is at risk once scan, the tree and hold repair
come in.

What is unchanged
-----------------

The 32 ``scan_out`` ends still fail in ``func``, for the reason that
``top_first_placement.rst`` gives. They are worse because the partition's
new view has 269 ps of cells from its ``rx_clk`` pin to ``scan_out``. The
top's scan chains are still not stitched, and the clock tree, routing and
hold with real clocks were not run.

Bassoon-TCB integration notes
=============================

Bassoon-TCB is one hardened block of 424 x 212 um in ASAP7: the top
``bassoon_tcb`` with eight instances of the port partition ``tcb_port`` and 32
``fakeregfile_32x46`` RAMs. A chip carries four copies, one for every 32
front-end links, and the copies need no connection to each other. The ports
and registers are listed in the interface description, and the behaviour
behind them in the specification.

Hand-off
--------

================  ================  ==================================================
Level             View              Contents
================  ================  ==================================================
``bassoon_tcb``   GDS               the whole block, with ``u_port_0`` to
                                    ``u_port_7`` and the RAMs placed
``bassoon_tcb``   netlist           the top's own cells, the partitions as instances
``bassoon_tcb``   SPEF              the top's nets (the kit has one RC corner)
``bassoon_tcb``   SDC               ``func`` and ``shift``
``tcb_port``      LEF               outline, pins and obstructions on M1 to M5
``tcb_port``      Liberty           one file for each corner, slow and fast
``tcb_port``      netlist, SPEF     the partition as placed in every instance
``tcb_port``      SDC               ``func`` and ``shift``
reports           timing, power     Gray timing per bus from flat timing at both
                                    corners, idle and full-load power
================  ================  ==================================================

The Makefile builds the views from a clean checkout, and the tool notes in
``tools/`` list its targets.

The kit gives ``fakeregfile_32x46`` as LEF and a typical Liberty only. The GDS
therefore holds the RAMs as references without layout, and timing through them
uses a derate of 10% on the typical view. Figures that rest on the RAMs are
estimates, and a real memory with the same pins must be timed again in place.

Clocks and modes
----------------

=============  ===================  ==================  ==============================
Clock          Frequency            Source              Pin
=============  ===================  ==================  ==============================
``core_clk``   1.2024 GHz           chip PLL            west edge
``rx_clk_N``   320.63 MHz           CDR of lane N       die edge, beside lane N
``scan_clk``   200 MHz              test controller     west edge
=============  ===================  ==================  ==============================

The lane clocks may have any phase against ``core_clk`` and against each other.
A running lane whose clock stops counts ``MISSING`` and waits in Align until
frames come again. A disabled lane stays in reset whatever its clock does, so a
lane with no link is simply left disabled.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` both are
1, and every register shifts on ``scan_clk``.

Port timing
-----------

Budgets are the time taken outside the block, counted from the mean clock
arrival at the block's registers. Minimum delays are zero. The SDC states the
driver and load assumed at every port.

================  ==========================================  ============  ===================
Interface         Ports                                       Clock         Outside the block
================  ==========================================  ============  ===================
lanes             ``lane_data_N``, ``lane_frame_N``           ``rx_clk_N``  input 1,250 ps
histogram         ``hist_data``, ``hist_bx``, ``hist_valid``  ``core_clk``  output 375 ps
configuration     ``cfg_req_*``, ``cfg_rsp_*``                ``core_clk``  415 ps both ways
timing            ``bx_strobe``, ``rst``                      ``core_clk``  input 460 ps
================  ==========================================  ============  ===================

Lanes 0 to 15 enter on the north edge and lanes 16 to 31 on the south edge. The
histogram leaves on the east edge, and everything else is on the west edge.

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
while ``BX_LOAD`` is written and read back.

``RELEASE_OFFSET`` places the release R = S + ``RELEASE_OFFSET`` + 6 after the
strobe sampled at cycle S. It should put R a few cycles after the header of the
latest lane has reached its buffer. A release that comes too early shows as
``LATE`` and ``MISSING`` counts. The lanes may lag each other by up to
``EB_DEPTH`` less 4 words (12 words at 16 entries). Every write of the offset
holds three strobes, which produce no histogram and are counted in
``BX_SKIPPED``, so it belongs in the start-up and not in running.

Outputs
-------

For every BX, the block sends 28 rows on consecutive cycles, row r of all 16
phi columns with column b in bits 16b+15:16b, while ``hist_valid`` is high and
``hist_bx`` holds the BX number. Row 0 appears at R+49 and row 27 at R+76.
``hist_data`` is zero while ``hist_valid`` is low. The output has no back
pressure, so the formatter must take every row. The first two readouts after
``rst`` and the BXs held by an offset change give no valid rows.

A read gives one response on ``cfg_rsp``, a header and a body word, in request
order. The hub holds the next packet back while ``cfg_rsp_ready`` stalls a
response. The counters ``DROPS``, ``STROBE_ERRORS``, ``BX_SKIPPED`` and the
lane counters are the block's health monitors.

Scan
----

The block has 36 chains. Chain k of partition p runs from ``scan_in[4p+k]`` to
``scan_out[4p+k]``, and chains 32 to 35 belong to the top. Each chain stays
inside its level. In ``shift``, every clock mux selects ``scan_clk`` and
``scan_en`` holds every clock gate open. The stitched netlists give each chain's
length and order. The kit's scan flop has only an inverting output, so data can
be inverted between stages of a chain, as the netlist shows.

Only ``func`` and ``shift`` are timed. With ``test_mode`` at 1 and ``scan_en``
at 0, every register captures on ``scan_clk``, which serves a slow capture, but
that state is not among the timed modes.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
top's M7 straps, and the chip's grid must land on every strap. The block keeps
the specification's 3% static IR drop from these pins, so the drop in the chip's
grid above M7 comes on top of it. The block routes up to M7, which leaves M8 and
M9 over it to the chip. Idle and full-load power come from the power runs on the
final netlist, recorded in ``runs/``.

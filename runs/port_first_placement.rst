Port partition, first placement of the committed RTL
====================================================

We took ``tcb_port`` through synthesis, floorplan, grid, scan and placement
at the real clocks, with ``constraints/tcb_port.func.sdc``, using ``make
ci`` and then ``make place-tcb_port report-place-tcb_port
picture-tcb_port`` on 4 threads. The final run is a clean checkout of
commit c0455dc. Its picture is no longer kept: ``tcb_port_placed.png`` now
shows the placement of release 1.2.

Synthesis and floorplan
-----------------------

Synthesis gave 12,834 cells, 5,735 of them registers, in 2,545.6 um2. That
is about half the plan's 25,000 cells, so the outline came out smaller than
the plan's 96 x 81 um:

.. code-block:: text

   Outline: cells after scan swap 2963.7 um2, core 78.084 x 65.880 um, die 80.244 x 68.040 um
   Scan swap: 5735 flops now scan flops
   Scan stitch: chain 0 has 1434 flops in 2 domain groups, ends on g_lane\[2\].u_lane_rx.write_index\[2\]$_DFFE_PP_
   Scan stitch: chain 3 has 1433 flops in 2 domain groups, ends on g_lane\[0\].u_lane_rx.g_entry\[2\].word\[29\]$_DFF_P_

The flow checks and the floorplan check passed on the globally placed
database, the placed netlist was proved equal to the RTL, and both checks
failed on their bad inputs. The CI target took 61 s from a clean build.

Eleven misses that were not the RTL's
-------------------------------------

The first placement, on the RTL of the working tree at f1a635d, left eleven
``core_clk`` ends after the repair that follows detailed placement. Nine
were the geometry-table read-back of the ring node:

.. code-block:: text

   -149.6  u_regs.packet_address[5]/QN  ->  u_regs.table_word[3]/D
   -130.0  u_regs.packet_address[5]/QN  ->  u_regs.table_word[5]/D
    -35.0  g_pipe[0].u_convert.a_lane/QN  ->  g_pipe[0].u_convert.b_valid/D

That looked like a path for the RTL to shorten, but a second repair pass
on the same database closed all of them (+37.9 ps), and so did the repair
after the clock tree (+8.9 ps). The log of the first repair showed what it
had been chasing: its worst path ran from a ``rx_clk`` register into
``scan_out[1]`` at -509.8 ps.

The constraints bound every scan step between clock domains, and they find
those steps by tracing the chains. The stock stages after global placement
load the copy of the constraints written at synthesis, before the chains
existed, so they timed the steps with no bound. The repair spent itself on
them, took the target for out of reach and stopped. The stitch now reads
the constraints again and writes them for the stages that follow.

====================================  =============  ========================
Setup at the slow corner, placed      Stale copy     Constraints read again
====================================  =============  ========================
core_clk WNS                          -149.6 ps      +37.1 ps
core_clk TNS                          -964.9 ps      0
violating endpoints                   11             0
rx_clk_0 to rx_clk_3 WNS              +1,539 ps      +1,529 ps
cells, SLVT share                     13,874, 1.5%   13,874, 1.2%
cell area, utilization                3,048.1 um2,   3,053.7 um2, 59.4%
                                      59.3%
====================================  =============  ========================

Hold at the fast corner has no violation with ideal clocks. The final
overflow of global placement was 0.0999. The worst path left is
``g_lane[1].u_lane_rx.read_index[0]`` to ``u_unpack.g_lane[1].cell_mask[8]``
with 37.1 ps to spare, so the placed goal of -42 ps for ``core_clk`` is met
and the ``rx_clk`` domains keep more than 1.5 ns.

What was not checked
--------------------

The clock tree was built once as a trial of the post-tree hook (+8.9 ps
after its repair, 359 hold buffers), but routing, timing with extracted
parasitics and the shift mode were not run. Timing here rests on placement
parasitics. The top was not placed around this partition.

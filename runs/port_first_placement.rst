Port partition, first placement of the committed RTL
====================================================

We took ``tcb_port`` through synthesis, floorplan, grid, scan and placement
at the real clocks, with the RTL at commit f1a635d and the constraints at
39d786b (``constraints/tcb_port.func.sdc``). The run used ``make ci`` and
then ``make place-tcb_port report-place-tcb_port picture-tcb_port`` in its
own build folder, on 4 threads. The picture is ``tcb_port_placed.png``.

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
database, and the placed netlist was proved equal to the RTL. The whole CI
target took 1 min 36 s.

Timing after placement
----------------------

Setup at the slow corner, after the repair that follows detailed placement,
with placement parasitics and ideal clocks:

=========  ========  =========  ===================
Clock      WNS (ps)  TNS (ps)   Violating endpoints
=========  ========  =========  ===================
core_clk   -149.6    -964.9     11
rx_clk_0   1572.4    0          0
rx_clk_1   1539.3    0          0
rx_clk_2   1548.7    0          0
rx_clk_3   1548.2    0          0
=========  ========  =========  ===================

Hold at the fast corner has no violation yet (ideal clocks). Utilization
after placement is 59.3% (3,048.1 um2 of cells in 5,144.2 um2), with 13,874
cells, 1.5% of them SLVT. The final overflow of global placement was 0.098.

The misses are RTL paths, not placement. Nine of the eleven are the
geometry-table read-back of the ring node, a 256-way choice of 9 bits that
gathers table flops from both pipes:

.. code-block:: text

   -149.6  u_regs.packet_address[5]/QN  ->  u_regs.table_word[3]/D
   -130.0  u_regs.packet_address[5]/QN  ->  u_regs.table_word[5]/D
    -95.9  u_regs.packet_address[7]/QN  ->  u_regs.table_word[6]/D
    -80.4  u_regs.packet_address[5]/QN  ->  u_regs.table_word[1]/D
    -35.0  g_pipe[0].u_convert.a_lane/QN  ->  g_pipe[0].u_convert.b_valid/D
     -2.2  cfg_out_ready  ->  u_regs.cfg_out_data[0]/D

The worst path spends 420 ps in the address decode (fan-outs of 12 to 21)
and 390 ps in five levels of AND gates that merge the table words. The
repair found the table ends out of its reach and set them apart. The fix
belongs in the RTL: register the read-back once the lane is chosen. A read
may take the extra cycle, since the ring holds the next packet until the
response has left. Without these nine ends the partition is at -35 ps,
inside the goal of -42 ps.

What was not checked
--------------------

The clock tree, routing and hold with real clocks were not run. Timing
rests on placement parasitics. The top was not placed around this
partition.

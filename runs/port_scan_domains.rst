Port partition, scan chains across clock domains
================================================

The first stitch cut the partition's scan flops into four vertical stripes
of equal count and ran each chain up one half of its stripe and down the
other. A stripe holds ``core_clk`` flops and the ``rx_clk`` flops of one or
two lanes, mixed by location, so a chain changed clock domain wherever the
walk passed from one kind of flop to the other. In the functional mode each
such step is a path between asynchronous clocks into a scan input. The
timer saw them as setup misses of about 210 ps, since the two periods have
no common edge in reach:

.. code-block:: text

   Startpoint: u_unpack.cell_a[1]$_DFF_P_ (clocked by core_clk)
   Endpoint: g_lane[0].u_lane_rx.g_entry[15].word[4]$_DFF_P_ (clocked by rx_clk_0)
        0.1 12555.1 ^ g_lane[0].u_lane_rx.g_entry[15].word[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                     -212.4   slack (VIOLATED)

In shift the same steps join two clock trees, and each needs hold margin.
So the stitch now keeps domains together. Every smaller domain (one lane's
``rx_clk``) goes whole to one chain, west to east by its centre, and the
``core_clk`` flops fill each chain to equal length in stripes. A chain then
changes domain exactly once. The partition's constraints find these four
steps and bound them like the other crossings.

Both runs used the partition RTL of the working tree before its first
commit (13,953 cells) and the draft of the functional constraints, through
detailed placement.

=====================================  ================  =================
Setup at the slow corner               Stripes           Domains together
=====================================  ================  =================
rx_clk_0, TNS                          -1,824.1 ps       -208.4 ps
rx_clk_1, TNS                          -4,498.2 ps       -209.4 ps
rx_clk_2, TNS                          -2,473.8 ps       -206.9 ps
rx_clk_3, TNS                          -3,113.1 ps       0 ps
domain changes per chain               many              1
=====================================  ================  =================

In the second run one chain took two lanes and another none, so lane 3 was
entered from another lane, whose clock has the same period, and met. Lanes now go
to chains by the rank of their centres, one each. With the committed
constraints no scan step between domains misses.

Shift-mode timing and a scan shift simulation were not run.

Port partition, clock tree and first routes
===========================================

We took ``tcb_port`` from the placed database through the clock tree,
global and detailed routing, fill, the final report and the GDS, with the
partition RTL of commit 05826e4 (``EB_DEPTH`` 16) on 8 threads. Each route
was judged by ``make report-final-tcb_port`` on the final SPEF and by the
timing and layout checks of sign-off (``--only`` with ``-D build=``).

Clock tree
----------

The stock tree builder picked RVT buffers and was free to spend skew on
setup. The trees of the five clocks were balanced in themselves, but
``core_clk`` reached its registers at up to 331 ps (mean 321 ps), close to
the 350 ps limit. LVT buffers with ``-max_skew 50`` brought it to 295 ps
(mean 287 ps) with 14 ps of skew, and the lane clocks to 240 ps or less.

Shift mode
----------

The constraints' shift mode had not been repaired at all, so the repairs
after the tree and at global route now load both modes. That closed shift
hold at global route, and the first route met it, but the second failed at
the ports:

.. code-block:: text

   Startpoint: cfg_in_valid (input port clocked by scan_clk)
   Endpoint: u_regs.cfg_in_ready$_SDFF_PP0_
    128.8 ^ g_lane[3].u_lane_rx.data_in[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    185.0 ^ u_regs.cfg_in_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    -32.6   slack (VIOLATED)

In shift every register runs on ``scan_clk`` through its own clock mux and
tree, and with the trees built for func alone the lane registers saw the
edge 70 to 100 ps before the ``core_clk`` registers. The mean arrival lay in
the gap between the two groups, so the register that the shift constraints
take as the reference for their port delays came from either group,
depending on the session, and the port paths into ``core_clk`` registers
moved by that much. We now load the shift mode before the tree is built as
well. The tree builder then sees ``scan_clk`` reach all five muxes and
balances the trees below them as one tree, which also shortened
``core_clk`` by 20 ps.

Test ports
----------

The first sign-off of a routed layout failed the electrical check:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer370/A 0.4917 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

Both modes hold ``scan_en`` constant, so the repairs saw no timing on its
buffer tree and rebuilt it from INVx1 cells. The stock port buffering also
skips ``scan_clk``, which is held at 0 in func. A hook after the stock
buffering now puts a buffer on ``scan_clk`` and keeps the trees of
``scan_en`` and ``test_mode`` as synthesis built them.

Results
-------

Setup of ``core_clk`` and hold are from ``report-final``, sign-off's from
its own extraction. Latency is at the slow corner, midway between the early
and late arrival.

=============================  ============  ================  ================
Final database                 First route   Test ports fixed  Both modes in
                                             and 10 ps margin  the tree
=============================  ============  ================  ================
core_clk setup WNS             -1.9 ps       +16.7 ps          +18.0 ps
hold, func                     met           -8.7 ps, 2 ends   met
hold, shift                    met           -32.6 ps, 48 ends met
sign-off setup, hold           +2.0, +10.1   not run           +21.2, +10.6 ps
slew over the limit            10 pins       not run           0
core_clk latency (mean, skew)  283, 21 ps    289, 15 ps        268, 18 ps
rx_clk latency, highest        232 ps        224 ps            204 ps
cells, area                    15,805,       15,880,           15,657,
                               3,319.7 um2   3,325.0 um2       3,297.5 um2
router DRC markers             0             0                 0
=============================  ============  ================  ================

The last layout passed sign-off's slack, clocks, electrical, sdc,
constrained, exceptions, placement, grid and routing checks. Its global
route ended 34 tracks over the router's reserve on 31 gcell edges, all in
the columns of the M5 straps where the tables of both pipes meet. A
placement density of 0.62 in place of 0.66 cut that to 10 tracks on 10
edges, with setup at +23.8 ps at global route.

The same flow took a copy of the RTL with ``EB_DEPTH`` at 24 to a clean
route: 17,936 cells in an outline that grew to 86.7 x 73.4 um, setup
+21.9 ps, hold met in both modes and no DRC marker.

What was not checked
--------------------

Power, IR drop, DRC and LVS of the GDS, equivalence and the testbench on
the routed netlist were left to the whole sign-off run. The shift mode is
timed, but no scan shift simulation was run.

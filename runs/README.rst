Runs
====

Each run that decided something has a short record beside this file. Setup
is timed at the slow corner with the constraints' 5% derates and
uncertainty, hold at the fast corner. Before the clock tree the clocks are
ideal and parasitics come from placement. WNS and TNS are those of
``core_clk``, the clock that misses. ``make report-place-LEVEL`` writes the
figures and the worst paths of every clock, and the records quote them.

Table of runs
-------------

================================  ===========  ================  ========  ========  ====  ========  ===  ==========
Run                               Level        Stage reached     WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area (um2)
================================  ===========  ================  ========  ========  ====  ========  ===  ==========
``port_scan_domains``, before     tcb_port     detailed place    -183.2    -4,448.2  met   n/k       --   3,181.9
``port_scan_domains``, after      tcb_port     detailed place    -187.5    -4,892.4  met   n/k       --   3,185.8
``port_dont_use``, before         tcb_port     placement repair  -246.7    -6,237.2  met   n/k       --   3,167.3
``port_dont_use``, after          tcb_port     placement repair  -254.6    -6,695.5  met   0.100     --   3,170.0
``port_first_placement``, before  tcb_port     placement repair  -149.6    -964.9    met   0.098     --   3,048.1
``port_first_placement``, after   tcb_port     placement repair  +37.1     0         met   0.100     --   3,053.7
``top_first_placement``, before   bassoon_tcb  detailed place    -106.8    -4,313.7  met   0.100     --   7,772.0
``top_first_placement``, after    bassoon_tcb  placement repair  +77.0     0         met   0.100     --   7,926.5
``top_one_hot_grants``            bassoon_tcb  placement repair  +78.4     0         met   0.100     --   6,514.7
================================  ===========  ================  ========  ========  ====  ========  ===  ==========

No run has been routed yet, so there is no DRC count. Area is the area of
the placed standard cells, taps and end caps aside. The overflow of global
placement was not kept for the first three runs (n/k).

For the top, WNS and TNS are those of the paths that ``core_clk`` launches.
They leave out the 32 ``scan_out`` ends that the partitions' ``rx_clk``
flops launch in ``func`` (-343.7 ps and -442.1 ps in the two runs), which
``top_first_placement.rst`` explains. The top's figures rest on early views of the partition and on the
RAM's typical view, so they are estimates.

Cell counts
-----------

===========  ============  ======  =========  ==========  ================
Level        RTL           Cells   Registers  Area (um2)  Plan
===========  ============  ======  =========  ==========  ================
tcb_port     c0455dc       12,834  5,735      2,545.6     about 25,000
bassoon_tcb  c0455dc       40,913  7,575      8,478.4     25,000 to 28,000
===========  ============  ======  =========  ==========  ================

Counts are those of synthesis, before scan, repair and the clock tree. The
top's count is its own cells with the partitions as black boxes, and lies
over the locked ceiling of 34,000 cells. The partition's lies at half the
plan, so its outline is 80.2 x 68.0 um where the plan drew 96 x 81 um.

Port partition, first whole sign-off
====================================

This is the first whole sign-off of the routed partition. We built it from
a clean export of commit 673e781, whose RTL has the elastic buffers at 24
entries, with ``make gds-tcb_port views-tcb_port report-final-tcb_port
picture-final-tcb_port`` on 8 threads, and then ran
``signoff run signoff/tcb_port.toml --out build/signoff_port_full`` in the
same folder. The flow took 5.5 minutes, the sign-off 32. The picture is
``tcb_port_routed.png``.

The layout
----------

Synthesis gave 14,948 cells, 7,049 of them registers, and the outline grew
with them to 87.5 x 74.0 um. After the tree and the repairs the partition
holds 17,920 cells in 3,896.6 um2, 64% of the core. The repairs added
1,012 hold cells, most of them on inputs, whose minimum delay of zero
counts from the mean clock arrival.

.. code-block:: text

   Scan stitch: chain 0 has 1763 flops in 2 domain groups, ends on u_deskew.g_lane\[1\].u_missing.count\[15\]$_DFF_P_
   Scan stitch: chain 3 has 1760 flops in 2 domain groups, ends on u_regs.cfg_out_data\[26\]$_DFFE_PP_
   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The global route ended 33 tracks beyond the router's reserve, all on
horizontal edges in the gcell columns of the M5 straps, and the detailed
route had no marker.

What sign-off found
-------------------

Of the layout and timing checks, every one that applies passed: placement,
grid, routing, drc, lvs, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, power and ir. So did lock, design, size,
structure, crossings, equiv and rtl.

=======================  ==================  ==========================
Figure                   Sign-off            ``report-final``
=======================  ==================  ==========================
setup slack, func SS     +29.6 ps            +25.4 ps
hold slack, worst        +7.4 ps (shift FF)  met in both modes
clock latency, skew      293 ps, 26.8 ps     266 to 287 ps, 21.2 ps
registers at ports       17.6 ps from mean
clock slew, typical      31.7 ps
power, workload          1.557 mW
IR drop                  0.81 mV (0.12%)
DRC, judged rules        0 markers
=======================  ==================  ==========================

The checks that failed are listed in ``signoff/pending``:

.. code-block:: text

   FAIL  bench        12 of 14 items passed, 747 s
           fail run/test=skew: BENCH FAIL, after: BENCH ERROR cycle 5985: hop 7 address 00000110 reads 58, expected 57
           fail run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 6463: no response to the read of hop 0 address 00000001
   ERROR coverage     1 of 2 items passed, 805 s
   ERROR mutants      0 of 1 items passed, 1143 s
   FAIL  gatesim      0 of 12 items passed, 1268 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: cell_xbar.sv:145: Assertion failed in tcb_tb.dut.u_cell_xbar.g_check[0].grant_single: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tcb_port: run once with --record, and commit it

The bench runs on the RTL, which the layout does not touch. Its skew run
reads one frame more from lane 0 of the partition at hop 7 (port 5) than
the model expects, and its resets run meets the top's unanswered read, which
the top's list already holds. Coverage and mutants stop on the failing
skew run. In gatesim every run stops at time 0 on an assertion of the
top's crossbar, which fires from the random start before ``rst``, so the
partition's netlists were not simulated. The record check needs a run made
with ``--record``, which this one was not.

What was not checked
--------------------

The top was not built on these views. No scan shift simulation was run,
and the four ``scan_out`` ports are left out of the equivalence checks.

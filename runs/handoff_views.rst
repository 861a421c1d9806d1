Hand-off views and their checks
===============================

We ran ``make handoff`` on the routed build of 6e6701d. Its layout files are
unchanged since 417facc, so its layouts are those that sign-off judged in
the clean run of 95b1fbd. The results lay outside ``build``, so the make
call named them with ``PORT_RESULTS``, ``TOP_RESULTS`` and ``TOP_VIEWS``, and
gave ``LAYOUT_COMMIT=6e6701d`` for the manifest. From an empty hand-off folder the target took 34 min 32 s on 4
threads at e9ef227. The testbench's gate-level runs for power took 11 min of
it, the power analysis 14 min, flat timing for the view check, the Gray
report and the clock report 8 min, and the views themselves 1 min. The check
files of the views were then rewritten at 4d738ae to name their largest
errors, which took another 4 min 23 s. After main's idle-power RTL and
the power check's breakdown by unit were merged in (4a63c2f and cf907cd),
the target ran the power runs and reports again, since the testbench, the
top's RTL around the partition's netlist and the power script had changed.
The shares came out as before, 38.7% and 44.4%, with the power at most
22 uW apart.

It wrote 34 files and their manifest into ``build/handoff``, and 36 once
the power check wrote its breakdown: the merged GDS of the top and the
partition's GDS, both abstracts, 12 Liberty views (two levels, two modes,
three corners), the netlists, one SPEF for each level, the four constraint
files, the Gray, clock and power reports and the five checks. The extraction rules hold one corner, so the SPEF of each level
serves every corner, and the manifest says so.

Liberty against flat timing
---------------------------

The check times each level flat, from its final netlists and SPEF (the
partition's in each of the top's eight instances), and then each mode's
views alone, as one cell in a wrapper with the level's ports. Both sides
read the same constraints, those that the views were written from, without
``set_driving_cell``. For every port it takes the worst path at the slow
and fast corners. At an input the figure is the latest and earliest time at
which data may arrive, counted from the clock edge at the block's pin, and
at an output the latest and earliest arrival. The other end of each path is
left as flat timing has it, so the view's slack less flat timing's is the
view's error at that port.

A view may be off by the margin that the repairs keep at both levels for
that check, 10 ps in setup and 5 ps in hold. An error beyond that can hide a
miss at the chip when the view is kinder, or show one that the layout does
not have when it is harsher. The partition's own views stay within 0.7 ps
in both modes, so the error of a nested view comes mostly from the
boundary, where the view has a pin capacitance and flat timing the
partition's wire.

The top's functional views at the port budgets (worst port of each group,
slack at the budget, errors in ps):

=========================  ======  ======  ===================  ==========  ==========  =======  =======  =======
Group (budget)             Ports   Corner  Figure               Flat        View        Kinder   Harsher  Verdict
=========================  ======  ======  ===================  ==========  ==========  =======  =======  =======
lanes (1,250 ps)           1,056   slow    latest input         2,669.0     2,669.0     0.0      0.1      PASS
lanes                      1,056   fast    earliest input       -18.2       -18.1       0.0      0.1      PASS
``hist_*`` (375 ps)        269     slow    latest output        771.7       772.9       0.2      1.2      PASS
``hist_*``                 269     fast    earliest output      321.9       321.9       0.0      0.3      PASS
``cfg_*`` in (415 ps)      34      slow    latest input         929.2       929.2       0.0      0.0      PASS
``cfg_*`` in               34      fast    earliest input       221.4       221.4       0.0      0.0      PASS
``cfg_*`` out (415 ps)     34      slow    latest output        738.2       1,088.6     0.0      358.9    FAIL
``cfg_*`` out              34      fast    earliest output      310.5       310.5       0.0      0.8      PASS
``bx_strobe`` (460 ps)     1       slow    latest input         979.0       979.0       0.0      0.0      PASS
``bx_strobe``              1       fast    earliest input       220.3       220.3       0.0      0.0      PASS
``rst`` (460 ps)           1       slow    latest input         975.1       975.1       0.0      0.0      PASS
``rst``                    1       fast    earliest input       226.6       226.6       0.0      0.0      PASS
=========================  ======  ======  ===================  ==========  ==========  =======  =======  =======

The other corner of each figure agrees as closely, and so do the 36
``scan_out`` ports (at most 2.3 ps harsher). The configuration outputs
miss also at the fast corner, by 134.8 ps. In ``shift`` every input lies
within 6.4 ps, and the outputs miss at the same two ports. The check's own
lines on the worst ports, where the error is the view's slack less flat
timing's:

.. code-block:: text

   cfg_rsp_data[12]          slow  latest output         729.7      1088.6       -358.9
   cfg_rsp_data[14]          slow  latest output         728.0      1084.5       -356.5
   cfg_rsp_data[12]          fast  latest output         424.5       559.3       -134.8
   scan_out[8]               slow  latest output        1013.1      1015.3         -2.3
   inputs               1128  slow  earliest input       387.0      387.0        77.7        77.8        5.6        0.1  FAIL

The two configuration outputs come from NOR gates (``remap22607`` and
``remap22608``) whose second input is the net of the output port
``cfg_rsp_data[31]``, beside the port itself. The model writer times every
output arc with the other outputs at the largest load of its table, 184 fF,
so these two arcs carry a load that the chip never puts there. Timing the
top with its partitions as views shows the same arrival at
``cfg_rsp_data[12]`` when that port alone is loaded so:

===================================  ==================
Load on ``cfg_rsp_data[31]``         Arrival at ``[12]``
===================================  ==================
10 fF (the constraints' load)        729.7 ps
92.16 fF                             904.8 ps
184.32 fF                            1,091.6 ps
===================================  ==================

The fix belongs to the top's layout. No cell but the port itself should
load an output port's net, so the two NOR gates should take their input
from the port buffer's input side. The views of every other output are
within 2.3 ps.

In ``shift``, the scan inputs into the partitions are 5.6 ps kinder in hold
at the slow corner (3.2 ps at the fast corner). The partition's view lumps
its wire behind ``scan_in`` into the pin capacitance, so the top's buffer
before the pin is slower in the view (49.2 ps against 44.9 ps flat) and the
data arrives later. Flat timing leaves those paths 77.7 ps of hold slack.

Abstracts, GDS and reports
--------------------------

Both abstracts agree with their DEFs in outline (93.42 x 75.60 um and
424.008 x 212.22 um), in all 276 and 1,505 pins, and in every pin's
direction, layers, edge and shapes. The top's supply pins are its M7
straps, with the M6 strap ends and the M1 and M2 rail ends at the edges.
Its obstructions cover M1 to M7 and reach 23 nm past the north and south
edges, as the layout does.

The merge finds the eight partition instances and the partition's own
layout already in the top's GDS, cell for cell, and writes the top with the
partition's cells from its own GDS. The top's GDS holds 209 of the kit's
cells with every shape twice, which changes no geometry, and 67 of them
remain so after the merge, those that only the top uses. The 32 RAMs are
cells without layout.

The reports come from the own checks on the same build:

.. code-block:: text

   gray report: 64 buses, longest bit 182.5 ps (limit 800), widest spread 25.9 ps (limit 250)
   core_clk insertion, whole block                   slow     529.0       595  PASS
   core_clk skew across a boundary (532 pins)        slow      72.5       100  PASS
   clock report: PASS at the slow corner
   idle 10.439 mW, workload 23.507 mW: idle is 44.4% of full load (limit 15%)
   idle 20.928 mW, workload 54.078 mW: idle is 38.7% of full load (limit 15%)
   share trees          9.437 mW  17.45% of full load  share  6.00%  FAIL
   share registers      9.165 mW  16.95% of full load  share  4.00%  FAIL

``make test-handoff-checks`` shows each check failing on its input from
``tests/cases``: lane 2's setup arcs set to 60 ps in the partition's view
(122.6 ps harsher at the slow corner) and the arcs to ``cell_valid[1]`` cut
(8 figures missing), a view file that can't be read, an abstract 0.216 um
wider with one pin of another direction, one on another edge and one
renamed, and a partition GDS with one M5 shape moved 1 um.

What failed or was not checked
------------------------------

- The top's views fail their check at ``cfg_rsp_data[12]`` and ``[14]``,
  358.9 ps harsher than flat timing, and in ``shift`` at the scan inputs'
  hold, 5.6 ps kinder at the slow corner, so ``make handoff`` ends in FAIL.
  The first stays open until the top's layout keeps the net of
  ``cfg_rsp_data[31]`` to its port. The second comes from the partition's
  view as such, 0.6 ps over the hold margin, and stays a listed miss.
- Idle power misses its target, 44.4% for the partitions and 38.7% for the
  block against 15%, as on the build of 417facc.
- The typical views are written like the others but not compared, since
  flat timing here loads the slow and fast corners only.
- The netlists are checked for the top's eight partition instances only,
  and the SPEF files are copied as the flow wrote them. The GDS is not
  checked against DRC or LVS here, which sign-off does.
- The obstructions of the abstracts are not compared with the layout
  beyond their outline.
- Every timing figure that passes through a RAM rests on its typical view,
  so the top's views and windows are estimates.

Release build
-------------

We ran ``make handoff`` again on the release build, the clean sign-off run
of d540351, on 3 threads beside that run's sign-off. It wrote the same 36
files and their manifest, and its steps took 32 min 23 s: the views, the
merge and the view checks 8 min 9 s, the Gray and clock reports 4 min 26 s,
and the testbench's gate-level runs with the power reports 19 min 48 s. It
ends in FAIL on the top's view check:

.. code-block:: text

   handoff: FAIL, checks of the views: view_timing_bassoon_tcb.txt

Every check passes but the top's ``shift`` views, at the same ports as
before. The configuration outputs that missed at 6e6701d now agree within
0.9 ps, since no cell but its driver reads the net of ``cfg_rsp_data[31]``
in the release netlist. Largest error of each group over both corners and
all four figures, in ps:

======================  ===================  ======  ======  =======  =======
Level and mode          Group                Ports   Kinder  Harsher  Verdict
======================  ===================  ======  ======  =======  =======
top, ``func``           lanes                1,056   0.0     0.1      PASS
top, ``func``           histogram            269     0.1     0.9      PASS
top, ``func``           configuration in     34      0.0     0.0      PASS
top, ``func``           configuration out    34      0.0     0.9      PASS
top, ``func``           ``bx_strobe``        1       0.0     0.0      PASS
top, ``func``           ``rst``              1       0.0     0.0      PASS
top, ``func``           scan outputs         36      0.0     1.6      PASS
top, ``shift``          inputs               1,128   7.1     8.1      FAIL
top, ``shift``          outputs              339     0.0     1.9      PASS
partition, ``func``     lanes                132     0.0     0.0      PASS
partition, ``func``     core inputs          40      0.0     0.0      PASS
partition, ``func``     core outputs         38      0.1     0.4      PASS
partition, ``func``     cell streams         52      0.0     0.3      PASS
partition, ``shift``    inputs               176     0.0     0.0      PASS
partition, ``shift``    outputs              90      0.0     0.8      PASS
======================  ===================  ======  ======  =======  =======

The one miss is the scan inputs' hold at the slow corner, now 7.1 ps kinder
than flat timing against the 5 ps margin (4.0 ps at the fast corner). Their
setup is up to 8.1 ps harsher, within the 10 ps margin:

.. code-block:: text

   inputs               1128  slow  earliest input       407.9      407.9        59.0        59.0        7.1        0.1  FAIL
   scan_in[30]               slow  earliest input       -180.9      -188.0         7.1
   scan_in[14]               slow  latest input         4596.1      4588.0        -8.1

The abstracts and the merge pass:

.. code-block:: text

   lef pins tcb_port: PASS, 276 pins and the outline agree
   lef pins bassoon_tcb: PASS, 1505 pins and the outline agree
   shapes of the partition cell after the merge          223374          223374  PASS
   leaf cells that hold a shape twice: 196 in the top's GDS, 67 after the merge
   partition instances in the top                             8               8  PASS

Both outlines are as before (93.42 x 75.60 um and 424.008 x 212.22 um).
The top's pins moved between layers on every edge (west 95 on M4 and 51 on
M6, for example, against 87 and 59), and the obstructions still reach
23 nm past the north and south edges. The Gray report gives 64 buses with
the longest bit at 157.0 ps and the widest spread at 29.4 ps, and the clock
report passes at the slow corner with 547.8 ps of insertion and 46.9 ps of
skew across a boundary. Idle power still misses, a little below the
routed build of bf24819 (33.7% and 18.2%):

.. code-block:: text

   idle 7.232 mW, workload 22.088 mW: idle is 32.7% of full load (limit 15%)
   idle 9.536 mW, workload 53.594 mW: idle is 17.8% of full load (limit 15%)
   share trees          3.837 mW   7.16% of full load  share  6.00%  FAIL
   share registers      3.476 mW   6.49% of full load  share  4.00%  FAIL

In the release build, the scan inputs' hold in the top's ``shift`` views
fails its check and idle power misses its target. As before, the typical
views are not compared, the SPEFs are copied as the flow wrote them, and
the obstructions are compared only at the outline. The views also give
``core_clk`` a ``minimum_period`` of 835.8 ps at the slow corner, longer
than the 831.6 ps period, which the check does not compare with flat
timing.

Top's views from flat timing
----------------------------

We read the failing path on both sides, on a copy of the release build of
d540351. From ``scan_in[30]`` the data runs through the port buffer and
fourteen buffers of the top to ``u_port_7/scan_in[2]``. The last of them,
``rebuffer23763`` (BUFx5), drives the partition's pin, and behind the pin
the partition has 2.63 kohm and 15.6 fF of wire to its hold buffer
``hold2165``. The partition's view gives that pin 16.13 fF and no
resistance, so in the session that wrote the top's views the BUFx5 saw the
whole capacitance at its output. Flat timing sees the wire's resistance
shield part of it. The partition's hold arc then took the slew at its pin
(46.6 ps), where flat timing has 76.0 ps at the hold buffer. At the slow
corner:

=====================================  ==========  ==========
Hold path of ``scan_in[30]``           Flat        View
=====================================  ==========  ==========
``rebuffer23763`` delay                46.9 ps     53.2 ps
its output slew                        51.6 ps     46.2 ps
earliest input at the port             -180.9 ps   -188.0 ps
=====================================  ==========  ==========

The buffer alone makes 6.3 ps of the 7.1 ps, and the wire and the arc's
slew the rest. ``scan_in[14]`` reaches ``u_port_3/scan_in[2]`` through the
same kind of chain, and every instance has the same wire behind that pin.
A Liberty pin has no resistance, so a smaller pin capacitance would suit
one driver only.

The top's Liberty views are now written from flat timing of both levels
(``flow/bassoon_tcb/views.tcl``), loaded as the view check's flat side
loads them: both netlists, the top's SPEF and the partition's SPEF in each
of the eight instances, and the partition's own exceptions inside each
instance. Each session holds one mode and one corner, with the
constraints without ``set_driving_cell``. The abstract comes from the
top's database in a session of its own and is the same file as before. The
partition's views no longer take part in the top's.

We ran ``make view-timing-bassoon_tcb``, ``make view-timing-tcb_port`` and
``make test-handoff-checks`` on the copy, with ``PORT_RESULTS``,
``TOP_RESULTS`` and ``TOP_VIEWS`` naming its results, because the
partition's flow inputs on main have changed since d540351. Both view
checks pass, and every check still fails on its bad input. Largest error
of each group of the top over both corners, in ps:

=========  ==============================  ======  ==================  ============
Mode       Group                           Ports   Before              After
=========  ==============================  ======  ==================  ============
``shift``  inputs                          1,128   7.1 kinder, FAIL    0.0
``shift``  outputs                         339     1.9 harsher         1.2 harsher
``func``   lanes                           1,056   0.1 harsher         0.0
``func``   histogram                       269     0.9 harsher         0.9 harsher
``func``   configuration out               34      0.9 harsher         0.9 harsher
``func``   scan outputs                    36      1.6 harsher         1.2 harsher
``func``   configuration in, timing        36      0.0                 0.0
=========  ==============================  ======  ==================  ============

.. code-block:: text

   inputs               1128  slow  earliest input       407.9      407.9        59.0        59.0        0.0        0.0  PASS
   inputs               1128  slow  latest input        4493.1     4493.1      1948.2      1948.2        0.0        0.0  PASS
   view timing bassoon_tcb shift: 11736 figures of each side compared, within 10 ps in setup and 5 ps in hold

The shift views' scan input arcs moved by up to 8.2 ps, and the clock tree
paths and the ``minimum_period`` of ``core_clk`` and ``scan_clk`` stay
within 0.1 ps. The functional views now also give each ``rx_clk_N`` a
``minimum_period``, since the lane registers are in the design that the
model is written from.

The timer writes no ``pg_pin`` groups and no ``voltage_map`` for the flat
netlists, which carry no supply ports. Linking the netlists in the database
with LEF gave both back, but the partition's functional exceptions then
found none of their pins, so that was not kept ("Tools of the flow", notes
on the tools). ``scripts/lib_supplies.py`` now adds the ``VDD`` and ``VSS``
pins and the voltage map to each view after it is written, as the views
from the database had them, and stops on a view that has them already or
has no single cell to put them in. The six
sessions take 4 to 5 min where the old ones took about 1 min. The typical
views are still not compared.

``make handoff`` on the same copy rewrote the views, and its checks of the
views, both abstracts and the merge passed, as did the Gray report (same
figures as the release build) and the clock report. It was stopped in the
testbench's gate-level runs for the power reports, which it began again,
so the power reports and the manifest were not rewritten with this change.

Release run of d73007c
----------------------

``make handoff`` beside the release run of d73007c wrote every view from
that run's layouts, with the top's Liberty views from flat timing and their
supply pins added. Every check of the views passes:

.. code-block:: text

   view timing tcb_port: PASS
   lef pins tcb_port: PASS, 276 pins and the outline agree
   view timing bassoon_tcb: PASS
   lef pins bassoon_tcb: PASS, 1505 pins and the outline agree
   gds merge: PASS, 8 partition instances in build/handoff/gds/bassoon_tcb.gds
   gray_report_bassoon_tcb: gray report: PASS
   clock_report_bassoon_tcb: clock report: FAIL, 1 figures over their limits at the slow corner
   idle_power_tcb_port: idle power: FAIL
   idle_power_bassoon_tcb: idle power: FAIL
   handoff: 36 files in build/handoff, listed in MANIFEST.txt

The clock report's miss is the RAMs' clock latency (625.2 ps from the top's
root against 595 ps, ``runs/top_eco_timing.rst``), and idle power is 17.6%
of full load for the block and 32.7% for a partition. The slow functional
view's ``minimum_period`` of ``core_clk`` is now 827.5 ps, within the period.

Release run of 5cbabc5
----------------------

``make handoff`` beside the release run of 5cbabc5 (release 1.2) wrote
every view from that run's layouts. Every check of the views passes, and
the top's clock report now passes too:

.. code-block:: text

   view timing tcb_port: PASS
   lef pins tcb_port: PASS, 276 pins and the outline agree
   view timing bassoon_tcb: PASS
   lef pins bassoon_tcb: PASS, 1505 pins and the outline agree
   gds merge: PASS, 8 partition instances in build/handoff/gds/bassoon_tcb.gds
   gray_report_bassoon_tcb: gray report: PASS
   clock_report_bassoon_tcb: clock report: PASS at the slow corner
   idle_power_tcb_port: idle power: FAIL
   idle_power_bassoon_tcb: idle power: FAIL
   handoff: 36 files in build/handoff, listed in MANIFEST.txt

With the RAM clock buffers sized in the ECO, ``core_clk`` reaches the
latest RAM clock pin 565.3 ps after an ideal edge at the block's pin in the
slow functional view (623.8 ps in release 1.1), and ``scan_clk`` its latest
register 565.6 ps after its pin in the slow shift view (624.0 ps). The slow
functional view's ``minimum_period`` of ``core_clk`` stays at 827.5 ps.
Idle power is 17.6% of full load for the block and 32.7% for the
partitions, as in the release run itself.

Top hold repair: clock-gate nets on the global routes
=====================================================

The flow change of this record (the global route's estimates from the
extraction rules) was built on a trial branch that this repository does
not hold, and is not in main or in release 1.1. The record is kept here
with its trials, whose commits (0e2d26f among them) are named only as the
builds' labels.

The routed top of release 1.0 (d540351) carries 11,768 hold cells among
about 75,000 instances. The tree stage's repair put in 5,323 of them and
the global route's repair 6,450, and that second table shows hold met
(+7.3 ps, no negative slack) from its tenth row on, while 4,260 more
buffers went in. One of the two setup misses of the own flat timing check
lies on such a path. The stream bit ``u_port_1/cell_data[30]`` reaches the slot
registers of queue 3 through nine BUFx2 of the global route and one HB2xp67
of the tree stage, 314 ps at the slow corner, yet flat timing of the
routed top meets hold there by 126.1 ps at the fast corner. The nine cells
of the global route give 105.4 ps of that, so the path would meet hold by
20.6 ps without them, well over the repair's 5 ps margin.

Cause
-----

We loaded the tree stage's database of that build and ran the global route
stage up to its timing repair, then timed the hold paths of the stream in
each scene. The fast-corner path before the repair, against the routed
top:

.. code-block:: text

   global route estimate           128.12 ^ u_port_1/core_clk (tcb_port)
                                   369.60 ^ u_cell_xbar.g_queue[3].u_queue.g_slot[6].stored_cell[6]$_DFF_P_/CLK
                                   -17.81   slack (VIOLATED)
   routed, extracted               106.17 ^ u_port_1/core_clk (tcb_port)
                                   306.41 ^ u_cell_xbar.g_queue[3].u_queue.g_slot[6].stored_cell[6]$_DFF_P_/CLK

The launch side reaches the partition 22 ps late in the estimate, and the
capture side reaches the queue register 63 ps late. The data path agrees
within a few picoseconds. Only ``func`` times the path (the functional
view has no ``scan_clk`` arcs), and the slow corner has 292 ps to spare.
The queue's clock passes the control gate and the slot gate, and the
nets that feed those gates carry the error:

.. code-block:: text

   net                      estimate at global route        routed, extracted
   clknet_leaf_1__10148_    wire 33.7 fF, 25.4 ps to gate   wire 22.9 fF, 9.3 ps
   clknet_0__10345_         wire 14.2 fF                    wire 10.5 fF

The global router counts a net that ends on a clock gate as a leaf net, so
the clock layer range (M4 to M7) doesn't hold for it, and it ran
``clknet_leaf_1__10148_`` over 110 um of M2 and 40 um of M3. The detailed
router put the same net on M6 (121 um) and M7 (23 um). The estimate prices
the global routes, so every register behind the queues' gates came late.
The tree stage estimates clock wires from placement, and its skew between
the partition pin and the queue register was 172.4 ps, against 172.3 ps on
the routed top and 227.0 ps at global route. Calling
``set_routing_layers -clock M4-M7`` again before the route changed
nothing.

Fix
---

The top's global route stage now estimates its wires from the kit's
extraction rules, the same file that the post-route extraction reads,
before both modes are loaded (``flow/bassoon_tcb/pre_global_route.tcl``,
through the router's own command in the tools' hook). On the same
database the stage's clock arrivals then fall within 3 ps of the routed
top (275.6 against 278.5 ps at the queue register, 105.5 against 106.2 ps
at the partition pin), and the stream path meets hold by 25.1 ps. The
endpoints under the 5 ps margin at the fast corner fell from 1,807 to 30,
with none missing.

Trial build
-----------

Both builds are of 3550105 with four threads. The before column is main
as it stands, the after column adds the change of this record. The trial
was built with a wording of the hook's comment that differs from the one
committed, and the commands are the same.

==========================================  =================  =================
Figure                                      before             after
==========================================  =================  =================
hold cells in the routed top                11,400             10,981
tree stage: hold ends, cells inserted       4,088, 6,297       4,320, 6,312
global route: hold ends, cells inserted     2,049, 5,118       330, 4,682
global route: cells inserted until met      2,033              1,191
hold cells on paths with 100 ps or more     4,168              28
flow's final report, setup                  -56.6 ps           +8.4 ps
flow's final report, hold                   -8.6 ps            +7.5 ps
sign-off slack, setup                       -53.9 ps (FAIL)    +23.4 ps (PASS)
sign-off slack, hold                        -9.4 ps (FAIL)     +7.5 ps (PASS)
own flat timing, func slow setup            -56.6 ps, 55 ends  +8.4 ps
own flat timing, func slow hold             -8.6 ps, 1 end     +21.9 ps
own flat timing, func fast hold             -7.1 ps, 3 ends    -11.0 ps, 41 ends
own flat timing, shift slow hold            -8.6 ps, 1 end     +21.9 ps
own flat timing, shift fast hold            -17.6 ps, 45 ends  +7.1 ps
standard-cell area                          9,415.0 um2        9,098.1 um2
==========================================  =================  =================

The flow's rows, and this run's two rows in the table of runs, come from
the final report of the flow, not from ``make report-final-bassoon_tcb``.
The sign-off rows are ``signoff run signoff/bassoon_tcb.toml --only slack``
(36 of 36 items pass after, 29 of 36 before). The hold cells' slack is the
worst hold slack at each cell's output, over both modes and corners, on the
final database and SPEF with the partition's views.

Open items
----------

The own flat timing check still fails after the change, now on hold. The
41 ends are top registers behind input ports (``bx_strobe`` to
``u_bx_timing.strobe``, -11.0 ps, and the ``cfg_req`` inputs). Flat timing
takes the mean clock arrival of these ports from every register, the
partitions' among them, which sit about 60 ps earlier than the top's deep
branches at the fast corner. The flow and sign-off count only the top's
registers and pass. Before the change, flat hold at the fast corner missed
at three other ends (``rst`` among them, by 1.9 ps).

The hold cell count fell by 4% only. Of the 10,981 cells, the tree stage
put in 6,312 and the global route 4,682, and 3,491 of these went in after
every end met the margin. That is the repair padding ends that already
meet it. On the release database with the new estimates, the global route
repair put in 3,289 hold buffers for its 61 missing ends, and 71 with the
padding off (an option of the router's own, tried in a session of its own
and not in the flow). Most of the tree stage's cells now lie on paths with
25 to 100 ps of routed slack, since placement estimates leave out the data
wires that routing adds. Neither is changed here.

Repeated builds differ: the tree stage, which the change doesn't touch,
found 4,320 ends after against 4,088 before, and main read -56.6 ps of
setup where the release build of nearly the same settings read -4.2 ps.
One build of each was made, so part of the setup gain may be layout
spread. Only the slack group of sign-off was run, and the partition is
untouched.

Trial on main
-------------

Main has since moved the top's ECO onto the routed extraction and keeps
the ``core_clk`` inputs' hold against an edge 30 ps early
(``PORT_HOLD_SHIFT``), as the run record "Top ECO on the routed
extraction" describes. The trial branch, merged with main (0e2d26f), was
built at both levels from scratch with four threads. For a fair comparison
main itself (d73007c) was built the same way in a folder of its own. Its
ECO log, sign-off slack and flat timing came out exactly as in the
eight-thread trial of that record. Both builds give the same partition
(equal DEF and SPEF) and the same tree stage, so the columns differ from
the global route on.

==========================================  =====================  =====================
Figure                                      main, d73007c          merged, 0e2d26f
==========================================  =====================  =====================
hold cells in the routed top                13,182                 10,606
tree stage: hold ends, cells inserted       4,312, 6,334           4,312, 6,334
global route: hold ends, cells inserted     2,704, 6,856           94, 4,277
global route: cells inserted until met      not met (-16.7 ps)     1,017
hold cells on paths with 100 ps or more     5,147                  23
global route overflow (tracks)              2,062                  706
ECO's closing setup, hold                   +3.9, +5.3 ps          +13.3, -10.0 ps
flow's final report, setup, hold            +3.9, +5.3 ps          +2.1, +1.1 ps
sign-off slack, setup, hold                 +12.6, +6.3 ps (PASS)  +10.7, +7.7 ps (PASS)
sign-off electrical                         13 of 13 (PASS)        13 of 13 (PASS)
own flat timing, func slow setup            +4.1 ps                +13.5 ps
own flat timing, func fast hold             +5.3 ps                -4.1 ps, 2 ends (FAIL)
own flat timing, shift fast hold            +5.3 ps                +7.1 ps
own layout figures                          PASS                   PASS
SLVT share of the top's own cells           23.5%                  23.5%
standard-cell area                          9,622.8 um2            9,108.0 um2
==========================================  =====================  =====================

The figures are taken as in the first trial. The ECO and the flow's
final report both judge the ``core_clk`` inputs' hold against the shifted
edge. The ECO's hold figure also covers shift mode, and we did not look up
which end gave its -10.0 ps. On main the global route's first hold repair
never met its margin, because the ``rst`` ends behind the shifted edge
stayed at -16.7 ps, and the router ran three more rounds of setup and hold
repair.
The ECO of the merged build:

.. code-block:: text

   ECO: setup 11.6 ps, SLVT 25.8% of the cells
   ECO: round 1, 1693 cells to LVT, 0 back, setup 11.6 ps, SLVT 23.5%
   ECO: 13 cells to SLVT on the paths under 12 ps, 1 back for hold, setup 13.3 ps, hold -12.0 ps
   ECO: 8 cells slower on the paths under 5 ps of hold, 0 back for setup, setup 13.3 ps, hold -9.9 ps
   ECO: 2 cells slower on the paths under 5 ps of hold, 1 back for setup, setup 13.3 ps, hold -10.0 ps
   ECO: 1 cells slower on the paths under 5 ps of hold, 1 back for setup, setup 13.3 ps, hold -10.0 ps
   ECO: setup 13.3 ps (was 11.6), hold -10.0 ps, SLVT 23.5% (was 25.8%)

The combination removes 2,576 hold cells (20%), nearly all of the padding
on paths with 100 ps or more of routed slack, and 515 um2 of cell area. It
gains setup in flat timing and keeps sign-off's slack check passing. It
fails the own flat timing check on hold, where main passes:

.. code-block:: text

   Startpoint: rst (input port clocked by core_clk)
   Endpoint: u_cfg_hub.reset_spread[2]$_SDFF_PP1_
     257.9   input external delay (flat reference, fast corner)
     326.4   data arrival time
     330.5   data required time
      -4.1   slack (VIOLATED)

``u_cfg_hub.reset_spread[1]`` misses by 3.5 ps on the same input. The
repairs' session holds ``reset_spread[2]`` and ``reset_spread[1]`` at +1.6
and +2.2 ps against the shifted edge, whose reference arrival is 293.6 ps before the shift. Flat
timing puts the reference at 257.9 ps, 35.7 ps earlier, where main has a
gap of 25.6 ps (292.6 against 267.0 ps). The difference lies in the
partitions. The merged top brings ``core_clk`` to the partition pins 7 to
12 ps earlier at the fast corner (115.4 to 117.1 ps, against 123.7 to
128.2 ps on main), and the partitions' registers set most of the flat
mean. The 30 ps shift then no longer covers the gap. On main the global
route's repair had put four more hold cells on this path, which left it
at +19.9 ps flat.

So the combination is better in hold cells, area and routing overflow,
and equal at sign-off, but it does not close the top as it stands,
because the own flat timing check fails by 4.1 ps at two ``rst`` ends. We
have not found why the partition pins come earlier.

We then built the merged commit once more with ``PORT_HOLD_SHIFT`` at
40 ps, the measured gap and 5 ps more. That setting was changed for the
trial only and is not committed. The top got 10,276 hold cells and still
passed sign-off's slack check (+7.8 / +7.4 ps), but flat hold at the fast
corner missed by 4.7 ps at three ``rst`` ends (``reset_spread[1]`` to
``[3]``), and the flow's final report read -15.5 ps at
``reset_spread[2]`` against the 40 ps edge. The flat reference came to
260.4 ps in that build, so the gap had moved again. A larger fixed shift
did not close these ends in this trial.

Only the slack and electrical groups of sign-off were run on the top,
and nothing on the partition. One build of each commit was made, and the
layout figures were not run on the 40 ps trial.

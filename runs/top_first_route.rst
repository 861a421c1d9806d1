Top, first route and sign-off run
=================================

We took ``bassoon_tcb`` from placement to a routed database and a GDS with
its eight partitions merged, and ran the whole sign-off on it. Each build
used a clean export of HEAD with the top's flow of the named commit, in
its own build folder, with the partition built in the same folder, and
``make gds-bassoon_tcb report-final-bassoon_tcb picture-final-bassoon_tcb``
on 6 to 8 threads. The partition's views come from its final extraction
and the RAMs have a typical view only, so every top figure below is an
estimate. The picture, ``bassoon_tcb_routed.png``, shows the fourth build.

=========  ===================  ==========================================
Build      Top's flow, HEAD     What changed
=========  ===================  ==========================================
first      69d24ca, 69d24ca     first route
second     e240287, 067b90e     RAM clocks off gated branches, strips kept
                                free of band cells, newer RTL of both levels
third      c70beb7, 067b90e     histogram output registers at the east end
fourth     44482e2, 067b90e     the core's M6 straps over the RAMs
=========  ===================  ==========================================

The first build went through the whole sign-off. Its equivalence check
found the RAM clock fault, and the second build fixes it. Sign-off's
timing, equivalence and RTL checks ran on the later builds.

Floorplan, ports and scan
-------------------------

Each partition row now stands 4.32 um in from its die edge. The strip
holds eight rows for the lane port buffers, a 2 um halo clear of the
partitions, and the band keeps 55.6 um. Every signal port but the clock
roots gets a buffer at its pin, 1,501 in all, and ``scan_clk`` gets its
own with the test ports' trees. The top stitches its own flops into
chains 32 to 35:

.. code-block:: text

   Outline: die 424.008 x 212.220 um, port buffer strips 4.320 um, band 55.620 um
   Scan stitch: chain 32 has 1993 flops in 1 domain groups, ends on u_hist_out.g_bank\[5\].output_word_inverted\[7\]$_DFF_P_
   Scan stitch: chain 35 has 1993 flops in 1 domain groups, ends on u_cell_xbar.g_queue\[14\].u_queue.g_slot\[2\].stored_cell\[13\]$_DFF_P_

``make check-flow-bassoon_tcb`` and ``make check-floorplan-bassoon_tcb``
pass on the third and fourth builds, the second with the top's own targets (outline
2:1 at 1.998, channels under 12 um, the RAMs facing their bank pipelines,
all 36 chains in place). ``make test-checks-bassoon_tcb`` shows the
floorplan check failing on a bad top.

In the first build the global placer spread crossbar cells from the
crowded middle of the band into the free strip rows, over 70 um away
across a partition, and 60 nets ran from the strips to the band. Soft
blockages over the strips and port buffers made after global placement
cured that in the second build.

Clock tree
----------

The partitions' ``core_clk`` pins hang on the top's tree straight from
the port, and the top's registers and RAMs sit behind the top's clock mux.
With the routed partition's view, whose clock tree paths give 225 ps
inside the partition, the tree builder balances the two sides by itself:

.. code-block:: text

   RAM clocks: 64 clock pins on 32 buffers beside the register tree
   Clock delay: partition registers at 548.6 ps (224.7 ps inside), top registers at 567.3 ps
   Clock delay: 0 cells, partition registers at 548.6 ps, top registers at 567.3 ps

So the partitions' registers see the edge within the 595 ps limit, and the
top's own registers 19 ps after their mean. The post-tree hook would add
delay cells where the tree left the top's register branch early, which it
did not in any build. At the final database the partition pins see the
edge after about 290 ps and the top's registers after 514 ps on average.

The RAM clock pins are taken off the net while the tree is built. In the
first build they then joined the nearest leaf of their bank's register
tree. Each pin takes 25 fF, as much as sixty flops, so the leaves that
took two of them slowed to a slew of 171 ps and put banks 9 and 11 about
250 ps behind the other registers once routed:

.. code-block:: text

   17   62.3  171.6   85.2  701.3 ^ clkbuf_leaf_190__10449_/Y (BUFx6f_ASAP7_75t_R)

Each RAM then got a buffer of its own beside the leaf. Sign-off's
equivalence check on the first build found the next fault: a leaf whose
register is clocked by a buffer may still sit behind a clock gate, and 50
of the 64 RAM clock pins had landed on gated branches. The twin buffers
now go only beside leaves whose chain reaches the mux without a gate. All
32 do in the second build, whose equivalence and RTL checks pass.

Route
-----

Global routing ended over its reserve on about a thousand gcell edges,
with no edge short of real tracks, and the detailed route had no marker:

.. code-block:: text

   [INFO GRT-9010] 1030 gcell edges exceed the adjusted capacity by 1096 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (189.2, 93.5) (191.5, 95.8) um: 110% of what detailed routing can fill; 0.8% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The crowded part is the middle of the band, where the crossbar's slot
wires meet.

=======================================  ==============  ==============  ==============  ==============
Figure                                   First build     Second build    Third build     Fourth build
=======================================  ==============  ==============  ==============  ==============
setup, ``core_clk``, func, slow (ps)     -47.4           -81.4           -18.1           -14.9
TNS (ps), failing endpoints              -3,872.1, 233   -3,888.2, 184   -251.1, 30      -120.1, 17
hold, func and shift                     met in func     met             met             met
setup, ``scan_clk``, shift (ps)          not measured    +2,309.9        +2,168.5        +2,125.8
global route over reserve (tracks)       1,244           520             1,096           397
detailed route markers                   0               0               0               0
cells                                    72,309          66,685          67,344          67,593
hold cells among them                    10,264          7,684           7,845           8,556
cell area (um2)                          8,992.9         8,724.7         8,737.1         8,638.9
SLVT share                               27.4%           25.3%           27.9%           26.2%
=======================================  ==============  ==============  ==============  ==============

The figures are those of the flow's own extraction, and those of the first
build come from a session of our own in func alone. Sign-off's extraction
gave the four builds -37.2, -70.5, -15.2 and -5.3 ps.

The output registers of the histogram
-------------------------------------

In the first two builds ``hist_data`` missed its 375 ps output budget by
up to 78 ps. The placer pulled each slice's last register stage toward
its bank, as far as the middle of the die:

.. code-block:: text

   u_hist_out.output_show[5]$_DFF_P_ at 185490 90180
     94.3  619.0 ^ u_hist_out.output_show[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...   (a mask gate and 14 buffers to the east edge)
      0.8  983.9 v hist_data[91] (out)

The third build puts the 285 registers that launch the ``hist`` ports in
a region of the band's east 20 um, next to their pins, and every
``hist`` output then meets.

``scan_out``
------------

The partitions' chains now end on ``core_clk`` registers, so ``scan_out``
in func is timed on ``core_clk`` with the constraints' output delay of a
tenth of the period. It meets without a change to the constraints, with
14.7 ps to spare in the second build on ``scan_out[30]``, whose chain
ends in ``u_port_7`` at the far east end.

What still misses setup
-----------------------

The partitions' cell streams reach the queues' ``shown_moved`` and
``shown_eligible`` registers through about 590 ps of top logic, 19
stages, where the partition's budget leaves the top 60% of the period
(499 ps):

.. code-block:: text

   0.4639    0.7416 v u_port_0/cell_bx_parity[1] (tcb_port)
   ...
   0.0073    1.3297 v _64652_/Y (INVx1_ASAP7_75t_SL)
                                        -0.0372   slack (VIOLATED)

This is logic depth in ``xbar_queue``, which the layout can't take out.
From the third build on it is the only class that fails, in the fourth
three ends by up to 5.3 ps at sign-off.

Hold on the lane inputs
-----------------------

The partition's views ask for about 80 ps of hold at each lane pin at
the fast corner, because the partition times its lane inputs from the
mean arrival of its own lane registers. The top's lane inputs have a
minimum delay of zero at the port, and the top has no register on a lane
clock, so its hold repair pads every lane bit: 4,435 hold cells in the
strips in the second build, more than half of the top's hold cells. The
lane setup paths keep over 1.4 ns of slack through the views, but at the
slow corner a lane word now reaches its partition pin 1,685 ps after the
port's edge, about 60 ps later than the 1.35 ns that the partition's own
budget allows from its lane registers' mean arrival (about 270 ps after
the port's edge):

.. code-block:: text

   1250.0 1250.0 v input external delay
     51.1 1312.2 v port_buffer_lane_data_0_1317522/Y (BUFx4_ASAP7_75t_R)
    117.4 1429.6 v hold27681/Y (HB4xp67_ASAP7_75t_R)
    ...
      0.2 1685.0 v u_port_0/lane_data_0[13] (tcb_port)

What sign-off found
-------------------

The whole run on the first build
(``signoff run signoff/bassoon_tcb.toml -j 4 --out build/signoff_top_full``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 75 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  crossings    2 of 2 items passed, 643 s
   PASS  lvs          7 of 7 items passed, 1261 s
   PASS  electrical   13 of 13 items passed, 1474 s
   FAIL  slack        34 of 36 items passed, 1478 s
           fail setup/func/SS: -0.037204 ns (at least 0), u_port_0/cell_bx_parity[1] to u_cell_xbar.g_queue[1].u_queue.shown_eligible[1]$_DFF_P_/D; 85 of 18339 endpoints miss, by 0.9499 ns in all
           fail output_setup/func/SS: -0.018576 ns (at least 0), u_hist_out.output_show[4]$_DFF_P_/QN to hist_data[72]; 18 of 339 endpoints miss, by 0.0933 ns in all
   FAIL  equiv        5 of 6 items passed, 1527 s
           fail macros: 50 of 4864 macro inputs differ from the synthesised netlist: g_bank[9].u_hist_bank.g_ram[1].u_ram.u_macro/rclk, ...
   FAIL  bench        40 of 43 items passed, 2072 s
   FAIL  rtl          4 of 6 items passed, 3119 s
   PASS  routing      5 of 5 items passed, 3626 s
   PASS  macros       11 of 11 items passed, 3626 s
   ERROR mutants      0 of 1 items passed, 3954 s
   FAIL  gatesim      0 of 12 items passed, 4833 s
   ERROR power        0 of 1 items passed, 2606 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: BENCH ERROR histogram of BX 2469 (R = 3450) differs from the model
   ERROR clocks       0 of 1 items passed, 5374 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  drc          3 of 3 items passed, 8861 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tcb_port: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bassoon_tcb (not signed off): 14 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, power, ir, slack, clocks, sdc, constrained, exceptions, levels, record

The run took 2.5 hours on a busy machine, drc alone 1.5 of them. Also
passed: size, structure, design, parasitics, corners. The goals passed
with 288 cells binned per BX and a latency of 76 cycles.

The port buffers pass the electrical check, and drc passes on the 190
windows that it draws. Equiv and rtl fail on the RAM clocks above, and
rtl's undecided registers (the drop counts) follow from them, as does,
we take it, the workload's wrong histogram on the final netlist, which
stopped power and ir. The bench, coverage, mutant and gate-level runs
fail on the RTL of 69d24ca, which the layout does not touch: the skew run
reads one frame more than the model expects, the resets run meets the
hub's unanswered read, and every gate-level run stops on the partition's
``read_gray_step`` assertion. Later commits of the RTL and the bench
address these, and the top has not been judged on them. The timing audit
behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ran past
its time-out, so the top's configuration now gives sign-off a patience
of 6. Levels wants a whole run of the partition on the GDS that the top's
build merges, and record a run made with ``--record``; neither was made
in the top's build folder.

On the second build, ``--only equiv,rtl`` passed both, and
``--only slack,electrical,clocks`` passed electrical and failed slack by
70.5 ps (44 ends) and 36.2 ps at the ``hist`` outputs (17 ends). On the
third build, ``--only slack,electrical`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1045 s
   FAIL  slack        35 of 36 items passed, 1046 s
           fail setup/func/SS: -0.01523 ns (at least 0), u_port_6/cell_valid[0] to u_cell_xbar.g_queue[12].u_queue.shown_moved[3]$_DFF_P_/D; 19 of 18454 endpoints miss, by 0.1205 ns in all
   figures: period_ns=0.8316 setup_slack_ns=-0.01523 hold_slack_ns=0.006781

On the third build, ``--only power,ir`` passed power, whose workload now
runs right on the final netlist, and failed ir:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1327 s
           fail drop/VDD: 22.482 % (at most 2), 157 mV at g_bank[3].u_hist_bank.g_ram[0].u_ram.u_macro (83.824, 105.744)
           fail drop/VSS: 16.269 % (at most 2), 114 mV at g_bank[1].u_hist_bank.g_ram[1].u_ram.u_macro (51.424, 104.976)

The RAM grid's M6 straps end within each RAM, short of both its edges,
and meet no M7 strap. Over bank 3's RAM 0 (x = 80.8 to 86.9 um) they run
from x = 82.9 to 86.0 um, while the nearest M7 straps of VDD stand at
79.0 and 87.6 um, so no V6 cut joins them and the RAM draws its 2.1 mA
through a long way round. A wider RAM grid is not the cure, since its
halo may not reach the bank channel's rows (PDN-0008 beyond 2 um).

The RAM grid's M6 straps also shut the core's M6 out of each RAM's area.
The fourth build drops them, so that the core's M6 straps cross every RAM
and meet its M5 straps, and M7 meets the core's M6 along the whole band.
The drop falls by a factor of five, still over the top's share:

.. code-block:: text

   PASS  power        35 of 35 items passed, 1165 s
   FAIL  slack        35 of 36 items passed, 1171 s
           fail setup/func/SS: -0.005346 ns (at least 0), u_port_2/cell_bx_parity[1] to u_cell_xbar.g_queue[5].u_queue.shown_moved[3]$_DFF_P_/D; 3 of 18454 endpoints miss, by 0.01327 ns in all
   FAIL  ir           0 of 2 items passed, 1483 s
           fail drop/VDD: 3.705 % (at most 2), 25.9 mV at g_bank[1].u_hist_bank.g_ram[0].u_ram.u_macro (31.336, 105.744)
           fail drop/VSS: 4.9544 % (at most 2), 34.7 mV at g_bank[1].u_hist_bank.g_ram[0].u_ram.u_macro (31.336, 104.976)
   figures: power_mw=271.46 period_ns=0.8316 setup_slack_ns=-0.005346 hold_slack_ns=0.008567

Each RAM now meets two M6 straps of each net, at the core's pitch of
8.64 um. The specification's grid table puts M6 at 4.32 um over the RAM
row, which the grid does not have yet, and sign-off counts 271 mW in all,
twice the 138 mW that the grid was sized for.

What failed or was not checked
------------------------------

- Setup misses in func by 5.3 ps at 3 queue registers by sign-off's
  extraction (14.9 ps at 17 by the flow's), logic that the layout can't
  shorten.
- The lane hold padding and the lane budget are open between the levels.
- The static drop at the RAMs, 3.7% on VDD and 5.0% on VSS against 2%,
  with the core's M6 at its own pitch over the RAM row.
- Clocks, sdc, constrained and exceptions have not passed on any build.
- SLVT cells are 26.2% of the top's cells after the repairs, over the
  specification's 25%.
- The partitions are timed by their views, not flat.

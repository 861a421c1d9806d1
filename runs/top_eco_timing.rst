Top ECO on the routed extraction
================================

Release 1.0 missed the own flat timing check by 4.2 ps of setup at two
stream-to-queue endpoints, while the top's ECO had reported +8.6 ps on its
own extraction and sign-off passed by +0.2 ps. These runs find why the ECO
and the final figures disagreed, and what flat timing showed once they
agreed. Every trial ran at eight threads on the commit named in its row,
with the partition's fix for the ``scan_en`` slew merged.

The ECO timed on placement estimates
------------------------------------

The ECO (``flow/bassoon_tcb/eco.tcl``) extracts the routed top and then
swaps thresholds by slack. The router's extraction reaches the timer only
when it is written as a SPEF and read back, so the swaps were judged on the
placement estimates that ``flow/common/modes.tcl`` leaves in the session.
On the release layout the two differ by 12.7 ps at the worst endpoint:

.. code-block:: text

   routed release database, the ECO's session, its own extraction:
     u_cell_xbar.g_queue[12].u_queue.shown_moved[2]/D            8.57 (MET)
   same database with the final SPEF:
     u_cell_xbar.g_queue[3].u_queue.g_slot[5].stored_cell[6]/D  -4.16 (VIOLATED)

The worst path of the second list carries ten hold buffers that the flat
design shows no need for at the end (126 ps of hold slack through them),
and it was never among the ECO's candidates. The ECO now writes its
extraction and reads it back before the first swap.

Flat hold at the top's inputs
-----------------------------

With the ECO on the true extraction, setup passed in flat timing, but hold
at the fast corner failed at 36 ends of ``rst`` and the configuration
inputs, by up to 17.1 ps. The constraints count the input delays from the
mean clock arrival of the registers that a session sees. With the
partitions as views, that mean leaves out their registers, and the
partitions' shorter trees bring the block's mean 24.8 ps earlier at the
fast corner (reference arrival 285.4 ps with views, 260.6 ps flat). The
same path read 7.7 ps of hold slack in the flow and -17.1 ps flat. The
repairs now keep the ``core_clk`` inputs' hold against an edge 30 ps
earlier than the views' reference (``PORT_HOLD_SHIFT``, the measured 24.8 ps
and 5 ps more). Sign-off's budgets stay as the constraints set them.

The next trial showed three RAM read-address ends 3.0 ps short of hold,
in flat timing and in the ECO alike. The repairs had met hold on
global-route parasitics. The ECO now also mends hold misses on the routed
extraction by giving the cells on each short path the next slower
threshold, and takes a swap back if it leaves setup through the cell under
the margin. Its flavor swaps had counted a cell whose flavor did not
match the swap as swapped; they no longer do, so the counts below are
real swaps.

Results
-------

==============================  ========  ========  ==============  =============  ===========
Trial                           ECO       Final     Sign-off        Flat setup     Flat hold
==============================  ========  ========  ==============  =============  ===========
release, d540351 (14 threads)   +8.6      -4.2      +0.2 / +6.6     -4.2           +0.5
ECO on the extraction, 97cf22e  +9.2      +9.2      +22.4 / +4.6    +9.4           -17.1
inputs' hold shift              +3.9      +3.9      +12.6 / -1.8    +4.1           -3.0
ECO hold mending, ef660a4       +3.9      +3.9      +12.6 / +6.3    +4.1           +5.3
==============================  ========  ========  ==============  =============  ===========

ECO and Final give the top's worst setup slack in ps (the ECO's closing
figure and the flow's final report on its SPEF), Sign-off gives setup and
hold from sign-off's slack check, and the flat columns the worst of
``core_clk`` in func at the slow corner (setup) and of both modes at the
fast corner (hold). The ECO's log of the last trial:

.. code-block:: text

   ECO: setup -4.7 ps, SLVT 33.6% of the cells
   ECO: round 1, 7703 cells to LVT, 0 back, setup -4.7 ps, SLVT 23.5%
   ECO: 28 cells to SLVT on the paths under 12 ps, 0 back for hold, setup 3.9 ps, hold -3.0 ps
   ECO: 0 cells to SLVT on the paths under 12 ps, 0 back for hold, setup 3.9 ps, hold -3.0 ps
   ECO: 5 cells slower on the paths under 5 ps of hold, 0 back for setup, setup 3.9 ps, hold 5.3 ps
   ECO: setup 3.9 ps (was -4.7), hold 5.3 ps, SLVT 23.5% (was 33.6%)

The shift of the inputs' hold reference costs setup: the ECO ends 5.3 ps
lower than in the trial before it. The ECO stops at +3.9 ps, under its
12 ps margin, because the paths left under the margin have no cell that a
faster flavor would speed up.

On the last trial the partition's sign-off electrical and slack checks
pass (13 of 13 and 30 of 30, setup +20.3 ps, hold +6.7 ps), as do the top's
(electrical 13 of 13, slack 36 of 36), and the own flat timing and layout
figures checks pass. The release run of the next commit repeats all of it
from a clean clone.

RAM clock buffers
-----------------

The release run of d73007c, beside which ``make handoff`` ran, failed the
own clock report on one figure: ``core_clk`` reaches the RAMs 625.2 ps
after the top's root at the slow corner, against the specification's
595 ps (547.8 ps in release 1.0). The latest pin is the read clock of
``g_bank[9].u_hist_bank.g_ram[0]``:

.. code-block:: text

   21.7  120.6   55.3 1271.4 ^ clkbuf_5_3__f__10186_/Y (BUFx2_ASAP7_75t_SL)
   50.6  271.0  138.1 1409.6 ^ ram_clock_buffer_30/Y (BUFx2_ASAP7_75t_SL)
         203.5    5.3 1414.9 ^ g_bank[9].u_hist_bank.g_ram[0].u_ram.u_macro/wclk

Each RAM's clock buffer is a twin of the nearest leaf of its bank's
register tree (``flow/bassoon_tcb/post_cts.tcl``). In this build that leaf
is a BUFx2, which drives the RAM's two clock pins (50 fF) with 271 ps of
slew, so the RAM sees the edge about 180 ps after the leaf's registers.
A trial that made every twin weaker than x6 a BUFx6f brought the RAMs back
to 548.4 ps (clock report PASS, the top's own skew 104.6 ps against
176.7 ps), but the repairs then closed the top worse: the ECO started at
-53.3 ps and ended at -17.6 ps with SLVT at 25.3%, on a path from
``u_bx_timing`` to ``u_hist_out`` that no RAM clock touches. The change
was taken back, and the RAMs' clock latency stays open: it needs a
deliberate target between the two, set with the RAM input paths' timing
in view, and a release run of its own.

RAM clock arrival target
------------------------

The flow change of this section (RAM clock buffers sized to a target) was
a trial and is not in release 1.1. Its commits (d3d6d26, 9ad224a,
7a9a795) were on a trial branch that this repository does not hold.

These builds ran at four threads. The reference is 62ea020 rebuilt at four
threads, whose ECO log, clock report and flat timing match the eight-thread
build of d73007c figure for figure (RAMs at 625.2 ps, ECO +3.9 ps, flat
setup +4.1 ps and hold +5.3 ps).

Why the BUFx6f twins closed worse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We rebuilt the BUFx6f trial on 62ea020 and got the same ECO log as before
(-53.3 ps to -17.6 ps). The twins are added after the tree, so both builds
enter the post-tree repair with the same worst path, -257.6 ps at
``u_hist_out.output_root_enable_inverted``. With BUFx2 twins 144 ends miss
there (TNS -7,222.7 ps) and with BUFx6f twins 47 (TNS -1,209.4 ps). The
builds part at global route, where the reference's setup repair reaches
+7.5 ps and the BUFx6f build's stops at -72.3 ps on that same register.
The ECO then starts from -53.3 ps, against -4.7 ps in the reference, and
every cell on its worst path but the launch register is SLVT already.

The RAM paths do not bind in either build. Their worst slack over the 32
RAMs, flat, on the final SPEF:

=========================  =========  =========
Worst over the RAMs (ps)   BUFx2      BUFx6f
=========================  =========  =========
input setup                +42.5      +91.5
read data setup            +47.3      +23.9
input hold                 +5.3       +8.9
=========================  =========  =========

The failing path runs from ``u_bx_timing.column_readout_row[16]`` across
the band to ``u_hist_out``, through 30 cells of which 23 are repair
buffers, and no RAM clock lies on it:

.. code-block:: text

   506.94 ^ u_bx_timing.column_readout_row[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1268.24 v u_hist_out.output_root_enable_inverted$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
  1249.71 ^ u_hist_out.output_root_enable_inverted$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   -17.64   slack (VIOLATED)

So the miss is neither the RAM paths nor a useful skew at the RAMs. It is
a different outcome of the repairs on paths that every build leaves near
zero: this enable path, the partitions' streams into the queues
(``shown_moved``) and the hold of ``rst`` at ``u_cfg_hub.reset_spread``,
where the hold repair takes back its buffers because they cost setup.

Sizing to a target
~~~~~~~~~~~~~~~~~~

The post-tree step now sizes each RAM's buffer instead of copying the
leaf. It starts every buffer as a BUFx2 and steps the late ones up
(BUFx3, BUFx4f, BUFx5, BUFx6f and on) until each RAM sees the edge by
``RAM_CLOCK_TARGET`` on placement estimates. At 565 ps the step chose 12
BUFx6f, 13 BUFx4f and 7 BUFx3, estimated the RAMs at 548.8 to 563.9 ps,
and the routed RAMs came out 25 ps earlier than that:

.. code-block:: text

   core_clk skew, top's own registers and RAMs       slow     100.2            (reported)
   core_clk insertion, whole block                   slow     539.2       595  PASS
     latest at g_bank[8].u_hist_bank.g_ram[0].u_ram.u_macro/rclk

The RAM paths keep their room (input setup +71.4 ps, read data +47.3 ps,
input hold +13.5 ps), but flat hold at the fast corner misses by 3.7 ps at
three ends of ``rst`` in ``u_cfg_hub.reset_spread``. Its global-route hold
repair stopped at -18.3 ps there, where the reference's had found a way
on a later pass. Two more targets, 585 ps from BUFx2 and 575 ps keeping
the leaf's size where the RAM already met it, gave other repair outcomes
and worse setup.

==================================  ========  =========  ========  =====  ==========  ==========
Build (four threads)                RAMs      ECO start  Final     SLVT   Flat setup  Flat hold
==================================  ========  =========  ========  =====  ==========  ==========
62ea020, leaf twins                 625.2     -4.7       +3.9      23.5   +4.1        +5.3
62ea020, BUFx6f twins               547.9     -53.3      -17.6     25.3   -17.6       +5.1
d3d6d26, 565 ps from BUFx2          539.2     -27.0      +2.9      23.7   +3.2        -3.7
d3d6d26 with 585 ps                 n/r       -51.0      -6.8      24.6   n/r         n/r
9ad224a, 575 ps from the leaf size  552.4     -62.2      -12.3     24.6   -12.0       +6.4
==================================  ========  =========  ========  =====  ==========  ==========

RAMs is the latest RAM clock arrival at the slow corner (limit 595 ps),
ECO start and Final the top's worst setup slack in ps in the ECO's log and
the flow's final report, SLVT the ECO's closing share in percent. The
flat columns are those of ``make flat-timing``. The BUFx6f row's RAM
figure and flat figures come from a session on the same flat design in
``func`` alone, not from the clock report or ``make flat-timing``. The
585 ps build's final report gives -3.5 ps of hold at the same ``rst``
ends, and it was not checked further.

7a9a795 returns to the 565 ps target from BUFx2 and rebuilt to the same
ECO log and figures as d3d6d26. On it the clock report passes (RAMs at
539.2 ps, the top's own skew 100.2 ps where the reference had 176.7 ps,
the boundary 52.3 ps against 46.9 ps), the layout figures pass (SLVT
23.7% of the top's own cells), and sign-off's slack and electrical checks
pass (36 of 36 and 13 of 13, setup +6.2 ps, hold +7.8 ps). Flat timing
fails on hold at the fast corner, by 3.7 ps at three ``rst`` ends of
``u_cfg_hub.reset_spread`` (TNS -9.4 ps). Sign-off times the top with the
partitions as views and does not see it, as with the input holds above.
That miss stays open. It comes from the global-route hold repair and not
from the RAM clocks, and it needs the ``rst`` input hold at ``u_cfg_hub``
to close in every repair outcome, not only in a lucky one. The Gray
report, the power runs and a whole sign-off run were not redone on these
builds.

Hold reference from the partitions' latency
-------------------------------------------

The flow change of this section was a trial and is not in release 1.1. Its
trial commits a70410c and 446528c (the latter with the RAM clock buffers
of the section above) were on branches that this repository does not hold.

The fixed 30 ps shift of the inputs' hold reference held for the release
build, but two later builds at four threads left ``rst`` to
``u_cfg_hub.reset_spread`` 3.7 to 4.1 ps short in flat timing. Their
partitions' clock pins came 7 to 12 ps earlier, so flat timing's reference
sat about 36 ps before the views' one and not 25 ps. A fixed figure can't
follow the tree, so the flow now works the shift out of the layout it has.

Flat timing takes as reference the register nearest the mean clock arrival
of all ``core_clk`` registers. We rebuild that mean at the fast corner from
what a session with views can see: the top's own registers, and for each
partition its ``core_clk`` pin's arrival plus the partition's mean register
latency from that pin, weighted by its register count. The view step writes
the latency and the count for each corner beside the views (3,529 registers,
142.4 ps at the fast corner in this build). Wherever the flow reads the
constraints after the tree, it then sets the inputs' hold reference to the
views' reference less the difference and a margin of 5 ps
(``flow/bassoon_tcb/port_hold.tcl``, ``PORT_HOLD_MARGIN``). Ahead of the
tree both sessions count from the ideal edge, and a negative difference
leaves the SDC's budget. Sign-off's budgets stay as the constraints set
them. The 5 ps keeps the mean and the register picked for it apart, and
covers the partition's latency figure below.

On the routed build of a70410c, read with the final extraction in both
sessions:

=========================================  ============  ==============
Figure (fast corner, ps)                   Views (flow)  Flat timing
=========================================  ============  ==============
Each session's reference register          311.6         280.7
Mean arrival of all core_clk registers     277.8         280.75
Registers in the mean                      36,242        36,234
``u_port_0`` pin, then its registers       124.0, 142.4  124.2, 145.8
``u_port_3`` pin, then its registers       129.5, 142.4  129.7, 145.5
=========================================  ============  ==============

The rebuilt mean is 2.9 ps earlier than flat timing's, which errs toward
more hold. Almost all of it is the partition's latency, which the views
measure with an ideal edge at the pin, while flat timing drives the pin
with the top's tree. The pin arrivals agree within 0.2 ps. The flow's
sessions worked out shifts of 36.3 ps after the tree, 36.1 ps at global
route and 36.2 ps in the ECO, against the fixed 30 ps.

The trial rebuilt both levels from scratch at four threads:

.. code-block:: text

   Port hold: reference 322.3 ps, flat mean 291.2 ps over 36242 registers (8010 of the top's), inputs held 36.2 ps earlier
   ECO: setup -2.0 ps (was -48.2), hold -15.4 ps, SLVT 24.3% (was 25.9%)

================================================  ========  ========  ==============  =============  ===========
Trial                                             ECO       Final     Sign-off        Flat setup     Flat hold
================================================  ========  ========  ==============  =============  ===========
fixed 30 ps shift, ef660a4 (8 threads)            +3.9      +3.9      +12.6 / +6.3    +4.1           +5.3
computed reference, a70410c (4 threads)           -2.0      -2.0      +7.5 / +5.1     -2.0           -4.5
same, with the RAM clock trial, 446528c (4 thr.)  -32.1     -32.1     -19.8 / +4.6    -32.2          -7.8
================================================  ========  ========  ==============  =============  ===========

The flow now sees the inputs' hold at least as hard as flat timing does.
The ECO ended at -15.4 ps on ``u_cfg_hub.reset_spread[2]``, where flat
timing gives -4.5 ps. Of the 10.9 ps between them, 5 ps are the margin and
2.9 ps the partition's latency figure. We have not split the rest, which
lies between the ECO's own extraction and the final one and between the
mean of early and late arrivals and the early arrival that the hold check
uses. The miss is now a repair outcome. The repairs at global route left
-24.6 ps at that endpoint. They had put hold buffers there, but these cost
setup slack that the setup pass could not recover, so they were removed
again (the excerpt is kept with the tools' logs). The ECO's threshold
swaps gained only 0.1 ps there. Setup also ended 2.0 ps short (flat and
final report alike), on a build whose repairs started from -48.2 ps.

Sign-off's slack and electrical checks pass on this build (36 of 36 and
13 of 13, setup +7.5 ps, hold +5.1 ps). The clock report fails on the known
RAM latency item only (``core_clk`` insertion 604.1 ps against 595 ps).

The same change merged with the trial's RAM clock buffers (446528c, the
top rebuilt
from synthesis on the partition of this build) closed worse. The RAM
buffers met their 565 ps target on placement estimates (548.8 to
563.9 ps), and the clock report passes with ``core_clk`` at 543.6 ps after
the root. The shift came out at 36.4 ps, and the ECO ended at -32.1 ps of
setup and -15.8 ps of hold. Flat timing misses hold by 7.8 ps at ``rst`` to
``u_cfg_hub.config_root_enable_inverted`` and by 4.6 ps at
``reset_spread[2]``, and setup by 32.2 ps. The global-route repair again
left ``reset_spread[2]`` at -24.4 ps. That branch's own build, with the
fixed shift, had ended the ECO at +2.9 ps of setup, and we have not looked
into the setup loss here.
Sign-off's electrical check passes there, and its slack check fails on
setup by 19.8 ps at three ends (worst ``u_port_1/cell_valid[1]`` to
``u_cell_xbar.g_queue[3].u_queue.shown_moved[2]``), with hold at +4.6 ps.

Not run on either build: the top's other own checks, the whole sign-off
and the partition's sign-off. The partition's latency could be measured at
the slew that the top delivers to its pin, which would remove most of the
2.9 ps, and this was not tried.

Delay cells at the inputs' ends
-------------------------------

The flow change of this section (the RAM clock trial with a hook after the
repairs at global route) was a trial on a branch that this repository does
not hold, and is not in main.

The hook looked for the ends of the ``core_clk`` inputs under 12 ps of
hold against the shifted edge and would have put delay cells
(HB1xp67) on each such end's own pin, so that no other end of the input
sees them, while the end kept 130 ps of setup. The top rebuilt from
synthesis at eight threads found 45 ends under 12 ps, the worst
``rst`` to ``u_cfg_hub.config_root_enable_inverted`` at -18.3 ps, and
added no cell at all: every one of those ends had only 14 to 35 ps of
setup. The paths of the worst end on the global-route estimates:

============================================  ===========  ===========
``rst`` to ``config_root_enable_inverted``    slow, setup  fast, hold
============================================  ===========  ===========
reference register's clock (budget's edge)    576.9 ps     345.9 ps
the end's clock                               497.2 ps     400.4 ps
the end against the reference                 -79.7 ps     +54.5 ps
data from the pin to the end                  204.3 ps     77.5 ps
slack                                         +24.7 ps     -18.2 ps
============================================  ===========  ===========

The end's clock reaches it 80 ps before the reference at the slow corner
and 55 ps after it at the fast one. Its branch behind the clock mux runs
through long wires: one BUFx24 stage takes 69.2 ps at the slow corner and
63.5 ps at the fast one. The reference register sits behind a clock gate,
on cells whose delay grows 1.67 times from the fast corner to the slow.
The end's window between setup and hold is therefore about 36 ps (24.7 ps
of setup and 11.8 ps of hold against the edge the constraints set), and
the 25 to 36 ps by which flat timing's reference comes earlier than the
views' takes most of it. A delay cell gives a ps of hold at the fast
corner for 2.6 ps of setup at the slow one (HB1xp67: 15.4 and 40.5 ps),
so cells on the end's pin can't close it, and the repairs' outcome decides
whether the end passes. This is why the same path passed in the release
build and failed in three other builds.

With no cell added, the hook's incremental route still changed the
layout: the ECO ended at -3.6 ps of setup and -10.7 ps of hold, where the
RAM clock trial alone had reached +2.9 ps. The hook is not kept.

RAM clock buffers sized on the routed layout
--------------------------------------------

Every change to the RAM clock buffers ahead of the route changed the
repairs' outcome somewhere else, so the buffers are now sized in the ECO,
on the routed layout (5cbabc5). Each buffer keeps its leaf twin's size
through the tree, the repairs and the route, which rebuild exactly as in
release 1.1. The ECO then extracts the routed wires and steps up each
buffer whose RAM sees ``core_clk`` later than ``RAM_CLOCK_TARGET`` (575 ps,
midway between early and late arrival at the slow corner, as the clock
report counts it). The other cells are locked while the larger buffers are
legalized, the nets on the resized buffers lose their wires and are routed
again, and the ECO extracts once more before its threshold swaps:

.. code-block:: text

   ECO: RAM clocks, 27 buffers larger, latest RAM 573.5 ps (was 625.3), target 575 ps
   ECO: RAM clocks routed again on 33 nets, latest RAM 568.9 ps
   ECO: setup -13.8 ps, SLVT 33.6% of the cells
   ECO: setup 3.9 ps (was -13.8), hold 6.1 ps, SLVT 23.5% (was 33.6%)

Legalization moved the larger buffers by 1.5 um at most, and the detailed
router ended with no violations. The buffers came out as 25 BUFx3, 5 BUFx4f
and 2 BUFx5, all SLVT as their leaves were. The top rebuilt from synthesis
at eight threads with the flow of 5cbabc5 (whose ECO script differs from
the build's only in its header comment):

==============================================  ===============  ===============
Figure                                          release 1.1      5cbabc5
==============================================  ===============  ===============
``core_clk`` insertion, whole block (slow)      625.2 ps (FAIL)  568.2 ps (PASS)
``core_clk`` skew across a boundary (slow)      46.9 ps          47.0 ps
RAMs' clock arrival, flat                       n/r              539.2 to 568.8 ps
worst RAM input setup, read data setup, flat    +42.5, +47.3 ps  +16.1, +60.0 ps
worst RAM input hold, flat                      +5.3 ps          +6.1 ps
ECO's closing setup, hold                       +3.9, +5.3 ps    +3.9, +6.1 ps
flat timing, setup and hold, both modes         +4.1, +5.3 ps    +4.1, +6.1 ps
sign-off slack check, setup and hold            +12.6, +6.3 ps   +12.7, +7.0 ps
sign-off electrical check                       13 of 13         13 of 13
SLVT share of the top's own cells               23.5%            23.5%
standard-cell area                              9,622.8 um2      9,623.3 um2
==============================================  ===============  ===============

The release 1.1 column comes from that release run; its RAM figures come
from the BUFx2 column of the table above (the same layout rebuilt at four
threads). The 5cbabc5 column comes from ``make clock-report-bassoon_tcb``,
``make flat-timing``, ``make report-final-bassoon_tcb``, sign-off's slack
and electrical groups in a run of their own, and a flat session on the
final netlists and SPEFs for the RAM paths. The RAMs' input setup is the
figure that the earlier edge costs, and it keeps 16 ps.

The release run of 5cbabc5 rebuilt this layout with the same ECO log and
gave the same clock report, flat timing and slack figures, and signed off
both levels (``runs/release_signoff.rst``).

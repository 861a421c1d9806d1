Top ECO of release 1.3
======================

Release 1.3 changes the partition alone, so the top is not built again. We
start from the release's routed and filled top (``6_final.odb`` of 5cbabc5,
rebuilt from ``main``), load the partition's new views, give the
``u_cfg_hub`` registers that capture ``rst`` a clock of their own, repair
what that leaves short, and route only the nets whose pins changed
(``flow/bassoon_tcb/release_eco.tcl``, ``make eco-final-bassoon_tcb``). The
GDS takes in the changed partition's (``make eco-gds-bassoon_tcb``).

The ECO was first built on copies of the release's partition views, and
then again at 3677845 on the partition's own ECO views and layout
(``runs/port_functional_eco.rst``). The tables give the second build
where they name it, and the sections below say where a figure comes from
the first.

The rst window
--------------

Flat timing puts the port budgets' reference at a register of a
partition. The ``rst`` ends in ``u_cfg_hub`` (the reset spread, ready, the
root enable's register and the handshake gate's enable) hang on a branch
that leaves the clock mux at x = 21 um, runs east to a BUFx16f at
x = 100 um and comes back west to the hub at x = 7 um. Its BUFx24 drives
98 um of wire and takes 35.3 ps at the fast corner and 41.6 ps at the slow
one, and the next two buffers drive 20 and 31 um. From the mux to
the handshake gate the branch takes about 153 ps at the fast corner and
195 ps at the slow one (1.27 times), where the cells of the reference's
branch take 1.5 to 2.3 times as long at the slow corner. The ends
therefore drift against the reference from one corner to the other, and
how far depends on where the tree builder happens to run that branch. In a trial build with delay cells on the inputs they came
80 ps early at the slow corner and 55 ps late at the fast one ("Top ECO on
the routed extraction", section "Delay cells at the inputs' ends").

The ECO hangs each branch that reaches an ``rst`` end on a chain of its own
from the mux output. These are the handshake gate, which clocks the reset
spread and ready, and the root enable's register. The chain uses the
flow's clock delay cell (BUFx4, RVT). Its first cell sits next to the mux,
so that the tree's root sees almost no new load, and the others sit at the
branch's pin, where the wires are short. The chain grows one cell at a time
for as long as the larger of the two corners' offsets from the reference
shrinks. The tree buffer that fed the handshake gate alone is removed.

.. code-block:: text

   ECO: u_cfg_hub.config_root_enable_inverted$_SDFF_PP0_ on a chain of 10 BUFx4_ASAP7_75t_R from u_clock_mux.u_clock_select, within 24.5 ps of the reference
   ECO: u_cfg_hub.u_handshake_gate.u_icg on a chain of 7 BUFx4_ASAP7_75t_R from u_clock_mux.u_clock_select, within 28.1 ps of the reference
   ECO: 17 chain cells, 1 tree buffers removed (clkbuf_leaf_19__10148_)

The window before and after, flat, from ``make rst-window`` on the release
and ``make eco-rst-window`` on the ECO. Clock offsets are the end's early
and late arrival against the middle of the reference's, in ps. Setup is at
the slow corner, hold at the fast one, and the window is their sum:

=====================================  ===============  ===============  =====  =====  ======
End, release                           slow clock       fast clock       setup  hold   window
=====================================  ===============  ===============  =====  =====  ======
``reset_spread[0..3]``, worst          -26.7 / +41.7    -3.6 / +38.9     46.1   15.6   66.0
``cfg_req_ready``                      -26.8 / +41.6    -3.7 / +38.8     47.0   15.8   62.8
``config_root_enable_inverted``        -26.1 / +38.6    +3.2 / +45.1     43.1   17.7   60.8
``u_handshake_gate`` enable            -97.6 / -45.4    -41.3 / -6.3     35.9   39.3   75.2
=====================================  ===============  ===============  =====  =====  ======

=====================================  ===============  ===============  =====  =====  ======
End, ECO at 3677845                    slow clock       fast clock       setup  hold   window
=====================================  ===============  ===============  =====  =====  ======
``reset_spread[0..3]``, worst          +8.1 / +77.5     -19.0 / +19.3    81.1   35.4   120.8
``cfg_req_ready``                      +8.0 / +77.2     -19.1 / +19.0    82.0   35.6   117.6
``config_root_enable_inverted``        +12.7 / +73.9    -17.2 / +17.6    77.0   50.4   127.4
``u_handshake_gate`` enable            -63.6 / -10.4    -56.9 / -26.2    70.2   59.3   129.4
=====================================  ===============  ===============  =====  =====  ======

The narrowest window grows from 60.8 ps to 117.6 ps, and the least hold
slack of ``rst`` from 15.6 ps to 35.4 ps. The first build, on the
release's partition views, gave 117.8 and 35.3 ps. The row for the reset spread
gives the worst setup, the worst hold and the narrowest window of the
four bits, which need not be the same bit.

With the partitions as views (the ECO's own session, where the repairs
keep the inputs' hold 30 ps harder than the constraints) the ends moved
from -8.4 ps at both corners to +25.6 ps at the slow corner and -26.4 ps at
the fast one, and their worst ``rst`` setup and hold slack went from 31.6
and 10.3 ps to 64.4 and 30.3 ps. Flat timing's reference is a partition
register whose tree grows less from the fast to the slow corner than the
chains do, so there the ends now sit about 43 ps late at the slow corner.
That costs nothing on the ``rst`` paths, whose setup rose by 35 ps.

Repairs
-------

The chains bring the handshake registers' edge about 35 ps later at the
slow corner and 18 ps earlier at the fast one than that of the rest of
``u_cfg_hub``, whose branch keeps its wires. Hold then missed by up to
23.4 ps on paths into the scan inputs of ``request_word`` and the other
hub registers. In an earlier trial we traced the worst of them, from the
packet register ``cfg_rsp_valid`` at the slow corner.

Slew, load and setup misses would go to the stock repairs, and none were
left. Hold misses get a delay cell (HB1xp67) on the end's own pin, one
round at a time on the routed and extracted wires, until no end of
either mode is under the 5 ps margin. We first left them to the hold
repair, which reached +6.9 ps but changed 183 cells and routed 375 nets
again, because it also pads ends that already meet the margin. Cells that
a repair shifts to make room go back to their places, and every other
cell stays LOCKED while the new ones are legalized into the room of the
fillers around them. The gaps are filled again at the end.

.. code-block:: text

   ECO: release layout with the new views, setup 3.2 ps, hold 6.1 ps, 0 slew and 0 load misses
   ECO: with the new branch, routed, setup 6.3 ps, hold -23.4 ps, 0 slew and 0 load misses
   ECO:   worst setup at u_cell_xbar.g_queue[3].u_queue.shown_moved[3]$_DFF_P_/D, worst hold at u_cfg_hub.request_word[11]$_DFF_P_/SI
   ECO: hold round 1, 16 ends under 5 ps, 272 more fillers cleared, setup 6.3 ps, hold 0.7 ps, 0 slew and 0 load misses
   ECO: hold round 2, 6 ends under 5 ps, 0 more fillers cleared, setup 6.3 ps, hold 5.0 ps, 0 slew and 0 load misses
   ECO: hold round 3, 1 ends under 5 ps, 0 more fillers cleared, setup 6.3 ps, hold 6.1 ps, 0 slew and 0 load misses
   ECO: 59 nets routed again, 40 cells placed anew (chains 17, repairs 23), 1 tree buffers removed

The log is that of the build at 3677845. The partition's new views alone
take the release's top from +3.9 to +3.2 ps of setup in the ECO's session.

Every detailed route ended with no violations. Sign-off's frozen check
counts 40 cells added, 1 removed, none resized or moved and 61 nets
routed again, against the release's routed top. The standard cells grow
from 9,623.3 to 9,626.3 um2
(``make eco-report-final-bassoon_tcb``).

Results
-------

======================================  ================  ================  ================
Figure                                  release 1.2       ECO, 3677845      ECO, bc9eb92
======================================  ================  ================  ================
ECO session, setup and hold             +3.9, +6.1 ps     +6.3, +6.1 ps     +6.8, +6.1 ps
flat timing, setup and hold             +4.1, +6.1 ps     +5.0, +6.1 ps     +7.1, +6.1 ps
sign-off slack check, setup and hold    +12.7, +7.0 ps    +15.2, +5.8 ps    not run
narrowest ``rst`` window, flat          60.8 ps           117.6 ps          117.7 ps
``core_clk`` insertion, whole block     568.2 ps          571.9 ps          571.9 ps
``core_clk`` skew across a boundary     47.0 ps           48.9 ps           50.1 ps
======================================  ================  ================  ================

The release column's sign-off and clock figures are those of the release
run of 5cbabc5, the others come from the same scripts on the rebuilt
release. The ECO of 3677845 took the partition's first ECO, and that of
bc9eb92 the one that reuses release nets (``runs/port_functional_eco.rst``).
The worst setup path is the same in all of them, a partition's stream into
``shown_moved[3]``. The two chain inputs on the mux output bring every
register behind the mux 3 to 4 ps later, and the RAMs too (568.2 to
571.9 ps). The hold cells stop at the 5 ps margin.

The whole sign-off run of ``signoff/bassoon_tcb_eco.toml`` on the build of
3677845 (8 threads, 91 minutes) passed 29 checks, DRC, LVS, IR drop
(0.47%), equivalence, the gate-level runs and mutants among them. Its
frozen check counts 40 cells added, 1 removed, none resized or moved and
61 nets routed again. It failed only ``levels``, because the partition's
own whole run had failed its ``record`` check for want of a row in
``runs/signoff.csv``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tcb_port: build/signoff/tcb_port-eco/report.json says FAIL
   SIGNOFF FAIL bassoon_tcb-eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

On the same build the own scripts pass (flat timing, the Gray report,
both clock reports, scan shift of both levels, the reset tests) but two:
the layout figures, where the partition's first ECO left it at 60.8% of
its core, and idle power (18.8% for the block and 34.5% for the
partitions, against 17.6% and 32.7% in the release). On bc9eb92 the layout figures pass (59.3%).

Not run or open
---------------

- A whole sign-off run of the top on the partition of bc9eb92, and the
  hand-off views of release 1.3.
- The chains scale more from the fast to the slow corner than the tree
  does, so the hub's handshake registers sit about 35 ps apart from their
  neighbours at the slow corner. The 23 hold cells cover the paths that
  this left short. Another build of the partition can leave others, which
  the ECO's repair then has to take.

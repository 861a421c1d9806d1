Functional ECO of the top for the three repairs
===============================================

The repairs of cases D1 to D3 (design review) change both levels. The
partition takes them as before (``runs/port_functional_eco.rst``). The top
changes for the first time in release 1.3: ``xbar_queue`` lets an arrival
take a slot popped in the same cycle, and ``bx_timing`` passes held strobes
through its pending-release queue. We synthesize the patched RTL with the
release's script, compare the two netlists with ``scripts/eco_patch.py``,
copy the changed cones into the release's routed top, and then run the
top's ECO of F1 on the result (``make eco-func-bassoon_tcb``, then ``make
eco-gds-bassoon_tcb``).

The crossbar change is not small in gates. Every queue's slot state, shown
slots, drops and slot gate enables change, which is 726 register inputs
and 128 clock gate enables in 16 queues, and the synthesis restructures
those cones whole. The patch copies about 6,000 gates and sweeps about
6,200. The trial builds below were made in the working checkout between
4e2c806 and 322cec6, each on the same release database.

Placement and routing
---------------------

The partition's ECO placed each new cell at the mean of its neighbours and
routed only the nets it touched. At the top that moved 1,610 new cells by
up to 15 um to find room, and the router left 14,324 violations after its
last pass, most of them in the crossbar's middle (x = 260 to 320 um,
y = 80 to 120 um), where the release's wires fill the tracks. The ECO
script now takes two settings for the top. The new cells are placed by the
global placer among the release's cells, which stay locked
(``ECO_PLACE=global``), and every signal wire is removed and the top routed
again from a global route of its own (``ECO_ROUTE=all``). The router then
ends with no violation. Routing everything again changes the release's
wires, which the ``[frozen]`` table does not hold (it holds placement,
pins, ports and the clock tree).

Timing
------

The first routed builds missed setup by far on paths from a partition's
``cell_valid`` or ``cell_bx_parity`` through the live-window mux into the
queue's ranks and shown slots. The copied cones read release nets wherever
a node was proved equal to one, and the patch took the first such net by
name, which was often behind the release's hold buffers on those inputs
(three buffers, 112 ps). The patch now takes the net of a function that has
the fewest buffers and inverters between it and its logic. A trial that
worked out the shown slots for each of the four pop cases ahead of the
pops added 3,300 cells and was slower on the arrival's path, and was
dropped.

What the repairs leave on the routed wires goes to threshold swaps, which
keep the footprint (``flow/common/thresholds.tcl``). Every cell of a path
under the margin takes SLVT, and a swap that leaves one of its pins under
the hold margin goes back. The tree's cells keep their flavors. Five
registers of the queues' ``shown_moved`` were still short by the placement
estimates and had at least 40 ps to spare on their own outputs. Each takes
its clock through a BUFx2 of its own (``eco_clock_delay*``).

The release's ECO of F1 then repaired setup with the stock repair, which on
this top resized more cells than legalizing around fixed wires could
place (DPL-0033). It now uses the same threshold swaps. With a hold margin
of 5 ps the sign-off's fast corner read a partition's stream into a queue
5.6 ps worse than the flow's session and missed by 0.5 ps, so the top's
ECO takes a hold margin of 10 ps.

============================================  =========  ======  ========
Build (flow's own timing unless named)        Setup      Hold    DRC
============================================  =========  ======  ========
neighbour means, touched nets, repair         -396 ps    --      14,324
global placement, all nets, repair            -128 ps    --      0
nearest release nets, repair                  -18.4 ps   --      0
all three repairs, after threshold swaps      -9.4 ps    --      0
later clock on 13 registers, swaps            +2.5 ps    --      0
F1's ECO after it, hold margin 5 ps           +1.9 ps    +5.1    0
same, sign-off's slack check                  +11.1 ps   -0.5    --
hold margin 10 ps, 5 registers later, final   +4.9 ps    +10.1   0
same, sign-off's slack check                  +9.5 ps    +5.3    --
============================================  =========  ======  ========

The last build adds 7,337 cells and removes 6,401 (40 of them the
look-ahead registers that ``bx_timing`` no longer has, whose scan chain
links are closed around them). Its ``frozen``, ``equiv``, ``electrical``
and ``slack`` checks pass in a run of those checks alone. The clean
sign-off run of release 1.3 judges the same layout (``runs/README.rst``).

Weaknesses
----------

The swaps raise the SLVT share of the top's own cells, and routing every
net again changes the release's wires, which moves the slack of paths that
the ECO does not touch (the ``u_cfg_hub`` request words read 4.6 ps short
by the flow before the swaps). The margins rest on the ratio of the flow's
figures to sign-off's seen in these builds.

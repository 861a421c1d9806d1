Runs
====

Each run that decided something has a short record beside this file. Setup
is timed at the slow corner with the constraints' 5% derates and
uncertainty, hold at the fast corner. Before the clock tree the clocks are
ideal and parasitics come from placement. WNS and TNS are those of
``core_clk``, the clock that misses. ``make report-place-LEVEL`` writes the
figures and the worst paths of every clock, and the records quote them.

The placed pictures, ``tcb_port_placed.png`` and ``bassoon_tcb_placed.png``,
show each level after the repair that follows detailed placement, from the
flow of release 1.2 (5cbabc5) rebuilt at a7acb21, whose flow, RTL and
constraints equal the release's.

Table of runs
-------------

================================  ===========  ================  ========  ========  ===========  ========  ===  ==========
Run                               Level        Stage reached     WNS (ps)  TNS (ps)  Hold         Overflow  DRC  Area (um2)
================================  ===========  ================  ========  ========  ===========  ========  ===  ==========
``port_scan_domains``, before     tcb_port     detailed place    -183.2    -4,448.2  met          n/k       --   3,181.9
``port_scan_domains``, after      tcb_port     detailed place    -187.5    -4,892.4  met          n/k       --   3,185.8
``port_dont_use``, before         tcb_port     placement repair  -246.7    -6,237.2  met          n/k       --   3,167.3
``port_dont_use``, after          tcb_port     placement repair  -254.6    -6,695.5  met          0.100     --   3,170.0
``port_first_placement``, before  tcb_port     placement repair  -149.6    -964.9    met          0.098     --   3,048.1
``port_first_placement``, after   tcb_port     placement repair  +37.1     0         met          0.100     --   3,053.7
``top_first_placement``, before   bassoon_tcb  detailed place    -106.8    -4,313.7  met          0.100     --   7,772.0
``top_first_placement``, after    bassoon_tcb  placement repair  +77.0     0         met          0.100     --   7,926.5
``top_one_hot_grants``            bassoon_tcb  placement repair  +78.4     0         met          0.100     --   6,514.7
``port_first_route``, first       tcb_port     final             -1.9      -2.0      met          n/k       0    3,319.7
``port_first_route``, ports       tcb_port     final             +16.7     0         -32.6 shift  n/k       0    3,325.0
``port_first_route``, both modes  tcb_port     final             +18.0     0         met          34        0    3,297.5
``port_first_signoff``            tcb_port     final             +25.4     0         met          33        0    3,896.6
``top_first_route``, first        bassoon_tcb  final             -47.4     -3,872.1  met func     1,244     0    8,992.9
``top_first_route``, second       bassoon_tcb  final             -81.4     -3,888.2  met          520       0    8,724.7
``top_first_route``, third        bassoon_tcb  final             -18.1     -251.1    met          1,096     0    8,737.1
``top_first_route``, fourth       bassoon_tcb  final             -14.9     -120.1    met          397       0    8,638.9
``top_closure``, partition        tcb_port     final             +16.4     0         met          21        0    3,868.5
``top_closure``, first            bassoon_tcb  final             -27.7     -640.5    met          n/k       0    8,970.6
``top_closure``, final            bassoon_tcb  final             +5.9      0         met          459       0    8,911.2
``top_placement_verdict``         bassoon_tcb  final             -17.6     -89.1     met          n/k       0    8,832.8
``idle_power_attempts``, 1        tcb_port     final             +26.4     0         met          n/k       0    n/k
``idle_power_attempts``, 1        bassoon_tcb  final             -9.5      -33.1     met          n/k       0    n/k
``idle_power_attempts``, 3        tcb_port     final             +18.0     0         met          n/k       0    3,948.5
``idle_power_attempts`` 3, first  bassoon_tcb  final             -36.4     -266.7    met          n/k       0    n/k
``idle_power_attempts`` 3, last   bassoon_tcb  final             -8.3      -31.8     met          n/k       0    9,383.3
``top_eco_timing``, extraction    bassoon_tcb  final             +9.2      0         -17.1 flat   n/k       0    n/k
``top_eco_timing``, inputs        bassoon_tcb  final             +3.9      0         -3.0         n/k       0    n/k
``top_eco_timing``, hold mending  bassoon_tcb  final             +3.9      0         met          n/k       0    n/k
``top_eco_timing``, RAM clocks    bassoon_tcb  final             +3.9      0         met          n/k       0    9,623.3
``port_functional_eco``, first    tcb_port     final             +5.0      0         met          n/k       0    4,076.6
``port_functional_eco``, reuse    tcb_port     final             +21.7     0         met          n/k       0    3,973.2
``top_release_eco``               bassoon_tcb  final             +6.3      0         met          n/k       0    9,626.3
``port_functional_eco``, repairs  tcb_port     final             +2.9      0         met          n/k       0    3,984.6
``top_functional_eco``, final     bassoon_tcb  final             +4.9      0         met          n/k       0    9,727.4
``port_functional_eco``, rst      tcb_port     final             -29.4     -29.4     met          n/k       0    n/k
``port_functional_eco``, mean     tcb_port     final             +14.9     0         met          n/k       0    4,027.3
``port_functional_eco``, global   tcb_port     final             +19.6     0         met          n/k       0    4,019.4
================================  ===========  ================  ========  ========  ===========  ========  ===  ==========

Area is the area of the placed standard cells, taps, end caps, fill and
decap cells aside. Up to the placement repair the overflow is that of global
placement, and it was not kept for the first three runs (n/k). Routed runs
give the final database as ``make report-final-LEVEL`` times it on its
SPEF: WNS and TNS of ``core_clk`` in func, hold in func and shift, the
global route's overflow in tracks beyond the share that the router holds
in reserve (no gcell edge ran out of real tracks), and the detailed
router's DRC count. The overflow of the first two routes was not kept.

For the top, WNS and TNS are those of the paths that ``core_clk`` launches.
Up to ``top_one_hot_grants`` they leave out the 32 ``scan_out`` ends that
the partitions' ``rx_clk`` flops launch in ``func`` (-343.7 ps and
-442.1 ps in the two runs), which ``top_first_placement.rst`` explains.
The routed top counts every ``core_clk`` end, since the partitions' chains
now end on ``core_clk`` registers. Its first build was timed on its SPEF
by a session of its own, in func alone. Before the route the top's
figures rest on early views of the partition, and from the route on on
the routed partition's views. All rest on the RAM's typical view, so
they are estimates.

From ``idle_power_attempts`` on, sign-off's own slack check of the same
routed top read the worst setup path 9 to 13 ps better than this table's
report: -0.1 ps for attempt 1 and +4.8 ps (hold +2.8 ps) for the last
build, whose layout the clean sign-off run of bf24819 rebuilt with the same
ECO lines.

Cell counts
-----------

===========  ============  ======  =========  ==========  ================
Level        RTL           Cells   Registers  Area (um2)  Plan
===========  ============  ======  =========  ==========  ================
tcb_port     c0455dc       12,834  5,735      2,545.6     about 25,000
tcb_port     673e781       14,948  7,049      3,029.9     about 25,000
bassoon_tcb  c0455dc       40,913  7,575      8,478.4     25,000 to 28,000
tcb_port     8716f2d       15,256  6,957      3,063.0     about 15,000
bassoon_tcb  8716f2d       37,355  7,970      8,073.5     about 37,000
===========  ============  ======  =========  ==========  ================

Counts are those of synthesis, before scan, repair and the clock tree. The
top's count is its own cells with the partitions as black boxes. The first
counts lay over the first locked ceiling of 34,000 cells, and the corrected
ceilings are 30,000 and 74,000. The last two rows are the RTL after the
idle-power change. The partition's lies well under
the plan, so its outline was 80.2 x 68.0 um where the plan drew 96 x 81 um,
and 87.5 x 74.0 um with the elastic buffers at 24 entries.

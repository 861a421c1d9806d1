Release sign-off runs
=====================

A release is signed off by ``make signoff RECORD=1`` in a fresh clone made
beside the working checkout, so that sign-off compares the locked limits,
with ``make handoff`` running beside it once the layouts are built. Five
such runs were made. The first two stopped on a finding that the next commit
mended, the third is the run of release 1.0 (14 threads), the fourth the
run of release 1.1 (8 threads) and the fifth the run of release 1.2 (8
threads).

First run, bf24819
------------------

The partition's sign-off passed every check but one:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 7170.6 (at most 7063)
   SIGNOFF FAIL tcb_port (not signed off): 26 passed; failed: goals

The floorplan still sized the partition from its synthesized cells, and the
idle-power RTL has 2% more of them, so the outline grew past the outline of
the RTL freeze. The outline is now frozen at that core (91.26 x 73.44 um),
and the floorplan reports what the cells take of it: 58.6% where the
specification plans 58%. The run was stopped during the top's sign-off.

Second run, e9fb982
-------------------

The top's threshold ECO ran its three rounds and ended at -4.3 ps of setup
on its own extraction (``ECO: setup -4.3 ps (was -19.1)``), on the
partitions' stream outputs into the queues' ``shown_moved`` registers, and
the partition's sign-off showed the slew miss described below. The ECO now
runs up to eight rounds while each gains 0.5 ps, and may also swap the
registers at the ends of the paths, since the stream paths leave no logic to
speed up. On the same layout that ECO ended at +8.6 ps, and sign-off's
slack check of it gave +0.18 ps of setup and +6.6 ps of hold. The run was
stopped to start the third.

Third run, d540351 (release)
----------------------------

The partition:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 177 s
           fail slew/func/SS: 16 pins over; worst rebuffer416/A 0.3308 ns (at most 0.32)
           fail slew/shift/SS: 16 pins over; worst rebuffer416/A 0.3308 ns (at most 0.32)
   PASS  bench        18 of 18 items passed, 443 s
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 730 s
   SIGNOFF FAIL tcb_port (not signed off): 26 passed; failed: electrical

   die_area_um2=7062.6 cell_area_um2=3939.4 setup_slack_ns=0.028425 hold_slack_ns=0.005214

All 16 pins are the loads of one net of the ``scan_en`` tree, driven by a
BUFx2 that synthesis placed and the flow keeps with ``dont_touch``
(``flow/common/test_ports.tcl``), because the repairs, which see no timing
on a constant net, rebuilt such trees from the weakest cells. Every clock
gate of the idle-power change adds a load on ``scan_en``. One fix was tried
on a scratch build: every kept cell with more than 12 loads was made a
BUFx6f or INVx6. That raised the input load of the stage before, and the
worst pin reached 0.4364 ns, so it was not kept. The item is open.

A second fix does clear it: only the kept cells weaker than x4 that drive
more than 12 loads are made x4 (95 of the 307 cells). On a 4-thread build
of the partition with that change, sign-off's electrical check passed 13 of
13 items and slack 30 of 30 (setup +20.3 ps, hold +6.7 ps). The change also
reaches the top's ``scan_en`` tree, whose timing it was not run on, so it
was kept out of release 1.0 for the next release run.

The top passed every check of its own. Its verdict is FAIL only because the
levels check reads the partition's FAIL:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6676 s
   PASS  clocks       10 of 10 items passed, 6677 s
   PASS  sdc          55 of 55 items passed, 6682 s
   PASS  constrained  19 of 19 items passed, 6682 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tcb_port: build/signoff/tcb_port/report.json says FAIL
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL bassoon_tcb (not signed off): 28 passed; failed: levels

   synth_cells=37315 die_area_um2=89983 cell_area_um2=9385.8 power_mw=96.578
   setup_slack_ns=0.000177 hold_slack_ns=0.006551

The checks that had passed earlier in the same run:

.. code-block:: text

   lock placement size structure design grid equiv crossings bench macros
   parasitics electrical slack corners coverage rtl gatesim routing lvs power
   ir drc mutants: PASS

   PASS  slack        36 of 36 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  mutants      2 of 2 items passed, 2031 s
           note: survivor 90 (control): rtl/hist_bank.sv:72: ... u_clear_gate.enable stuck at 1
           note: survivor 108 (control): rtl/port_regs.sv:187: ... reply_step[1] stuck at 0

The hand-off beside the run wrote every view. Its checks pass but one: the
top's shift view reads the hold of ``scan_in[14]`` and ``scan_in[30]`` at the
slow corner 7.0 and 7.1 ps kinder than flat timing, against the check's 5 ps
(``runs/handoff_views.rst``). The configuration outputs' miss of the
earlier hand-off is gone, since the port buffers now carry their port alone.
The own checks, the scan shift and the reset tests follow the top's
sign-off in the run.

The own flat timing check, run early on the release build beside the
sign-off (same layout, the partitions flat with their own SPEFs), misses by
a few picoseconds on the same stream paths that the top's sign-off passes
with the partition's views:

.. code-block:: text

   func   slow        setup  core_clk            -4.2          -6.2          2  FAIL
   Startpoint: u_port_1/g_pipe[1].u_convert.cell_data[6]$_DFF_P_
   Endpoint: u_cell_xbar.g_queue[3].u_queue.g_slot[5].stored_cell[6]$_DFF_P_

Flat timing reads the partition's insides with their own wires, where the
view gives a fixed arc, and the top's ECO closed these paths to +0.2 ps by
the view. The miss is open; the stream paths need the margin that the ECO
keeps to count the flat difference (about 5 ps).

After the two sign-off runs, the release run's own scripts gave:

.. code-block:: text

   scan-shift-tcb_port: PASS
   scan-shift-bassoon_tcb: PASS    (36 of 36 chains pass, 63626 flops)
   scan-shift-reset: PASS
   reset-x: PASS
   test-lane-rx: PASS              (224 passed, 0 failed)
   flat_timing: FAIL                (func, slow, core_clk: -4.2 ps at 2 endpoints, as above)
   gray_report_bassoon_tcb: PASS    (longest bit 157.0 ps, widest spread 29.4 ps)
   clock_report_tcb_port: PASS
   clock_report_bassoon_tcb: PASS   (547.8 ps from the top root, 46.9 ps across a boundary)
   layout_figures: PASS             (SLVT 23.6% top, 2.8% partition; 58.8% routed utilization)
   idle_power_tcb_port: FAIL        (32.7% of full load)
   idle_power_bassoon_tcb: FAIL     (17.8% of full load)
   own checks: FAIL: flat-timing idle-power-tcb_port idle-power-bassoon_tcb
   make signoff: FAIL: tcb_port bassoon_tcb own-checks

The run ended at 02:18 UTC, 2 hours 47 minutes after it started, with
``make handoff`` beside it. Four items are open: the partition's slew on
the ``scan_en`` tree (fixed on a branch, above), the top's levels check
that reads the partition's verdict, flat timing by 4.2 ps on two stream
paths, and idle power after three attempts.

The explanation of the flat timing miss given above was wrong. The view
and flat timing agree on those paths (-4.16 ps with the flow's final SPEF
in either). The ECO had judged its swaps on placement estimates, since the
router's extraction reaches the timer only through a SPEF
(``runs/top_eco_timing.rst``).

Fourth run, d73007c (release 1.1)
---------------------------------

The commit adds the partition's ``scan_en`` fix, the ECO on the routed
extraction with its hold mending, the inputs' hold kept against the whole
block's clock, and the top's hand-off views from flat timing. Both levels
are signed off:

.. code-block:: text

   SIGNOFF PASS tcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   die_area_um2=7062.6 cell_area_um2=3950.7 setup_slack_ns=0.020316 hold_slack_ns=0.006718

   PASS  drc          3 of 3 items passed, 3463 s
   PASS  mutants      2 of 2 items passed, 3725 s
   PASS  exceptions   3 of 3 items passed, 6112 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bassoon_tcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   synth_cells=37315 die_area_um2=89983 cell_area_um2=9622.8 power_mw=96.769
   setup_slack_ns=0.012631 hold_slack_ns=0.006328

The mutant survivors are the two of the release 1.0 run at the top, and at
the partition a conversion pipe's root gate enable and lane 1's
``data_frame_next`` stuck at 1, which ``tb/README.rst`` lists as not
observable at the ports. The own scripts gave:

.. code-block:: text

   scan-shift-tcb_port: PASS
   scan-shift-bassoon_tcb: PASS    (36 of 36 chains pass, 63626 flops)
   scan-shift-reset: PASS
   reset-x: PASS
   test-lane-rx: PASS              (224 passed, 0 failed)
   flat_timing: PASS               (setup +4.1 ps, hold +5.3 ps, both modes)
   gray_report_bassoon_tcb: PASS   (longest bit 156.0 ps, widest spread 32.1 ps)
   clock_report_tcb_port: PASS     (266.1 ps, 20.8 ps of skew)
   clock_report_bassoon_tcb: FAIL  (core_clk insertion, whole block, 625.2 ps against 595 ps)
   layout_figures: PASS            (SLVT 23.5% top, 2.9% partition, 9.9% block; 58.9% routed utilization)
   idle_power_tcb_port: FAIL       (32.7% of full load)
   idle_power_bassoon_tcb: FAIL    (17.6% of full load)
   own checks: FAIL: clock-report-bassoon_tcb idle-power-tcb_port idle-power-bassoon_tcb
   make signoff: FAIL: own-checks

The run started at 03:47 UTC and ended at 06:21 UTC with eight threads. The
clock report's miss is at the RAMs' clock pins, whose buffers copy a
BUFx2 leaf of the bank's tree in this build (``runs/top_eco_timing.rst``).
``make handoff`` beside the run wrote every view, and all of its checks of
the views pass (both levels' Liberty views against flat timing in both
modes, the abstracts' pins and outlines, the GDS merge). Its clock and
idle-power reports fail as above.

Fifth run, 5cbabc5 (release 1.2)
--------------------------------

The commit adds one flow change to release 1.1: the top's ECO sizes each
RAM's clock buffer on the routed layout until its RAM sees ``core_clk`` by
575 ps at the slow corner, and routes those buffers' nets again
(``runs/top_eco_timing.rst``). The layouts rebuilt as in release 1.1 up to
the ECO, whose log repeats that of the build on which the change was
judged:

.. code-block:: text

   ECO: RAM clocks, 27 buffers larger, latest RAM 573.5 ps (was 625.3), target 575 ps
   ECO: RAM clocks routed again on 33 nets, latest RAM 568.9 ps
   ECO: setup 3.9 ps (was -13.8), hold 6.1 ps, SLVT 23.5% (was 33.6%)

Both levels are signed off:

.. code-block:: text

   SIGNOFF PASS tcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   die_area_um2=7062.6 cell_area_um2=3950.7 setup_slack_ns=0.020316 hold_slack_ns=0.006718

   PASS  ir           2 of 2 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 3509 s
   PASS  mutants      2 of 2 items passed, 3748 s
   PASS  exceptions   3 of 3 items passed, 6804 s
   PASS  clocks       10 of 10 items passed, 6805 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bassoon_tcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   synth_cells=37315 die_area_um2=89983 cell_area_um2=9623.3 power_mw=96.781
   setup_slack_ns=0.012701 hold_slack_ns=0.00703

Static IR drop is 0.41% on ``VDD`` and 0.47% on ``VSS`` at the top (limit
2%) and 0.12% and 0.09% in the partition (limit 1%). The mutant survivors
are those of the release 1.1 run at both levels, which ``tb/README.rst``
lists as not observable at the ports. The own scripts gave:

.. code-block:: text

   scan-shift-tcb_port: PASS
   scan-shift-bassoon_tcb: PASS    (36 of 36 chains pass, 63626 flops)
   scan-shift-reset: PASS
   reset-x: PASS
   test-lane-rx: PASS              (224 passed, 0 failed)
   flat_timing: PASS               (setup +4.1 ps, hold +6.1 ps, both modes)
   gray_report_bassoon_tcb: PASS   (longest bit 156.0 ps, widest spread 32.1 ps)
   clock_report_tcb_port: PASS     (266.1 ps, 20.8 ps of skew)
   clock_report_bassoon_tcb: PASS  (core_clk insertion, whole block, 568.2 ps against 595 ps)
   layout_figures: PASS            (SLVT 23.5% top, 2.9% partition, 9.9% block; 58.9% routed utilization)
   idle_power_tcb_port: FAIL       (32.7% of full load)
   idle_power_bassoon_tcb: FAIL    (17.6% of full load)
   own checks: FAIL: idle-power-tcb_port idle-power-bassoon_tcb
   make signoff: FAIL: own-checks

The run started at 08:38 UTC and ended at 11:28 UTC with eight threads;
local CI ran beside it for half an hour, and ``make handoff`` with three
threads from 08:56. Idle power is the one open check, after the three
attempts that ``runs/idle_power_attempts.rst`` records, and it stands in
``signoff/pending``. ``make handoff`` wrote every view, and all of its
checks of the views pass (both levels' Liberty views against flat timing in
both modes, the abstracts' pins and outlines, the GDS merge); its clock and
Gray reports pass and its idle-power reports fail as above.

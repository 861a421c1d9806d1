Bassoon-TCB
===========

Bassoon-TCB is the trigger-cell receiver and r/z-phi binner of an endcap
calorimeter Stage-1 trigger ASIC, in ASAP7 at 1.2024 GHz. It terminates 32
front-end links on their own recovered clocks, aligns them on the bunch
crossing (BX) tag, converts each trigger cell into a calibrated energy in one
of 448 r/z-phi bins, and sums a 16-bit histogram per BX, which leaves as 256
bits per cycle over 28 cycles. It is built as eight hardened port partitions
(`tcb_port`) and a top (`bassoon_tcb`) with a 16x16 crossbar, 16 accumulator
banks and 32 `fakeregfile_32x46` SRAM macros.

<img src="runs/bassoon_tcb_routed.png" width="480" alt="Routed top level, build of bf24819, the same layout as the release run of d540351 but for the ECO's threshold swaps">

Status
------

Release 1.0 is **not signed off**. The release run is `make signoff` from a
clean clone of d540351 made beside the working checkout, so that sign-off
compares the locked limits, with `make handoff` beside it
(`runs/release_signoff.rst`). It ended with `make signoff: FAIL: tcb_port
bassoon_tcb own-checks`: the top passes all 28 of its own checks and fails
only through the partition's verdict, and three items stay open, the two
below and the own flat timing check, which misses by 4.2 ps on two
stream-to-queue paths that the top's sign-off passes by its views:

- Idle power. After three attempts the block's standard cells draw 17.8% of
  their full-load power in idle (9.54 mW against 53.59 mW, release build)
  and a partition alone 32.7%, against the specification's 15%, down from
  38.7% and 44.4% (`runs/idle_power_attempts.rst`). What is left is clock edges that the
  specification's idle table keeps: the lane clocks at every word, and the
  free-running trees to the gates and synchronizers. The miss stands in
  `signoff/pending`.
- The partition's slew. In the release run sign-off's electrical check of
  `tcb_port` finds 16 pins at up to 0.3308 ns against 0.32 ns, all on one
  net of the `scan_en` buffer tree that synthesis built and the flow keeps
  as it is (`flow/common/test_ports.tcl`). Every new clock gate of the
  idle-power change added a load to that tree. Making every kept cell with
  more than 12 loads stronger made it worse (0.4364 ns), so that was not
  kept. Every other check of the partition passes in that run.

The top passes every check of its own in the release run (28), and its
verdict is FAIL only through the partition's. The release run's record,
with the own checks and the hand-off views, is `runs/release_signoff.rst`,
and `runs/signoff.csv` holds its figures.
The outlines are those of the RTL freeze and join the limits as goals; the
idle-power change takes 58.6% of the partition's frozen core where the
specification plans 58%.

| Level | Die | Core | Outline rule |
|---|---|---|---|
| `tcb_port` | 93.42 x 75.60 um | 91.26 x 73.44 um | frozen with the RTL at 58% of the routed cell area, 0.80 high for its width |
| `bassoon_tcb` | 424.008 x 212.22 um | the die | the bank row's width, 2:1 |

The table gives each target against its measured figure and the run that
made it. Figures of the top rest on the RAM's typical-only timing view and
on the partition's timing views, so they are estimates.

| Target (specification's limit) | Measured | Run, commit | State |
|---|---|---|---|
| cells binned per BX at full load, at least 288 | 288 | bench `workload`, release run, d540351 | met |
| first buffer word to last histogram word, at most 80 cycles | 76 | bench `workload`, release run, d540351 | met |
| bench runs (10) on the RTL and both levels' netlists | all pass, gate level 20 of 20 items | partition's sign-off, release run, d540351 | met |
| `tcb_port` sign-off | 26 checks pass, electrical fails (slew, above) | release run, d540351 | open |
| `tcb_port` setup, func, slow corner | +28.4 ps | partition's sign-off, release run, d540351 | met |
| `tcb_port` hold, both modes, fast corner | +5.2 ps | partition's sign-off, release run, d540351 | met |
| `tcb_port` mutants and coverage, DRC, LVS, IR, equivalence, crossings | all pass | partition's sign-off, release run, d540351 | met |
| `tcb_port` die area, goal at most 7,063 um2 | 7,062.6 um2 | release run, d540351 | met |
| `bassoon_tcb` sign-off | 28 checks pass (DRC, LVS, IR, equivalence, gate-level runs, mutants, coverage, slack, clocks, sdc and goals among them); levels fails because the partition's verdict is FAIL | release run, d540351 | open through the partition |
| `bassoon_tcb` setup, func, slow corner | +0.2 ps | top's sign-off, release run, d540351 | met |
| scan chains shift through | 36 of 36 chains, 63,626 flops | `make scan-shift-bassoon_tcb` in the release run, d540351 | met |
| four-state reset, the reset after a scan shift, the lane_rx unit test at depths 12 to 24 | all pass (224 of 224 unit cases) | `make reset-x`, `make scan-shift-reset`, `make test-lane-rx` in the release run, d540351 | met |
| flat timing across the hierarchy, both corners and modes | setup -4.2 ps at 2 stream-to-queue endpoints, func, slow corner | own check on the release build, d540351 | missed |
| `bassoon_tcb` hold, both modes | +6.6 ps | top's sign-off, release run, d540351 | met |
| `bassoon_tcb` legal placement | sign-off's placement check passes (it stopped on the placement region that fixed registers replace) | `runs/top_placement_verdict.rst`, b51adb0 | met |
| standard-cell idle power at most 15% of full load | 17.8% block, 32.7% partition | `make handoff` beside the release run, d540351, `runs/idle_power_attempts.rst` | missed, three attempts |
| SLVT at most 25% of cells | 23.6% top's own, 2.8% partition, 9.8% block | `make layout-figures` on the release build, d540351 | met |
| routed partition utilization 58% | 58.8% of the frozen core | `make layout-figures` on the release build, d540351 | met (within 2%) |
| channels between partitions at most 12 um | 11.988 um | `make layout-figures` on the release build, d540351 | met |
| core_clk insertion from the top root at most 595 ps, skew across a boundary at most 100 ps | 547.8 ps, 46.9 ps | `make clock-report-bassoon_tcb` in `make handoff`, d540351 | met |
| core_clk in a partition at most 350 ps and 80 ps of skew | 263.4 ps, 17.0 ps | `make clock-report-tcb_port` on the release build, d540351 | met |
| Gray pointer bits at most 800 ps, spread at most 250 ps, both corners | 157.0 ps, 29.4 ps | `make gray-report-bassoon_tcb` in `make handoff`, d540351 | met |

The own checks (flat timing, Gray report, clock report, layout figures,
idle power), the scan shift, the reset tests and the lane_rx unit test run
at the end of the release run; `runs/release_signoff.rst` gives their
results. The skew that the lanes tolerate is `EB_DEPTH` - 5 words, one
short of the requirements' depth less four (design review case J8), which
stands as a deviation. The crossbar run checks 51 per-lane table orders
against the reference model's own crossbar, bin by bin and with every
predicted drop (`tb/README.rst`).

Release 1.0
-----------

Release 1.0 is commit d540351, tagged `v1.0`. It contains the RTL after the idle-power change, the testbench with
its ten runs and the unit, reset and scan tests, the constraints of both
modes, the flow's scripts and settings for both levels, the sign-off
configuration, the documents and the run records. It is rebuilt from a
clean checkout with

    make signoff THREADS=14 RECORD=1
    make handoff

The first builds both levels to GDS and signs them off; the second writes
the views that chip integration takes (GDS, LEF, Liberty at three corners
in both modes, netlists, SPEF, SDC and the reports) into `build/handoff`
with a manifest, and checks each view against what it abstracts
([doc/integration.rst](doc/integration.rst)). The tools, their versions and
which one runs each step are in [tools/README.rst](tools/README.rst). The
open items are idle power, the partition's slew (its fix waits on the
branch `scan-en-slew` for the next release run), the flat timing miss, the
deviation J8, the top's shift view reading the scan inputs' hold 7.1 ps
kinder than flat timing, and the estimates that rest on the RAM's
typical-only view.

Documents
---------

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: formats, schedule, units, resets, floorplan, clock and power plans |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the reviews of the plan and of the idle-power change: failing cases, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [tools/README.rst](tools/README.rst) | the tools, their versions, which one runs each step, and the make targets |

Building and testing
--------------------

The project needs the machine's EDA installation: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Verilator, KLayout,
and the `signoff` command, which is the project's sign-off. The synthesis,
place-and-route, simulation and equivalence tools, and how the Makefile calls
them, are listed in [tools/README.rst](tools/README.rst).

`build/` holds everything that make builds; it may be a link to a cache
folder. A stage runs again only when the content of one of its inputs
changes.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage` at both levels, the
mutants of both, the flow of `tcb_port` through global placement with its
flow, floorplan and scan checks, the equivalence check of that netlist
against the RTL, and `signoff run --early` on both levels.

Sign-off runs outside CI:

    make signoff THREADS=8 RECORD=1

It builds both levels from the committed files to GDS, including the top's
threshold ECO after its detailed route, runs the sign-off command on the
partition and then on the top, and then the scan shift, the reset tests,
the lane_rx unit test and the own checks. It fails unless both levels give SIGNOFF PASS
and every script passes, and `RECORD=1` renews `runs/signoff.csv`.

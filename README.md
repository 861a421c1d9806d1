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

<img src="runs/bassoon_tcb_routed.png" width="480" alt="Routed top level, build of 417facc">

Status
------

The design is **not signed off**. `make signoff` ran from a clean checkout
of 95b1fbd (`runs/whole_signoff.rst`). The partition `tcb_port` gives
SIGNOFF PASS. The top passed 26 checks there and got no verdict from the placement
check, which stops on a design with a placement region. The region is now
replaced by fixed registers, and the check passes
(`runs/top_placement_verdict.rst`). The top's mutants, open in that run,
are caught 30 of 30 by the testbench runs merged since, in sign-off's
`--only` run of 373cda0. Idle power misses
its target at both levels. Every miss stands in `signoff/pending` with its
figure. The RTL is frozen at dd3bde2: no later commit changes `rtl/`, and
the outlines below join the limits with it.

| Level | Die | Core | Outline rule |
|---|---|---|---|
| `tcb_port` | 93.42 x 75.60 um | 91.26 x 73.44 um | 58% of the routed cell area, 0.80 high for its width |
| `bassoon_tcb` | 424.008 x 212.22 um | the die | the bank row's width, 2:1 |

The table gives each target against its measured figure, with the run that
made it (records in `runs/`) and the commit whose files built the layout.
Figures of the top rest on the RAM's typical-only timing view and on the
partition's timing views, so they are estimates.

| Target (specification's limit) | Measured | Run, commit | State |
|---|---|---|---|
| cells binned per BX at full load, at least 288 | 288 | bench `workload`, partition's whole run, 9ae907a | met |
| first buffer word to last histogram word, at most 80 cycles | 76 | bench `workload`, 9ae907a | met |
| bench runs (9) on the RTL and on both levels' netlists | 9 pass, gate level 18 of 18 items at each level | `signoff --only bench,coverage,mutants,gatesim` on each level, 373cda0 | met |
| `tcb_port` whole sign-off | SIGNOFF PASS, 26 checks (25 in the clean clone, lock N/A) | partition's whole run, 9ae907a; `make signoff`, 95b1fbd | met |
| `bassoon_tcb` whole sign-off | 26 passed, placement failed (tool fault), mutants open | `make signoff`, 95b1fbd | open |
| `tcb_port` setup, func, slow corner | +18.0 ps | partition's whole run, 9ae907a | met |
| `tcb_port` hold, both modes, fast corner | +5.8 ps | partition's whole run, 9ae907a | met |
| `tcb_port` mutants, 85% of 30 and 70% of 20 in control logic | 93.3% and 95% | `signoff --only`, 373cda0 | met |
| `tcb_port` coverage, 90% of lines and branches | 100% and 99.4% | `signoff --only`, 373cda0 | met |
| `tcb_port` static IR drop at most 1% | 0.13% | partition's whole run, 9ae907a | met |
| `tcb_port` core_clk insertion at most 350 ps, skew at most 80 ps | 249.0 ps, 21.7 ps | `make clock-report-bassoon_tcb`, 417facc | met |
| partition utilization 58% | 58.2% routed | partition's whole run, 9ae907a | met |
| `bassoon_tcb` setup, func, slow corner | +13.9 ps | `signoff --only slack`, `top_closure`, 417facc | met |
| `bassoon_tcb` hold, both modes | +9.3 ps | `signoff --only slack`, `top_closure`, 417facc | met |
| static IR drop of the top at most 2% | 1.31% VDD, 1.50% VSS | `signoff --only power,ir`, `top_closure`, 417facc | met |
| flat timing across the hierarchy, both corners and modes | setup +5.9 ps, no group under 0 | `make flat-timing`, 417facc | met |
| core_clk insertion from the top root at most 595 ps | 529.0 ps | `make clock-report-bassoon_tcb`, 417facc | met |
| core_clk skew across a boundary at most 100 ps | 72.5 ps | `make clock-report-bassoon_tcb`, 417facc | met |
| Gray pointer bits at most 800 ps, spread at most 250 ps | 182.5 ps, 25.9 ps | `make gray-report-bassoon_tcb`, 417facc | met |
| SLVT at most 25% of cells | 23.5% top's own, 2.7% partition, 9.6% block | `make layout-figures`, 417facc | met |
| channels between partitions at most 12 um | 11.988 um | `make layout-figures`, 417facc | met |
| standard-cell idle power at most 15% of full load | 38.7% block, 44.4% partition | `make idle-power-bassoon_tcb`, `make idle-power-tcb_port`, 417facc | missed |
| `bassoon_tcb` mutants, 85% of 30 and 70% of 20 in control logic | 100% and 95% | `signoff --only`, 373cda0 | met |
| `bassoon_tcb` coverage, 90% of lines and branches | 99.8% and 99.2% | `signoff --only`, 373cda0 | met |
| `bassoon_tcb` DRC, LVS, equivalence, gate-level runs, clocks and constraints | all pass | `make signoff`, 95b1fbd | met |
| `bassoon_tcb` legal placement | sign-off's placement check PASS, 4 of 4 (it stopped on the placement region, now replaced by fixed registers) | `signoff --only placement`, `runs/top_placement_verdict.rst`, b51adb0 | met |
| scan chains shift through | 4 of 4 (partition), 36 of 36 (top, 63,660 flops) | `make scan-shift-LEVEL` after `make signoff`, 95b1fbd | met |
| no control output unknown after reset (four-state) | pass | `make reset-x` after `make signoff`, 95b1fbd | met |

The own checks (`make own-checks`) ran on the build of 417facc, which the
clean checkout of 95b1fbd rebuilt identically: `runs/top_closure.rst` gives
their figures with the causes and fixes of the last misses. The crossbar run
checks 51 per-lane table orders against the reference model's own crossbar,
which runs the queues and banks cycle by cycle from the lane words at the
ports, bin by bin and with every predicted drop (`tb/README.rst`).

Documents
---------

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: formats, schedule, units, resets, floorplan, clock and power plans |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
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
partition and then on the top, and then the scan shift, the four-state
reset test and the own checks. It fails unless both levels give SIGNOFF PASS
and every script passes, and `RECORD=1` renews `runs/signoff.csv`.

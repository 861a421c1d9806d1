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

<img src="runs/bassoon_tcb_routed.png" width="480" alt="Routed top level, build of 067b90e">

Status
------

The design is **not signed off**. Both levels are routed to GDS and each has
had one whole `signoff` run; every miss stands in `signoff/pending` with its
figure. The table gives each target against its best measured figure, with
the run that made it (records in `runs/`) and the commit it was built from.
Figures of the top rest on the RAM's typical-only timing view, so they are
estimates.

| Target (specification's limit) | Measured | Run, commit | State |
|---|---|---|---|
| cells binned per BX at full load, at least 288 | 288 | bench `workload`, dd3bde2 | met |
| first buffer word to last histogram word, at most 80 cycles | 76 | bench `workload`, dd3bde2 | met |
| bench runs (6) on the RTL | 6 pass | `signoff --only bench`, dd3bde2 | met |
| `tcb_port` placed netlist equal to the RTL | proved in 13 s | `make equivalence-tcb_port`, dd3bde2 | met |
| `tcb_port` setup, func, slow corner | +29.6 ps | `port_first_signoff`, 673e781 | met |
| `tcb_port` hold, both modes, fast corner | +7.4 ps | `port_first_signoff`, 673e781 | met |
| `tcb_port` core_clk insertion at most 350 ps, skew at most 80 ps | 293 ps, 26.8 ps | `port_first_signoff`, 673e781 | met |
| `tcb_port` rx_clk insertion at most 350 ps | 216 ps | `port_first_route`, 673e781 | met |
| `tcb_port` static IR drop at most 1% | 0.12% | `port_first_signoff`, 673e781 | met |
| `tcb_port` router DRC, LVS | 0 markers, LVS pass | `port_first_signoff`, 673e781 | met |
| `bassoon_tcb` setup, func, slow corner | -81.4 ps | `top_first_route`, second build (067b90e) | missed |
| `bassoon_tcb` hold, both modes | met | `top_first_route`, 067b90e | met |
| core_clk insertion from the top root at most 595 ps | 582.2 ps | `top_own_checks`, c70beb7 | met |
| `bassoon_tcb` router DRC | 0 markers | `top_first_route`, 067b90e | met |
| standard-cell idle power at most 15% of full load | 39.3% | `top_own_checks`, routed top of c70beb7 | missed |
| SLVT at most 25% of cells | 10.9% block, 27.9% top's own, 2.8% partition | `top_own_checks`, c70beb7 | top's own cells missed |
| partition utilization 58% | 58% floorplan, 63.9% routed | `top_own_checks`, c70beb7 | missed when routed |
| channels between partitions at most 12 um | 11.77 um | `top_first_route`, 067b90e | met |
| top cells, planned ceiling 34,000 | 36,789 after synthesis | CI synthesis, 7302696 | missed |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 83.3% and 70% (partition), 83.3% and 75% (top) | `signoff --only mutants`, dd3bde2 | missed (30-mutant draw) |
| Gray pointer bits at most 800 ps, spread at most 250 ps | 155.9 ps, 37.8 ps | `top_own_checks`, top flow c70beb7 | met |
| flat timing across the hierarchy, both corners and modes | func setup -17.9 ps, shift hold -178.7 ps | `top_own_checks`, c70beb7 | missed |
| core_clk skew inside a partition at most 80 ps, across a boundary at most 100 ps | 24.6 ps, 16.9 ps | `top_own_checks`, c70beb7 | met |
| static IR drop of the top at most 2% | 22.5% (VDD) at the RAM row | `top_first_route`, whole sign-off | missed |
| scan chains shift through | 4 of 4 (partition), 36 of 36 (top) | `scan_shift_and_reset`, 5cfccc3 | met |



The RTL is not frozen yet, so coverage has not been measured. The own
checks (`make own-checks`) ran on the third build of the routed top, from
its own build folder; `runs/top_own_checks.rst` gives their figures.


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

It runs `signoff run --only lock,design,bench` at both levels, the flow of
`tcb_port` through global placement with its flow, floorplan and scan checks,
the equivalence check of that netlist against the RTL, and `signoff run
--early` on both levels.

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

<img src="runs/bassoon_tcb_routed.png" width="480" alt="Routed top level, release run of 5cbabc5">

Status
------

Both levels are **signed off** by the release run of 5cbabc5 (release 1.2):
`make signoff THREADS=8 RECORD=1` from a clean clone made beside the working
checkout, so that sign-off compares the locked limits, gave `SIGNOFF PASS
tcb_port: 27 passed` and `SIGNOFF PASS bassoon_tcb: 29 passed`, with `make
handoff` beside it (`runs/release_signoff.rst`). Every own script passes but
the idle power reports of both levels, so the run as a whole still ends
`make signoff: FAIL: own-checks`:

- Idle power. After three attempts the block's standard cells draw 17.6% of
  their full-load power in idle (9.61 mW against 54.46 mW) and the
  partitions alone 32.7% (7.25 mW against 22.15 mW), against the
  specification's 15%, down from 38.7% and 44.4%
  (`runs/idle_power_attempts.rst`). What is left is clock edges that the
  specification's idle table keeps: the lane clocks at every word, and the
  free-running trees to the gates and synchronizers. The miss stands in
  `signoff/pending`.

Release 1.3, an ECO on these layouts that gives the lanes the skew of the
requirements (`EB_DEPTH` - 4 words), fixes the findings of the review of
release 1.2 and repairs three defects at the ports (D1 to D3), was signed
off by the release run of 263bc97. Release 1.4 adds a fourth repair (D4):
the first release after a pause of the strobes or a jump of `bx_tag` clears
the buffers of the lanes in Align. It was signed off by the release run of
cefba3e. Release 1.5 corrects a design assertion of that repair, which
stopped simulation when a lane reset reached a lane still clearing (D5),
and adds a bench run for it; its netlists and layouts are those of release
1.4. It is signed off by the release run of 3556fce: `make signoff-eco
THREADS=8 RECORD=1` from a clean clone gave `SIGNOFF PASS tcb_port-eco:
28 passed` and `SIGNOFF PASS bassoon_tcb-eco: 30 passed`, and every own
script passes but idle power (sections Release 1.3 to 1.5 below).

Since release 1.1 the top's ECO sizes each RAM's clock buffer on the routed
layout until its RAM sees `core_clk` by 575 ps at the slow corner. The RAMs
now see the edge 568.2 ps after the top's root, against 595 ps (625.2 ps in
release 1.1), and the rest of the layout is as it was, because every change
to those buffers ahead of the route had given the repairs another outcome
elsewhere (`runs/top_eco_timing.rst`). The outlines are those of the RTL
freeze and join the limits as goals.

| Level | Die | Core | Outline rule |
|---|---|---|---|
| `tcb_port` | 93.42 x 75.60 um | 91.26 x 73.44 um | frozen with the RTL at 58% of the routed cell area, 0.80 high for its width |
| `bassoon_tcb` | 424.008 x 212.22 um | the die | the bank row's width, 2:1 |

The table gives each target against its measured figure. Every figure comes
from the release run of 5cbabc5 (sign-off, its own scripts, or `make
handoff` beside it), and `runs/signoff.csv` holds sign-off's figures. Figures
of the top rest on the RAM's typical-only timing view and on the partition's
timing views, so they are estimates.

| Target (specification's limit) | Measured | Source in the release run | State |
|---|---|---|---|
| cells binned per BX at full load, at least 288 | 288 | bench `workload` | met |
| first buffer word to last histogram word, at most 80 cycles | 76 | bench `workload` | met |
| bench runs (10) on the RTL and both levels' netlists | all pass, gate level 20 of 20 items | sign-off's bench and gatesim | met |
| `tcb_port` sign-off | SIGNOFF PASS, 27 checks | `make signoff` | met |
| `tcb_port` setup, func, slow corner | +20.3 ps | partition's sign-off | met |
| `tcb_port` hold, both modes, fast corner | +6.7 ps | partition's sign-off | met |
| `tcb_port` die area, goal at most 7,063 um2 | 7,062.6 um2 | partition's sign-off | met |
| `bassoon_tcb` sign-off | SIGNOFF PASS, 29 checks (DRC, LVS, IR, equivalence, gate-level runs, mutants, coverage, slack, clocks, sdc, levels and goals among them) | `make signoff` | met |
| `bassoon_tcb` setup, func, slow corner | +12.7 ps | top's sign-off | met |
| `bassoon_tcb` hold, both modes | +7.0 ps | top's sign-off | met |
| flat timing across the hierarchy, both corners and modes | setup +4.1 ps, hold +6.1 ps | `make flat-timing` | met |
| scan chains shift through | 36 of 36 chains, 63,626 flops | `make scan-shift-bassoon_tcb` | met |
| four-state reset, the reset after a scan shift, the lane_rx unit test at depths 12 to 24 | all pass (224 of 224 unit cases) | `make reset-x`, `make scan-shift-reset`, `make test-lane-rx` | met |
| standard-cell idle power at most 15% of full load | 17.6% block, 32.7% partitions | `make signoff`, `runs/idle_power_attempts.rst` | missed, three attempts |
| SLVT at most 25% of cells | 23.5% top's own, 2.9% partition, 9.9% block | `make layout-figures` | met |
| routed partition utilization 58% | 58.9% of the frozen core | `make layout-figures` | met (within 2%) |
| channels between partitions at most 12 um | 11.988 um | `make layout-figures` | met |
| core_clk insertion from the top root at most 595 ps | 568.2 ps, at a RAM's clock pin | `make clock-report-bassoon_tcb` | met |
| core_clk skew across a boundary at most 100 ps | 47.0 ps | `make clock-report-bassoon_tcb` | met |
| core_clk in a partition at most 350 ps and 80 ps of skew | 266.1 ps, 20.8 ps | `make clock-report-tcb_port` | met |
| each rx_clk at most 350 ps and 80 ps of skew | 293.0 ps, 19.5 ps at most | `make clock-report-bassoon_tcb` | met |
| Gray pointer bits at most 800 ps, spread at most 250 ps, both corners | 156.0 ps, 32.1 ps | `make gray-report-bassoon_tcb` | met |
| hand-off views against flat timing | all ports within the check's margins, both levels and modes | `make handoff` | met |

In release 1.2 the skew that the lanes tolerate is `EB_DEPTH` - 5 words,
one short of the requirements' depth less four (design review case J8),
which stands as a deviation until release 1.3. The crossbar run checks 51 per-lane table orders against the
reference model's own crossbar, bin by bin and with every predicted drop
(`tb/README.rst`). The per-cycle check that every flagged word in Run is a
header is made in release 1.2 through the ports' `MISTAG` and `FRAMES`
counters, since the bench does not reach inside the design. Release 1.3
adds it as assertions in `lane_deskew`. The bench's runs take longer than
sign-off's 40 s guideline, which slows its gate-level and mutant checks.

In release 1.2 the hold of `rst` at `u_cfg_hub` has a narrow window, which
release 1.3's ECO widens (below). Those registers'
clock branch runs through long wires, so in a trial build with delay
cells on the inputs it reached them 80 ps before the reference register at the
slow corner and 55 ps after it at the fast one, which left about 36 ps
between their setup and hold, and flat timing's
reference comes 25 to 36 ps earlier than the one the flow sees with the
partitions as views. Flat hold passes in the release build (+6.1 ps at
worst over every end), but four trial builds of the same RTL with other
flow settings left those ends 3.7 to 7.8 ps short, and delay cells can't
widen the window (`runs/top_eco_timing.rst`). A change to the layout ahead of the route
must therefore be judged again by flat timing. The flow change that
removes most of the top's needless hold cells (13,182 to 10,606) is not
taken for that reason (`runs/top_hold_repair.rst`). That change and the
other trials of the run records were built from branches that this
repository does not hold, so their commits are named only as the builds'
labels.

Release 1.2
-----------

Release 1.2 is commit 5cbabc5, release 1.1 is d73007c and release 1.0 is
d540351. It contains the RTL after the
idle-power change, the testbench with its ten runs and the unit, reset and
scan tests, the constraints of both modes, the flow's scripts and settings
for both levels, the sign-off configuration, the documents and the run
records. It is rebuilt from a clean checkout with

    make signoff THREADS=8 RECORD=1
    make handoff

The first builds both levels to GDS and signs them off; the second writes
the views that chip integration takes (GDS, LEF, Liberty at three corners
in both modes, netlists, SPEF, SDC and the reports) into `build/handoff`
with a manifest, and checks each view against what it abstracts
([doc/integration.rst](doc/integration.rst)). The top's Liberty views are
written from flat timing of both levels' netlists, and every view agrees
with flat timing within the check's margins. The tools, their versions and
which one runs each step are in [tools/README.rst](tools/README.rst). The
open items are idle power, the deviation J8, and the estimates that rest on
the RAM's typical-only view. In its flow, release 1.2 differs from 1.1
only in the top's ECO, which now sizes the RAM clock buffers.

Release 1.3
-----------

Release 1.3 is an ECO on the signed-off layouts of release 1.2. It gives
the lanes the skew that the requirements ask for, `EB_DEPTH` - 4 words (20
words, 2.5 BX, at the built depth of 24), where release 1.2 tolerates
`EB_DEPTH` - 5 (design review case J8), fixes the findings of the review of
release 1.2 (cases F1 to F4), and repairs three rules of the specification
that release 1.3 first broke at the ports (cases D1 to D3): a lane reset
that counted `MISSING` or `LATE`, stale headers that Align kept after a hold
or a pause of the strobes, and a crossbar slot freed a cycle late.

The RTL, testbench and constraints of release 1.2 are locked, and `make
signoff` still rebuilds and signs off release 1.2 exactly. Every change for
release 1.3 is a patch in `eco/`, applied in the order of `eco/series` to a
copy of `rtl/`, `tb/`, `tests/lane_rx/` and `constraints/` by `make
eco-sources`, which also writes the design descriptions that sign-off reads
(with the bench runs of `eco/bench_runs`) and stops at a patch that does not
apply cleanly:

| Patch | Change |
|---|---|
| `lane_lap_bit.patch` | both buffer pointers of `lane_rx` get a lap bit, so a lane holds `EB_DEPTH` words; the lane_rx unit test at the new limit |
| `drop_to_header.patch` | after a dropped word a lane writes nothing until a header finds room, so a lane beyond the tolerance ends the damaged frame (case L6) |
| `skew_run.patch` | the testbench's `skew` run with lanes exactly `EB_DEPTH` - 4 words apart and one lane a word further, `FIGURE skew_words` |
| `header_check.patch` | assertions in `lane_deskew` that every flagged word read in Run is a header at its place (F2) |
| `mutant_tests.patch` | design assertions that catch the mutants that survived release 1.2 (F3) |
| `mutant_bench.patch` | full buffers at the end of `skew` |
| `queue_same_cycle_slot.patch` | an arrival takes the lowest queue slot that is free or popped in that cycle; the testbench's crossbar model follows (D3) |
| `full_queue_run.patch` | run `full_queue`: the workload's table on 14 lanes and a masked table, no drop and every histogram as the model's |
| `lane_reset_counts.patch` | a lane reset clears the deskew's events in the cycle that ends the frame (D1) |
| `lane_reset_phases.patch` | run `resets` sets and clears soft resets and enables at every phase from R-10 to R+10 |
| `held_release_tag.patch` | `bx_tag` moves at each held BX's release cycle (D2, and L11) |
| `align_stale_headers.patch` | Align drops the header of a passed tag and its head at a full buffer (D2) |
| `stale_tags_run.patch` | run `stale_tags`: a hold across the end of an 18-BX orbit, and pauses of 13 to 19 BXs |

`make eco-reset-counts-fault`, `eco-stale-tags-fault` and
`eco-crossbar-fault` build the series without each repair and pass only
when its run fails. `BX_LAST` 0 to 2 are forbidden
([doc/interface.rst](doc/interface.rst)).

Both levels take the patched RTL as a functional ECO on their routed
layouts (`runs/port_functional_eco.rst`, `runs/top_functional_eco.rst`):
`scripts/eco_patch.py` finds the changed register inputs, clock gate
enables and macro inputs by comparing the release's and the patched
synthesized netlists and proving the rest equal, and
`flow/common/functional_eco.tcl` copies their cones into the routed
database, reusing release nets proved equal to a copied node, removes the
registers that the RTL no longer has, sweeps the dead gates, places and
routes the new cells and swaps thresholds on paths short of setup. The top
then takes the partition's new views and the clock chains of F1
(`flow/bassoon_tcb/release_eco.tcl`, `runs/top_release_eco.rst`).
`signoff/tcb_port_eco.toml` and `signoff/bassoon_tcb_eco.toml` include the
locked limits and hold each layout against the release's in a `[frozen]`
table, whose lists of removed cells `make eco-frozen-except` writes from
the build. `make signoff-eco` runs all of it with the sign-off command and
the own scripts, and `make eco-handoff` writes the hand-off views from the
ECO's databases. No ECO script or patch of the earlier builds is left
unused: the partition's ECO script became `flow/common/functional_eco.tcl`,
which both levels run.

The release run of release 1.3 was made from a clean clone beside the
working checkout, so that sign-off compares the locked limits. `make
signoff THREADS=8 RECORD=1` ran on b6df742 and rebuilt release 1.2 with
`SIGNOFF PASS tcb_port: 27 passed` and `SIGNOFF PASS bassoon_tcb: 29
passed`, its figures equal to those of the release run of 5cbabc5. The same
clone, brought forward to 263bc97 (which changes only the ECO's patches,
scripts and configurations, the documents and CI, and no input of the
release's stages), ran `make signoff-eco THREADS=8 RECORD=1` and `make
eco-handoff` (`runs/release_1_3_signoff.rst`):

| Figure | Release 1.2 (release run of 5cbabc5) | Release 1.3 (263bc97) | State |
|---|---|---|---|
| `tcb_port` sign-off | SIGNOFF PASS, 27 checks | `tcb_port-eco`: SIGNOFF PASS, 28 checks (frozen among them) | met |
| `bassoon_tcb` sign-off | SIGNOFF PASS, 29 checks | `bassoon_tcb-eco`: SIGNOFF PASS, 30 checks (frozen, levels, DRC, LVS, IR, equiv, rtl, gatesim, mutants, clocks among them) | met |
| bench runs on the RTL and both levels' netlists | 10 runs | 12 runs, gate level 24 of 24 items | met |
| lane skew tolerated, 24 entries | 19 words | 20 words (`bench_skew_words`) | met |
| `tcb_port` setup / hold | +20.3 / +6.7 ps | +5.3 / +6.7 ps | met |
| `bassoon_tcb` setup / hold | +12.7 / +7.0 ps | +9.5 / +5.3 ps | met |
| partition ECO: cells added / removed | | 789 / 518 | |
| top ECO: cells added / removed | | 7,337 / 6,401, then 68 by F1's chains and hold cells | |
| top power (sign-off, with the partitions) | 96.78 mW | 97.34 mW | |
| flat timing across the hierarchy, setup / hold | +4.1 / +6.1 ps | +7.7 / +7.1 ps | met |
| narrowest `rst` window at `u_cfg_hub`, flat | 60.8 ps | 102.7 ps | met |
| Gray pointer bits, longest / widest spread | 156.0 / 32.1 ps | 184.9 / 36.6 ps | met |
| core_clk insertion / boundary skew | 568.2 / 47.0 ps | 563.2 / 62.8 ps | met |
| SLVT share, top's own cells / partition | 23.5% / 2.9% | 24.6% / 3.7% (limit 25%) | met |
| routed partition utilization 58% | 58.9% | 59.5% | met (within 2%) |
| scan chains, reset tests, lane_rx unit test (depths 12 to 24), skew at every even depth | pass | pass | met |
| bench runs of the three repairs fail without their patches | | `eco-reset-counts-fault`, `eco-stale-tags-fault`, `eco-crossbar-fault` pass | met |
| idle power, block / partitions | 17.6% / 32.7% | 19.2% / 34.1% | missed |

The bench's twelve runs take about 57 s, over sign-off's 40 s guideline,
which slows its gate-level and mutant checks. The mutants checks pass at
both levels with survivors that their bars allow. One is new in release
1.3: in queue 9 of the top, `take_popped[0]` inverted in the choice of the
slot that takes an arrival survives every run, and wants a better test. The
entry group gate held open in a full buffer survives again since Align
drops its head at a full buffer (design review, F3).

Every own script passes but idle power, so the run ends `make signoff-eco:
FAIL: eco-own-checks`, as release 1.2's ends on the same reports. The
repairs add 1.6 points of idle power at the block and 1.4 at the
partitions over release 1.2, mostly the copied cones that the crossbar's
queues and the deskew now hold.

Release 1.4
-----------

Release 1.4 is release 1.3 with one more repair, made the same way as an
ECO on the layouts of release 1.2 (design review, case D4). After a pause
of the strobes, Align could still take a frame sent in the pause whose tag
matched a BX released after it: at the start of an orbit whose `BX_LAST`
modulo 16 is 0 to 4, and across a jump of the front ends' numbering. The
first release after a pause (more than 32 cycles without a release or a
step of `bx_tag`) or after a move of `bx_tag` by other than one step now
clears the buffers of the lanes in Align, which then lose one to three BXs
([doc/specification.rst](doc/specification.rst), 'Release and deskew').
A load written in a pause must come at least 60 cycles before the strobe
that resumes ([doc/interface.rst](doc/interface.rst)).

| Patch | Change |
|---|---|
| `pause_flush.patch` | `lane_deskew` clears the lanes in Align at the first release after a pause or a jump, and `lane_rx` then pops every word up to the write pointer that its read side saw at R; the testbench's model follows, and the runs' setup writes its load before the holds |
| `pause_jump_run.patch` | run `stale_tags` gains case C (`BX_LAST` 16, a pause over BX 14 to 16 ending at BX 0) and case D (jumps of the numbering from BX 39 to 1589 and to 1271), each followed by a pause in which `MODULE_SUM` must not show a frame sent in the first one |

`make eco-pause-jump-fault` builds the series without `pause_flush.patch`
and passes only when `stale_tags` fails there, and `make eco-clear-fault`
shows the clearing's assertions failing on faults in `eco/faults`. The
partition's first ECO of this
series missed setup by 30.5 ps from `rst`, which synthesis had folded deep
into the counter root enable's cone, and the events now reach that register
through a kept net (`runs/port_functional_eco.rst`). A first form of the
repair took each buffer's level from a Gray decode of its pointers
(`eco/pause_flush.patch` at 4db2275, with a fault of the lane_rx unit test
in `eco/faults/lane_rx_level.patch`). It was never signed off, and the
patch was replaced in place by the mark, which needs no decode.

The release run of release 1.4 was made from the clean clone beside the
working checkout: `make signoff THREADS=8 RECORD=1` at 55f8e04 rebuilt
release 1.2 with `SIGNOFF PASS tcb_port: 27 passed` and `SIGNOFF PASS
bassoon_tcb: 29 passed`, and the same clone, brought forward to cefba3e
(which changes no input of release 1.2's stages), ran `make signoff-eco
THREADS=8 RECORD=1` and then `make eco-handoff`, whose views of release 1.4
pass every check (`runs/release_1_4_signoff.rst`):

| Figure | Release 1.3 (263bc97) | Release 1.4 (cefba3e) | State |
|---|---|---|---|
| `tcb_port` sign-off | `tcb_port-eco`: SIGNOFF PASS, 28 checks | `tcb_port-eco`: SIGNOFF PASS, 28 checks | met |
| `bassoon_tcb` sign-off | `bassoon_tcb-eco`: SIGNOFF PASS, 30 checks | `bassoon_tcb-eco`: SIGNOFF PASS, 30 checks | met |
| `tcb_port` setup / hold | +5.3 / +6.7 ps | +20.2 / +6.7 ps | met |
| `bassoon_tcb` setup / hold | +9.5 / +5.3 ps | +11.9 / +5.1 ps | met |
| top power (sign-off, with the partitions) | 97.34 mW | 97.57 mW | |
| partition ECO: cells added / removed | 789 / 518 | 1,089 / 529 | |
| top ECO: cells added / removed | 7,337 / 6,401 | 7,325 / 6,401 | |
| flat timing across the hierarchy, setup / hold | +7.7 / +7.1 ps | +3.4 / +7.1 ps | met |
| narrowest `rst` window at `u_cfg_hub`, flat | 102.7 ps | 103.4 ps | met |
| Gray pointer bits, longest / widest spread | 184.9 / 36.6 ps | 203.3 / 38.4 ps | met |
| core_clk insertion / boundary skew | 563.2 / 62.8 ps | 565.2 / 61.6 ps | met |
| SLVT share, top's own cells / partition | 24.6% / 3.7% | 24.6% / 4.0% (limit 25%) | met |
| routed partition utilization 58% | 59.5% | 59.97% (4,019.4 of 6,702.1 um2) | met (within 2%, 0.03 to spare) |
| scan chains, reset tests, lane_rx unit test, skew at every even depth | pass | pass | met |
| fault runs of the four repairs and the clearing's assertions | three pass | `eco-reset-counts-fault`, `eco-stale-tags-fault`, `eco-crossbar-fault`, `eco-pause-jump-fault`, `eco-clear-fault` pass | met |
| idle power, block / partitions | 19.2% / 34.1% | 19.7% / 35.1% | missed |

The mutants checks pass with survivors that their bars allow. One is new at
the top: the rule that drops the header of a passed tag, stuck off in
`u_port_2`, survives, since every case of the bench that needs it now also
clears the lanes. It wants a test that tells the two apart, or a proof that
the rule is no longer needed.
Every own script passes but idle power, so the run ends `make signoff-eco:
FAIL: eco-own-checks`, as the earlier releases' runs end on the same
reports. The clearing adds 0.5 points of idle power at the block and 1.0 at
the partitions, the quiet count among them, which runs in every cycle. The
partition's utilization passes with 0.03 points to spare, so any later
growth of its cells will miss it (`runs/port_functional_eco.rst`). The
stale_tags run keeps its lanes within 11 words of each other, since a
header that reaches a lane within 2.5 cycles of a clearing release may or
may not be cleared, and the bench's model cannot tell which.

Release 1.5
-----------

Release 1.5 is release 1.4 with the clearing's assertion corrected (design
review, case D5). `clearing_valid` of `lane_rx` (`clearing |->
head_valid`) failed on legal input and stopped simulation when a soft
reset, a cleared enable or `rst` reached a lane that was still clearing:
`head_valid` falls in the first cycle of the reset, and `clearing` only at
the next edge of the pointer clock. The lane's logic was right, so only the
assertions change. Synthesis gives both levels' netlists bit for bit as in
release 1.4, so the ECO leaves the layouts as they were
(in the release run, both final netlists and both DEFs are those of the release 1.4 build of the working checkout, bit for bit, and the partition's GDS has the same geometry).

| Patch | Change |
|---|---|
| `reset_clearing.patch` | `clearing_valid` holds out of reset, and the new `clearing_reset` states that a lane reset ends the clearing at its first edge |
| `clear_reset_run.patch` | run `stale_tags` gains case E: eight rounds of a pause of two strobes and a clearing release, each with a soft reset of lane 1 and a cleared enable of lane 2 in two partitions, whose requests reach the lanes from before R to just after their clearing, after which every lane must come back to Run |

`make eco-clear-reset-fault` builds the series without
`reset_clearing.patch` and passes only when `stale_tags` stops there on
`clearing_valid`, and `make eco-clear-fault` shows `clearing_reset`
failing on `eco/faults/lane_rx_reset_armed.patch`, beside the clearing's
other two assertions on their faults.

The release run of release 1.5 was made from a clean clone beside the
working checkout: `make signoff RECORD=1` (four threads) at 56a6ca7 rebuilt
release 1.2 with `SIGNOFF PASS tcb_port: 27 passed` and `SIGNOFF PASS
bassoon_tcb: 29 passed`, every own script passing but idle power, and left
`runs/signoff.csv` unchanged. The same clone, brought forward to 3556fce
(which changes no input of release 1.2's stages), ran `make signoff-eco
THREADS=8 RECORD=1` and, beside its own scripts, `make eco-handoff`
(`runs/release_1_5_signoff.rst`):

| Figure | Release 1.4 (cefba3e) | Release 1.5 (3556fce) | State |
|---|---|---|---|
| `tcb_port` sign-off | `tcb_port-eco`: SIGNOFF PASS, 28 checks | `tcb_port-eco`: SIGNOFF PASS, 28 checks | met |
| `bassoon_tcb` sign-off | `bassoon_tcb-eco`: SIGNOFF PASS, 30 checks | `bassoon_tcb-eco`: SIGNOFF PASS, 30 checks | met |
| `runs/signoff.csv` (setup, hold, power, areas of both levels) | | unchanged from release 1.4 | |
| flat timing, `rst` window | +3.4 / +7.1 ps, 103.4 ps | no negative slack in 138 groups, 103.4 ps | met |
| fault runs of the five repairs and the clearing's assertions | five pass | `eco-reset-counts-fault`, `eco-stale-tags-fault`, `eco-crossbar-fault`, `eco-pause-jump-fault`, `eco-clear-reset-fault`, `eco-clear-fault` pass | met |
| hand-off views | PASS, 36 files | PASS, 36 files | met |
| idle power, block / partitions | 19.7% / 35.1% | 19.7% / 35.1% (the partitions' report run again alone, since `make eco-handoff` beside it had rewritten its activity file) | missed |

The mutants checks pass with the survivors of release 1.4, among them the
passed-tag rule stuck off in `u_port_2`, `take_popped[0]` in queue 9 and a
parity bit of queue 0's flush. Every own script passes but idle power, so
the run ends `make signoff-eco: FAIL: eco-own-checks`. The bench's runs take
54 s at the top, over sign-off's 40 s guideline. The whole local CI was not
run on this release; its changed steps were run one by one.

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
ECO after its detailed route (RAM clock buffers and thresholds), runs the sign-off command on the
partition and then on the top, and then the scan shift, the reset tests,
the lane_rx unit test and the own checks. It fails unless both levels give SIGNOFF PASS
and every script passes, and `RECORD=1` renews `runs/signoff.csv`.

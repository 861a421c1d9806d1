Release run of release 1.5
==========================

Release 1.5 was signed off from a new clean clone beside the working
checkout, so that sign-off compares the locked limits. At 56a6ca7 it ran
``make signoff RECORD=1`` (the default of four threads), which rebuilt
release 1.2 and left ``runs/signoff.csv`` unchanged, so its layouts are
those of the earlier release runs made with eight threads. It was then
brought forward and ran ``make signoff-eco THREADS=8 RECORD=1``.

A first attempt at e5584b6 stopped at the partition::

    FAIL  design       13 of 14 items passed, 44 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL tcb_port-eco (not signed off): 27 passed; failed: design

The lane resets that meet a clearing had been added as a run of their own,
``clear_resets``. cc831b1 makes them case E of ``stale_tags``, and the run
was stopped during the top's checks and started again at 3556fce, which
changes no input of the ECO's layout stages.

Lines of the release 1.2 run::

    SIGNOFF PASS tcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bassoon_tcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own-checks: FAIL        (idle power of both levels: 32.7% partitions, 17.6% block)
    make signoff: FAIL: own-checks

Lines of the release 1.5 run::

    signoff/tcb_port_eco.toml: 529 cells, as listed
    signoff/bassoon_tcb_eco.toml: 6406 cells, as listed
    SIGNOFF PASS tcb_port-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2677 s
    SIGNOFF PASS bassoon_tcb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    eco-test-lane-rx: PASS
    eco-skew-depths: PASS
    eco-reset-counts-fault: PASS
    eco-stale-tags-fault: PASS
    eco-crossbar-fault: PASS
    eco-pause-jump-fault: PASS
    eco-clear-fault: PASS
    eco-clear-reset-fault: PASS
    flat timing: PASS, no negative slack in 138 groups
    idle 10.470 mW, workload 53.238 mW: idle is 19.7% of full load (limit 15%)
    [ERROR STA-1453] .../own_checks/power_tcb_port/idle.vcd can't be read.
    ECO own checks: FAIL: eco-power-checks
    rst window: 103.4 ps at the narrowest of 7 ends
    eco-rst-window: PASS
    make signoff-eco: FAIL: eco-own-checks

``runs/signoff.csv`` came out unchanged: every figure that sign-off records
for both ECO levels is release 1.4's. Synthesis gave both netlists bit for
bit as in release 1.4, and the final netlists and DEFs of both levels are
those of the release 1.4 build of the working checkout; the partition's
GDS differs only in its file, with the same geometry.

The partition's idle power report stopped on an unreadable activity file.
``make eco-handoff`` had been started in the same clone while the own
scripts ran, to save time, and it writes the same activity files, so the
report was spoiled by that overlap and gave no figure. The block's report
ran whole (19.7%). The partition's report was run again alone with ``make
eco-power-checks``: see the last section.

The same clone ran ``make eco-handoff`` beside the own scripts::

    handoff: 36 files in build/eco/handoff, listed in MANIFEST.txt
    handoff: PASS, every check of the views passes

The mutants checks pass with the survivors of release 1.4, among them
``tag_step && is_header`` stuck at 0 in ``u_port_2``'s deskew,
``take_popped[0]`` inverted in queue 9 and a parity bit of queue 0's flush.

What failed or went unchecked: idle power at both levels, as in release
1.2 (``signoff/pending``). The RAM has a typical-only view, so the top's
timing and power are estimates.

Partition idle power, run again
-------------------------------

``make eco-power-checks THREADS=8`` in the same clone, alone, after the
run and the hand-off had ended::

    idle 8.111 mW, workload 23.119 mW: idle is 35.1% of full load (limit 15%)
    idle 10.470 mW, workload 53.238 mW: idle is 19.7% of full load (limit 15%)
    ECO power checks: FAIL: idle-power-tcb_port idle-power-bassoon_tcb

Both figures are those of release 1.4, and both miss the specification's
15%, as listed in ``signoff/pending``.

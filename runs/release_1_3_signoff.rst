Release run of release 1.3
==========================

Release 1.3 was signed off from a clean clone made beside the working
checkout, so that sign-off compares the locked limits. The clone was made
at b6df742 and ran ``make signoff THREADS=8 RECORD=1``, which rebuilt
release 1.2 and left ``runs/signoff.csv`` unchanged. It was then brought
forward to 263bc97, whose changes touch only the ECO's patches, scripts,
configurations and make files, the documents, CI and the crossbar's Python
model, and so reach no stage of release 1.2 (the stage stamps kept every
stage). There it ran ``make signoff-eco THREADS=8 RECORD=1`` and ``make
eco-handoff``. Both levels' ECO configurations shared one build folder,
so the top's ``levels`` check found the partition's run.

Lines of the release 1.2 run::

    SIGNOFF PASS tcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bassoon_tcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: FAIL: idle-power-tcb_port idle-power-bassoon_tcb
    make signoff: FAIL: own-checks

Lines of the release 1.3 run::

    signoff/tcb_port_eco.toml: 518 cells, as listed
    signoff/bassoon_tcb_eco.toml: 6406 cells, as listed
    PASS  frozen       7 of 7 items passed, 529 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  clocks       10 of 10 items passed, 3688 s
    PASS  mutants      2 of 2 items passed, 3060 s
    SIGNOFF PASS tcb_port-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bassoon_tcb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    eco-test-lane-rx: PASS
    eco-skew-depths: PASS
    eco-reset-counts-fault: PASS
    eco-stale-tags-fault: PASS
    eco-crossbar-fault: PASS
    flat timing: PASS, no negative slack in 138 groups
    idle 10.145 mW, workload 52.953 mW: idle is 19.2% of full load (limit 15%)
    ECO own checks: FAIL: eco-power-checks
    rst window: 102.7 ps at the narrowest of 7 ends
    eco-rst-window: PASS
    make signoff-eco: FAIL: eco-own-checks

The figures are in ``runs/signoff.csv`` and in the README's table. The
mutants checks pass with survivors that their bars allow. At the top these
are ``take_popped[0]`` inverted in queue 9's choice of the arrival's slot
(new in the crossbar's repair), bank 1's RAM read enable, lane 3 of
``u_port_4``'s entry group gate held open in a full buffer, and
``reply_step[1]`` of ``u_port_6``; at the partition, two clock inversions
in a lane's group gate and test clock mux, a conversion pipe's control
enable and lane 1's ``data_frame_next``. Each wants a better test.

What failed or went unchecked: idle power at both levels, as in release
1.2 (``signoff/pending``). ``make eco-handoff`` first failed when it ran
beside the own checks, which rebuilt the same activity files. Run again
after them, it wrote all 36 files and every check of the views passed
(view timing and LEF pins of both levels, the GDS merge), but the recipe's
last line failed because its search for a failing check found none under
``pipefail``. With that line mended in 24cf33f the same clone gave
``handoff: PASS, every check of the views passes``, with the views made at
263bc97. ``make eco-mutant-bench-kills`` fails, since the entry
group gate's mutant survives the bench again (design review, F3). The RAM
has a typical-only view, so the top's timing and power are estimates.

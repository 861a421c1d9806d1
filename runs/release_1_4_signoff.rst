Release run of release 1.4
==========================

Release 1.4 was signed off from the clean clone beside the working checkout
that had signed off release 1.3, so that sign-off compares the locked
limits. At 55f8e04 it ran ``make signoff THREADS=8 RECORD=1``, which rebuilt
release 1.2 and left ``runs/signoff.csv`` unchanged. It was then brought
forward to cefba3e, whose changes touch only the ECO's patches, make files
and configurations, the documents, CI and the run records, and so reach no
stage of release 1.2. There it ran ``make signoff-eco THREADS=8 RECORD=1``.

A first attempt at 477ffd9 stopped at the partition::

    FAIL  frozen       6 of 7 items passed, 51 s
            fail clock_tree: 35 changes: g_lane[0].u_lane_rx.clear_armed$_DFF_P_ (added), ...
    SIGNOFF FAIL tcb_port-eco (not signed off): 27 passed; failed: frozen

The clearing's 35 new registers were missing from the clock tree's
exceptions of ``signoff/tcb_port_eco.toml``, which cefba3e adds. The run was
stopped there and started again from the built stages.

Lines of the release 1.2 run::

    SIGNOFF PASS tcb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bassoon_tcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: FAIL: idle-power-tcb_port idle-power-bassoon_tcb
    make signoff: FAIL: own-checks

Lines of the release 1.4 run::

    signoff/tcb_port_eco.toml: 529 cells, as listed
    signoff/bassoon_tcb_eco.toml: 6406 cells, as listed
    SIGNOFF PASS tcb_port-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  clocks       10 of 10 items passed, 4249 s
    PASS  mutants      2 of 2 items passed, 2965 s
    SIGNOFF PASS bassoon_tcb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    eco-test-lane-rx: PASS
    eco-skew-depths: PASS
    eco-reset-counts-fault: PASS
    eco-stale-tags-fault: PASS
    eco-crossbar-fault: PASS
    eco-pause-jump-fault: PASS
    eco-clear-fault: PASS
    flat timing: PASS, no negative slack in 138 groups
    idle 8.111 mW, workload 23.119 mW: idle is 35.1% of full load (limit 15%)
    idle 10.470 mW, workload 53.238 mW: idle is 19.7% of full load (limit 15%)
    ECO own checks: FAIL: eco-power-checks
    rst window: 103.4 ps at the narrowest of 7 ends
    eco-rst-window: PASS
    make signoff-eco: FAIL: eco-own-checks

=========================================  =====================  =====================
Figure                                     release 1.3 (263bc97)  release 1.4 (cefba3e)
=========================================  =====================  =====================
``tcb_port`` setup / hold                  +5.3 / +6.7 ps         +20.2 / +6.7 ps
``tcb_port`` cell area                     3,984.6 um2            4,019.4 um2
``tcb_port`` power                         1.391 mW               1.440 mW
``bassoon_tcb`` setup / hold               +9.5 / +5.3 ps         +11.9 / +5.1 ps
``bassoon_tcb`` power, with partitions     97.34 mW               97.57 mW
bench runs, partition's sign-off           57 s                   49 s
flat timing, setup / hold                  +7.7 / +7.1 ps         +3.4 / +7.1 ps
narrowest ``rst`` window, flat             102.7 ps               103.4 ps
core_clk insertion / boundary skew         563.2 / 62.8 ps        565.2 / 61.6 ps
partition utilization                      59.5%                  59.97%
idle power, block / partitions             19.2% / 34.1%          19.7% / 35.1%
=========================================  =====================  =====================

The mutants checks pass with survivors that their bars allow. At the
partition these are the four of release 1.3. At the top one is new:
``tag_step && is_header`` stuck at 0 in ``u_port_2``'s deskew, the rule
that drops the header of a passed tag. Every case of the bench that needed
that rule, a hold across the end of a short orbit, now also moves the tag
by other than one step, so the clearing drops the same headers, and the
mutant wants a test that tells the two apart or a proof that the rule is
no longer needed. The rest are as in release 1.3: ``take_popped[0]``
inverted in queue 9, bank 1's clear gate, lane 3 of ``u_port_4``'s entry
group gate held open in a full buffer, ``reply_step[1]`` of ``u_port_6``,
and a parity bit of queue 0's flush.

Every own script passes but idle power. The same clone then ran ``make
eco-handoff``, which wrote the hand-off views of release 1.4 from the ECO's
databases::

    handoff: 36 files in build/eco/handoff, listed in MANIFEST.txt
    handoff: PASS, every check of the views passes

What failed or went unchecked: idle power at both levels, as in release
1.2 (``signoff/pending``). The RAM has a typical-only view, so the top's
timing and power are estimates.

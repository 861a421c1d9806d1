Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 RECORD=1`` ran on a fresh clone of 95b1fbd with an
empty build folder. It built both levels to GDS, ran the sign-off command on
the partition and then on the top, both with ``--record``, and then the scan
shift, the four-state reset test and the own checks. The layout came out
identical to the build of 417facc that ``runs/top_closure.rst`` describes,
ECO lines included, and the routed top took 2.1 hours of sign-off on an
otherwise lightly loaded machine, the timing audit behind clocks, sdc,
constrained and exceptions most of it.

The clone stood outside the project's usual folder, so sign-off found no
lock to compare there (lock N/A in both runs). The lock check passes in the
project's own folder, in the partition's whole run of 9ae907a and in CI.

Partition
---------

.. code-block:: text

   SIGNOFF PASS tcb_port: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

   setup_slack_ns=0.018037 hold_slack_ns=0.005767 utilisation_pct=58.14 ir_drop_pct=0.136
   mutants 93.3% and 95% (control), lines 100%, branches 99.4%, router and DRC markers 0

Top
---

.. code-block:: text

   ERROR  placement    3 of 4 items passed, 43 s
           error legal: check_placement gave no verdict
   PASS   bench        43 of 43 items passed, 454 s
   PASS   gatesim      14 of 14 items passed, 1174 s
   PASS   slack        36 of 36 items passed, 656 s
   PASS   ir           2 of 2 items passed, 1410 s
   PASS   drc          3 of 3 items passed, 3241 s
   OPEN   mutants      1 of 2 items passed, 3394 s
   PASS   clocks       10 of 10 items passed, 7546 s
   PASS   sdc          55 of 55 items passed, 7551 s
   PASS   levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bassoon_tcb (not signed off): 26 passed; failed: placement; open: mutants

   setup_slack_ns=0.01388 hold_slack_ns=0.0093 ir_drop_pct=1.50 power_mw=282.7
   clock_latency_ns=0.513 clock_skew_ns=0.041 all_levels_cells=154287

Also passed: size, structure, grid, design, crossings, equiv, macros,
routing, rtl, coverage (99.8% of lines, 99.0% of branches), electrical,
parasitics, lvs, corners, power, exceptions, constrained and goals (288
cells binned per BX, 76 cycles of latency).

The legality check of the placement stops inside the placer's checker:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 461) >= this->size() (which is 197)

The same error comes from the checker on the DEF of every stage from the
placement on (index 423 after placement, 461 after the tree and the route).
Every cell stands on a row and on its sites, and the flow's own placement
check finds all 143,094 placed instances legal on the final database. Taking
out all cells at the east end of the band (x above 371 um) makes the error
go away, and no single cell there does, so we take it for a fault of the
checker. It stands in ``signoff/pending`` as a tool fault, with
``make placement-legal-bassoon_tcb`` as the own check in its place (acc796a).

The mutants were those of 95b1fbd's testbench, 25 of 30, with the open row
that the commit carried. The lanes and crossbar runs, merged at cfab133,
catch all 30 and 19 of 20 in control logic. Sign-off's ``--only`` run of
placement, bench, coverage, mutants and gatesim on the tree of 373cda0, with
``--record``, gives at the top:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 32 s
   PASS  bench        45 of 45 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  gatesim      18 of 18 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 956 s

with 30 of 30 mutants, 19 of 20 in control logic, 99.8% of lines and 99.2%
of branches, and at the partition bench, coverage, gatesim and mutants
pass (28 of 30, 19 of 20, 100% and 99.4%). Neither run moved a recorded
figure.

Own scripts
-----------

The target stopped after the top's sign-off run, because its recipe ended
at the first command that failed, here the top's SIGNOFF FAIL, so it never
reached the scripts. 01dfaf1 mends that. The scan shift, the reset test and
the own checks were then made by hand in the same clone, on the same build:

.. code-block:: text

   scan shift tcb_port: 4 of 4 chains pass, 6961 flops, PASS
   scan shift bassoon_tcb: 36 of 36 chains pass, 63660 flops, PASS
   reset_x: PASS
   flat timing: PASS, no negative slack in 138 groups
   gray report: 64 buses, longest bit 182.5 ps (limit 800), widest spread 25.9 ps (limit 250)
   idle 10.433 mW, workload 23.499 mW: idle is 44.4% of full load (limit 15%)
   idle 20.950 mW, workload 54.100 mW: idle is 38.7% of full load (limit 15%)
   own checks: FAIL: idle-power-tcb_port idle-power-bassoon_tcb

The clock reports and the layout figures pass with the figures of
``runs/top_closure.rst``. The clone's Makefile predates the own placement
check, which ran on the identical build of 417facc. Idle power misses its target (38.7% for the block, 44.4% for
a partition), so ``make signoff`` ends in FAIL on the own checks as well as
on the top's placement check.

What failed or was not checked
------------------------------

- The top is not signed off: its placement check gave no verdict, a fault of
  the checker, and idle power misses the specification.
- The lock was not compared in the clean clone.
- Paths through the RAMs rest on their typical-only view, and the top is
  timed by the partition's views, so the top's figures are estimates; the
  own flat timing passes with both netlists.

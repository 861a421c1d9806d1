Top placement check: the region was the trigger
===============================================

Sign-off's placement check of the top stopped with an internal range error
("index 461 >= size 197") and gave no verdict, from the placement stage
on. The top's floorplan had one placement region, ``hist_output``, which held
the registers that launch the ``hist_*`` ports (and the buffers that the
repairs added to its group) in the east 20 um of the band, for the
histogram's 375 ps output budget.

Finding the trigger
-------------------

We gave the check two copies of the final DEF of the routed build of
6e6701d, each in a build folder of its own and with its own ``--out``. The
first is the DEF as built. The second is the same file with only its
``REGIONS`` section (3 lines) and its ``GROUPS`` section (123 lines) removed,
every cell where it was. ``diff`` shows no other change.

===============================  ====================================================
DEF                              ``signoff run signoff/bassoon_tcb.toml --only placement``
===============================  ====================================================
as built                         OPEN, 3 of 4 items, ``legal``: check_placement gave no
                                 verdict (``vector::_M_range_check: __n (which is
                                 461) >= this->size() (which is 197)``)
REGIONS and GROUPS removed       PASS, 4 of 4 items
===============================  ====================================================

So the checker stops on a design with a placement region, and the layout
itself is legal.

The fix
-------

The region is replaced by fixed placement, a customary way of holding the
same registers at the east pins. ``flow/bassoon_tcb/hist_registers.tcl`` runs
ahead of global placement, finds the registers that launch the ``hist_*``
ports by query (285 of them: 256 data, 16 show, 12 BX and the valid), and
places them in name order in the rows of the same east 20 um of the band,
packed from the east end, up to two a row, and fixed. The pin placer then
puts each ``hist`` pin next to its register. The registers end in the strip
that the region gave them, x from 404.0 to 424.0 um. The repair's hold
buffers on those paths are no longer held in the strip.

The first full build with the fixed registers (same RTL, same settings
otherwise) gave, at the slow corner on the final SPEF:

=========================================  ==================  ==================
Figure                                     region              fixed registers
=========================================  ==================  ==================
sign-off placement check                   no verdict          PASS, 4 of 4
worst slack to ``hist_data``               +97.7 ps            +123.9 ps
worst slack to ``hist_bx``                 +169.1 ps           +148.7 ps
worst slack to ``hist_valid``              +157.2 ps           +181.0 ps
worst setup slack, ``core_clk``            +5.9 ps             -17.6 ps (8 endpoints)
=========================================  ==================  ==================

The output paths keep their margin, and the worst of them is 26 ps better.
The worst setup paths of the new build are elsewhere: ``rst``'s column
register in ``bx_timing`` to the round-robin masks of arbiters 9 and 11, a
reset fan-out that the changed placement lengthened. Those paths are closed
with the rest of the top after the idle-power change, which rebuilds the
top in any case. The own legality check that stood in for sign-off's
(``make placement-legal-bassoon_tcb``) is retired with its fault input, since
the sign-off check now gives a verdict.

Idle power: three attempts against the 15% budget
=================================================

The first routed build drew 38.7% of full load in idle for the block and
44.4% for a partition alone, against the specification's 15%. The breakdown
of that build by unit and group (``runs/idle_power_breakdown.rst``) put
almost all of idle into clock edges: the free-running trees (8.8 mW of
20.9 mW) and the clock pins of the registers that idle still clocks
(7.7 mW). Three attempts followed, each justified by those figures, each
built to GDS and measured on the routed netlists with ``make
activity-LEVEL`` and ``make idle-power-LEVEL`` (the bench's ``idle`` and
``workload`` runs at gate level, typical corner, with the SPEFs, RAMs left
out). The stimulus of both runs did not change.

Attempts
--------

1. **The specification's idle rules and root gates** (RTL of d8bd324). Idle
   payload words clock no data bits on either side of the buffer, the frame
   flag is still written at every write, the unpacker and pipes load only
   for data frames, the stream queues, the drop path and the arbiters'
   grants sit behind leaf gates on ``cell_valid`` and a busy register, and
   five root gates in a partition and three in the top, placed at their
   clock mux by ``flow/common/root_gates.tcl``, stop whole groups. The top's
   ungated registers went from 2,504 to 343 and a partition's gates on the
   free-running tree from 55 to 9.
2. **Smaller buffers in the partition's tree** (``flow/tcb_port/config.mk``
   and the 60 ps skew bound in ``tools/tools.mk``). Most of the free-running
   tree was chains that balance the ungated registers against the gated
   ones, in BUFx4f and larger. With BUFx2 and BUFx3 allowed, that tree went
   from 42 to 23 cells. Measured on a trial build of attempt 1's RTL
   (partition only).
3. **Leaf gates on the registers that hold still** (RTL of 1c98b58 and
   8716f2d). A partition's ungated ``core_clk`` registers went from 168 to
   67: the read pointers behind a gate on a pop, the deskew's event flags
   and slot registers, port_regs' control registers, the unpacker's taken
   flags and the partition's own ``rst``, release and tag registers. The
   same scheme for ``bx_timing``'s column registers (320 ungated registers
   to 171) brought the output stages' root enable 100 ps late at the top's
   mux, so ``bx_timing`` went back to the ungated clock. The layout of this
   attempt also fixes the histogram's stage registers halfway between each
   bank and the east strip, which closed the top's setup.

Results
-------

Idle against full load, and each share of the idle budget as a percentage
of full load (shares 1%, 4%, 6% and 4%):

=========================  ===========  ============  =======  =====  =====  =========
Build                      Idle (mW)    Full (mW)     Idle     Leak   Logic  Trees / registers
=========================  ===========  ============  =======  =====  =====  =========
block, first build         20.93        54.08         38.7%    0.8%   3.5%   17.5% / 17.0%
block, attempt 1           11.03        54.59         20.2%    0.8%   3.1%   8.9% / 7.4%
block, attempt 3           9.75         53.71         18.2%    0.9%   3.2%   7.6% / 6.5%
block, release build       9.54         53.59         17.8%    0.9%   3.3%   7.2% / 6.5%
partition, first build     10.44        23.51         44.4%    0.5%   5.3%   20.6% / 18.0%
partition, attempt 1       8.68         23.53         36.9%    0.4%   5.8%   16.0% / 14.7%
partition, trial before 2  8.16         23.20         35.2%    0.6%   5.9%   13.9% / 14.8%
partition, trial with 2    7.70         22.67         34.0%    0.5%   6.0%   12.4% / 15.1%
partition, attempt 3       7.44         22.08         33.7%    0.5%   6.4%   13.7% / 13.2%
partition, release build   7.23         22.09         32.7%    0.6%   6.4%   12.7% / 13.1%
=========================  ===========  ============  =======  =====  =====  =========

The partition figures are the sum of the eight partitions in the run of
the partition alone. The release build is the layout of the release run of
d540351 (``make handoff`` beside it), with the partition in its frozen
outline and the top's last ECO. The trial builds carried attempt 1's RTL before its
enable registers were inverted, so they compare with each other and not
with the other rows.

Free-running trees before and after (``make clock-trees-LEVEL``), and each
root gate's enable slack at the slow corner:

==========================  =========================  =========================
Tree                        First build                Attempt 3
==========================  =========================  =========================
partition ``core_clk``      54 cells, 949 um, 55       61 cells, 520 um, 18
                            gates, 164 registers       gates, 67 registers
``rx_clk_0`` (partition)    23 cells, 212 um, 6        22 cells, 216 um, 7
                            gates, 65 registers        gates, 33 registers
top ``core_clk``            271 cells, 8,509 um, 258   117 cells, 4,031 um, 54
                            gates, 2,504 registers,    gates, 343 registers
                            64 RAM pins                (the RAMs below the bank
                                                       root gate)
==========================  =========================  =========================

=============================================  =========================
Root gate enable                               Setup slack, slow corner
=============================================  =========================
``u_bank_root_gate``                           138.9 ps
``u_cfg_hub.u_config_root_gate``               504.8 ps
``u_hist_out.u_output_root_gate``              72.7 ps
partition ``u_deskew`` / ``u_unpack``          445.4 / 408.6 ps
partition pipes 0 / 1                          397.0 / 482.5 ps
partition ``u_regs.u_config_root_gate``        328.2 ps
=============================================  =========================

Insertion and skew at the slow corner (``make clock-report-LEVEL``): the
partition's ``core_clk`` took 266.0 ps from its pin with 20.7 ps of skew
(249.0 and 21.7 ps in the first build), and its lane clocks 215.7 to
241.1 ps with at most 17.1 ps of skew (301.5 ps for the worst lane in an
earlier build, ``runs/top_own_checks.rst``).

What limits idle
----------------

After the third attempt the block draws 9.75 mW in idle (9.54 mW in the
release build). The partitions take 7.4 mW of it. Their lane clocks alone take 1.8 mW: the ``rx_clk`` trees and
the write side run at every lane word, because each word still advances the
write pointer and writes its entry's frame flag, and no gate level may be
added on a lane clock. The partition's free-running ``core_clk`` tree takes
1.9 mW, for 18 gates and 67 registers, most of it the buffers that balance
the ungated synchronizers against the gated registers. At the top, the trunk
to the partitions' pins, the root gates and the queues' leaf gates takes
1.0 mW and ``bx_timing`` 0.75 mW. Logic and leakage are within their
shares. The next steps would be changes to what the specification's idle
table keeps running (the lane write sides between headers, ``bx_timing``'s
columns with an enable that reaches the mux in time), which are beyond this
round. The miss stands in ``signoff/pending`` with the release build's 17.8%.

What was not checked
--------------------

Attempt 2 was measured at the partition level only, on the trial build, and
its block figure is not separated from attempt 3's. The third attempt's
leaf gates were not given a separate review, because they apply the rules
that the reviewed specification already states, and every gate has an
assertion that no register behind it would change while it is closed. The
RAMs are outside every figure.

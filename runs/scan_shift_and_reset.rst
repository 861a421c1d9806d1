Scan shift and reset tests, first runs
======================================

These are the first runs of the two simulation tests that sign-off leaves to
us. The scan shift runs on the final netlists of both levels, in shift mode
(``test_mode`` and ``scan_en`` at 1, ``scan_clk`` running and every other
clock held low), from an unknown start. Each chain gets a flush of zeros as
long as the chain, a flush of ones as long, and a walking one, a walking zero
and the chain number. Every ``scan_out`` bit must stay unknown for exactly the
chain's length and then show its input, inverted once for each flop and each
inverter on the way. The chains and their inverters are traced in the
netlist from each ``scan_out`` bit back to its ``scan_in`` bit, through the
partitions at the top, and every scan flop must sit on exactly one chain.

The reset test runs the RTL of the whole block in four states. It holds
``rst`` for 8 core cycles with every clock running, then leaves the inputs
idle for 400 cycles and reads the outputs at each falling edge of
``core_clk``, starting in the last cycle of ``rst``.

Runs
----

The partition's netlist is the routed one in ``build/tcb_port``, whose 7,049
flops and chain ends match the first whole sign-off. The top's final netlist
was not yet in ``build/bassoon_tcb``, so we gave the first routed top from
another build folder through ``SCAN_NETLIST_bassoon_tcb``, with the same
partition netlist. The reset test ran on the RTL of commit 9c3efd9.

.. code-block:: sh

   make scan-shift-tcb_port scan-shift-fault BUILD_DIR=build/scansim SCAN_NETLIST_tcb_port=...
   make scan-shift-bassoon_tcb BUILD_DIR=build/scansim SCAN_NETLIST_tcb_port=... SCAN_NETLIST_bassoon_tcb=...
   make reset-x reset-x-fault BUILD_DIR=build/scansim

===============  ======  ==========  ===================  ============  =========  =======
Level            Chains  Scan flops  Chain lengths        Shift cycles  Wall time  Result
===============  ======  ==========  ===================  ============  =========  =======
``tcb_port``     4       7,049       1,760 to 1,763       5,383         8 s        4 pass
``bassoon_tcb``  36      64,307      1,760 to 1,979       6,031         16 s       36 pass
===============  ======  ==========  ===================  ============  =========  =======

.. code-block:: text

   chain  0  length  1763  inversions  1765  PASS
   chain  3  length  1760  inversions  1864  PASS
   chain 31  length  1760  inversions  1864  PASS
   chain 32  length  1979  inversions  1979  PASS
   scan shift bassoon_tcb: 36 of 36 chains pass, 64307 flops, PASS

Every flop inverts, so a chain of odd length gives its input back inverted.
The repairs also put inverters into the partition's chains, always in pairs:
2, 4, 16 and 104 on chains 0 to 3, one of them right behind ``scan_in[3]``.
Their parity is even today, but a later repair can change that, so the
tester's expected values must come from the traced netlist, not from the
chain length alone. The top's own chains 32 to 35 hold buffers only.

The reset test passed:

.. code-block:: text

   reset_x cfg_req_ready unknown in 0 of 400 cycles: PASS
   reset_x cfg_rsp_valid unknown in 0 of 400 cycles: PASS
   reset_x hist_valid unknown in 0 of 400 cycles: PASS
   reset_x hist_data not zero while hist_valid is low, or unknown while high, in 0 of 400 cycles: PASS
   reset_x hist_bx unknown in 400 of 400 cycles, not checked before the first valid row

``hist_bx`` has no reset and takes a number only with the first valid row,
so it stays unknown after ``rst`` until a readout. The specification says
that it keeps the last BX number while ``hist_valid`` is low, which leaves
it undefined before the first row, so the test reports it without failing.

Bad inputs
----------

Both tests fail on their bad inputs in ``tests/cases``. The scan shift ran on
a copy of the partition netlist with the scan enable of one flop tied low on
chain 0, one flop skipped on chain 1 and one clock tied low on chain 2:

.. code-block:: text

   chain  0  length  1763  inversions  1765  FAIL  (no known output; 3621 wrong outputs, first at cycle 1763)
   chain  1  length  1762  inversions  1766  PASS
   chain  2  length  1763  inversions  1779  FAIL  (no known output; 3621 wrong outputs, first at cycle 1763)
   chain  3  length  1760  inversions  1864  PASS
   1 scan flops on no chain, first g_lane[0].u_lane_rx.g_entry[9].word[20]$_DFF_P_: FAIL

Chain 1 still shifts, one flop shorter, and only the count of flops on no
chain catches the skip. The reset test ran with the hub's ``cfg_rsp_valid``
left out of its reset and reported it unknown in all 400 cycles. A missing
netlist, cell model or simulator fails the tests as well.

Not checked
-----------

- Timing. The cell models run with their timing off, so the shift shows
  the connections and clocks, not hold in the chains, which the sign-off's
  shift mode times.
- The capture cycle, with ``scan_en`` low between shifts.
- The top's final netlist in ``build/bassoon_tcb``, which did not exist yet.
- Resets other than one of 8 cycles from an unknown start, and inputs other
  than idle ones.

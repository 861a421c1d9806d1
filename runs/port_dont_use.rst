Port partition, barred cells in the stock repairs
=================================================

After the repair that follows detailed placement, the worst path of the
partition ran through cells that the flow bars (the platform's ``xp``
cells, which congest pin access):

.. code-block:: text

     2    1.0   25.1  111.3 ^ _15154_/Y (INVxp67_ASAP7_75t_SL)
     6    3.3   56.3  744.3 v _18871_/Y (NOR2xp33_ASAP7_75t_L)
     2    1.5   52.4  906.1 ^ _18877_/Y (AOI221xp5_ASAP7_75t_R)
     1    0.6   27.7 1010.4 ^ _18917_/Y (XNOR2xp5_ASAP7_75t_R)

The stock floorplan step and the stock repair after detailed placement
never call ``set_dont_use``, and the bar lives only in the session that sets
it, so both repairs could take any cell. The floorplan's outline hook and a
hook ahead of the post-placement repair now set the flow's dont-use list.

Both runs used the partition RTL of the working tree before its first
commit and the draft of the functional constraints.

===============================  ===================  ===================
After the post-placement repair  Bar missing          Bar set
===============================  ===================  ===================
core_clk WNS                     -246.7 ps            -254.6 ps
core_clk TNS                     -6,237.2 ps          -6,695.5 ps
violating endpoints              57                   75
cells, SLVT share                15,072, 6.7%         14,941, 3.9%
cell area                        3,167.3 um2          3,170.0 um2
barred cells on the worst path   4                    0
===============================  ===================  ===================

The misses of both runs came from an RTL path in the conversion pipe that
the committed RTL has since shortened. The 8 ps lost by the bar are small
beside it. Routing, where the barred cells would have cost pin access, was
not run.

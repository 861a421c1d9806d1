Bassoon-TCB interface
=====================

Top ports
---------

Lane n belongs to partition n/4 as its lane n%4. All inputs are sampled and
all outputs launched on the rising edge of their clock.

======================  =====  ===========  ==========  ===============================
Port                    Dir    Width        Clock       Use
======================  =====  ===========  ==========  ===============================
``core_clk``            in     1                        core clock, 1.2024 GHz
``scan_clk``            in     1                        scan clock, ``shift`` only
``rx_clk_0`` .. ``_31`` in     1 each                   lane clocks, 320.63 MHz
``lane_data_N``         in     32           rx_clk_N    lane word
``lane_frame_N``        in     1            rx_clk_N    1 on word 0 of a frame
``rst``                 in     1            core_clk    synchronous reset, active high
``bx_strobe``           in     1            core_clk    one cycle per BX
``cfg_req_data``        in     32           core_clk    configuration request word
``cfg_req_valid``       in     1            core_clk
``cfg_req_ready``       out    1            core_clk
``cfg_rsp_data``        out    32           core_clk    configuration response word
``cfg_rsp_valid``       out    1            core_clk
``cfg_rsp_ready``       in     1            core_clk
``hist_data``           out    256          core_clk    one histogram row
``hist_bx``             out    12           core_clk    BX number of the row
``hist_valid``          out    1            core_clk
``test_mode``           in     1                        0 in ``func``, 1 in ``shift``
``scan_en``             in     1                        0 in ``func``, 1 in ``shift``
``scan_in``             in     36           scan_clk    chains 0 to 35
``scan_out``            out    36           scan_clk
======================  =====  ===========  ==========  ===============================

Scan chains 4p to 4p+3 belong to partition p, and chains 32 to 35 to the top.

Partition ports
---------------

=====================  =====  =====  ==========  ===========================================
Port                   Dir    Width  Clock       Use
=====================  =====  =====  ==========  ===========================================
``core_clk``           in     1                  core clock
``scan_clk``           in     1                  scan clock
``rx_clk_0`` .. ``_3`` in     1                  lane clocks
``lane_data_0`` ..     in     32     rx_clk_N    lane word
``lane_frame_0`` ..    in     1      rx_clk_N    frame flag
``rst``                in     1      core_clk    the top's registered copy of ``rst``
``bx_release``         in     1      core_clk    release strobe, high in the cycle before R
``bx_tag``             in     4      core_clk    tag that the next release expects
``cell_valid``         out    2      core_clk    stream 0 (lanes 0, 1), stream 1 (lanes 2, 3)
``cell_bx_parity``     out    2      core_clk    BX parity of the cell
``cell_data``          out    48     core_clk    stream s in bits 24s+23:24s, ``{row, phi, energy}``
``cfg_in_data``        in     32     core_clk    ring input
``cfg_in_valid``       in     1      core_clk
``cfg_in_ready``       out    1      core_clk
``cfg_out_data``       out    32     core_clk    ring output
``cfg_out_valid``      out    1      core_clk
``cfg_out_ready``      in     1      core_clk
``test_mode``          in     1
``scan_en``            in     1
``scan_in``            in     4      scan_clk
``scan_out``           out    4      scan_clk
=====================  =====  =====  ==========  ===========================================

Top registers (hop 0)
---------------------

=========  ==================  ======  =======  ==========================================
Address    Name                Access  Reset    Contents
=========  ==================  ======  =======  ==========================================
0x000      ``ID``              R       ---      0x54434201
0x001      ``RELEASE_OFFSET``  RW      0        bits 4:0, 0 to 29; larger values act as 29
0x002      ``BX_LOAD``         RW      0        bits 11:0, loaded at the next strobe
0x003      ``BX_LAST``         RW      3563     bits 11:0, last count before 0
0x004      ``BX_COUNT``        R       0        bits 11:0, count of the last strobe
0x005      ``BX_SKIPPED``      R       0        bits 15:0, strobes held by offset changes
0x006      ``STROBE_ERRORS``   R       0        bits 15:0, strobes ignored as too early
0x010+b    ``DROPS`` b         R       0        bits 15:0, cells dropped for bank b
=========  ==================  ======  =======  ==========================================

Counters wrap at 2^16. A read returns the value before any increment made in
the same cycle, and that increment is kept.

Partition registers (hops 1 to 8)
---------------------------------

Hop h selects the h-th partition along the ring: hops 1 to 8 are ports 0, 1,
2, 3, 7, 6, 5 and 4.

=============  ==================  ======  =======  ==========================================
Address        Name                Access  Reset    Contents
=============  ==================  ======  =======  ==========================================
0x000-0x0FF    ``GEOMETRY``        RW      ---      address {lane[1:0], index[5:0]}; bits 8:4 row, 3:0 phi
0x100-0x103    ``GAIN`` lane       RW      ---      bits 9:0, 256 is a gain of 1.0
0x104          ``LANE_CONTROL``    RW      0        bits 3:0 enable, bits 7:4 soft reset
0x105          ``LANE_STATUS``     R       0        bits 3:0 locked, 7:4 in Run, 11:8 in reset
0x110+4l+k     counters of lane l  R       0        bits 15:0; k = 0 ``FRAMES``, 1 ``MISSING``,
                                                    2 ``LATE``, 3 ``MISTAG``
0x120+l        ``MODULE_SUM`` l    R       0        bits 7:0, module sum of the last frame read
=============  ==================  ======  =======  ==========================================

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
``rx_clk_N``            in     1 each                   lane clocks, 320.63 MHz, N = 0 to 31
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
``rx_clk_N``           in     1                  lane clocks, N = 0 to 3
``lane_data_N``        in     32     rx_clk_N    lane word
``lane_frame_N``       in     1      rx_clk_N    frame flag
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
0x001      ``RELEASE_OFFSET``  RW      0        bits 4:0 as written; values above 29 act as 29
0x002      ``BX_LOAD``         RW      0        bits 11:0, loaded at the next strobe
0x003      ``BX_LAST``         RW      3563     bits 11:0, last count before 0; 0 to 2 are
                                                forbidden (a lane in Align can lose
                                                three BXs at an orbit's end)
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
0x105          ``LANE_STATUS``     R       0xF00    bits 3:0 locked, 7:4 in Run, 11:8 in reset,
                                                    and locked reads 0 while the lane is in reset
0x110+4l+k     counters of lane l  R       0        bits 15:0; k = 0 ``FRAMES``, 1 ``MISSING``,
                                                    2 ``LATE``, 3 ``MISTAG``
0x120+l        ``MODULE_SUM`` l    R       0        bits 7:0, module sum of the last header read
=============  ==================  ======  =======  ==========================================

The partition's counters follow the same rule as the top's: they wrap at 2^16,
and a read returns the value before a same-cycle increment, which is kept.

A lane in Run reads idle frames whole, like data frames. In idle its
``FRAMES`` count therefore grows by one per BX, and ``MISSING``, ``LATE`` and
``MISTAG`` count their events as usual. ``MODULE_SUM`` takes the module sum
field of every header that the lane reads at a release, whatever its kind, so
after idle frames it shows the field of the last idle header, and an idle
header that carries 0 there leaves it at 0. A lane that takes no header at a
release keeps the last value.

Where requests meet
-------------------

Requests from the configuration stream, the lanes and ``bx_strobe`` can meet on
one register, table entry, queue or RAM. The table gives what the ports show in
each case. Where the order is free, a testbench must accept either outcome.

Writes are posted, so the port does not show the cycle in which a write takes
effect. A write has taken effect once a later read of the same hop has returned,
because a read sees every earlier write to its own partition and to the top.

==============================  ================================================================
Meeting                         Outcome
==============================  ================================================================
table write and a cell of       A cell converted while a ``GEOMETRY`` write to its lane and index
that entry                      takes effect uses the old or the new entry, never a mix of
                                their fields. The order is free for the BX in conversion at that
                                time, so its cells may differ. Every BX released after the write
                                has taken effect uses the new entry. A change to or from a
                                masking row (28 to 31) moves the cell in or out of the offered
                                cells in the same way.
gain write and a live cell      Each cell is scaled by the old or the new ``GAIN`` whole. The
                                order is free for the BX in conversion, and every BX released
                                after the write has taken effect uses the new gain.
counter read and its            The rule under 'Top registers' holds for every counter, so no
increment                       event is lost or counted twice. Whether a read includes the
                                events of a BX still in flight is free.
configuration and ``rst``       ``cfg_req_ready`` is low from the first edge that samples
                                ``rst`` high, and a word taken at that edge is discarded. No
                                word moves while the core domain is in reset. ``rst`` reaches the
                                partitions through registers, so ready stays low until every ring
                                node has left reset, a few cycles after ``rst`` falls at the
                                port. The first word offered then is taken and handled as usual.
                                A write still in the hub or on the ring when ``rst`` rises may
                                or may not take effect. A read in flight gives no response, and
                                a response cut by ``rst`` can leave a header without its body,
                                which the receiver drops when the next header comes. Tables and
                                gains keep the writes that took effect.
configuration and a lane reset  A lane reset touches no table, gain or counter, so writes to a
                                lane in reset take effect and reads return the lane's counts.
drops at the window edge        A cell is binned if its bank grants it before grants stop for
                                its window, and dropped and counted otherwise. Which cells of a
                                crowded BX fall on either side is free. The ports show that
                                binned plus dropped equals offered for every bank and BX that
                                ``rst`` does not cut short (see 'Resets' in the specification).
                                Every drop of a BX is counted by the time its last histogram
                                row leaves (R+76), and a ``DROPS`` read before then may or may
                                not include them. A queued cell of a later BX waits for its own
                                window and is not dropped at an earlier close.
lane reset mid-frame            Setting a lane's soft reset bit, or clearing its enable, while
                                it reads a frame ends that frame. Cells of the words already
                                read may or may not reach the stream, and those that do are
                                offered as usual. The rest of the frame is lost and counted
                                nowhere. The reset lasts at least 16 core cycles however short
                                the request, and the lane then locks and aligns again. Other
                                lanes go on unaffected.
release-offset change           A write takes effect at an accepted strobe, which with the two
                                after it releases nothing (see 'BX timing' in the
                                specification). A write that meets a strobe applies at that
                                strobe or the next one, and the order is free. Every write
                                starts a hold, also one of the value in force. A write during a
                                hold starts a new hold of three strobes at the next accepted
                                strobe. Windows and readouts already running finish as usual.
``BX_LOAD`` and a strobe        The load is taken by exactly one accepted strobe. A strobe
                                accepted after the write has taken effect takes it, and a write
                                that meets a strobe applies at that strobe or the next one. A
                                second write before then replaces the pending value, and a
                                strobe ignored as too early takes nothing. ``BX_LAST`` must be
                                written before ``BX_LOAD``, because the count's path from a
                                value above ``BX_LAST`` is not defined. A load written while
                                the strobes pause must come at least 60 cycles before the
                                strobe that resumes, since a step of ``bx_tag`` less than 33
                                cycles before the release looks to the deskew like a held BX,
                                and the release would then not clear the lanes in Align.
two banks and one queue         A slot holds one cell of one phi column, so only one bank can
                                grant it. Two banks that grant in one cycle name different
                                slots, and both slots are freed in the next cycle.
cell at a full queue            The cell is dropped and counted in the ``DROPS`` of its phi
                                column. A slot freed in the same cycle takes it.
reads of the top and of a       The hub takes one packet at a time, so a read of the top waits
partition                       until an earlier read's response has left on ``cfg_rsp``.
                                Responses leave in request order, each header followed by its
                                body. A read of the top can overtake a posted write to a
                                partition that is still on the ring.
==============================  ================================================================
